# Timing ECO of the routed fallback: the base's flow/eco.tcl, with a bound on
# the congestion rounds of its closing incremental global route.
#
# The fallback routes every net again, so its routed database fills the
# global-routing tiles to what the detailed router could fit, which is more
# than the global router's reduced capacities allow. The incremental route of
# the repair's 781 nets then spent over ten minutes single-threaded in its
# first congestion rounds, taking non-default rules off clock nets
# (GRT-0273), on the way to the default 50 rounds; run C's was stopped after
# half an hour in them. Five rounds, and overflow allowed, leave the rest to
# the detailed router, which routed the full reroute to zero violations.
# The detailed route that follows (flow/fallback_eco_route.tcl) fails on any
# violation it leaves.

set fallback_grt_rounds 5
rename global_route fallback_global_route_base
proc global_route {args} {
  if {"-end_incremental" in $args} {
    puts "eco: incremental global route with at most $::fallback_grt_rounds congestion rounds, overflow allowed"
    set args [linsert $args 0 -congestion_iterations $::fallback_grt_rounds -allow_congestion]
  }
  fallback_global_route_base {*}$args
}

source [file join [file dirname [info script]] eco.tcl]
