# Timing ECO on the routed database of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
read_db $::env(FINAL_DIR)/wme.odb
set block [ord::get_db_block]
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}

set_flow_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use

# Free scan_en, as in the clock tree stage, so that hold repair covers the
# shift paths from flop to flop too. The first routed database missed hold
# by 0.0001 ns at ff_n40C_1v95 on one such path.
unset_case_analysis [get_ports scan_en]

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "eco: %-8s %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Extract the wires at each corner's RC. Each extraction replaces the last,
# so every corner is written out and then read back for its own corner.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
  write_spef $out_dir/wme_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/wme_$corner.spef
}
report_slack routed
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  -corner ss_100C_1v60 > $out_dir/routed_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/routed_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/routed_electrical.rpt

# note every cell's place and master, and every net's pins, to find what
# the repair touches
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Split clock nets whose loads see too much slew on the extracted wires, as
# the clock tree stage does on the placement estimate. Sign-off allows a
# register's clock pin 150 ps at tt, which is about 0.2 ns at ss, the worst
# corner; the limit here is 0.18 ns.
source [file join [file dirname [info script]] clock_slew.tcl]
remove_fillers
global_route -start_incremental
set upsized [upsize_slow_clock_drivers 0.18 0.18]
puts "eco: upsized $upsized clock buffers for slow loads"
# One round only: the extracted parasitics of the untouched nets stay, and the
# new nets are estimated by the repair below.
set split [split_slow_clock_nets 0.18 clock_eco]
puts "eco: split $split clock nets for slow loads"

# repair on the extracted wires, with the delay cells freed for hold
set_thread_count 1
repair_design
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__dlygate4sd1_1}]
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
set_dont_use $flow_dont_use
repair_timing -setup -repair_tns 100
set_thread_count $::env(NUM_THREADS)

# Legalise new, resized and moved cells only, with every other cell locked.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    lassign [dict get $before [$inst getName]] x y master
    if {$master eq [[$inst getMaster] getName] && [list {*}[$inst getLocation]] eq [list $x $y]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set_flow_padding
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins were added, resized or moved.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    if {$master eq [[$inst getMaster] getName] && [list {*}[$inst getLocation]] eq [list $x $y]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A net whose pins changed keeps wires to pins it no longer has, even where
# no cell on it moved: a buffer put into it or taken out of it, or a clock
# net split. The first run without this stopped in detailed routing with
# DRT-1010 (non-orthogonal wires) on such nets.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to route again"

# route the touched nets
global_connect
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Two runs of this stage stopped at the start of detailed routing with
# DRT-1010 (non-orthogonal wire) on about a hundred nets that the edits had
# not touched; the cause is not found. The router names them only in the
# log, so they are read from there, their wires taken off, and the routing
# run again. Any other error, or a log without DRT-1010, still stops here.
if {[catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
  set stale [dict create]
  set log [open $out_dir/eco.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} {
      dict set stale $name 1
    }
  }
  close $log
  if {[dict size $stale] == 0} {
    error $message
  }
  foreach name [dict keys $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: DRT-1010 on [dict size $stale] nets, their wires taken off"
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $out_dir/congestion_stale.rpt
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}

# Protect the nets that still break the antenna rule on the final wires, and
# route their changes.
repair_antennas -iterations 3 -ratio_margin 10
global_connect
detailed_route -output_drc $out_dir/drc_antenna.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $out_dir/wme.odb
write_def $out_dir/wme.def
write_verilog $out_dir/wme.v

# timing on the new wires
foreach {corner model} {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
  write_spef $out_dir/wme_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/wme_$corner.spef
}
report_slack eco
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  -corner ss_100C_1v60 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
