# Placed top with two faults in the SRAM band that check_floorplan.tcl must
# report: the east source bank 10 um further east, which widens the control
# area to 210 um, and the westmost reference bank unmirrored
read_db $::env(MSD_ODB)
set block [ord::get_db_block]
set source [$block findInst u_src_bank_1.u_ram]
lassign [$source getLocation] x y
$source setPlacementStatus PLACED
$source setLocation [expr {$x + [ord::microns_to_dbu 10.0]}] $y
set reference [$block findInst u_ref_bank_0.u_ram]
$reference setPlacementStatus PLACED
$reference setOrient R0
write_db $::env(MSD_ODB_OUT)
