# Leftover route violations
# The route stage stops after a fixed number of passes. The nets that its
# last report names, and every signal net with a pin within a few microns
# of a violation, lose their wires and are routed again on their guides.
# A net that the router keeps failing on is then freed of its neighbours'
# earlier choices. Supply and clock nets are never touched. A route that left more
# than a few hundred violations has not converged, and is left as it is.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
# Microns around a marker within which a cell's nets are cleared too
set window 1.5
if {[info exists ::env(MSD_REPAIR_ROUTE_WINDOW)]} {
  set window $::env(MSD_REPAIR_ROUTE_WINDOW)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set markers {}
set named {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend named $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend markers [list $x1 $y1 $x2 $y2]
  }
}
close $file
puts "Route repair: [llength $markers] violations in $report"
set limit $::env(MSD_REPAIR_ROUTE_LIMIT)
if {[llength $markers] > $limit} {
  puts "Route repair: skipped, [llength $markers] violations are over the limit of $limit"
} elseif {[llength $markers] > 0} {
  set nets [dict create]
  foreach name $named {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }

  proc near_marker {x y} {
    upvar markers markers window window
    foreach box $markers {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 - $window && $x <= $x2 + $window && $y >= $y1 - $window && $y <= $y2 + $window} {
        return 1
      }
    }
    return 0
  }

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[near_marker $x $y]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[near_marker $x $y]} {
      dict set nets [[$bterm getNet] getName] [$bterm getNet]
    }
  }

  set cleared 0
  dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Route repair: wires of $cleared nets cleared"

  # The router can stop with DRT-1231 on a pin of a net whose wires were
  # kept, when it finds no access point beside the rerouted neighbours. That
  # net loses its wires too and the route starts again, a few times at most.
  set attempts 0
  while {1} {
    incr attempts
    # The router's messages go to a log of their own, which names the pin
    # (the Tcl error carries only the message's number)
    set route_log $::env(LOG_DIR)/5_route_repair_$attempts.log
    utl::redirectFileBegin $route_log
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
      -droute_end_iter $::env(MSD_REPAIR_ROUTE_PASSES) -verbose 1} message]
    utl::redirectFileEnd
    set file [open $route_log]
    set text [read $file]
    close $file
    puts $text
    if {!$failed} {
      break
    }
    set pin ""
    regexp {Pin (\S+) does not have access point} $text -> pin
    if {$pin eq "" || $attempts >= 4} {
      error "Route repair: detailed_route stopped: $message"
    }
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "Route repair: no instance for the pin $pin named by: $message"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "Route repair: the pin $pin has no routed net to clear: $message"
    }
    odb::dbWire_destroy [$net getWire]
    puts "Route repair: DRT-1231 on $pin, wires of [$net getName] cleared, route started again"
  }
  set left 0
  set file [open $::env(REPORTS_DIR)/5_route_repair_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr left
    }
  }
  close $file
  puts "Route repair: $left violations left"
}
