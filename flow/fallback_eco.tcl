# Fallback ECO edits of wme

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(FALLBACK_ECO_DIR)
read_db $::env(FALLBACK_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take the fillers out
remove_fillers

# write the cells and ports for eco/cones.py
set dump [open $out_dir/start.txt w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  puts $dump "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set line [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend line [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $dump [join $line " "]
}
close $dump
puts "fallback: wrote the start database's cells to $out_dir/start.txt"

# find the changed cones and prove the edits
set lefs {}
foreach lef [list $::env(CELL_LEF) {*}$::env(SRAM_LEFS)] {
  lappend lefs --lef $lef
}
exec $::env(PYTHON) eco/cones.py --base $::env(FALLBACK_BASE_SYNTH) --patched $::env(FALLBACK_SYNTH)/wme.v \
  --start $out_dir/start.txt --liberty $::env(LIB_SLOW) {*}$lefs --work $out_dir --edits $out_dir/edits.txt \
  >@ stdout 2>@ stderr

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

# Take out the swept cells and free the rewired pins ahead of the
# incremental global route. A run that destroyed them inside it stopped
# with a segmentation fault in the global router's end_incremental. Those
# nets keep their guides, which cover the pins that they keep.
set edits [open $out_dir/edits.txt]
set lines [split [string trim [read $edits]] "\n"]
close $edits
set removed 0
set spares 0
set reusing [dict create]
foreach line $lines {
  lassign [split $line " "] kind name pin
  if {$kind eq "remove"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "fallback: no cell $name to remove"
    }
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      # A swept diode stays where it is, without a net, as a spare for the
      # antenna repair after the detailed route (flow/fallback_finish.tcl),
      # which takes the spares it has not used out again.
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          $iterm disconnect
        }
      }
      incr spares
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
  } elseif {$kind eq "reuse"} {
    # a swept cell that takes a new cell's pins where it stands
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "fallback: no cell $name to reuse"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
      }
    }
    dict set reusing $name 1
  } elseif {$kind eq "connect"} {
    # a reused cell is free already, and may get another master's pins
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $reusing $name] && [[$inst findITerm $pin] getNet] ne "NULL"} {
      [$inst findITerm $pin] disconnect
    }
  }
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "fallback: $removed cells removed, $spares swept diodes kept as spares, and $empty nets left without pins"

# Lock every placed cell before the edits, so that legalisation moves only
# the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "fallback: [llength $locked] placed cells locked"

# add the new cells and nets, and connect them
set db [ord::get_db]
set counts [dict create net 0 cell 0 connect 0 reuse 0 resize 0]
foreach line $lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
      dict incr counts net
    }
    cell {
      lassign $words - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "fallback: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict incr counts cell
    }
    connect {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "fallback: cannot connect $name/$pin to $net_name"
      }
      [$inst findITerm $pin] connect $net
      dict incr counts connect
    }
    reuse {
      lassign $words - name master_name
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master_name} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "fallback: no master $master_name"
        }
        if {![$inst swapMaster $master]} {
          # another function, with other pins: the same name and place
          # with the new master (eco/cones.py takes only a swept cell at
          # least as wide)
          set location [$inst getLocation]
          set orient [$inst getOrient]
          set status [$inst getPlacementStatus]
          odb::dbInst_destroy $inst
          set inst [odb::dbInst_create $block $master $name]
          $inst setOrient $orient
          $inst setLocation {*}$location
          $inst setPlacementStatus $status
        }
        dict incr counts resize
      }
      dict incr counts reuse
    }
    remove {
      # taken out above
    }
    default {
      error "fallback: unknown edit $line"
    }
  }
}
puts "fallback: [dict get $counts net] nets and [dict get $counts cell] cells added, [dict get $counts reuse] swept cells reused in place ([dict get $counts resize] resized), [dict get $counts connect] pins connected"

