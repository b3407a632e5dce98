# Diodes, checks and fill of the fallback ECO of wme

source [file join [file dirname [info script]] settings.tcl]
# the swept diodes' names, held while repair_antennas runs
source [file join [file dirname [info script]] diode_names.tcl]

set out_dir $::env(FALLBACK_RELEASE_DIR)
read_db $out_dir/detailed.odb
set block [ord::get_db_block]
set_flow_rc
set_flow_layers
set drc_file $out_dir/drc.rpt

# Put diodes on the new wires and route them, up to four rounds, with
# every other cell locked so that no neighbour moves. Each diode counts
# against the ECO's 3% of instances, so the repair aims at the rule itself
# (margin 0), where the route stage keeps 10%: on the base release, with a
# 40% margin to make violations, 196 nets over took 314 diodes, and on the
# fallback's global route the repair inserted 719 diodes at margin 0 (302
# nets over after its jumpers) and 862 at margin 10 (326 nets).
#
# Before each round's detailed route the asynchronous reset nets lose their
# wires and keep their guides, as in the base's ECO route: with its wires
# kept, the first round on the full reroute stopped with DRT-1231 (no access
# point) on the RESET_B pin of an sdfrtp_1, as the base's ECO rounds had.
proc strip_reset_wires {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    foreach pin_name {RESET_B SET_B} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  set taken 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "fallback: wires taken off $taken of [dict size $names] reset nets"
}
# Diodes as a pool. The edit stage keeps the swept diodes in place without
# a net, and here every other diode of the base leaves its net too, with
# its wires kept, so that the repair sees which nets still need a diode on
# the new routes. On run C's detailed route, with all 3,159 diodes off
# their nets, 520 nets were over the rule and the repair put in 1,094
# diodes, where with the base's diodes kept it put in 637: most of the
# base's diodes protect wires that the reroute no longer has. After each
# repair but the last, each new diode gives way to an unused diode within
# SPARE_RADIUS, taken first from the net's own old diodes (which then stand
# as in the base), then from the swept ones, then from another net's; pairs
# go nearest first. A diode taken from another net leaves that net's wires
# off, so that the router routes it again without the stub. After the first
# round every unused diode goes back to its old net, and the swept diodes
# still unused go before fill. On run C's detailed route, 50 um left 132 of
# the 1,094 unmatched (358 to their own net's diode), and 30 um left 276.
set spare_radius 50.0
proc spare_diodes {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && [$inst getPlacementStatus] ne "NONE"
        && [[$inst findITerm DIODE] getNet] eq "NULL"} {
      lappend spares $inst
    }
  }
  return $spares
}
proc use_spare_diodes {block names_before radius} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {int($radius * $dbu)}]
  set grid [dict create]
  set spares [spare_diodes $block]
  foreach spare $spares {
    lassign [$spare getLocation] x y
    dict lappend grid "[expr {$x / $bin}] [expr {$y / $bin}]" $spare
  }
  set new {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && ![dict exists $names_before [$inst getName]]} {
      lappend new $inst
    }
  }
  set pairs {}
  foreach diode $new {
    set net_name [[[$diode findITerm DIODE] getNet] getName]
    lassign [$diode getLocation] x y
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $grid "$i $j"]} {
          continue
        }
        foreach spare [dict get $grid "$i $j"] {
          lassign [$spare getLocation] sx sy
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$distance > $bin} {
            continue
          }
          set old [dict get $::diode_net [$spare getName]]
          set rank [expr {$old eq $net_name ? 0 : ($old eq "" ? 1 : 2)}]
          lappend pairs [list $rank $distance [$diode getName] [$spare getName]]
        }
      }
    }
  }
  set taken [dict create]
  set used [dict create 0 0 1 0 2 0]
  set pairs [lsort -integer -index 0 [lsort -integer -index 1 $pairs]]
  foreach pair $pairs {
    lassign $pair rank distance diode_name spare_name
    if {[dict exists $taken $diode_name] || [dict exists $taken $spare_name]} {
      continue
    }
    dict set taken $diode_name 1
    dict set taken $spare_name 1
    set diode [$block findInst $diode_name]
    set net [[$diode findITerm DIODE] getNet]
    odb::dbInst_destroy $diode
    if {$rank == 2} {
      set old_net [$block findNet [dict get $::diode_net $spare_name]]
      if {$old_net ne "NULL" && [$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
      }
    }
    [[$block findInst $spare_name] findITerm DIODE] connect $net
    dict set ::diode_net $spare_name [$net getName]
    dict incr used $rank
  }
  puts [format "fallback: %d of %d new diodes replaced within %.0f um: %d by their net's old diode, %d by a swept one, %d by another net's (%d unused diodes)" \
    [expr {[dict get $used 0] + [dict get $used 1] + [dict get $used 2]}] [llength $new] $radius \
    [dict get $used 0] [dict get $used 1] [dict get $used 2] [llength $spares]]
}
proc reconnect_unused_diodes {block} {
  set back 0
  foreach spare [spare_diodes $block] {
    set name [$spare getName]
    if {![dict exists $::diode_net $name] || [dict get $::diode_net $name] eq ""} {
      continue
    }
    set net [$block findNet [dict get $::diode_net $name]]
    if {$net ne "NULL"} {
      [$spare findITerm DIODE] connect $net
      incr back
    }
  }
  puts "fallback: $back unused diodes back on their old nets"
}

