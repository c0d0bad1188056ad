# Global route capacity
# M2 keeps the platform's 25% for pin access. Above it the top has no pins
# but the tiles' and SRAMs' edges, and the supply straps are already
# blockages, so less is held back. With 25% on every layer the first route
# after the clock tree overflowed by 131,606, with this profile by 40,298
# (three congestion iterations each).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Clock nets on M5 to M7
# The tree was built and balanced on M5's resistance (cts.tcl). Left on
# the signal range, the global route put parts of it on M2 and M3, and at
# global route one register tree branch came 520 ps after another that the
# tree step had balanced against it (hold -305.4 ps).
set_routing_layers -clock M5-M7

source [file join [file dirname [info script]] tile_master.tcl]

source [file join [file dirname [info script]] tile_clock.tcl]

source [file join [file dirname [info script]] .. common global_route_allow.tcl]
