# Share of SLVT cells in a placed block, against the specification's 35%
read_db $::env(MSD_ODB)

set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} continue
  dict incr counts $flavour
  incr total
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "Vt mix of %d cells: LVT %d, SLVT %d (%.1f%%), RVT %d" $total \
  [dict get $counts L] [dict get $counts SL] $share [dict get $counts R]]
if {$share > 35.0} {
  puts "FAIL SLVT share [format %.1f $share]% is over 35%"
  exit 1
}
