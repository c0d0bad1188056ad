# Instances named like a net
# The flow's own buffers (the clock trunk, the scan-enable fan-out and the
# port buffers) drive nets that carry their instance's name. Verilog keeps
# instances and nets in one name space, so Yosys refuses such a netlist and
# a SPEF reader takes the net's internal nodes for the instance's pins
# (STA-1652). Each such instance gets the suffix _inst; nets keep their
# names, and no wire or cell moves. MSD_ODB is read and written in place,
# and MSD_NETLIST, when set, receives the netlist.
read_db $::env(MSD_ODB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new ${name}_inst
    if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
      error "unique_names: $new is taken"
    }
    $inst rename $new
    incr renamed
  }
}
set left 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    incr left
  }
}
if {$left > 0} {
  error "unique_names: $left instances still share a net's name"
}
puts "unique_names: $renamed instances renamed"
write_db $::env(MSD_ODB)
if {[info exists ::env(MSD_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MSD_NETLIST)
}
