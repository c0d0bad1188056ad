# Trial global route of the placed top, before the clock tree
read_db $::env(MSD_ODB)
set out $::env(MSD_OUT)
file mkdir $out

# Same layers and adjustment as the flow's routing stage
set_routing_layers -signal M2-M7 -clock M3-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Overflow is allowed so that the run ends with its map, and the verbose
# report gives the usage and overflow of each layer. Each extra iteration
# takes about two minutes at the top, so three are the default.
set iterations [expr {[info exists ::env(MSD_GR_ITERATIONS)] ? $::env(MSD_GR_ITERATIONS) : 3}]
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt

# Heat maps and macro outlines for the pictures
gui::dump_heatmap Routing $out/routing.csv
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
