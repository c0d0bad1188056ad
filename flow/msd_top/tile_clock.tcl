# Tile clock pins while the tile's view comes from placement
#
# A view written from a routed tile has its tree's insertion delay in its
# arcs, and states the shortest and longest one, so the tile's registers
# are taken at the middle of the two after its clk pin. A placed tile has
# no tree. Its arcs start at the clk pin, its view gives zero and the delay
# of the bare clock net (3.6 ns) as the clock tree path, and the pin
# carries that whole net (447 fF), which the ICGx1 in front of it takes
# about 3 ns to drive. While such a view stands in, the flow times each
# tile gate as if it drove a tile's clock buffer and a short wire (5.8 fF,
# from the cell's tables), and puts MSD_TILE_INSERTION on the wire into the
# pin, so that the arcs start when the tile's registers are clocked. The
# fast corner gets 0.65 of it, as the top's own tree does (835 against
# 1,288 ps). Sign-off reads the view as it is.
set ::msd_insertion $::env(MSD_TILE_INSERTION)
set ::msd_routed_view 0
set ::msd_insertions {}
foreach corner {slow fast} {
  set variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach lib $::env($variable) {
    if {![string match *msd_tile* [file tail $lib]]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> shortest] &&
        [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> longest]} {
      puts [format "Tile view clock tree path, %s corner: %.1f to %.1f ps" $corner $shortest $longest]
      if {$shortest > 0} {
        dict set ::msd_insertions $corner [expr {($shortest + $longest) / 2.0}]
      }
    }
  }
}

# Balancing works at the slow corner. A report of one corner takes that
# corner's insertion, because the fast view's tree is about 0.56 times the
# slow one's.
if {[dict exists $::msd_insertions slow]} {
  set ::msd_routed_view 1
  set report_corner [expr {[llength $::env(CORNERS)] == 1 ? $::env(CORNERS) : "slow"}]
  if {![dict exists $::msd_insertions $report_corner]} {
    set report_corner slow
  }
  set ::msd_insertion [dict get $::msd_insertions $report_corner]
}
puts [format "Tile registers taken at %.1f ps after the tile clock pin%s" $::msd_insertion \
  [expr {$::msd_routed_view ? ", from the view" : ", on the wire into it"}]]

if {!$::msd_routed_view} {
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm clk]
    if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [[$driver getInst] getName]
    set input [get_pins $gate/CLK]
    set output [get_pins [$driver getName]]
    set tile_pin [get_pins [$clock_pin getName]]
    foreach corner $::env(CORNERS) {
      lassign [dict get {slow {52 86 1.0} fast {23 36 0.65}} $corner] delay edge share
      set_assigned_delay -cell -scene $corner -from $input -to $output $delay
      set_assigned_delay -net -scene $corner -from $output -to $tile_pin [expr {$share * $::msd_insertion}]
      set_assigned_transition -scene $corner $edge [list $output $tile_pin]
    }
  }
  set ::msd_insertion 0.0
}
