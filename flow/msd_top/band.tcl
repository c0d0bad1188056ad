# Widths of the SRAM band, shared by the macro and pin scripts
# Each pin channel takes the 532 data, address and control pins of two
# macros on M4, and their wires leave it on M3, M5 and M7. At 20 um the
# first global route overflowed most in the channels' lower half, with the
# trunk's launch registers placed there too.
set pin_channel 30.0
set pair_gap 14.0
set control_width 200.0
set pair_width [expr {2 * $sram_width + $pin_channel}]
set band_width [expr {6 * $pair_width + 2 * $sram_width + $control_width + 6 * $pair_gap}]
set band_x0 [expr {($core_x0 + $core_x1 - $band_width) / 2.0}]
set band_x1 [expr {$band_x0 + $band_width}]
set x $band_x0
set control_x0 [expr {$band_x0 + 3 * ($pair_width + $pair_gap) + $sram_width}]
set control_x1 [expr {$control_x0 + $control_width}]
