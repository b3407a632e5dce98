# Global route of the fallback ECO of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(FALLBACK_ECO_DIR)
read_db $out_dir/placed.odb
set block [ord::get_db_block]

# The route stage's constraints, layers, wire model and global route. The
# SDC names the clock nets, which the global router routes first with their
# non-default rules, and gives the resistance-aware mode its critical nets.
# A first run without it found no clock nets.
set_flow_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_layers
set_flow_padding

# Capacity. A full global route of the base release, unchanged, met the
# route stage's adjustments after 9 congestion rounds (2 min). With the
# fallback's cells it did not: the new nets add about 300,000 um of wire
# (6%), and the overflow lies in the strip between lane 0's context RAM and
# the north edge, over the selector. With met1 and met2 at 0.2, run F2 left
# 47 routing cells over, and 33 after the repair; on that repaired database,
# 0.15 on both left 2 (hand trials). Those few are left to the detailed
# router; the make recipe reads the final overflow from the log and stops
# over its bound.
proc route_fallback_globally {report} {
  set_flow_route_adjustments
  set_global_routing_layer_adjustment met1 0.15
  set_global_routing_layer_adjustment met2 0.15
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report \
    -resistance_aware -verbose
}
route_fallback_globally $out_dir/congestion.rpt
puts "fallback: global route done"

# Repair on global-route parasitics. The edit stage repairs the edited nets
# on placement estimates, which run C's route outgrew: its global route read
# 1,338 pins over the slew limit at ss, and its detailed route 1,935. Here
# repair_design works again on the nets that touch a cell that is new or of
# another master than in the base, every other net dont_touch. Timing repair
# then works on every net, as the route stage's does, since the full route
# moves base nets too: on run F2 setup read -2.146 ns at ss after the design
# repair, on lane 1's repacketizer-to-selector path that the edits lengthen,
# and the repair took it to -0.198 ns with 6 buffers and 47 cells resized
# (hand trial). Each changed cell counts against the 3% bound. The repair
# runs outside an incremental global route, whose congestion rounds stopped
# runs F and F2 with GRT-0232; the whole design is routed globally again
# after it.
proc report_global_timing {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "fallback: %-9s %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts "fallback: $label [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
estimate_parasitics -global_routing
report_global_timing routed
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(FALLBACK_START)
set base_block [[$base_db getChip] getBlock]
set edited_nets [dict create]
foreach inst [$block getInsts] {
  set base_inst [$base_block findInst [$inst getName]]
  if {$base_inst ne "NULL" && [[$base_inst getMaster] getName] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set edited_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $edited_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $flow_dont_use
set_thread_count 1
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
report_global_timing design
repair_timing -hold -hold_margin $::env(FALLBACK_GLOBAL_HOLD_MARGIN) -max_buffer_percent 1
repair_timing -setup -setup_margin $::env(FALLBACK_GLOBAL_SETUP_MARGIN)
set_thread_count $::env(NUM_THREADS)
set locked {}
set buffers 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr buffers
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "fallback: repair of [dict size $edited_nets] edited nets and of timing added $buffers buffers and resized $resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
route_fallback_globally $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_global_timing repaired

# Jumpers on the guides of nets over the antenna rule. A jumper adds no
# instance, where each diode counts against the ECO's 3%. On this global
# route, jumpers on 153 nets took the nets over the rule (10% margin) from
# 466 to 326; the diodes that the rest need come after the detailed route.
repair_antennas -jumper_only -ratio_margin 0
puts "fallback: antenna jumpers done"

# Stop on a net without wires that has no guide, which the detailed router
# would leave open without counting a violation.
set unguided {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "fallback: [llength $unguided] of $unrouted nets without wires have no guide, for example [lrange $unguided 0 4]"
}
puts "fallback: each of the $unrouted nets without wires has a guide"

global_connect
write_db $out_dir/edit.odb
write_verilog $out_dir/edit.v
