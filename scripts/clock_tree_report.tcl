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
set gates 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  if {[string match ICG* $cell]} {
    incr gates
  } elseif {[string match clkbuf* [get_name $inst]] || [string match clkload* [get_name $inst]]} {
    incr buffers
  }
}
set sinks [llength [all_registers -edge_triggered -clock_pins]]
puts "Tree: $buffers buffers, $gates clock gates, $sinks register clock pins"

report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
