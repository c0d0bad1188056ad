# Standard-cell area over bin area in bins of 20 x 5 um, and where the
# trunk's and the dispatch's copies stand, on a placed or later database
# of the top. MSD_ODB is read; MSD_OUT gets one line per bin (x0 y0
# density, um); the copies' cell counts, areas and area per 5 um of height
# are printed.
#   MSD_ODB=build/flow/results/asap7/msd_top/base/3_place.odb MSD_OUT=bins.txt \
#     openroad -exit -no_init scripts/strip_density.tcl
read_db $::env(MSD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bx 20.0
set by 5.0
array set bins {}
array set copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set key "[expr {int($x / $bx)}],[expr {int($y / $by)}]"
  if {![info exists bins($key)]} {
    set bins($key) 0.0
  }
  set bins($key) [expr {$bins($key) + $area}]
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix {u_trunk.g_copy[0] u_trunk.g_copy[1] u_dispatch.g_copy[0] u_dispatch.g_copy[1]} {
    if {[string first $prefix $name] == 0} {
      lappend copies($prefix) [list $x $y $area]
    }
  }
}
set out [open $::env(MSD_OUT) w]
foreach key [lsort [array names bins]] {
  lassign [split $key ,] i j
  puts $out [format "%.0f %.1f %.3f" [expr {$i * $bx}] [expr {$j * $by}] [expr {$bins($key) / ($bx * $by)}]]
}
close $out
foreach prefix [lsort [array names copies]] {
  set total 0.0
  set xs {}
  array unset rows
  array set rows {}
  foreach cell $copies($prefix) {
    lassign $cell x y area
    set total [expr {$total + $area}]
    lappend xs $x
    set row [expr {int($y / $by) * int($by)}]
    if {![info exists rows($row)]} {
      set rows($row) 0.0
    }
    set rows($row) [expr {$rows($row) + $area}]
  }
  set xs [lsort -real $xs]
  set line [format "%s: %d cells, %.0f um2, x %.1f to %.1f um;" $prefix [llength $copies($prefix)] $total [lindex $xs 0] [lindex $xs end]]
  foreach row [lsort -integer [array names rows]] {
    append line [format " y %d: %.0f um2" $row $rows($row)]
  }
  puts $line
}
