# Placement of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(PLACE_DIR)
read_db $::env(SCAN_DIR)/wme.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set_flow_rc
read_sdc $::env(SDC_FUNC)
set_dont_use $flow_dont_use

# Cover the channels between macros of one row with soft blockages, so the
# placer keeps them for the clock trunk, resets and repair buffers.
set halo_x 30.0
set halo_y 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach west $macros {
  set west_box [$west getBBox]
  set east_box ""
  foreach other $macros {
    set box [$other getBBox]
    if {[$box xMin] <= [$west_box xMax] || [$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} {
      continue
    }
    if {$east_box eq "" || [$box xMin] < [$east_box xMin]} {
      set east_box $box
    }
  }
  if {$east_box eq ""} {
    continue
  }
  set x1 [expr {[um [$west_box xMax]] + $halo_x}]
  set x2 [expr {[um [$east_box xMin]] - $halo_x}]
  set y1 [expr {max([um [$west_box yMin]], [um [$east_box yMin]])}]
  set y2 [expr {min([um [$west_box yMax]], [um [$east_box yMax]])}]
  if {$x2 - $x1 > 1.0} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    puts [format "place: soft blockage %.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2]
  }
}

# Keep the hub in a region at the north centre, between lane 0's macros and
# the core's top edge, under its mark, ring and clock pins. Left free, the
# placer spread it from x 420 to 990 um and y 1130 to 1770 um, so its
# registers of both clocks hung on long upper-level clock nets.
set hub_cells {}
set hub_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_hub.* [$inst getName]]} {
    lappend hub_cells $inst
    set master [$inst getMaster]
    set hub_area [expr {$hub_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set macro_top 0.0
foreach inst $macros {
  set macro_top [expr {max($macro_top, [um [[$inst getBBox] yMax]])}]
}
set hub_y1 [um [$core yMax]]
set hub_y0 [expr {$macro_top + $halo_y}]
set hub_width [expr {$hub_area / 0.5 / ($hub_y1 - $hub_y0)}]
set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set hub_x0 [expr {$centre - $hub_width / 2.0}]
set hub_x1 [expr {$centre + $hub_width / 2.0}]
set hub_region [odb::dbRegion_create $block hub]
odb::dbBox_create $hub_region [expr {round($hub_x0 * $dbu)}] [expr {round($hub_y0 * $dbu)}] \
  [expr {round($hub_x1 * $dbu)}] [expr {round($hub_y1 * $dbu)}]
foreach inst $hub_cells {
  $hub_region addInst $inst
}
puts [format "place: hub region %.1f %.1f %.1f %.1f for %d cells of %.0f um2" \
  $hub_x0 $hub_y0 $hub_x1 $hub_y1 [llength $hub_cells] $hub_area]

# Repair runs on one thread. With several, each incremental delay update
# inside repair waited on its threads, which made repair more than ten times
# slower on this machine.
set_thread_count 1

# Buffer the nets of high fanout before placement, because repair of the
# placed design otherwise spends most of its time on the few nets with
# thousands of loads.
repair_design -pre_placement -buffer_gain 4.0
puts "place: buffered the nets of high fanout"

# Timing- and routability-driven global placement at a target density of
# 0.47 (runs/place-spread.rst). At 0.55 this stage's global route of this
# RTL overflowed by 1,181 and the route stage stopped on congestion. At
# 0.47 with routability but without -timing_driven it overflowed by 29,164
# (run place-notiming), so CI places with this same line.
set_flow_padding
set_thread_count $::env(NUM_THREADS)
global_placement -density 0.47 -timing_driven -routability_driven
set_thread_count 1
puts "place: global placement done"

# Give each SRAM data output a buffer beside the macro, so that the macro
# drives one short wire. On the third routed database a context RAM output
# that drove its loads directly read 27.66 fF against its limit of 27.56.
set sram_buffers 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^dout} [[$iterm getMTerm] getName]] || [llength [$net getITerms]] < 2} {
      continue
    }
    set box [$iterm getBBox]
    set index [incr sram_buffers]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name sram_out_buffer$index -net_name sram_out$index
  }
}
puts "place: $sram_buffers SRAM data outputs buffered beside their macros"

# Buffer the ports and repair slew, capacitance and fanout. Wires are held
# to 700 um, the longest that meets the 0.75 ns slew limit at ss once routed
# (see the specification, Physical design).
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length 700
puts "place: repaired slew, capacitance and fanout"

# Free scan_en and repair again, so that its tree to every scan flop is
# buffered and shift paths are timed here. The functional SDC holds it at 0,
# which hides it from repair, and the repair above is faster without it.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 700
puts "place: repaired the scan enable"

# legalise
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# connect the supplies of every cell that repair added
global_connect

write_db $out_dir/wme.odb
write_def $out_dir/wme.def

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 3 -corner ss_100C_1v60 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/hold_paths.rpt
report_wns -digits 3 > $out_dir/wns.rpt
report_tns -digits 3 > $out_dir/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set setup_slack [sta::worst_slack -max -corner ss_100C_1v60]
set hold_slack  [sta::worst_slack -min -corner ff_n40C_1v95]
set tns [sta::total_negative_slack -max -corner ss_100C_1v60]
puts [format "place: worst setup slack %.3f ns, TNS %.3f ns at ss_100C_1v60" $setup_slack $tns]
puts [format "place: worst hold slack %.3f ns at ff_n40C_1v95, before the clock tree" $hold_slack]

# area and utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
array set area {cell 0.0 tap 0.0 macro 0.0}
array set count {cell 0 tap 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([$master getType] eq "CORE_WELLTAP" ? "tap" : "cell")}]
  set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr count($kind)
}
set area_report [open $out_dir/area.rpt w]
foreach kind {cell tap macro} {
  set line [format "place: %-6s %7d instances %10.0f um2" $kind $count($kind) $area($kind)]
  puts $line
  puts $area_report $line
}
set line [format "place: core %.0f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
puts $line
puts $area_report $line
close $area_report

# congestion estimate from global routing
set_thread_count $::env(NUM_THREADS)
set_flow_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -resistance_aware -verbose
write_guides $out_dir/wme.guide

# Write a copy of the placement without taps for the layout picture, since
# taps fill every row and would hide the cells.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
write_def $out_dir/picture.def
