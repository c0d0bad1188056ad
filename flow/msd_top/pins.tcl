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
set across "$corner-[expr {$width - $corner}]"
set up "$corner-[expr {$height - $corner}]"

set_io_pin_constraint -pin_names [pins_matching {ref_* src_*}] -region top:$across
set_io_pin_constraint -pin_names [pins_matching {cand_* dec_*}] -region bottom:$across
set_io_pin_constraint -pin_names [pins_matching {reg_* clk rst_n scan_*}] -region left:$up
