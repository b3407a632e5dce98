# Routing of the fallback ECO of wme

source [file join [file dirname [info script]] settings.tcl]

set eco_dir $::env(FALLBACK_ECO_DIR)
set out_dir $::env(FALLBACK_RELEASE_DIR)
set log_file $::env(FALLBACK_ROUTE_LOG)
set stale_file $eco_dir/stale_nets.txt
read_db $eco_dir/edit.odb
set block [ord::get_db_block]
set_flow_rc
set_flow_layers

# nets on which the router stopped in earlier attempts
set stale {}
if {[file exists $stale_file]} {
  set f [open $stale_file]
  set stale [split [string trim [read $f]] "\n"]
  close $f
}

# Take the wires off every asynchronous reset net too. The timing ECO's
# router stopped with DRT-1231 (a pin without an access point) on RESET_B
# pins of reset nets that kept their wires, and passed them once the wires
# were off.
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stale [[$iterm getNet] getName]
    }
  }
}
set stale [lsort -unique $stale]
set taken 0
foreach name $stale {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fallback: net $name of $stale_file is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "fallback: wires taken off $taken of [llength $stale] reset nets and nets on which the router stopped before"

# Route in detail. A net that the router stops on goes into stale_nets.txt,
# and the stage ends with status 3 so that make starts a new attempt from
# the edited database.
if {[catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
  set named [dict create]
  set f [open $log_file]
  foreach line [split [read $f] "\n"] {
    if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} {
      dict set named $name 1
    } elseif {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        dict set named [[[$inst findITerm $pin_name] getNet] getName] 1
      }
    }
  }
  close $f
  set new [lmap name [dict keys $named] {expr {$name in $stale ? [continue] : $name}}]
  if {[llength $new] == 0} {
    error "fallback: detailed routing failed and named no new net: $message"
  }
  set f [open $stale_file a]
  foreach name $new {
    puts $f $name
  }
  close $f
  puts "fallback: detailed routing stopped on [llength $new] more nets, listed in $stale_file for the next attempt"
  exit 3
}
puts "fallback: detailed route done"
set drc_file $out_dir/drc.rpt

# Put diodes on the new wires and route them, up to three rounds, with
# every other cell locked so that no neighbour moves.
set_flow_padding
for {set round 1} {$round <= 3} {incr round} {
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
  repair_antennas -iterations 1 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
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
