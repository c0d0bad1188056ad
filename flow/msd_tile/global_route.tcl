# Global route capacity
# The hold buffers of the scan chains fill the core to 68%, and with the
# platform's 25% kept back on every layer 13 gcells overflowed. The router
# asked for 18%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
