# Global route capacity
# The hold buffers of the scan chains fill the core to 68%, and with the
# platform's 25% kept back on every layer 13 gcells overflowed. At 18% the
# tile with its fan-out and slew repair (more buffers under the pin edge)
# overflowed by 384 in 251 gcells of one or two tracks each, all under the
# north edge, and the stage stopped.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.12

source [file join [file dirname [info script]] .. common global_route_allow.tcl]
