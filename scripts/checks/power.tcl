# Standard-cell power of one placed or routed level for a list of activity files
# With no clock defined, every clock pin takes its toggle rate from the bench,
# because OpenSTA gives a defined clock's full rate to pins behind a gate.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/*_TT_*.lib*]] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} continue
  read_liberty $lib
}
read_db $::env(MSD_ODB)
source $platform/setRC.tcl
if {[info exists ::env(MSD_SPEF)] && $::env(MSD_SPEF) ne ""} {
  read_spef $::env(MSD_SPEF)
} else {
  estimate_parasitics -placement
}

# Densities in the files are per ns
set per_ns [expr {1.0 / [sta::time_sta_ui 1e-9]}]
proc pin_activity {pin density duty} {
  global per_ns
  set_power_activity -pins [get_pins $pin] -density [expr {$density * $per_ns}] -duty $duty
}
proc port_activity {port density duty} {
  global per_ns
  set_power_activity -input_ports [get_ports $port] -density [expr {$density * $per_ns}] -duty $duty
}

# Tie cells hold their outputs at the cell's constant. OpenSTA treats an
# output without fanin as an input and gives it the default input activity
# (1e11 transitions a second), which on a long tie net reads as about 1 mW.
set tie_pins 0
foreach cell [get_lib_cells */*] {
  set inputs 0
  set outputs {}
  foreach port [get_lib_pins -of_objects $cell] {
    switch [get_property $port direction] {
      input { incr inputs }
      output { lappend outputs [get_property $port name] [$port function] }
    }
  }
  if {$inputs > 0 || [llength $outputs] != 2 || [lindex $outputs 1] ni {0 1}} continue
  lassign $outputs pin value
  foreach instance [get_cells -quiet -filter "ref_name == [get_name $cell]" *] {
    set_power_activity -pins [get_pins [get_full_name $instance]/$pin] -density 0 -duty $value
    incr tie_pins
  }
}
puts "tie outputs held constant: $tie_pins"

# Every cell output must now take its activity from the bench or from what
# drives it. Any other origin is a default that the bench never produced.
proc check_origins {} {
  set counts [dict create]
  set defaulted {}
  foreach pin [get_pins -quiet -filter "direction == output" */*] {
    set origin [lindex [get_property $pin activity] 2]
    dict incr counts $origin
    if {$origin ni {user propagated constant clock}} {
      lappend defaulted [get_full_name $pin]
    }
  }
  puts "output pins by activity origin: $counts"
  if {[llength $defaulted] > 0} {
    puts "FAIL [llength $defaulted] output pins take a default activity, for example [lrange $defaulted 0 4]"
    exit 1
  }
}

set results [open $::env(MSD_RESULTS) w]
set checked 0
foreach {label file} $::env(MSD_ACTIVITY) {
  if {![file exists $file]} {
    puts "FAIL activity file $file is missing"
    exit 1
  }
  source $file
  if {!$checked} {
    check_origins
    set checked 1
  }
  report_power -digits 6 > $::env(MSD_RESULTS).report
  set handle [open $::env(MSD_RESULTS).report]
  set report [read $handle]
  close $handle
  set total ""
  set macro ""
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set total $value
    }
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set macro $value
    }
  }
  if {$total eq "" || $macro eq ""} {
    puts "FAIL no power total for $label"
    exit 1
  }
  puts $results "$label [expr {$total - $macro}]"
  puts "power $label: [format %.4g [expr {1e3 * ($total - $macro)}]] mW"
}
close $results
