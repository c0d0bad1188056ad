# Holds a placed block and its flow settings to the floorplan and scan targets
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Flow settings
set settings [dict create]
set handle [open $::env(MSD_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "$name is not set in $::env(MSD_CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(MSD_ODB)
set block [ord::get_db_block]
set design [$block getName]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { ord::dbu_to_microns $value }

# The database and its settings file belong together
if {[setting DESIGN_NAME] ne $design} {
  fail "settings are for [setting DESIGN_NAME], the database holds $design"
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { um $value }]
set core_setting [setting CORE_AREA]
if {[llength $core_setting] != 4} {
  fail "CORE_AREA '$core_setting' is not four numbers"
} else {
  foreach have $core_box want $core_setting {
    if {abs($have - $want) > 0.01} {
      fail "core is {$core_box} um, CORE_AREA says {$core_setting}"
      break
    }
  }
}

# Routing layers
# Tiles route on M1 to M5 and the top on M1 to M7, with M8 and M9 kept for
# the top's supply mesh.
set top_layer [dict get {msd_tile M5 msd_top M7} $design]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$term getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}

# Utilization of the free core by standard cells
# Before scan replacement each plain flop counts with the area of its scan
# twin (DFFHQNx1 to SDFHx1 and so on), because the target holds after scan.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavour]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
      if {$twin eq "NULL"} {
        fail "no scan twin for [$master getName]"
      } else {
        set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
      }
    }
  }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {($cell_area + $scan_area) / $free_area}]
puts [format "%s: core %.1f x %.1f um, cells %.0f um2 and %.0f um2 for scan, utilization %.1f%%" \
  $design [um [$core dx]] [um [$core dy]] $cell_area $scan_area [expr {100 * $utilization}]]
if {$design eq "msd_tile"} {
  if {$utilization < 0.57 || $utilization > 0.63} {
    fail "tile utilization [format %.1f [expr {100 * $utilization}]]% with scan is outside 57 to 63% (60% planned)"
  }
  if {abs([um [$core dx]] - 108.108) > 1.0} {
    fail "tile core width [um [$core dx]] um is not the planned 108.1 um"
  }
}

# Pin sides
set die [$block getDieArea]
set edge_band $dbu
set sides [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
      set side inside
      set nearest $edge_band
      dict for {edge distance} $distances {
        if {$distance <= $nearest} {
          set side $edge
          set nearest $distance
        }
      }
      dict set sides $name $side
    }
  }
}
dict for {name side} $sides {
  if {$design eq "msd_tile"} {
    set want north
  } elseif {[string match ref_* $name] || [string match src_* $name]} {
    set want north
  } elseif {[string match cand_* $name] || [string match dec_* $name]} {
    set want south
  } else {
    set want west
  }
  if {$side ne $want} {
    fail "pin $name is on the $side edge, not $want"
  }
}
set unplaced [expr {[llength [$block getBTerms]] - [dict size $sides]}]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr unplaced -1
  }
}
if {$unplaced > 0} {
  fail "$unplaced signal pins have no shape"
}
if {[dict size $sides] == 0} {
  fail "no signal pins placed"
}

# Supply pins
set supply_layers [dict get {msd_tile {M5} msd_top {M8 M9}} $design]
foreach net {VDD VSS} {
  set net_obj [$block findNet $net]
  if {$net_obj eq "NULL"} {
    fail "no $net net"
    continue
  }
  set layers {}
  foreach term [$net_obj getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength $layers] == 0} {
    fail "$net has no pins"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $supply_layers} {
      fail "$net pin on $layer, not $supply_layers"
    }
  }
}

