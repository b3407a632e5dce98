# Routing of the timing ECO of wme, from the database that eco.tcl edited.
#
# The router can stop on nets that the edits did not touch. A detailed route
# of the unedited second routed database, in a session of its own, stopped
# with DRT-1231 (a pin without an access point) on a register's RESET_B pin,
# and this stage's routing stopped so on two more such pins, each on a reset
# net that kept its wires. The wires of every reset net are therefore taken
# off ahead of routing. Any other net that the router names (DRT-1231, or
# DRT-1010 for a non-orthogonal wire) is written to stale_nets.txt and the
# stage ends with status 3; the next attempt starts again from the edited
# database, takes the wires off every net in that list as well, and routes
# again. A failure that names no new net stops the stage for good.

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

set stale {}
if {[file exists $stale_file]} {
  set f [open $stale_file]
  set stale [lsort -unique [split [string trim [read $f]] "\n"]]
  close $f
}

# Take the wires off every asynchronous reset net as well. Each DRT-1231 seen
# so far was on the RESET_B pin of a register (an sdfrtp_1, whose RESET_B is a
# met1 pin) on a reset net that kept its wires, and did not recur once that
# net's wires were taken off; each such stop costs a whole attempt.
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stale [[$iterm getNet] getName]
    }
  }
}
set stale [lsort -unique $stale]

global_route -start_incremental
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

# The global router's incremental mode reroutes the nets that change while
# it runs, and the nets that eco.tcl edited changed in another session. Each
# net without wires, and with two pins or more, is therefore marked as
# changed by taking its first pin off and putting it back. (A check of four
# clock nets of the second routed database's ECO found their guides clear of
# the SRAMs with and without the marks, so the marks are a precaution, not
# the proven cure of any failure.)
set marked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
    continue
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  incr marked
}
puts "eco: $marked nets without wires marked for global routing"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

if {[catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
  # Read the nets that the router named from this attempt's log.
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

# Protect the nets that still break the antenna rule on the final wires, and
# route their changes.
# The diodes move neighbouring cells, whose nets lose their wires. Inside an
# incremental global route they get guides again; without it, a run left 88
# such nets unrouted and the router reported no violation.
global_route -start_incremental
repair_antennas -iterations 1 -ratio_margin 10
global_connect
global_route -end_incremental -congestion_report_file $out_dir/congestion_antenna.rpt
detailed_route -output_drc $out_dir/drc_antenna.rpt -verbose 1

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
check_antennas -report_file $out_dir/antenna.rpt
set_flow_padding 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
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
