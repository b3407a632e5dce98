# Clock tree of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(CTS_DIR)
read_db $::env(STITCH_DIR)/wme.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}

set_flow_rc
read_sdc $::env(SDC_FUNC)

# Move each lane clock gate to the centre of its sinks, so that it roots the
# lane's tree and its branches to the SRAMs stay short.
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {int($sum_x / $sinks)}]
  set y [expr {int($sum_y / $sinks)}]
  $inst setLocation $x $y
  puts [format "cts: %s moved %.0f um to the centre of %d sinks" [$inst getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $sinks]
}

# Buffer each clock pin. Without it the tree's root buffer stood at the
# centre of the sinks, 600 um from the pin, and the port's driver gave it
# 0.76 ns of slew against 0.75.
set core [$block getCoreArea]
foreach clock_port {clk ring_clk} {
  set port_net [$block findNet $clock_port]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${clock_port}_port_buffer]
  set root_net [odb::dbNet_create $block ${clock_port}_port]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $root_net
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core yMax] - 2 * [[$port_buffer getMaster] getHeight]}]
  $port_buffer setPlacementStatus PLACED
  puts "cts: ${clock_port}_port_buffer placed at the $clock_port pin"
}

set_flow_padding
detailed_placement

# Arrival of each register's clock pin at each corner, midway between early
# and late, from the same measure that sets the port budgets.
proc clock_arrivals {clock} {
  set arrivals {}
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin times} $pins {
    dict set arrivals [get_full_name [$pin instance]] $times
  }
  return [list $arrivals $means]
}

# registers on the budgeted port paths of clk
set clock_ports {clk ring_clk rst_n ring_rst_n scan_en}
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![string match scan_in* $name]} {
    lappend port_inputs $port
  }
}
set port_outputs [get_ports -filter "direction == output" {ts_* mark_* ring_out_*}]
set port_registers {}
set port_set [dict create]
foreach path_end [find_timing_paths -from $port_inputs -group_path_count 10000 -endpoint_path_count 1] {
  set inst [[get_property $path_end endpoint] instance]
  dict set port_set [get_full_name $inst] [sta::sta_to_db_inst $inst]
}
foreach path_end [find_timing_paths -to $port_outputs -group_path_count 10000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_set [get_full_name [$start instance]] [sta::sta_to_db_inst [$start instance]]
  }
}
set port_registers [lsort [dict keys $port_set]]
puts "cts: [llength $port_registers] registers on port paths"

# Report insertion delay, skew and the port registers' spread against the
# mean arrival of the clock's registers at every corner.
proc report_tree {label} {
  foreach clock {clk ring_clk} {
    lassign [clock_arrivals $clock] arrivals means
    foreach corner $::corners {
      set times {}
      set spread 0.0
      set worst ""
      dict for {register corner_times} $arrivals {
        set time [dict get $corner_times $corner]
        lappend times $time
        if {[dict exists $::port_set $register]} {
          set off [expr {$time - [dict get $means $corner]}]
          if {abs($off) > abs($spread)} {
            set spread $off
            set worst $register
          }
        }
      }
      puts [format "cts: %-8s %-8s %-13s insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns, port registers %+.3f ns (%s)" \
        $label $clock $corner [expr {[dict get $means $corner] * 1e9}] \
        [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
        [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}] [expr {$spread * 1e9}] $worst]
    }
  }
}

# Build both trees without dummy loads and clkbuf_4. With them, the upper
# levels of a lane tree drove about 20 buffers each at 1.1 ns of slew.
# The tree builder's default obstruction-aware mode moved lane 0's level-4
# buffers out of the SRAM outlines into the channels, up to 1.9 mm from the
# leaf buffers that they drive (second routed database: 24 leaf buffers on
# one net at 1.5 ns of slew at ss). Without it, the buffers stand at their
# branch points and detailed placement moves those over a macro to its edge.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_slew.tcl]