# Keep-outs around macros
# Every macro carries a halo at least as wide as MACRO_PLACE_HALO, and no
# standard cell sits inside a macro or its halo.
set halo_setting [expr {[dict exists $settings MACRO_PLACE_HALO] ? [lindex [setting MACRO_PLACE_HALO] 0] : 0}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    set margin 0
  } else {
    set margin [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    if {[um $margin] < $halo_setting - 0.001} {
      fail "macro [$inst getName] has a [um $margin] um halo, under $halo_setting um"
    }
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] sits inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# Macro rows of the top
# Tiles stand upright in one row about 12 um above the south edge with
# channels of at most 10 um. West to east, the SRAM band holds three facing
# pairs of reference banks (MY, R0) with a 30 um pin channel in each pair,
# the two source banks (MY, R0) on both sides of the 200 um control area,
# and three more reference pairs, all along the north edge of the core.
set tiles {}
set srams {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "msd_tile"} {
    lappend tiles [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$inst getOrient] [$inst getName]]
  } elseif {$master eq "fakeram_256x128"} {
    lappend srams [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
  }
}
if {$design eq "msd_top"} {
  if {[llength $tiles] != 12} {
    fail "[llength $tiles] tiles placed, 12 planned"
  }
  if {[llength $srams] != 14} {
    fail "[llength $srams] SRAMs placed, 14 planned"
  }
}
set previous {}
foreach tile [lsort -real -index 0 $tiles] {
  lassign $tile x0 x1 y0 orient name
  if {$orient ne "R0"} {
    fail "tile $name is $orient, not R0"
  }
  if {abs($y0 - [um [$die yMin]] - 12.0) > 1.5} {
    fail "tile $name stands [format %.2f [expr {$y0 - [um [$die yMin]]}]] um above the south edge, not 12 um"
  }
  if {$previous ne ""} {
    set channel [expr {$x0 - [lindex $previous 1]}]
    if {$channel > 10.0 || $channel < 0} {
      fail [format "channel of %.2f um west of tile %s (at most 10 um)" $channel $name]
    }
  }
  set previous $tile
}

# SRAM band, west to east: kind, orientation and gap to the macro before
set band {
  ref MY {} ref R0 30 ref MY {} ref R0 30 ref MY {} ref R0 30
  src MY {} src R0 200
  ref MY {} ref R0 30 ref MY {} ref R0 30 ref MY {} ref R0 30
}
set index 0
set previous {}
foreach sram [lsort -real -index 0 $srams] {
  lassign $sram x0 x1 y1 orient name
  lassign [lrange $band [expr {3 * $index}] [expr {3 * $index + 2}]] kind want gap
  if {$kind ne "" && ![string match "*u_${kind}_bank_*" $name]} {
    fail "SRAM $name ($index from the west) is not a [dict get {ref reference src source} $kind] bank"
  }
  if {$orient ne $want} {
    fail "SRAM $name ($index from the west) is $orient, not $want"
  }
  if {abs($y1 - [um [$core yMax]]) > 2.5} {
    fail "SRAM $name ends [format %.2f [expr {[um [$core yMax]] - $y1}]] um below the core's north edge"
  }
  if {$gap ne "" && $previous ne ""} {
    set channel [expr {$x0 - [lindex $previous 1]}]
    if {abs($channel - $gap) > 0.5} {
      fail [format "gap of %.2f um between %s and %s, not %s um" $channel [lindex $previous 4] $name $gap]
    }
  }
  set previous $sram
  incr index
}

# Scan
# Each tile has four chains on its own ports, and the top's chain count
# follows its scan_in width. Flops are checked once the flow has replaced
# them: every flop but a synchroniser's first stage is then a scan flop.
set chains [dict get {msd_tile 4 msd_top 0} $design]
foreach direction {scan_in scan_out} {
  set bits [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] "${direction}*"]]
  if {$design eq "msd_top"} {
    set chains [expr {$chains == 0 ? $bits : $chains}]
  }
  if {$bits != $chains || $bits == 0} {
    fail "$bits $direction pins, $chains chains planned"
  }
}
set flops 0
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[string match ICG* $name] || [string match DHL* $name] || [string match DLL* $name]} continue
  incr flops
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {![string match *sync*stage_q* [$inst getName]]} {
    lappend plain_flops $inst
  }
}
puts "$design: $flops flops, [llength $scan_flops] scan flops"
if {[llength $scan_flops] == 0} {
  puts "NOTE scan flops not inserted yet: replacement and chains not checked"
} elseif {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops are not scan flops, for example [[lindex $plain_flops 0] getName]"
}

if {$failures > 0} {
  puts "check_floorplan: $design has $failures failures"
  exit 1
}
puts "check_floorplan: $design passes"
