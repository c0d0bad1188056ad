# Holds a placed block and its flow settings to the floorplan targets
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

read_db $::env(MSD_ODB)
set block [ord::get_db_block]
set design [$block getName]
set tech [[ord::get_db] getTech]
proc um {value} { ord::dbu_to_microns $value }

# Routing layers
set top_layer [dict get {msd_tile M5 msd_top M7} $design]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}

# Utilization of the core by standard cells
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "%s: core %.1f x %.1f um, cells %.0f um2, utilization %.1f%%" \
  $design [um [$core dx]] [um [$core dy]] $cell_area [expr {100 * $utilization}]]
if {$design eq "msd_tile"} {
  if {$utilization < 0.50 || $utilization > 0.70} {
    fail "tile utilization [format %.1f [expr {100 * $utilization}]]% is outside 50 to 70% (60% planned)"
  }
  if {abs([um [$core dx]] - 89.0) > 5.0} {
    fail "tile core width [um [$core dx]] um is not about 89 um"
  }
}

# Pin sides
set die [$block getDieArea]
set sides [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - 1000} {
        set side north
      } elseif {$y <= [$die yMin] + 1000} {
        set side south
      } elseif {$x <= [$die xMin] + 1000} {
        set side west
      } else {
        set side east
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

# Macros: SRAMs face each other in pairs, tiles stand upright in one row
set sram_orients {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend sram_orients [list [lindex [$inst getLocation] 0] [$inst getOrient]]
    set halo [$inst getHalo]
  } elseif {$master eq "msd_tile" && [$inst getOrient] ne "R0"} {
    fail "tile [$inst getName] is [$inst getOrient], not R0"
  }
}
set index 0
foreach entry [lsort -integer -index 0 $sram_orients] {
  set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[lindex $entry 1] ne $want} {
    fail "SRAM $index from the west is [lindex $entry 1], not $want"
  }
  incr index
}
if {$design eq "msd_top" && $index != 14} {
  fail "$index SRAMs placed, 14 planned"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: $design passes"