# Spread the new cells before legalisation. eco/cones.py puts each at the
# mean place of the cells on its nets, which heaps up to 80 of them in a
# bin ten rows (27.2 um) square beside a selector: 1.20 of the bin's area
# with the base cells, where the base's bins hold 0.53 at the median, 0.66
# at the 90th percentile and 0.84 at most. Legalisation then packs them
# into the nearest free sites, and with every net routed again the global
# router still had overflow after 45 rounds on the release with margins.
# Each new cell now goes to the bin nearest to its place in which it fits
# below 0.65 of the rows' area. Bins under a soft blockage (the channels
# between macros) take none.
proc spread_new_cells {block new_insts share} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set size [expr {10 * $row_height}]
  set die [$block getDieArea]
  set columns [expr {[$die xMax] / $size + 1}]
  set rows [expr {[$die yMax] / $size + 1}]
  set capacity [dict create]
  set used [dict create]
  # rows' area in each bin
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $size}]
    for {set x [expr {[$box xMin] / $size}]} {$x <= ([$box xMax] - 1) / $size} {incr x} {
      set left [expr {max([$box xMin], $x * $size)}]
      set right [expr {min([$box xMax], ($x + 1) * $size)}]
      dict incr capacity "$x $y" [expr {($right - $left) * ([$box yMax] - [$box yMin])}]
    }
  }
  # cells of the base, and soft blockages as full
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    for {set x [expr {[$box xMin] / $size}]} {$x <= ([$box xMax] - 1) / $size} {incr x} {
      for {set y [expr {[$box yMin] / $size}]} {$y <= ([$box yMax] - 1) / $size} {incr y} {
        set dx [expr {min([$box xMax], ($x + 1) * $size) - max([$box xMin], $x * $size)}]
        set dy [expr {min([$box yMax], ($y + 1) * $size) - max([$box yMin], $y * $size)}]
        if {$dx > 0 && $dy > 0} {
          dict incr used "$x $y" [expr {$dx * $dy}]
        }
      }
    }
  }
  set moved 0
  set farthest 0.0
  foreach inst $new_insts {
    set box [$inst getBBox]
    set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    lassign [$inst getLocation] cx cy
    set bx [expr {$cx / $size}]
    set by [expr {$cy / $size}]
    set best ""
    for {set ring 0} {$ring <= 20 && $best eq ""} {incr ring} {
      set best_distance ""
      for {set x [expr {$bx - $ring}]} {$x <= $bx + $ring} {incr x} {
        for {set y [expr {$by - $ring}]} {$y <= $by + $ring} {incr y} {
          if {max(abs($x - $bx), abs($y - $by)) != $ring || ![dict exists $capacity "$x $y"]} {
            continue
          }
          set have [dict get $capacity "$x $y"]
          set taken [expr {[dict exists $used "$x $y"] ? [dict get $used "$x $y"] : 0}]
          if {$taken + $area > $share * $have} {
            continue
          }
          set distance [expr {abs(($x + 0.5) * $size - $cx) + abs(($y + 0.5) * $size - $cy)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best "$x $y"
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "fallback: no bin within 20 of $inst's place takes [[$inst getMaster] getName]"
    }
    dict incr used $best $area
    lassign $best x y
    if {$x != $bx || $y != $by} {
      set nx [expr {max($x * $size, min($cx, ($x + 1) * $size - ([$box xMax] - [$box xMin])))}]
      set ny [expr {max($y * $size, min($cy, ($y + 1) * $size - ([$box yMax] - [$box yMin])))}]
      set farthest [expr {max($farthest, (abs($nx - $cx) + abs($ny - $cy)) / double($dbu))}]
      $inst setLocation $nx $ny
      incr moved
    }
  }
  puts [format "fallback: %d of %d new cells spread to a bin below %.2f of its rows' area, the farthest %.1f um" \
    $moved [llength $new_insts] $share $farthest]
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
spread_new_cells $block $new_insts 0.65

# legalise the new cells, with every other cell locked
set_flow_padding
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# count the cells that moved, which must be the new ones only
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [list {*}[$inst getLocation]] ne [lrange [dict get $before $name] 0 1]} {
    incr moved
  }
}
if {$moved > 0} {
  error "fallback: legalisation moved $moved cells of the start database"
}

# Size and buffer the edited nets. The cones come from the patched
# synthesis netlist unsized and unbuffered, and run B routed them so: drive-1
# cells on nets of fanout 10 to 80 and up to 0.34 pF, 4,125 slew and 303
# capacitance misses at ss, and setup WNS -23.870 ns after the detailed
# route. A timing ECO on that routed database resized 904 cells and added
# 401, since every slow net had slowed the base's cells behind it too.
# Here, on placement estimates and before any route, repair_design works on
# the nets that touch a new or reused cell alone: every other signal net and
# every clock net is dont_touch, so that base nets keep their drivers and
# their wires. Base cells that drive an edited net may be resized. On run
# B's placed database this found 458 slew and 11 capacitance misses,
# inserted 326 buffers and resized 454 cells (127 of them base cells), and
# setup at ss went from WNS -16.258 ns to +0.680 ns.
set_flow_rc
set_flow_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "fallback: %-9s %-13s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
estimate_parasitics -placement
report_slack edited
set edited [dict create]
foreach line $lines {
  lassign [split $line " "] kind name
  if {$kind in {cell reuse}} {
    dict set edited $name 1
  }
}
set edited_nets [dict create]
dict for {name -} $edited {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set edited_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $edited_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "fallback: repair on [dict size $edited_nets] edited nets, [llength $held] other nets dont_touch"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_edited.rpt
set_thread_count 1
repair_design
set_thread_count $::env(NUM_THREADS)
foreach net $held {
  $net setDoNotTouch 0
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_repaired.rpt
set buffers {}
set resized_base 0
set resized_edit 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend buffers $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $edited $name]} {
      incr resized_edit
    } else {
      incr resized_base
    }
  }
}
puts "fallback: repair_design added [llength $buffers] buffers, resized $resized_edit new or reused cells and $resized_base base cells"

