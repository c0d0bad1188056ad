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

source [file join [file dirname [info script]] tile_master.tcl]

source [file join [file dirname [info script]] tile_clock.tcl]

source [file join [file dirname [info script]] .. common global_route_allow.tcl]
