# Timing ECO of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
read_db $::env(FINAL_DIR)/wme.odb
set block [ord::get_db_block]
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}

set_flow_rc
set_flow_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use

# Free scan_en, as in the clock tree stage, so that hold repair covers the
# shift paths from flop to flop too.
unset_case_analysis [get_ports scan_en]

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "eco: %-8s %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Read the parasitics that eco_extract.tcl wrote. Extraction in this session
# would rewrite the wires in a form that the detailed router misreads
# (DRT-1010 on untouched nets).
foreach corner $corners {
  read_spef -corner $corner $out_dir/wme_$corner.spef
}
report_slack routed
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  -corner ss_100C_1v60 > $out_dir/routed_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/routed_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/routed_electrical.rpt

# take the fillers out
remove_fillers

# note every cell's place and master, and every net's pins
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

# Lock every placed cell before any edit. insert_buffer legalises the whole
# design when it buffers a single load, and on the third routed database
# that moved 65 unchanged cells by a row or so. Their 88 nets lost their
# global routes, and the detailed router left them without wires. The
# fillers must be gone by then: with them locked too, no new buffer found a
# site.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco: [llength $locked] placed cells locked"

# pad the tie cells and open the incremental global route
set_flow_padding
global_route -start_incremental

# Repair on the extracted wires, with the delay cells freed for hold. The
# clock tree is left as built: a run on the second routed database split 84
# clock nets for slew, and 64 router passes did not clear the shorts between
# them and the SRAMs.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ns) set the slack that the repair
# aims at, so that the base keeps some for the fallback revision, whose new
# cells are not repaired.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set setup_margin [env_or ECO_SETUP_MARGIN 0.0]
set hold_margin  [env_or ECO_HOLD_MARGIN 0.02]
puts "eco: repair to setup margin $setup_margin ns, hold margin $hold_margin ns"
set_thread_count 1
repair_design
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__dlygate4sd1_1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use $flow_dont_use
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_thread_count $::env(NUM_THREADS)

# Long wires. repair_design has no estimate for new wires here (EST-0027)
# and only resizes, so each signal net with loads over the slew limit at ss
# gets a buf_8 halfway between its driver and the centre of its slow loads.
proc slow_load_pins {corner} {
  set report_file [file join $::out_dir slew_$corner.rpt]
  report_check_types -max_slew -violators -corner $corner > $report_file
  set f [open $report_file]
  set pins {}
  foreach line [split [read $f] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      close $f
      error "eco: unparsed line in $report_file: $line"
    }
  }
  close $f
  return [lsort -unique $pins]
}
# A pattern takes brackets as a set, so the instance part is tried with its
# brackets escaped, and the pin part, which may be a bus bit, both ways.
proc find_pin {name} {
  set cut [string last / $name]
  set inst_part [string range $name 0 [expr {$cut - 1}]]
  set pin_part [string range $name [expr {$cut + 1}] end]
  if {![string match {*\\\[*} $inst_part]} {
    set inst_part [string map {[ \\[ ] \\]} $inst_part]
  }
  foreach candidate [list $inst_part/$pin_part $inst_part/[string map {[ \\[ ] \\]} $pin_part]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "eco: pin $name not found"
}
set slow_nets [dict create]
set slow_clock_nets [dict create]
foreach pin_name [slow_load_pins ss_100C_1v60] {
  set pin [find_pin $pin_name]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK"} {
    dict lappend slow_clock_nets [$net getName] $pin_name
    continue
  }
  dict lappend slow_nets [$net getName] $pin_name
}
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {net_name pin_names} $slow_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "eco: $net_name has no driving cell, left as it is"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin_name $pin_names {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [find_pin $pin_name]]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$driver getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $sum_x / [llength $pin_names]) / 2.0 / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $sum_y / [llength $pin_names]) / 2.0 / $dbu}]
  incr count
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -load_pins [lmap pin_name $pin_names {find_pin $pin_name}] \
    -location [list $x $y] -buffer_name eco_slew_buffer$count -net_name eco_slew_net$count
  puts [format "eco: %s, %d slow loads, buffered at (%.0f, %.0f) um" $net_name [llength $pin_names] $x $y]
}
puts "eco: $count long signal nets buffered for slew"

