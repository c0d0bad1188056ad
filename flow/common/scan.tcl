# Scan replacement and chain stitching on the database

# Every DFFHQN flop becomes the SDFH of the same drive and Vt. The two have
# different pin lists, so odb refuses swapMaster and we rebuild each
# instance under its own name, which equivalence needs. Flops named in
# keep stay as they are and join no chain.
proc msd_scan_swap {{keep {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![string match DFFHQN* $old_master]} continue
    if {[$inst getName] in $keep} continue
    set master [$db findMaster [string map {DFFHQN SDFH} $old_master]]
    if {$master eq "NULL"} {
      error "no scan twin for $old_master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }

  # Clock gates must pass the clock while shifting
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_en} {
      error "clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
  }

  puts "Scan: $swapped flops replaced, $gates clock gates on scan_en"
  if {[llength $keep] > 0} {
    puts "Scan: [llength $keep] flops kept out of the chains"
  }
}

# Chains by location: the core is cut into equal-count stripes along x,
# one chain each, and every stripe is walked in an even number of columns,
# down and up in turn, so that both ends of a chain lie at the north edge
# where its pins are.
proc msd_scan_stitch {chains columns record} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  set file [open $record w]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains}]
    set stripe [lrange $flops $first [expr {$last - 1}]]
    set count [llength $stripe]

    set order {}
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
      set end [expr {($column + 1) * $count / $columns}]
      set cells [lrange $stripe $start [expr {$end - 1}]]
      if {$column % 2 == 0} {
        lappend order {*}[lsort -integer -decreasing -index 2 $cells]
      } else {
        lappend order {*}[lsort -integer -increasing -index 2 $cells]
      }
      set start $end
    }

    set source [$block findNet "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $source
      }
    }

    # The port leaves its tie for the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $source
    msd_scan_remove_dead $tied

    puts $file "chain $chain length $count inverting [expr {$count % 2}]"
    foreach entry $order {
      puts $file [[lindex $entry 0] getName]
    }
    puts "Scan: chain $chain has $count flops"
    set first $last
  }
  close $file
}

# Removes a net left without loads, and its driver (buffer or tie) when
# that drives nothing else, back towards the tie cell
proc msd_scan_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

# Clock port behind a clock net, back through buffers, inverters and
# clock gates
proc msd_scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# What drives a data net, back through buffers and inverters: an input
# port, a flop, or nothing that this trace can name
proc msd_scan_data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Synchroniser first stages: flops whose D comes straight from one of the
# asynchronous inputs or from a flop on another clock
proc msd_scan_first_stages {asynchronous} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    lassign [msd_scan_data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in $asynchronous} {
      lappend stages [$inst getName]
    } elseif {$kind eq "flop"} {
      set clock [msd_scan_clock_root [[$inst findITerm CLK] getNet]]
      if {$clock ne [msd_scan_clock_root [[$source findITerm CLK] getNet]]} {
        lappend stages [$inst getName]
      }
    }
  }
  return [lsort $stages]
}
