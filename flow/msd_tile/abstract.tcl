# Tile views for the top: LEF and one Liberty file for the corner in CORNERS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(RESULTS_DIR)/$::env(MSD_VIEW_SOURCE)
read_db $source.odb

# A routed tile has its tree, so its views carry the insertion delay. So
# does a tile after its tree (4_cts), with placement estimates for the
# wires, which lets the top start before the tile is routed. The
# parasitics come first because the SDC measures the clock arrival.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [file exists $source.spef]
set has_tree [expr {$routed || [string match 4_cts* $::env(MSD_VIEW_SOURCE)]}]
if {$routed} {
  set ::clock_tree_built 1
  read_spef $source.spef
} elseif {$has_tree} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}

# The SDC sees MSD_VIEW and leaves out the ports' driving cell, because the
# timing model would otherwise count its delay into every arc.
set ::env(MSD_VIEW) 1
read_sdc $::env(MSD_SDC)
if {$has_tree} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name msd_tile_$corner $::env(RESULTS_DIR)/msd_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/msd_tile.lef
