# Setup repair on the legal placement, then legalize again
# Repair buffers that stand inside a region join its group first, or the
# detailed placer moves them out of it.
source [file join [file dirname [info script]] region_members.tcl]
repair_timing_helper -setup
msd_join_groups 1
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
estimate_parasitics -placement
report_worst_slack
report_tns
