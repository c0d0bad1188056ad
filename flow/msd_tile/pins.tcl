# Tile pins, every signal on the north edge
set signal_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$term getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region top:*
