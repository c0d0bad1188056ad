# Cells over a block moved to its nearest edge, ahead of legalisation
#
# Repair puts a new buffer on the straight line between its driver and its
# loads. Between a candidate port register below the tile row and an intake
# register above it that line crosses a tile, and a hold buffer there stands
# up to 54 um from the nearest free row. With the legaliser's default limits
# (27 um each way) the tree step's last legalisation then failed on 65 of
# 721 hold buffers (DPL-0036). Each such cell goes first to the nearest
# side of the block's keep-out, which is where the legaliser would have to
# take it.
proc msd_off_blocks {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bb [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
    } else {
      lappend boxes [list [expr {[$bb xMin] - [$halo xMin]}] [expr {[$bb yMin] - [$halo yMin]}] \
                          [expr {[$bb xMax] + [$halo xMax]}] [expr {[$bb yMax] + [$halo yMax]}]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set w [$master getWidth]
    set h [$master getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $w <= $x0 || $x >= $x1 || $y + $h <= $y0 || $y >= $y1} {
        continue
      }
      # Nearest side that lies inside the core
      set best {}
      foreach {d nx ny} [list \
          [expr {$x + $w - $x0}] [expr {$x0 - $w}] $y \
          [expr {$x1 - $x}] $x1 $y \
          [expr {$y + $h - $y0}] $x [expr {$y0 - $h}] \
          [expr {$y1 - $y}] $x $y1] {
        if {$nx < [$core xMin] || $nx + $w > [$core xMax] || $ny < [$core yMin] || $ny + $h > [$core yMax]} {
          continue
        }
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $nx $ny]
        }
      }
      if {$best ne ""} {
        lassign $best d nx ny
        $inst setLocation $nx $ny
        incr moved
        set worst [expr {max($worst, $d)}]
      }
      break
    }
  }
  puts [format "Cells moved off blocks: %d, furthest %.1f um" $moved [ord::dbu_to_microns $worst]]
  return $moved
}

# Legalisation with the placement's limits (DETAIL_PLACEMENT_ARGS, which
# the flow passes to its placement steps only); on failure the database is
# saved for inspection (the legaliser names each cell without a site,
# DPL-0035).
#
# The tree step's hold repair strings about ten buffers on each candidate
# input, between the input buffer and the port register in the strip under
# tile 5: with the default limits (27 um along the strip) 62 of them found
# no site there. The strip is 3 um high, so they must spread along it.
proc msd_legalise {stem} {
  if {[catch {detailed_placement -max_displacement $::env(MSD_MAX_DISPLACEMENT)} message]} {
    orfs_write_db $::env(RESULTS_DIR)/${stem}_error.odb
    error "legalisation failed: $message"
  }
}
