# Top pins by side: ports of the core clock north, register, clock and scan west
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

# The load, candidate and decision ports stand on the north edge above the
# control area between the source banks. With the
# loaders beside the band's ends, the two loaders' handshake, which each
# reads from the other, crossed the band twice in one cycle.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
source [file join [file dirname [info script]] band.tcl]
set_io_pin_constraint -pin_names [pins_matching {ref_* src_* cand_* dec_*}] -region top:[expr {$control_x0 + 10.0}]-[expr {$control_x1 - 10.0}]
set_io_pin_constraint -pin_names [pins_matching {reg_* clk rst_n scan_*}] -region left:$up
