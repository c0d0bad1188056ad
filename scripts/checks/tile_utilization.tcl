# Standard-cell utilization of the placed or final tile
# The specification plans 60% at placement, and clock tree, hold buffers and
# repair add 8 to 24% of cell area, so the routed tile lies between 65% and
# 75%. At placement we hold 57 to 63%. Before scan replacement each plain
# flop counts with the area of its scan twin, as the flow replaces it later.
set stage $::env(MSD_STAGE)
set bars [dict create place {57.0 63.0} final {65.0 75.0}]
if {![dict exists $bars $stage]} {
  puts "FAIL stage '$stage' is neither place nor final"
  exit 1
}
lassign [dict get $bars $stage] low high

set design $::env(MSD_DESIGN)
if {[string match *.def $design]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_*.lef] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
if {[$block getName] ne "msd_tile"} {
  puts "FAIL $design holds [$block getName], not msd_tile"
  exit 1
}
proc um {value} { ord::dbu_to_microns $value }

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set scan_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} continue
  if {[$master isBlock]} {
    puts "FAIL the tile holds a macro, [$inst getName]"
    exit 1
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^DFFHQNx(\d)_(.*)$} $name -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
      puts "FAIL no scan twin for $name"
      exit 1
    }
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
if {$cells == 0 || $core_area <= 0} {
  puts "FAIL no cells or no core in $design"
  exit 1
}

set plain [expr {100.0 * $cell_area / $core_area}]
set utilization [expr {100.0 * ($cell_area + $scan_area) / $core_area}]
puts [format "msd_tile %s: core %.2f x %.2f um (%.0f um2), %d cells of %.0f um2, %.0f um2 more after scan replacement" \
  $stage [um [$core dx]] [um [$core dy]] $core_area $cells $cell_area $scan_area]
puts [format "FIGURE tile_utilization_plain_pct %.1f" $plain]
puts [format "FIGURE tile_utilization_pct %.1f" $utilization]
if {$utilization < $low || $utilization > $high} {
  puts [format "FAIL tile utilization %.1f%% is outside %.0f to %.0f%%" $utilization $low $high]
  exit 1
}
puts [format "PASS tile utilization %.1f%% is within %.0f to %.0f%%" $utilization $low $high]
