# Routing of the timing ECO of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
set log_file $::env(ECO_ROUTE_LOG)
set stale_file $out_dir/stale_nets.txt
read_db $out_dir/edit.odb
set block [ord::get_db_block]
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set_flow_rc
set_flow_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "eco: %-8s %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Count the router's markers in its report, and stop on any.
proc check_drc {report_file} {
  set f [open $report_file]
  set markers [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
  if {$markers > 0} {
    error "eco: $markers violations left by the detailed router, listed in $report_file"
  }
  puts "eco: no violation left by the detailed router"
}

# nets on which the router stopped in earlier attempts
set stale {}
if {[file exists $stale_file]} {
  set f [open $stale_file]
  set stale [lsort -unique [split [string trim [read $f]] "\n"]]
  close $f
}

# Take the wires off every asynchronous reset net too. Each DRT-1231 (a pin
# without an access point) seen so far was on a RESET_B pin of an sdfrtp_1,
# a met1 pin, on a reset net that kept its wires. The nets keep their
# global-route guides.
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
    error "eco: net $name of $stale_file is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: wires taken off $taken of [llength $stale] reset nets and nets on which the router stopped before"

# Route in detail. When the router stops on a net that the edits did not
# touch (DRT-1231, or DRT-1010 for a non-orthogonal wire), the net goes into
# stale_nets.txt and the stage ends with status 3, so that make starts a new
# attempt from the edited database.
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
    error "eco: detailed routing failed and named no new net: $message"
  }
  set f [open $stale_file a]
  foreach name $new {
    puts $f $name
  }
  close $f
  puts "eco: detailed routing stopped on [llength $new] more nets, listed in $stale_file for the next attempt"
  exit 3
}
puts "eco: detailed route done"
set drc_file $out_dir/drc.rpt

# Put diodes on the new wires and route them, up to three rounds. Every
# other cell is locked, so that the diodes' legalisation moves no neighbour
# and leaves no net without wires or guide.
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
  puts "eco: antenna round $round routed"
}
check_drc $drc_file

# Stop on any net that is still without wires.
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
  error "eco: [llength $open_nets] nets without wires after routing, for example [lrange $open_nets 0 4]"
}
puts "eco: every net with two pins or more has wires"

# antenna check on the final wires
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_nets != 0} {
  error "eco: $antenna_nets nets break the antenna rule, listed in $out_dir/antenna.rpt"
}
puts "eco: antenna check clean"

# Fill the rows. A diode can stand inside a tie cell's padding, so the final
# check is for legality alone, as in the route stage.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_flow_padding 0
check_placement -verbose
global_connect

write_db $out_dir/wme.odb
write_def $out_dir/wme.def
write_verilog $out_dir/wme.v

# timing on the new wires
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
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
