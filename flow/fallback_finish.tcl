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
# The edit stage keeps the swept diodes in place without a net. After each
# repair but the last, a new diode within SPARE_RADIUS of a spare is taken
# out, and the spare joins its net: the instance then counts as rewired, not
# as one added and one removed. On run B the 742 new diodes had 89 of the
# 164 swept diodes within 20 um and 103 within 30 um (pairs taken nearest
# first). The last round places its diodes beside the gates, and the spares
# left then go.
set spare_radius 30.0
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
  set spares [spare_diodes $block]
  set new {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && ![dict exists $names_before [$inst getName]]} {
      lappend new $inst
    }
  }
  set pairs {}
  foreach diode $new {
    lassign [$diode getLocation] x y
    foreach spare $spares {
      lassign [$spare getLocation] sx sy
      set distance [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
      if {$distance <= $radius} {
        lappend pairs [list $distance [$diode getName] [$spare getName]]
      }
    }
  }
  set taken [dict create]
  set used 0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance diode_name spare_name
    if {[dict exists $taken $diode_name] || [dict exists $taken $spare_name]} {
      continue
    }
    dict set taken $diode_name 1
    dict set taken $spare_name 1
    set diode [$block findInst $diode_name]
    set net [[$diode findITerm DIODE] getNet]
    odb::dbInst_destroy $diode
    [[$block findInst $spare_name] findITerm DIODE] connect $net
    incr used
  }
  puts "fallback: $used of [llength $new] new diodes replaced by spares within $radius um ([llength $spares] spares)"
}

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

# antenna check on the final wires
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_nets != 0} {
  error "fallback: $antenna_nets nets break the antenna rule, listed in $out_dir/antenna.rpt"
}
puts "fallback: antenna check clean"

# the spares that no net took go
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
