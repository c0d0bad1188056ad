# Placement density and macro outlines of a top database, for draw_top.py
read_db $::env(MSD_ODB)
set out $::env(MSD_OUT)
file mkdir $out
gui::dump_heatmap Placement $out/placement.csv

set block [ord::get_db_block]
set handle [open $out/outline.csv w]
set die [$block getDieArea]
puts $handle "die,die,[ord::dbu_to_microns [$die xMin]],[ord::dbu_to_microns [$die yMin]],[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $handle "[$inst getName],[[$inst getMaster] getName],[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
}
close $handle
