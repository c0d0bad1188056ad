# Tile views for the top: LEF and one Liberty file for the corner in CORNERS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(RESULTS_DIR)/$::env(MSD_VIEW_SOURCE)
read_db $source.odb

# A routed tile has its tree, so its views carry the insertion delay. So
# does a tile after its tree (4_cts), with placement estimates for the
# wires, which lets the top start before the tile is routed. The
# parasitics come first because the SDC measures the clock arrival.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [file exists $source.spef]
set has_tree [expr {$routed || [string match 4_cts* $::env(MSD_VIEW_SOURCE)]}]
if {$routed} {
  set ::clock_tree_built 1
  read_spef $source.spef
} elseif {$has_tree} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}

# The SDC sees MSD_VIEW and leaves out the ports' driving cell, because the
# timing model would otherwise count its delay into every arc.
set ::env(MSD_VIEW) 1
read_sdc $::env(MSD_SDC)
if {$has_tree} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name msd_tile_$corner $::env(RESULTS_DIR)/msd_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/msd_tile.lef

# Each obstruction becomes the whole die on its layer. The placed tile's
# obstructions end at the core (0.432 um in) and the routed tile's 0.025 um
# from the edges, so views of the two would differ, and the top, placed
# against one and signed off against the other, failed its macro check.
set die [[ord::get_db_block] getDieArea]
set die_rect [format "RECT 0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set file [open $::env(RESULTS_DIR)/msd_tile.lef]
set lines [split [read $file] "\n"]
close $file
set section ""
set out {}
set rects 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set section obs
  } elseif {$word eq "END" && $section eq "obs"} {
    set section ""
  } elseif {$section eq "obs" && [string match RECT* $word]} {
    regexp {^(\s*)} $line -> indent
    set line "$indent$die_rect"
    incr rects
  }
  lappend out $line
}
if {$rects == 0} {
  error "abstract: no obstruction in the written LEF"
}
set file [open $::env(RESULTS_DIR)/msd_tile.lef w]
puts -nonewline $file [join $out "\n"]
close $file
