# Clock insertion delay and skew of a built tree, at every loaded corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MSD_TREE_SOURCE).odb

set ::clock_tree_built 1
read_sdc $::env(MSD_SDC)
set_propagated_clock [all_clocks]

# Parasitics as the tree builder saw them, or extracted once routed
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(MSD_TREE_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(MSD_TREE_SOURCE).spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Tree cells
set buffers 0
set dummies 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  } elseif {[string match clkbuf* [$inst getName]]} {
    incr buffers
  } elseif {[string match clkload* [$inst getName]]} {
    incr dummies
  }
}
set sinks [llength [all_registers -edge_triggered -clock_pins]]
puts "Tree: $buffers buffers, $dummies dummy loads, $gates clock gates, $sinks register clock pins"

# Latency and skew one corner at a time, since both together would mix the
# fast minimum with the slow maximum
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_clock_latency -include_internal_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
