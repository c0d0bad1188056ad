# Macro placement from the data flow
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Tile row along the south edge, 12 um up, tiles 0 to 11 west to east
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msd_tile"} continue
  $inst getName
}]]
set tile_width [ord::dbu_to_microns [[[$block findInst [lindex $tiles 0]] getMaster] getWidth]]
set row_gap [expr {($core_x1 - $core_x0 - 12 * $tile_width) / 13.0}]
set x [expr {$core_x0 + $row_gap}]
foreach name $tiles {
  place_macro -macro_name $name -location [list $x 12.0] -orientation R0
  set x [expr {$x + $tile_width + $row_gap}]
}

# SRAM band along the north edge: reference banks 0 to 5, the source
# banks, then reference banks 6 to 11, as facing pairs with a pin channel
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]
set sram_width 16.72
set sram_height 84.0
set pin_channel 12.0
set pair_gap 4.0
set pair_width [expr {2 * $sram_width + $pin_channel}]
set band_width [expr {7 * $pair_width + 6 * $pair_gap}]
set x [expr {($core_x0 + $core_x1 - $band_width) / 2.0}]
set y [expr {$core_y1 - $sram_height}]
set ordered [concat [lsort -dictionary [lsearch -all -inline $srams *ref*]] [lsort -dictionary [lsearch -all -inline $srams *src*]]]
set ordered [concat [lrange $ordered 0 5] [lrange $ordered 12 13] [lrange $ordered 6 11]]
foreach {west east} $ordered {
  # The west macro is mirrored so that both pin edges face the channel
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $sram_width + $pin_channel}] $y] -orientation R0
  set x [expr {$x + $pair_width + $pair_gap}]
}
