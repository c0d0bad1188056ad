# Supply and macro check after the grid
# Every cell's supply pins must reach VDD and VSS, and every macro must be
# placed inside the core, clear of the other macros, before placement starts.
set block [ord::get_db_block]
set problems 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr problems
    }
  }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "Error: macro [$inst getName] is not placed"
    incr problems
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: macro [$inst getName] reaches outside the core"
    incr problems
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: macros [$inst getName] and [$other getName] overlap"
      incr problems
    }
  }
  lappend macros $inst
}

if {$problems > 0} {
  error "$problems supply or macro problems"
}
puts "Supplies connected, [llength $macros] macros legal"
