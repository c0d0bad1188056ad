# Constraint check before placement
# We read the project SDC again with every object query counted, so that a
# name matching nothing stops the flow here rather than passing with a warning.
set ::msd_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc msd_counted_query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::msd_plain_$query {*}$options [list $pattern]]] == 0} {
      lappend ::msd_unmatched "$query $options $pattern"
    }
  }
  return [::msd_plain_$query {*}$args]
}

foreach query $queries {
  rename ::$query ::msd_plain_$query
  interp alias {} ::$query {} msd_counted_query $query
}
uplevel #0 [list source $::env(MSD_SDC)]
foreach query $queries {
  rename ::$query {}
  rename ::msd_plain_$query ::$query
}

foreach entry $::msd_unmatched {
  puts "Error: constraint matches nothing: $entry"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report

if {[llength $::msd_unmatched] > 0 || [string trim $report] ne ""} {
  error "constraints do not cover the design: [llength $::msd_unmatched] unmatched queries, check_setup above"
}
puts "Constraints match the design and time every endpoint"
