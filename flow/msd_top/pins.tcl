# Top pins by side: loads, candidates and decisions north, the rest west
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

# The candidate and decision ports stand on the north edge above the
# control area between the source banks, and the loaders' ports beside the
# SRAM band, reference west and source east, so that each port register can
# sit next to its pin
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
source [file join [file dirname [info script]] band.tcl]
set_io_pin_constraint -pin_names [pins_matching {cand_* dec_*}] -region top:[expr {$control_x0 + 10.0}]-[expr {$control_x1 - 10.0}]
set_io_pin_constraint -pin_names [pins_matching {ref_*}] -region top:[expr {$band_x0 - 160.0}]-[expr {$band_x0 - 15.0}]
set_io_pin_constraint -pin_names [pins_matching {src_*}] -region top:[expr {$band_x1 + 15.0}]-[expr {$band_x1 + 160.0}]
set_io_pin_constraint -pin_names [pins_matching {reg_* clk rst_n scan_*}] -region left:$up
