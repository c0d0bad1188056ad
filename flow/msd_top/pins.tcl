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
set_io_pin_constraint -pin_names [pins_matching {ref_* src_*}] -region top:*
set_io_pin_constraint -pin_names [pins_matching {cand_* dec_*}] -region bottom:*
set_io_pin_constraint -pin_names [pins_matching {reg_* clk rst_n scan_*}] -region left:*
