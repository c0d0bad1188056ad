# Four chains, stitched once global placement has given the flops a place
source $::env(MSD_FLOW)/common/scan.tcl
msd_scan_stitch 4 10 $::env(RESULTS_DIR)/scan_chains.txt
