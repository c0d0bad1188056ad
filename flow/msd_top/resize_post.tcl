# Repair buffers inside a region join its group, or legalization moves
# them out
source [file join [file dirname [info script]] region_members.tcl]
msd_join_groups 1

# The lane slots (place_setup.tcl) held global placement only. Their cells
# rejoin the fetch group before legalization, since the slots cover the
# fetch region and legalization would see two regions on the same rows.
set block [ord::get_db_block]
set fetch_group [$block findGroup fetch]
set rejoined 0
foreach group [$block getGroups] {
  if {![string match lane_* [$group getName]]} {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
    $fetch_group addInst $inst
    incr rejoined
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "Lane slot cells rejoined to the fetch group: $rejoined"
