# Global routes go on with overflow
# A few tracks short in a gcell is left to detailed routing, which resolves
# it or reports it. The flow's incremental routes after repair take no
# argument for that, so every call gets the flag.
#
# The flow closes an incremental route around its power recovery, which we
# don't run (RECOVER_POWER is 0), so that empty route is skipped.
if {[info commands msd_global_route] eq ""} {
  rename global_route msd_global_route
  proc global_route {args} {
    set report [lsearch -inline -glob $args *congestion_post_recover_power.rpt]
    if {"-end_incremental" in $args && $report ne "" && !$::env(RECOVER_POWER)} {
      puts "Skipped: global_route $args"
      return
    }
    msd_global_route {*}$args -allow_congestion
  }
}