# Drivers below clkbuf_16 whose register clock pins see more than 0.18 ns at
# ss (about 0.12 ns at tt by the Liberty tables, against sign-off's 150 ps),
# or whose other loads see more than 0.5 ns, go one size up. Splitting slow
# nets here as well, at 0.18 ns, cut the loads over 0.2 ns from 751 to 7 but
# raised the skew at ss from 1.6 to 2.3 ns, so the clock nets are split only
# by the ECO stage, on extracted wires, where sign-off finds them slow.
for {set round 1} {$round <= 2} {incr round} {
  set upsized [upsize_slow_clock_drivers 0.5 0.18]
  puts "cts: round $round, upsized $upsized clock buffers for slow loads"
  if {$upsized == 0} {
    break
  }
  estimate_parasitics -placement
}

# Register clock pins still over 0.18 ns at ss behind a clkbuf_16 get a
# buffer of their own. On the third routed database 25 register clock pins
# read 195 to 414 ps at tt against sign-off's 150 ps; each was one of a few
# registers on an upper-level or ring clock net 500 to 760 um long, and the
# same 25, with two lane clock gates, were the only sinks over 0.18 ns at ss
# on this stage's placement parasitics.
set sink_buffers [buffer_slow_clock_sinks 0.18 100 clock_sink]
puts "cts: $sink_buffers clock buffers put in for slow register clock pins"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [slow_clock_sinks 0.18] slow_sinks worst_sink
puts [format "cts: %d register clock pins over 0.18 ns at ss, worst %.3f ns" $slow_sinks $worst_sink]
report_tree built

# The tree builder balances the ungated registers against the latest gated
# sinks with a chain of delay buffers, so the ungated port registers, in the
# hub, arrive at the top of the range: +0.742 ns from the mean at ss on the
# built tree, against sign-off's window of 0.5 ns. Take one buffer a round
# out of that chain while the latest ungated port register is more than
# 0.25 ns after the mean and the earliest is no earlier than -0.25 ns.
for {set round 1} {$round <= 6} {incr round} {
  lassign [clock_arrivals clk] arrivals means
  set mean [dict get $means ss_100C_1v60]
  set late -1.0
  set early 1.0
  set latest ""
  foreach register $port_registers {
    if {![dict exists $arrivals $register] || [lane_of $register] >= 0} {
      continue
    }
    set off [expr {[dict get $arrivals $register ss_100C_1v60] - $mean}]
    if {$off > $late} {
      set late $off
      set latest $register
    }
    set early [expr {min($early, $off)}]
  }
  puts [format "cts: round %d, ungated port registers from %+.3f to %+.3f ns at ss_100C_1v60" $round \
    [expr {$early * 1e9}] [expr {$late * 1e9}]]
  if {$latest eq "" || $late < 0.25e-9 || $early < -0.25e-9} {
    break
  }
  set chain [clock_delay_buffers [dict get $port_set $latest]]
  if {[llength $chain] == 0} {
    break
  }
  puts "cts: round $round, took [[lindex $chain end] getName] out of the clock path of $latest"
  remove_clock_buffer [lindex $chain end]
  estimate_parasitics -placement
}

