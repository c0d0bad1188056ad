# Tile views for the top: LEF and one Liberty file for the corner in CORNERS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(RESULTS_DIR)/$::env(MSD_VIEW_SOURCE)
read_db $source.odb

# A routed tile has its tree, so its views carry the insertion delay. The
# parasitics come first because the SDC measures the clock arrival.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [file exists $source.spef]
if {$routed} {
  set ::clock_tree_built 1
  read_spef $source.spef
}

# The SDC sees MSD_VIEW and leaves out the ports' driving cell, because the
# timing model would otherwise count its delay into every arc.
set ::env(MSD_VIEW) 1
read_sdc $::env(MSD_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name msd_tile_$corner $::env(RESULTS_DIR)/msd_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/msd_tile.lef
