# After the tree: constraints again against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(MSD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
