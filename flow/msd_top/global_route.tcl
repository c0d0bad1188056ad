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

source [file join [file dirname [info script]] tile_clock.tcl]

# Routing goes on with overflow
# Each round of the router's congestion iterations costs five minutes at
# the top, and the overflow left after ten is taken into detailed routing,
# which resolves it or reports it. The flow's incremental routes after
# repair take no argument for that, so every call gets the flag.
#
# Without the flow's repair on global-route parasitics the stage still
# opens and closes an incremental route around its power recovery, which
# we don't run. That empty pair left no routes behind, and the next
# estimate stopped with EST-0005, so it is skipped.
if {[info commands msd_global_route] eq ""} {
  rename global_route msd_global_route
  proc global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
      puts "Skipped: global_route $args"
      return
    }
    msd_global_route {*}$args -allow_congestion
  }
}
