# Top views for integration: LEF and one Liberty file for the corner in CORNERS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without the ports' driving cell
# The timing model would count that cell into every arc, and the
# integrator's own driver comes on top. The top's SDC has no switch for it,
# so its line is left out of the text that is read.
set handle [open $::env(MSD_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $handle] {}]
close $handle
set copy $::env(OBJECTS_DIR)/views.sdc
set handle [open $copy w]
puts $handle $constraints
close $handle
read_sdc $copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name msd_top_$corner $::env(RESULTS_DIR)/msd_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/msd_top.lef
