# Routed database: leftover violations, then timing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MSD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MSD_ECO_SETUP)]} {
  source $::env(MSD_ECO_SETUP)
}

source [file join [file dirname [info script]] route_repair.tcl]

# Extraction drops the router's patches (the metal it adds for minimum
# area), so the database is written here, ahead of it, and the swaps below
# are applied to this copy.
set repaired $::env(RESULTS_DIR)/5_2_route_repaired.odb
orfs_write_db $repaired

# Extracted wires at every corner
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_report {when} {
  puts "ECO $when: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
    TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps,\
    hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
}

extract eco_before
report_parasitic_annotation
slack_report before

# Setup by threshold voltage
# The LVT and SLVT cells of a size share their layout, so swapping one for
# the other leaves every wire in place. repair_timing's swap move stopped
# with a segmentation fault on the routed tile (in the global router's
# callback of swapMaster), so the swaps are made here. Each round swaps
# every LVT cell on the worst path of each endpoint under the margin to its
# SLVT twin. Rounds, not one endpoint at a time, because the top has
# hundreds of such endpoints and each query retimes the whole design.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

set margin $::env(MSD_ECO_SETUP_MARGIN)
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set batch {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $batch [$inst getName]]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin ne "NULL"} {
        dict set batch [$inst getName] [list $inst $twin]
      }
    }
  }
  puts "ECO round $round: [llength $ends] endpoints under $margin ps, [dict size $batch] cells to swap"
  if {[dict size $batch] == 0} {
    break
  }
  dict for {name entry} $batch {
    lassign $entry inst twin
    $inst swapMaster $twin
  }
  slack_report "round $round"
}

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set swaps $name [[$inst getMaster] getName]
  }
}
puts "ECO: [dict size $swaps] cells swapped"

# Timing on the extracted wires after the swaps
extract eco_after
report_parasitic_annotation
slack_report after

# Swaps onto the copy written before extraction
set copy [odb::dbDatabase_create]
odb::read_db $copy $repaired
set copy_block [[$copy getChip] getBlock]
dict for {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
odb::write_db $copy $::env(RESULTS_DIR)/5_2_route_eco.odb
