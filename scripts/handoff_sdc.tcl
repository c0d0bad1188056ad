# One mode's constraints for hand-off, as sign-off reads them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef

# The flow reads the functional file with MSD_SCAN_FREE set, which frees
# scan_en and adds its own multicycle paths, and the views with MSD_VIEW.
# Sign-off sets neither, and the port budgets resolve here to the final
# layout's reference pins, so the written file stands alone.
unset -nocomplain ::env(MSD_SCAN_FREE) ::env(MSD_VIEW)
read_sdc $::env(MSD_HANDOFF_SDC)
write_sdc -no_timestamp $::env(MSD_HANDOFF_OUT)
puts "Wrote $::env(MSD_HANDOFF_OUT) from $::env(MSD_HANDOFF_SDC)"
