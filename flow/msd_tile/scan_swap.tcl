# After the floorplan: the constraint check, then scan flops
# The check comes first because the scan inputs stay open until the chains
# are stitched after global placement.
source $::env(MSD_FLOW)/common/check_constraints.tcl
source $::env(MSD_FLOW)/common/scan.tcl
msd_scan_swap
