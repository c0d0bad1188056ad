# Clock arrivals of the top by sink kind, at the corner in CORNERS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(RESULTS_DIR)/$::env(MSD_TREE_SOURCE)
read_db $source.odb
set block [ord::get_db_block]

# Parameters as the tree builder saw them, or extracted once routed
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(MSD_SDC)
set_propagated_clock [all_clocks]
set routed [file exists $source.spef]
if {$routed} {
  read_spef $source.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Tile gates timed as in the flow
source [file join [file dirname [info script]] .. flow msd_top tile_clock.tcl]

# Tree cells
set counts [dict create buffers 0 pads 0 gates 0 trunk 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr counts gates
  } elseif {[string match clk_trunk_* $name]} {
    dict incr counts trunk
  } elseif {[string match clk_pad* $name]} {
    dict incr counts pads
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|wire)} $name] && [$inst findITerm Y] ne "NULL"
            && [[$inst findITerm Y] getNet] ne "NULL" && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    dict incr counts buffers
  }
}
puts "Tree: [dict get $counts buffers] tree buffers, [dict get $counts trunk] trunk buffers,\
  [dict get $counts pads] balancing buffers, [dict get $counts gates] clock gates"

# Sinks by kind: top registers, port registers, SRAMs and tile gates
set registers {}
set macros {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
# Port registers: every register on a path from or to a core port. Each
# search's paths are read before the next search, which frees them.
proc add_registers {ends} {
  upvar port_registers port_registers
  foreach end $ends {
    foreach pin [list [$end pin] [lindex [[$end path] pins] 0]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
        dict set port_registers [$inst getName] [get_pins [[$inst findITerm CLK] getName]]
      }
    }
  }
}

set port_registers {}
set inputs [get_ports -filter "direction == input" {ref_* src_* cand_* dec_*}]
set outputs [get_ports -filter "direction == output" {ref_* src_* cand_* dec_*}]
add_registers [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
add_registers [sta::find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]

set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gates [list [$inst getName] [get_pins [[[$driver getInst] findITerm CLK] getName]] [get_pins [$clock_pin getName]]]
    }
  }
}

proc spread {label values} {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  puts [format "  %-22s %6d  min %7.1f  5%% %7.1f  mean %7.1f  95%% %7.1f  max %7.1f" $label $count \
    [lindex $values 0] [lindex $values [expr {$count / 20}]] $mean [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
  return $mean
}

# The session holds one corner, since the pin properties give the worst of
# all loaded
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [spread "top registers" $arrivals]

  set arrivals {}
  set worst ""
  set worst_offset 0.0
  dict for {name pin} $port_registers {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {abs($arrival - $mean) > abs($worst_offset)} {
      set worst $name
      set worst_offset [expr {$arrival - $mean}]
    }
  }
  spread "port registers" $arrivals
  puts [format "  furthest port register %s, %+.1f ps from the mean" $worst $worst_offset]

  set arrivals {}
  foreach pin $macros {
    if {[string match *fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  spread "SRAM clock pins" $arrivals

  foreach gate $gates {
    lassign $gate tile gate_pin tile_pin
    puts [format "  %-22s gate clock input %7.1f  tile registers %7.1f" $tile \
      [get_property $gate_pin arrival_max_rise] [expr {[get_property $tile_pin arrival_max_rise] + $::msd_insertion}]]
  }
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
