# Supply mesh resistance for the final report
# The platform gives M8 and M9 no resistance, and the report's drop
# analysis stops with PSM-0021 without it. The values are the extraction
# rules' figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Tile gates timed as if the tiles had their tree
source [file join [file dirname [info script]] tile_clock.tcl]
