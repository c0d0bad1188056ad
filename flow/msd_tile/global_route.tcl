# Global route capacity
# The hold buffers of the scan chains fill the core to 68%, and with the
# platform's 25% kept back on every layer 13 gcells overflowed. With the
# fan-out and slew repair the tile overflows by 384 at 18%, in gcells one
# or two tracks short under the pin edge, which detailed routing is left
# to resolve. At 12% the global route overflowed by 51 only, but detailed
# routing then stalled under the same edge, with 5,939 violations after
# seven iterations of 11 to 19 minutes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18

source [file join [file dirname [info script]] .. common global_route_allow.tcl]
