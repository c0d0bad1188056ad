# Signal pins off the M5 tracks beside the supply straps
#
# The tile's signal pins stand on M5 along the north edge, and so do the
# ends of the M5 straps (0.12 um wide, in pairs 0.072 um apart, every
# 2.976 um). Pins on the track next to a strap (0.024 um from it) left the
# router without clean access: the tile's route kept 3 violations at such a
# pin after 34 passes (runs/2026-12-24-lane-slot-route.rst). Before the pins
# are placed (PRE_IO_PLACEMENT_TCL), every strap pair that reaches the north
# edge, widened by MSD_PIN_STRAP_MARGIN um on each side (0.05 unless set,
# the track next to the strap), is excluded from the pin placer's north
# edge. A margin of 0.1 um (two tracks) filled the rest of the edge, and
# the route stalled at 9,398 violations at both corners. The check in
# pin_tracks_check.tcl reads the placed pins against the same spans.

# Spans {x0 x1} in um of the supply straps on a layer that reach the die's
# north edge, each widened by margin, with overlapping spans merged
proc msd_strap_spans {block layer_name margin} {
  set die [$block getDieArea]
  set top [$die yMax]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box yMax] < $top - $dbu} {
          continue
        }
        lappend spans [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box xMax]) / $dbu + $margin}]]
      }
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc msd_pin_strap_margin {} {
  if {[info exists ::env(MSD_PIN_STRAP_MARGIN)]} {
    return $::env(MSD_PIN_STRAP_MARGIN)
  }
  return 0.05
}

if {![info exists ::msd_pin_tracks_procs_only]} {
  set block [ord::get_db_block]
  set spans [msd_strap_spans $block M5 [msd_pin_strap_margin]]
  if {[llength $spans] == 0} {
    error "pin_tracks: no M5 supply strap reaches the north edge, so no span was excluded"
  }
  set excludes {}
  foreach span $spans {
    lappend excludes -exclude [format "top:%.3f-%.3f" {*}$span]
  }
  set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excludes]
  puts "pin_tracks: [llength $spans] strap spans excluded from the north edge, margin [msd_pin_strap_margin] um"
}
