# Supply pins of held cells
# The top's tree step holds every clock buffer (dont_touch) through repair,
# and global_connect skips held cells (ODB-0383), so the buffers that the
# step adds later (port, trunk and SRAM clock buffers) were left with their
# VDD and VSS pins on no net, though their rails touch the grid. Here the
# hold is lifted for global_connect alone, with the database's own rules,
# and put back. MSD_ODB is read and written in place. The script stops if
# any supply pin is still on no net.
read_db $::env(MSD_ODB)
set block [ord::get_db_block]
proc loose_supply {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose $inst
        break
      }
    }
  }
  return $loose
}
if {[llength [$block getGlobalConnects]] == 0} {
  error "supply_connect: the database holds no global connection rules"
}
set loose [loose_supply $block]
set held {}
foreach inst $loose {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set left [loose_supply $block]
puts "supply_connect: [llength $loose] cells had a supply pin on no net ([llength $held] held); [llength $left] left"
if {[llength $left] > 0} {
  error "supply_connect: [llength $left] cells still have a supply pin on no net, first [[lindex $left 0] getName]"
}
write_db $::env(MSD_ODB)
