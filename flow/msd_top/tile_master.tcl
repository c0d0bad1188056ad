# The tile's obstructions as its current abstract gives them
# The top's database keeps the tile master that the floorplan read. A tile
# routed after that obstructs more of its edges (its routed abstract reaches
# 0.025 um from each side, the placed one 0.432 um), so every obstruction of
# the current msd_tile.lef that the master lacks is added to it before the
# top is routed. Pins are compared too, and a moved pin stops the stage,
# since the top's placement then no longer matches the tile.
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster msd_tile]
if {$master eq "NULL"} {
  error "tile_master: no msd_tile master in the database"
}
set dbu [$tech getDbUnitsPerMicron]
set lef $::env(MSD_TILE_LEF)
set file [open $lef]
set section ""
set layer ""
set pin ""
set lef_obs {}
set lef_pins {}
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {[regexp {^END (\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {$line eq "END" && $section eq "obs"} {
    set section ""
  } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
    set box [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$section eq "obs"} {
      lappend lef_obs $box
    } elseif {$section eq "pin"} {
      dict lappend lef_pins $pin $box
    }
  }
}
close $file
if {[llength $lef_obs] == 0 || [dict size $lef_pins] == 0} {
  error "tile_master: no obstructions or pins read from $lef"
}

proc tile_master_boxes {boxes} {
  set out {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend out [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $out]
}

# Signal pins must stand where the placement found them
set moved 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set have {}
  foreach mpin [$mterm getMPins] {
    set have [concat $have [tile_master_boxes [$mpin getGeometry]]]
  }
  if {![dict exists $lef_pins $name] || [lsort $have] ne [lsort [dict get $lef_pins $name]]} {
    puts "tile_master: pin $name differs from $lef"
    incr moved
  }
}
if {$moved > 0} {
  error "tile_master: $moved tile pins differ from $lef; place the top again"
}

set have [tile_master_boxes [$master getObstructions]]
set added 0
foreach box $lef_obs {
  if {$box in $have} {
    continue
  }
  lassign $box layer x1 y1 x2 y2
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "tile_master: layer $layer of $lef is not in the technology"
  }
  odb::dbBox_create $master $tech_layer $x1 $y1 $x2 $y2
  incr added
}

# The master must now equal the LEF that the top's sign-off reads. The
# tile's views obstruct the whole die on every layer they use
# (flow/msd_tile/abstract.tcl), so a placed and a routed tile agree, and a
# master that still differs means that the tile's views changed in another
# way since the floorplan.
set left [tile_master_boxes [$master getObstructions]]
if {$left ne [lsort -unique $lef_obs]} {
  error "tile_master: the master's obstructions differ from $lef; place the top again"
}
puts "tile_master: [llength $lef_obs] obstructions in $lef, $added added to the master"
