# Cells that serve only one placement group join it
#
# Repair and buffer removal make cells that belong to no group. The
# detailed placer moves such a cell out of every region, by up to the
# region's width, and a buffer between two cells of the control area then
# ends up beside it. A cell whose loads all lie in one group is taken into
# that group, repeatedly, so that a chain of buffers joins from its far end.
# With placed set, only buffers and inverters that already stand inside the
# group's region are taken.
proc msd_join_groups {placed} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {$placed && ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      set group [msd_load_group $inst]
      if {$group eq ""} {
        continue
      }
      if {$placed && ![msd_inside $inst [$group getRegion]]} {
        continue
      }
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
  puts "Cells joined to placement groups: $joined"
}

# The one group that holds every load of the cell's outputs, or nothing
proc msd_load_group {inst} {
  set group ""
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    incr outputs
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_group [[$load getInst] getGroup]
      if {$load_group eq "NULL"} {
        return ""
      }
      if {$group eq ""} {
        set group $load_group
      } elseif {[$load_group getName] ne [$group getName]} {
        return ""
      }
    }
  }
  if {$outputs == 0} {
    return ""
  }
  return $group
}

proc msd_inside {inst region} {
  lassign [$inst getLocation] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
