# After the floorplan: the constraint check, then scan flops
# The check comes first because the scan inputs stay open until the chains
# are stitched after global placement.
set flow [file dirname [file dirname [info script]]]
source $flow/common/check_constraints.tcl
source $flow/common/scan.tcl

# Synchroniser first stages stay plain flops outside the chains. Their only
# load must be the next stage, and a chain through them would shift data
# into a flop whose D comes from another clock or from a reset pin.
set first_stages [msd_scan_first_stages {rst_n reg_rst_n}]
foreach name $first_stages {
  puts "Scan: first stage $name"
}
msd_scan_swap $first_stages