# Delay the lane clock gates, one buffer at a time, to bring the latest port
# register to at most 0.25 ns after the mean. Each round delays every lane
# whose own port registers are at least 0.15 ns earlier than the latest one,
# so that the latest group, a lane or the ungated registers, comes nearer the
# mean. Delaying all lanes together left a lane 0 register at +0.566 ns on a
# run, against sign-off's window of 0.5 ns.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
set previous_late ""
for {set round 1} {$round <= 8} {incr round} {
  lassign [clock_arrivals clk] arrivals means
  set mean [dict get $means ss_100C_1v60]
  set late -1.0
  set early 0.0
  set lane_late [dict create]
  foreach register $port_registers {
    if {![dict exists $arrivals $register]} {
      continue
    }
    set off [expr {[dict get $arrivals $register ss_100C_1v60] - $mean}]
    set lane [lane_of $register]
    if {![dict exists $lane_late $lane] || [dict get $lane_late $lane] < $off} {
      dict set lane_late $lane $off
    }
    set late  [expr {max($late, $off)}]
    set early [expr {max($early, -$off)}]
  }
  puts [format "cts: round %d, port registers from %+.3f to %+.3f ns at ss_100C_1v60" $round [expr {-$early * 1e9}] [expr {$late * 1e9}]]
  if {$late < 0.25e-9 || ($previous_late ne "" && $previous_late - $late < 0.03e-9)} {
    break
  }
  set previous_late $late
  set delayed {}
  foreach gate $gates {
    set lane [lane_of [$gate getName]]
    if {[dict exists $lane_late $lane] && [dict get $lane_late $lane] + 0.15e-9 > $late} {
      continue
    }
    lappend delayed $lane
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $delay_master "lane${lane}_gate_delay$round"]
    set net [odb::dbNet_create $block "lane${lane}_gate_clock$round"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: round $round, delayed the clock gates of lanes {$delayed}"
  if {[llength $delayed] == 0} {
    break
  }
  estimate_parasitics -placement
}

# Delay each port register that is still early by more than a quarter of a
# nanosecond with a buffer of its own in front of its clock pin.
for {set round 1} {$round <= 4} {incr round} {
  lassign [clock_arrivals clk] arrivals means
  set mean [dict get $means ss_100C_1v60]
  set delayed 0
  foreach register $port_registers {
    if {![dict exists $arrivals $register]} {
      continue
    }
    if {[dict get $arrivals $register ss_100C_1v60] - $mean > -0.25e-9} {
      continue
    }
    set inst [dict get $port_set $register]
    set clock_pin [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block $delay_master "port_clock_delay[incr delayed]_$round"]
    set net [odb::dbNet_create $block "port_clock${delayed}_$round"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: round $round, delayed the clock of $delayed early port registers"
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_tree balanced

# Offsets of the clk port registers from the mean, the latest and earliest
# over every corner, with their registers.
proc port_offsets {} {
  lassign [clock_arrivals clk] arrivals means
  set late -1.0
  set early 1.0
  set latest ""
  set earliest ""
  foreach register $::port_registers {
    if {![dict exists $arrivals $register]} {
      continue
    }
    foreach corner $::corners {
      set off [expr {[dict get $arrivals $register $corner] - [dict get $means $corner]}]
      if {$off > $late} {
        set late $off
        set latest $register
      }
      if {$off < $early} {
        set early $off
        set earliest $register
      }
    }
  }
  return [list $late $latest $early $earliest]
}

# Whether a register's clock comes through a lane clock gate.
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return 1
    }
    if {[$driver findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Earliest offset from the mean over the corners of the port registers behind
# a lane's clock gate, or of the ungated ones for lane -1.
proc group_earliest {lane} {
  lassign [clock_arrivals clk] arrivals means
  set early 1.0
  foreach register $::port_registers {
    if {![dict exists $arrivals $register]} {
      continue
    }
    set inst [dict get $::port_set $register]
    if {[behind_gate $inst] ? [lane_of $register] != $lane : $lane != -1} {
      continue
    }
    foreach corner $::corners {
      set early [expr {min($early, [dict get $arrivals $register $corner] - [dict get $means $corner])}]
    }
  }
  return $early
}

# Balance the port registers again on global routes. The routed clock nets
# run on met1 and met2 for the most part, which the placement estimate does
# not see: on the third build the hub's port registers read +0.222 ns at ss
# here, +0.450 ns on global routes and +0.473 ns at sign-off, whose window is
# 0.5 ns. On the fourth build they read +0.136, +0.268 and +0.703 ns, because
# the detailed routes of the ungated tree's upper nets ran up to three times
# their global routes (clknet_2_3_0_clk_port_regs: 1,724 um for a half
# perimeter of 600, and 0.361 pF against 0.157). The window on global routes
# is therefore held to -0.3 to +0.15 ns, which leaves 0.35 ns for that late
# drift. Each round takes one delay buffer out of the clock path of the
# latest register's group while it is late (the ungated chain for the hub,
# the lane's gate delay for a lane), and delays every port register more
# than 0.3 ns early, then routes again. On the fifth build's first tree the
# placement rounds had delayed lane 0's gate, and its repacketizer run_reg
# read +0.395 ns on global routes.
set_flow_layers
set_flow_route_adjustments
set_flow_padding
for {set round 1} {$round <= 5} {incr round} {
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware
  estimate_parasitics -global_routing
  lassign [port_offsets] late latest early earliest
  puts [format "cts: global round %d, port registers from %+.3f (%s) to %+.3f ns (%s) over the corners" \
    $round [expr {$early * 1e9}] $earliest [expr {$late * 1e9}] $latest]
  if {$late <= 0.15e-9 && $early >= -0.3e-9} {
    break
  }
  set changed 0
  set late_lane [expr {[behind_gate [dict get $port_set $latest]] ? [lane_of $latest] : -1}]
  if {$late > 0.15e-9 && [group_earliest $late_lane] > -0.1e-9} {
    if {$late_lane < 0} {
      set chain [clock_delay_buffers [dict get $port_set $latest]]
    } else {
      set chain [lsort [lmap inst [$block getInsts] {
        expr {[string match lane${late_lane}_gate_delay* [$inst getName]] ? $inst : [continue]}
      }]]
    }
    if {[llength $chain] > 0} {
      puts "cts: global round $round, took [[lindex $chain end] getName] out of the clock path of $latest"
      remove_clock_buffer [lindex $chain end]
      incr changed
    }
  }
  if {$early < -0.3e-9} {
    lassign [clock_arrivals clk] arrivals means
    foreach register $port_registers {
      if {![dict exists $arrivals $register]} {
        continue
      }
      set off 1.0
      foreach corner $corners {
        set off [expr {min($off, [dict get $arrivals $register $corner] - [dict get $means $corner])}]
      }
      if {$off >= -0.3e-9} {
        continue
      }
      set inst [dict get $port_set $register]
      set clock_pin [$inst findITerm CLK]
      set buffer [odb::dbInst_create $block $delay_master "port_clock_delay[incr changed]_g$round"]
      set net [odb::dbNet_create $block "port_clock${changed}_g$round"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "cts: global round $round, $changed changes to the tree"
  if {$changed == 0} {
    break
  }
  detailed_placement
}
report_tree global

# Count port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Free scan_en, so that the shift paths from flop to flop get hold repair too.
unset_case_analysis [get_ports scan_en]
set_dont_use $flow_dont_use

# Repair runs on one thread, as in placement.
set_thread_count 1
repair_design
puts "cts: repaired slew, capacitance and fanout"
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts [format "cts: setup repaired, worst slack %.3f ns at ss_100C_1v60" [sta::worst_slack -max -corner ss_100C_1v60]]

# Hold gets a margin of 50 ps for the change from estimated to extracted
# parasitics. The delay cells are freed for this step only.
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__dlygate4sd1_1}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
set_dont_use $flow_dont_use

# Repair slew again with a margin. Long nets to the SRAM data inputs passed
# the repair above and still read 0.8 ns against 0.75 in the report.
repair_design -slew_margin 15 -cap_margin 10
puts [format "cts: hold repaired, worst slack %.3f ns at ff_n40C_1v95" [sta::worst_slack -min -corner ff_n40C_1v95]]
set_thread_count $::env(NUM_THREADS)

# legalise
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

write_db $out_dir/wme.odb
write_def $out_dir/wme.def
set_case_analysis 0 [get_ports scan_en]

# final figures with the functional constraints
estimate_parasitics -placement
report_tree final
lassign [slow_clock_sinks 0.18] slow_sinks worst_sink
puts [format "cts: final, %d register clock pins over 0.18 ns at ss, worst %.3f ns" $slow_sinks $worst_sink]
report_clock_skew -setup -corner ss_100C_1v60 > $out_dir/skew.rpt
report_clock_skew -hold -corner ff_n40C_1v95 >> $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 3 -corner ss_100C_1v60 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
foreach corner $corners {
  puts [format "cts: %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# scan shift paths
unset_case_analysis [get_ports scan_en]
puts [format "cts: with scan_en free, hold WNS %.3f ns at ff_n40C_1v95" [sta::worst_slack -min -corner ff_n40C_1v95]]