# Clock nets with loads over the slew limit at ss. The tree keeps its
# buffers and levels (see above), but the clock buffer that drives such a
# net moves halfway between its own driver and the centre of its loads, and
# the detailed placement below legalises it; only that net and the one into
# the buffer are routed again. On the mended RTL's routed database a level-4
# buffer of lane 0's register clock stood below lane 0's slice RAM with all
# ten of its loads above the RAM, 460 um away, and two of them read 0.751 ns
# against 0.75 at sign-off.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set count 0
dict for {net_name pin_names} $slow_clock_nets {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
    error "eco: clock net $net_name is over the slew limit and has no clock buffer to move"
  }
  set source [net_driver [[$driver findITerm A] getNet]]
  if {$source eq ""} {
    error "eco: the clock buffer [$driver getName] has no driving cell to measure from"
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  lassign [inst_centre $source] source_x source_y
  lassign [inst_centre $driver] old_x old_y
  set x [expr {($source_x + $sum_x / $loads) / 2.0}]
  set y [expr {($source_y + $sum_y / $loads) / 2.0}]
  set master [$driver getMaster]
  $driver setPlacementStatus PLACED
  $driver setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  incr count
  puts [format "eco: %s, %d of %d loads over the slew limit, its driver %s moved from (%.0f, %.0f) to about (%.0f, %.0f) um" \
    $net_name [llength $pin_names] $loads [$driver getName] [expr {$old_x / $dbu}] [expr {$old_y / $dbu}] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts "eco: $count clock buffers moved for slew"

# Drivers over their capacitance limit get a buf_4 beside the pin, which
# then drives every load of the net.
set report_file [file join $out_dir capacitance_ss_100C_1v60.rpt]
report_check_types -max_capacitance -violators -corner ss_100C_1v60 > $report_file
set f [open $report_file]
set heavy {}
foreach line [split [read $f] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
    lappend heavy $pin_name
  } elseif {[string match *VIOLATED* $line]} {
    close $f
    error "eco: unparsed line in $report_file: $line"
  }
}
close $f
set count 0
foreach pin_name [lsort -unique $heavy] {
  set pin [find_pin $pin_name]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [lmap load [$net getITerms] {
    if {[$load isOutputSignal]} { continue }
    find_pin [[$load getInst] getName]/[[$load getMTerm] getName]
  }]
  incr count
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -load_pins $loads \
    -location [list $x $y] -buffer_name eco_cap_buffer$count -net_name eco_cap_net$count
  puts [format "eco: %s over its capacitance limit, buffered at (%.0f, %.0f) um" $pin_name $x $y]
}
puts "eco: $count drivers buffered for capacitance"

# Repair hold again, since the buffered nets are faster. On one run they
# left a hold path 0.005 ns short at ff after the first repair.
set_thread_count 1
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__dlygate4sd1_1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use $flow_dont_use
set_thread_count $::env(NUM_THREADS)

# count the changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] x y master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "eco: after the repair $added cells added, $resized resized, $moved moved, $removed removed"

# Legalise with only the new, resized and moved cells free.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set_flow_padding
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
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
# no cell on it moved (a buffer put into it or taken out of it).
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
puts "eco: $changed cells added, resized or moved after legalisation, [dict size $touched] nets to route again"

# Route the touched nets globally in the session that changed them, since
# the incremental global route follows only the changes made while it is
# open.
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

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
  error "eco: [llength $unguided] of $unrouted nets without wires have no guide, for example [lrange $unguided 0 4]"
}
puts "eco: each of the $unrouted nets without wires has a guide"

global_connect
write_db $out_dir/edit.odb
