# Top pins by side: loads north, candidates and decisions south, register, clocks and scan west
proc pins_matching {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# Pins stay 10 um clear of the corners. Left free, the placer put two
# register address pins 0.8 um below the north-west corner, where they
# count as north edge pins.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set corner 10.0
set up "$corner-[expr {$height - $corner}]"

# The load ports stand on the north edge above the control area between the
# source banks, with both loaders under them, because each loader reads the
# other's next state in the same cycle. The candidate and decision ports
# stand in the middle of the south edge, under the channel between tiles 5
# and 6, where their port registers sit below the tile row.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
source [file join [file dirname [info script]] band.tcl]
set middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names [pins_matching {ref_* src_*}] -region top:[expr {$control_x0 + 10.0}]-[expr {$control_x1 - 10.0}]
set_io_pin_constraint -pin_names [pins_matching {cand_* dec_*}] -region bottom:[expr {$middle - 70.0}]-[expr {$middle + 70.0}]
set_io_pin_constraint -pin_names [pins_matching {reg_* clk rst_n scan_*}] -region left:$up
