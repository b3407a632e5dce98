# Routing of wme

source [file join [file dirname [info script]] settings.tcl]

set route_dir $::env(ROUTE_DIR)
set out_dir   $::env(FINAL_DIR)
read_db $::env(CTS_DIR)/wme.odb
set block [ord::get_db_block]
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}

set_flow_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $flow_dont_use

# Free scan_en, as in the clock tree stage, so that hold repair covers the
# shift paths from flop to flop too. The first routed database missed hold
# by 0.0001 ns at ff_n40C_1v95 on one such path.
unset_case_analysis [get_ports scan_en]

# Route the clock nets with the default width and spacing. The tree builder
# gives its nets non-default rules (71 nets on the clock database of the RTL
# with the packet delay), and with them the incremental global route inside
# repair_design stopped every time with GRT-0183 (heap underflow) on the main
# clock's root net, clknet_0_clk_port (runs/route-delay.rst).
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rules taken off $ndr_nets clock nets"

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "%s: %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Global route on met1 to met4. The resistance-aware mode moves long nets to
# met3 and met4: on the third build's clock database it took the setup TNS
# at ss before repair from -5.680 to -4.106 ns.
set_flow_layers
set_flow_route_adjustments
set_flow_padding
global_route -congestion_iterations 30 -congestion_report_file $route_dir/congestion.rpt -resistance_aware -verbose
puts "route: global route done without overflow"

# timing on the global routes
estimate_parasitics -global_routing
report_slack global
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  -corner ss_100C_1v60 > $route_dir/global_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $route_dir/global_hold_paths.rpt

# Repair what the global routes show, only where they miss. Hold is taken
# over every corner, because the tree's skew makes it miss at ss too.
set setup_slack [sta::worst_slack -max -corner ss_100C_1v60]
set hold_slack  [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -min -corner $corner}]]
# Repair slew and capacitance on the global routes too, since the routes
# run longer than the placement's estimate. The margins allow for the step
# from global-route estimates to extracted wires: on the first routed
# database (runs/route-first.rst) setup fell from -0.063 ns at global route
# to -0.554 ns extracted, and slews rose past the limit on 10,472 pins.
# On the second routed database (runs/route-centred.rst), repaired with
# margins of 20% slew and 0.05 ns hold, sign-off still found 982 pins over
# the slew limit on 143 nets, most of them single long wires that this
# repair had buffered (wire* and load_slew* buffers), and hold 0.050 ns short;
# the margins are now 40% and 0.1 ns.
# The 700 um wire limit of the placement repair is not given here. Inside
# the incremental global route each net that it buffers is routed again at
# once, and on the fifth build the repair with the limit had not ended its
# first pass after an hour, against about 25 minutes without it on the
# fourth build.
set_thread_count 1
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
if {$hold_slack < 0.1} {
  unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__dlygate4sd1_1}]
  repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
  set_dont_use $flow_dont_use
}
if {$setup_slack < 0.3} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
}

# Legalise the new cells, then route again only the nets that they touch.
# The incremental route reroutes the changed nets without ripping up the
# others, and on the first route stage of the mended RTL it ended with two
# routing cells one track over, above the north-west corner of lane 0's
# context RAM, on nets that the repair had not touched (the ring clock's
# root, a main clock trunk), and stopped the stage (GRT-0116). It is
# therefore let finish with congestion, and the whole design is then routed
# globally again with the same rip-up rounds as the first route; that route
# stops the stage if it still overflows.
detailed_placement
global_route -end_incremental -allow_congestion
set_thread_count $::env(NUM_THREADS)
global_route -congestion_iterations 30 -congestion_report_file $route_dir/congestion_repair.rpt \
  -resistance_aware -verbose
puts "route: global route after the repair done without overflow"
global_connect
estimate_parasitics -global_routing
report_slack repaired

# Protect the long nets with diodes. The router's first passes then run again
# on the changed nets only.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slack antenna

# Hold is not repaired again after the diodes. A second incremental hold
# repair at this point stopped the fifth build with EST-0104 (inconsistent
# parasitics state); hold after the diodes read +0.067 ns at ff there, and
# the ECO stage repairs hold on the extracted wires.

# Stop here when timing is far from met, because detailed routing takes most
# of the run and changes little.
set setup_slack [sta::worst_slack -max -corner ss_100C_1v60]
set hold_slack  [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -min -corner $corner}]]
write_db $route_dir/global.odb
write_guides $route_dir/wme.guide
if {$setup_slack < -0.3 || $hold_slack < -0.1} {
  error [format "route: setup %.3f ns, hold %.3f ns at global route, too far to route in detail" $setup_slack $hold_slack]
}

# detailed route
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $route_dir/drc.rpt \
  -save_guide_updates -verbose 1
puts "route: detailed route done"

# Diodes on the final wires. The repair before detailed routing works on the
# global routes, and the first routed database still had 121 nets over the
# ratio. Each round reroutes the nets that get a diode.
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas -iterations 1 -ratio_margin 10]} {
    break
  }
  detailed_route -output_drc $route_dir/drc_antenna$round.rpt -verbose 1
  puts "route: antenna round $round routed"
}

# antenna check on the final wires
check_antennas -report_file $route_dir/antenna.rpt
puts "route: antenna check written to $route_dir/antenna.rpt"
write_db $route_dir/routed.odb

# Fill the rows. A diode that the antenna repair puts after detailed routing
# can stand beside a tie cell inside its padding: on one run a single such
# diode failed the padding check and the stage ended without a database. The
# padding guards the npc.2 rule, which the DRC deck judges on the GDS, so the
# final check is for legality alone.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_flow_padding 0
check_placement -verbose
global_connect

write_db $out_dir/wme.odb
write_def $out_dir/wme.def
write_verilog $out_dir/wme.v

# timing on the routed design
estimate_parasitics -global_routing
report_slack route
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 -corner ss_100C_1v60 \
  > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/hold_paths.rpt
# Without -max_fanout: on one run that section stopped the stage after the
# database was written, with 'invalid command name "ming"'. Sign-off judges
# fanout.
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
