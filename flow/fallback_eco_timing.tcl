# Timing ECO of the routed fallback: the base's flow/eco.tcl, with a bound on
# the congestion rounds of its closing incremental global route.
#
# On the fallback's routed database (run D), the incremental route of the
# repair's 781 nets with the default settings (50 rounds, overflow not
# allowed) was still running single-threaded after more than ten minutes,
# taking non-default rules off clock nets (GRT-0273); run C's was stopped
# after half an hour. With five rounds and overflow allowed it ended in
# about a minute, and with 20 in about the same time, with the same guides.
# The rest is left to the detailed route that follows
# (flow/fallback_eco_route.tcl), which fails on any violation it leaves.
# On run D that route left shorts against lane 0's context RAM, from guides
# that cross the RAM; flow/fallback_guides.tcl gives their nets guides of
# their own before the database is saved again.

set fallback_grt_rounds 5
rename global_route fallback_global_route_base
proc global_route {args} {
  if {"-end_incremental" in $args} {
    puts "eco: incremental global route with at most $::fallback_grt_rounds congestion rounds, overflow allowed"
    set args [linsert $args 0 -congestion_iterations $::fallback_grt_rounds -allow_congestion]
  }
  fallback_global_route_base {*}$args
}

source [file join [file dirname [info script]] fallback_guides.tcl]
source [file join [file dirname [info script]] eco.tcl]

fallback_reguide $block
write_db $out_dir/edit.odb
