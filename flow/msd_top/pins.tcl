# Top pins by side: loads north, candidates and decisions south, the rest west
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

# The loaders' ports stand beside the SRAM block, reference west and source
# east, and the candidate and decision ports in the middle of the south
# edge, under the channel between tiles 5 and 6, so that each port register
# can sit next to its pin
set middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names [pins_matching {ref_*}] -region top:[expr {$middle - 420.0}]-[expr {$middle - 275.0}]
set_io_pin_constraint -pin_names [pins_matching {src_*}] -region top:[expr {$middle + 275.0}]-[expr {$middle + 420.0}]
set_io_pin_constraint -pin_names [pins_matching {cand_* dec_*}] -region bottom:[expr {$middle - 150.0}]-[expr {$middle + 150.0}]
set_io_pin_constraint -pin_names [pins_matching {reg_* clk rst_n scan_*}] -region left:$up
