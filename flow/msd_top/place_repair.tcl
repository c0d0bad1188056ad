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

# Regions dissolved
# They have held global placement. The tree builder and later repairs add
# cells that belong to no group, and with the regions in place the detailed
# placer must move each such cell out of a region, which failed for 599
# clock buffers in the control area.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