# Legalise the buffers as the new cells: spread, then place with every cell
# locked but the buffers and the cells whose master changed here.
spread_new_cells $block $buffers 0.65
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A cell that the repair resized was free here, even where the repair gave
# it back its master of the start database (a reused swept cell resized to
# its old master): on the mended RTL's first run two such moves, or two
# others, stopped the stage, and the message did not name them. Only cells
# that were locked here count, and the message names them.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [list {*}[$inst getLocation]] eq [lrange [dict get $before $name] 0 1]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before $name] 2] ne $master} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    puts "fallback: $name, resized by the repair back to its master $master, moved in the second legalisation"
    continue
  }
  lappend moved "$name ([$inst getPlacementStatus])"
}
if {[llength $moved] > 0} {
  error "fallback: the second legalisation moved [llength $moved] unchanged cells of the start database: [lrange $moved 0 9]"
}
estimate_parasitics -placement
report_slack repaired
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  -corner ss_100C_1v60 > $out_dir/placed_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner ff_n40C_1v95 \
  > $out_dir/placed_hold_paths.rpt

# Route every signal and clock net again, globally and then in detail, on
# the placement of the base with the new cells legalised beside it. The
# first version routed only the touched nets, incrementally. On the release
# with margins that left 5,095 overflow on 2,047 nets after ten congestion
# rounds (30 rounds gave the same), and the detailed router, with every
# other wire held as it was, went from 25,577 to 4,690 violations over nine
# iterations of about 6 minutes each and was stopped unconverged. A full
# global route may detour untouched nets round the new cells, and the
# route stage's full route of the base converged at the same capacity.
# Placement, masters and the clock tree's cells stay as in the base; the
# wires of every net change.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr touched
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
  }
}
puts "fallback: $touched nets with changed pins, wires taken off all $destroyed routed nets"

global_connect
write_db $out_dir/placed.odb
puts "fallback: wrote $out_dir/placed.odb"
