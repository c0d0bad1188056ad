# Flat timing of the top with every tile expanded, one corner a session
#
# Each level's sign-off run leaves its netlist (layout/final.v) and its
# extracted parasitics (parasitics/CORNER.spef). The top links the tile's
# netlist in place of its timing model, and each tile instance gets the
# tile's parasitics under its own path. Run in sta from the project's
# root, one mode (MSD_MODE, func unless set) and one corner (MSD_CORNER,
# SS unless set) a session.
#
# One corner a session: with two corners defined, every read_spef -corner
# replaced the corner's parasitics, so that only the last tile read kept its
# wires and the top and the other eleven tiles had none (759,819 drivers
# unannotated; the figures of runs/2026-12-24-lane-slot-route.rst came from
# that). With one corner loaded the files add up. The script counts the
# drivers without parasitics after reading and stops unless every one of
# them is a net that the extraction leaves out on purpose (see below).
set top_run [expr {[info exists ::env(MSD_TOP_SIGNOFF)] ? $::env(MSD_TOP_SIGNOFF) : "build/signoff/msd_top"}]
set tile_run [expr {[info exists ::env(MSD_TILE_SIGNOFF)] ? $::env(MSD_TILE_SIGNOFF) : "build/signoff/msd_tile"}]
set mode [expr {[info exists ::env(MSD_MODE)] ? $::env(MSD_MODE) : "func"}]
set corner [expr {[info exists ::env(MSD_CORNER)] ? $::env(MSD_CORNER) : "SS"}]
if {$corner ni {SS FF TT}} {
  puts "FLAT $mode $corner FAIL: unknown corner"
  exit 1
}

foreach file [list $top_run/layout/final.v $tile_run/layout/final.v \
                $top_run/parasitics/$corner.spef $tile_run/parasitics/$corner.spef] {
  if {![file exists $file]} {
    puts "FLAT $mode $corner FAIL: $file is missing"
    exit 1
  }
}

# Cells and SRAMs at the corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT RVT} {
    set libs [lsort [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $libs] == 0} {
      puts "FLAT $mode $corner FAIL: no $group $vt library at $corner"
      exit 1
    }
    read_liberty [lindex $libs 0]
  }
}
read_liberty $kit/fakeram_256x128.lib

# Both netlists, the tile's first so that the top links it
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design msd_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "msd_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
puts "Tiles linked from their netlist: [llength $tiles]"
if {[llength $tiles] != 12} {
  puts "FLAT $mode $corner FAIL: [llength $tiles] tiles linked, not 12"
  exit 1
}
read_spef $top_run/parasitics/$corner.spef
foreach tile $tiles {
  read_spef -path $tile $tile_run/parasitics/$corner.spef
}

# Drivers without parasitics. The report lists each one; the only ones
# allowed are drivers of nets that have no wire at all: a pin that drives
# nothing. Anything else means a file was not read or did not match.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FLAT $mode $corner FAIL: the parasitic annotation report could not be read"
  exit 1
}
set wired 0
set unwired 0
set shown {}
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set pin_object [get_pins -quiet $pin]
  if {$pin_object ne ""} {
    set net [get_nets -quiet -of_objects $pin_object]
  } elseif {[get_ports -quiet $pin] ne ""} {
    set net [get_nets -quiet $pin]
  } else {
    puts "FLAT $mode $corner FAIL: the annotation report names $pin, which is neither a pin nor a port"
    exit 1
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unwired
  } else {
    incr wired
    if {[llength $shown] < 5} {
      lappend shown $pin
    }
  }
}
puts [format "FLAT %s %s parasitics: %d drivers unannotated (%d drive nothing), %d partially" \
  $mode $corner $unannotated $unwired $partial]
if {$wired > 0 || $partial > 0} {
  puts "FLAT $mode $corner FAIL: $wired driven nets and $partial partly have no parasitics, first: $shown"
  exit 1
}

set ::clock_tree_built 1
read_sdc constraints/msd_top.$mode.sdc
set_propagated_clock [all_clocks]

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded
report_tns -digits 1
puts "FLAT $mode $corner [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]"
exit [expr {$setup < 0 || $hold < 0}]
