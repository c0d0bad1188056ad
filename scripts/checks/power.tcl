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

set results [open $::env(MSD_RESULTS) w]
foreach {label file} $::env(MSD_ACTIVITY) {
  if {![file exists $file]} {
    puts "FAIL activity file $file is missing"
    exit 1
  }
  source $file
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