# every diode leaves its net, and the swept ones have none
set ::diode_net [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
    continue
  }
  set iterm [$inst findITerm DIODE]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::diode_net [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  } else {
    dict set ::diode_net [$inst getName] ""
  }
}
puts "fallback: [dict size $::diode_net] diodes taken off their nets"

set_flow_padding
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  repair_antennas -iterations 1 -ratio_margin 0
  if {$round < $rounds} {
    use_spare_diodes $block $names_before $spare_radius
  }
  if {$round == 1} {
    reconnect_unused_diodes $block
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  strip_reset_wires $block
  detailed_route -output_drc $out_dir/drc_antenna$round.rpt -verbose 1
  set drc_file $out_dir/drc_antenna$round.rpt
  puts "fallback: antenna round $round routed"
}

# count the router's markers, and stop on any
set f [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $f]]
close $f
if {$markers > 0} {
  error "fallback: $markers violations left by the detailed router, listed in $drc_file"
}
puts "fallback: no violation left by the detailed router"

# stop on any net that is still without wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "fallback: [llength $open_nets] nets without wires after routing, for example [lrange $open_nets 0 4]"
}
puts "fallback: every net with two pins or more has wires"

# Antenna check on the final wires. A net still over the rule is left to the
# timing ECO stage, whose route (flow/eco_route.tcl) starts with the antenna
# check, repairs and routes again, and fails on any net left at its end. In
# the first make run with the diode pool, one net (a selector register's D
# input) was still over the rule after the fourth round here, and the stage
# failed without saving the routed database.
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_nets != 0} {
  puts "fallback: $antenna_nets nets break the antenna rule after $rounds rounds, listed in $out_dir/antenna.rpt; the timing ECO's route repairs them"
} else {
  puts "fallback: antenna check clean"
}

# the swept diodes that no net took go
reconnect_unused_diodes $block
set spares [spare_diodes $block]
foreach inst $spares {
  odb::dbInst_destroy $inst
}
puts "fallback: [llength $spares] unused spare diodes taken out"

# Fill the rows. A diode can stand inside a tie cell's padding, so the final
# check is for legality alone.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_flow_padding 0
check_placement -verbose
global_connect

write_db $out_dir/wme.odb
write_def $out_dir/wme.def
write_verilog $out_dir/wme.v
puts "fallback: wrote $out_dir/wme.odb, wme.def and wme.v"

# timing on the new wires, slow corner for setup and fast for hold
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
  write_spef $out_dir/wme_$corner.spef
  read_spef -corner $corner $out_dir/wme_$corner.spef
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  puts [format "fallback: %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  -corner ss_100C_1v60 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
