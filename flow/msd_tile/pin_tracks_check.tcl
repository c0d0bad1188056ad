# Placed signal pins against the strap spans of pin_tracks.tcl
#
# Runs after the pin placer (POST_IO_PLACEMENT_TCL), or on its own on any
# tile database (MSD_ODB), and stops with the names of the signal pins
# whose M5 shapes reach into a strap span.
set ::msd_pin_tracks_procs_only 1
source [file join [file dirname [info script]] pin_tracks.tcl]
unset ::msd_pin_tracks_procs_only

if {[info exists ::env(MSD_ODB)]} {
  read_db $::env(MSD_ODB)
}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set spans [msd_strap_spans $block M5 [msd_pin_strap_margin]]
if {[llength $spans] == 0} {
  error "pin_tracks_check: no M5 supply strap reaches the north edge"
}
set checked 0
set close {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      incr checked
      set x0 [expr {double([$box xMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      foreach span $spans {
        if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
          lappend close [$term getName]
          break
        }
      }
    }
  }
}
if {$checked == 0} {
  error "pin_tracks_check: no signal pin shape on M5 was found"
}
puts "pin_tracks_check: $checked M5 pin shapes, [llength $spans] strap spans, [llength $close] pins within [msd_pin_strap_margin] um of a strap"
if {[llength $close] > 0} {
  error "pin_tracks_check: [llength $close] signal pins stand beside an M5 strap, first [lrange $close 0 4]"
}
