# Global routes go on with overflow
# A few tracks short in a gcell is left to detailed routing, which resolves
# it or reports it. The flow's incremental routes after repair take no
# argument for that, so every call gets the flag.
if {[info commands msd_global_route] eq ""} {
  rename global_route msd_global_route
  proc global_route {args} {
    msd_global_route {*}$args -allow_congestion
  }
}
