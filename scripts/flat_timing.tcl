# Flat timing of the top with every tile expanded, at SS and FF
#
# Each level's sign-off run leaves its netlist (layout/final.v) and its
# extracted parasitics (parasitics/CORNER.spef). The top links the tile's
# netlist in place of its timing model, and each tile instance gets the
# tile's parasitics under its own path. Run in sta from the project's
# root, one mode a session (MSD_MODE, func unless set).
set top_run [expr {[info exists ::env(MSD_TOP_SIGNOFF)] ? $::env(MSD_TOP_SIGNOFF) : "build/signoff/msd_top"}]
set tile_run [expr {[info exists ::env(MSD_TILE_SIGNOFF)] ? $::env(MSD_TILE_SIGNOFF) : "build/signoff/msd_tile"}]
set mode [expr {[info exists ::env(MSD_MODE)] ? $::env(MSD_MODE) : "func"}]
set corners {SS FF}

foreach file [list $top_run/layout/final.v $tile_run/layout/final.v] {
  if {![file exists $file]} {
    puts "FLAT $mode FAIL: $file is missing, so the levels cannot be joined"
    exit 1
  }
}
foreach corner $corners {
  foreach file [list $top_run/parasitics/$corner.spef $tile_run/parasitics/$corner.spef] {
    if {![file exists $file]} {
      puts "FLAT $mode FAIL: $file is missing"
      exit 1
    }
  }
}

# Cells and SRAMs at each corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT RVT} {
      read_liberty -corner $corner [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $kit/fakeram_256x128.lib
}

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
foreach corner $corners {
  read_spef -corner $corner $top_run/parasitics/$corner.spef
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $tile_run/parasitics/$corner.spef
  }
}

set ::clock_tree_built 1
read_sdc constraints/msd_top.$mode.sdc
set_propagated_clock [all_clocks]

set missed 0
foreach corner $corners {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set missed 1
  }
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -scenes $corner -digits 1
  report_checks -path_delay min -scenes $corner -digits 1
}
puts "FLAT $mode [expr {$missed ? "FAIL" : "PASS"}]"
exit $missed
