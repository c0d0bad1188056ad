# Tile gates and SRAM clocks, ahead of the tree builder
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Clock wires estimated on M5
# The platform's clock wire (51 ohm/um) is for thin layers. Our tree runs
# on M5 (19 ohm/um), which keeps the BUFx12 tree shallow over 1,400 um.
set_wire_rc -clock -layer M5

# Tile gates at the tile clock pins
# Each tile's own tree starts at its clk pin on the north edge, so its gate
# is put right above that pin, outside the tile's keep-out, and the gated
# net stays a few microns long.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::msd_tile_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] yMax]}]
  set gate_x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  set gate_y [expr {([[$inst getBBox] yMax] + $halo + $row_height - 1) / $row_height * $row_height}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  lappend ::msd_tile_gates [$gate getName]

  # The enable register and every inverter or buffer after it go next to
  # the gate. The gate is clocked a tile's insertion delay ahead of the
  # registers, so an enable register left in the control area missed the
  # gate's setup by 271 ps. Placement repair puts up to a few buffers on
  # that net, and with only the last three moved the register stayed 700 um
  # away and missed by 342 ps.
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    $cell setLocation $gate_x [expr {$gate_y + ($depth + 1) * $row_height}]
    $cell setPlacementStatus PLACED
    if {[$master isSequential]} {
      break
    }
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend input $iterm
      }
    }
    if {[llength $input] != 1} {
      break
    }
    set net [[lindex $input 0] getNet]
  }
}

# Tile gates and SRAMs off the tree
# The tree builder reads a tile's insertion delay from its view, and the
# placed view gives the bare clock net (3.6 ns), so every register would be
# padded to it. The SRAMs would join the tiles on one macro tree and be
# clocked well before the registers around them, which costs thousands of
# hold buffers. The tile gates get a trunk of their own after the tree,
# and the SRAMs are hung on the register tree.
set ::msd_sram_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::msd_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } elseif {[$inst getName] in $::msd_tile_gates} {
    $iterm disconnect
  }
}
puts "Off the tree: [llength $::msd_tile_gates] tile gates, [llength $::msd_sram_clocks] SRAM clock pins"
