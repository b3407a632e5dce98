# Clock tree and utilization check

set script   [file normalize [info script]]
set root     [file dirname [file dirname $script]]
set corners  {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0
set_thread_count 1

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
  flush stdout
}

proc finish {} {
  flush stdout
  exit [expr {$::failures ? 1 : 0}]
}

# find the database
if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
  result database 0 "set CLOCK_DB to a readable database with a built clock tree"
  finish
}
set database $::env(CLOCK_DB)

# Fill, decap and tap cells carry no timing and some have no Liberty cell.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} \
    || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]}]
}

if {![info exists ::env(CLOCK_CORNER)]} {

  # read the database alone for the areas
  puts "clock: reading $database"
  flush stdout
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]

  # sum the areas by kind
  set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 fill 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match *tapvpwrvgnd* [$master getName]]} {
      set kind taps
    } elseif {[is_physical $master]} {
      set kind fill
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
  result core [expr {$core_area > 0 && [dict get $counts cells] > 0}] \
    [format "%.1f um by %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]

  # print the utilization figures
  set cells  [dict get $areas cells]
  set taps   [dict get $areas taps]
  set fill   [dict get $areas fill]
  set macros [dict get $areas macros]
  proc share {area} {
    return [format "%.2f%%" [expr {100.0 * $area / $::core_area}]]
  }
  puts [format "clock: utilization %-38s %7d %12.0f um2 %8s" "standard cells" [dict get $counts cells] $cells [share $cells]]
  puts [format "clock: utilization %-38s %7d %12.0f um2 %8s" "taps" [dict get $counts taps] $taps [share $taps]]
  puts [format "clock: utilization %-38s %7d %12.0f um2 %8s" "fill and decap" [dict get $counts fill] $fill [share $fill]]
  puts [format "clock: utilization %-38s %7d %12.0f um2 %8s" "standard cells with taps, fill, decap" \
    [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts fill]}] [expr {$cells + $taps + $fill}] \
    [share [expr {$cells + $taps + $fill}]]]
  puts [format "clock: utilization %-38s %7d %12.0f um2 %8s" "macros" [dict get $counts macros] $macros [share $macros]]
  puts [format "clock: utilization %-38s %7s %12.0f um2 %8s" "cells, taps and macros" "" [expr {$cells + $taps + $macros}] \
    [share [expr {$cells + $taps + $macros}]]]

  # The specification sizes the core for 45% of cells, taps and macros at the
  # first placement only, so the later figure is printed against it and not held to it.
  puts [format "clock: cells, taps and macros fill %s of the core, against 45%% at the first placement (not checked here)" \
    [share [expr {$cells + $taps + $macros}]]]
  flush stdout

  # Measure each corner in a session of its own, so that no latency of
  # another corner's Liberty enters the figures.
  set figures [dict create]
  foreach corner $corners {
    puts "clock: $corner session"
    flush stdout
    set ::env(CLOCK_CORNER) $corner
    set channel [open |[list timeout 1800 openroad -no_init -exit -threads 1 $script 2>@1] r]
    unset ::env(CLOCK_CORNER)
    set finished 0
    set misses 0
    while {[gets $channel line] >= 0} {
      puts "  $line"
      flush stdout
      if {[string match "FAIL *" $line]} {
        incr misses
      }
      if {[regexp {^clock: figures (\S+) (\S+) (.*)$} $line -> line_corner clock fields]} {
        dict set figures $clock $line_corner $fields
      }
      if {$line eq "clock: $corner done"} {
        set finished 1
      }
    }
    # A session exits with 1 exactly when it printed a miss.
    set ended [expr {![catch {close $channel} message]}]
    incr failures $misses
    if {!$finished} {
      result session/$corner 0 "the session stopped before its figures ($message)"
    } elseif {$ended != ($misses == 0)} {
      result session/$corner 0 "the exit status does not match $misses misses ($message)"
    } else {
      puts "clock: $corner session ended, $misses failed"
    }
  }

  # tabulate the figures
  puts ""
  puts "Clock     Corner        Sinks  Min ns  Mean ns  Max ns  Skew ns  Flop skew  Port skew  Port offset"
  foreach clock {clk ring_clk} {
    foreach corner $corners {
      if {![dict exists $figures $clock $corner]} {
        puts [format "%-9s %-13s  no figures" $clock $corner]
        continue
      }
      set row [dict get $figures $clock $corner]
      puts [format "%-9s %-13s %6d  %6.3f  %7.3f  %6.3f  %7.3f  %9.3f  %9.3f  %+11.3f" $clock $corner \
        [dict get $row sinks] [dict get $row min] [dict get $row mean] [dict get $row max] \
        [dict get $row skew] [dict get $row flop_skew] [dict get $row port_skew] [dict get $row port_offset]]
    }
  }
  puts ""
  puts [format "clock: %s, %d failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
  finish
}

# read one corner
set corner $::env(CLOCK_CORNER)
puts "clock: $corner reading $database"
flush stdout
read_db $database
set block [ord::get_db_block]

# find the corner's Liberty
set corner_variables {ss_100C_1v60 LIB_SLOW tt_025C_1v80 LIB_TYP ff_n40C_1v95 LIB_FAST}
set variable [dict get $corner_variables $corner]
if {[info exists ::env($variable)]} {
  set liberty $::env($variable)
} else {
  set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
if {![file readable $liberty]} {
  result liberty/$corner 0 "$liberty can't be read"
  finish
}
if {[info exists ::env(SRAM_LIBS)]} {
  set sram_libs $::env(SRAM_LIBS)
} else {
  set sram_libs [lsort [glob -nocomplain $root/build/views/*.lib]]
}
set unreadable {}
foreach file $sram_libs {
  if {![file readable $file]} {
    lappend unreadable $file
  }
}
if {![llength $sram_libs] || [llength $unreadable]} {
  result liberty/sram 0 "no readable SRAM Liberty in '$sram_libs'"
  finish
}
read_liberty $liberty
foreach file $sram_libs {
  read_liberty $file
}

# check that every master with timing has a Liberty cell
set missing {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![is_physical $master] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend missing [$master getName]
    }
  }
}
set used_missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $missing && $name ni $used_missing} {
    lappend used_missing $name
  }
}
result liberty/$corner [expr {![llength $used_missing]}] \
  [expr {[llength $used_missing] ? "no Liberty cell for [join $used_missing {, }]" : "[file tail $liberty] and [llength $sram_libs] SRAM views"}]
if {[llength $used_missing]} {
  finish
}

# Read the functional constraints with the tree built, then drop the derates,
# so that every arrival is the nominal one midway between early and late.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$root/constraints/wme_func.sdc"}]
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# take parasitics from a SPEF, or estimate them with the flow's RC
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string map [list "{corner}" $corner] $::env(CLOCK_SPEF)]
  if {![file readable $spef]} {
    result parasitics/$corner 0 "$spef can't be read"
    finish
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set settings_file [file join $root flow settings.tcl]
  set channel [open $settings_file]
  set settings [read $channel]
  close $channel
  if {![regexp {\nproc set_flow_rc \{\} \{\n.*?\n\}\n} $settings definition]} {
    result parasitics/$corner 0 "no set_flow_rc in $settings_file"
    finish
  }
  eval $definition
  set_flow_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement with the flow's RC"
}
puts "clock: $corner parasitics $parasitics"
sta::find_timing -full_update

set buffer_pattern {__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal|dlybuf)}

# Walk a clock net from its port through buffers and clock gates to the
# register and SRAM clock pins.
proc clock_network {port} {
  set network [dict create sinks {} srams {} flops {} clock_pins {} tree_cells 0 gates 0 inverted 0 others {} fanout 0 widest ""]
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $network
  }
  set nets [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[$master isBlock]} {
        dict lappend network sinks $name
        dict lappend network srams $name
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        if {$pin eq "CLK"} {
          dict incr network gates
          lappend nets [list [[$inst findITerm GCLK] getNet] $inverted]
        }
      } elseif {[regexp $::buffer_pattern [$master getName] -> - kind]} {
        dict incr network tree_cells
        set flips [expr {$kind in {inv bufinv}}]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $flips}]]
          }
        }
      } elseif {$pin in {CLK CLK_N GATE GATE_N}} {
        dict lappend network sinks $name
        dict lappend network flops $name
        dict set network clock_pins [$inst getName] $name
        if {$inverted} {
          dict incr network inverted
        }
      } else {
        dict lappend network others $name
      }
    }
    if {$loads > [dict get $network fanout]} {
      dict set network fanout $loads
      dict set network widest [$net getName]
    }
  }
  return $network
}

# Collect the registers within a few logic levels of a group of ports. Buffers
# and inverters count no level, because repair puts them on many port nets.
set port_depth 3
proc is_register {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL" \
    && ([$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL")}]
}
proc port_registers {patterns} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      if {[dict exists $seen [$net getName]] && [dict get $seen [$net getName]] <= $depth} {
        continue
      }
      dict set seen [$net getName] $depth
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne ($output ? "OUTPUT" : "INPUT")} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
          continue
        }
        if {[is_register $inst]} {
          if {$output || $pin in {D DE}} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        set next [expr {[regexp $::buffer_pattern [$master getName]] ? $depth : $depth + 1}]
        if {$next > $::port_depth} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq ($output ? "INPUT" : "OUTPUT") && [$other getNet] ne "NULL" \
            && [[$other getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [list [$other getNet] $next]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# measure each clock
set port_groups {clk {ts_in_* ts_out_* mark_*} ring_clk {ring_in_* ring_out_*}}
foreach clock {clk ring_clk} {
  set network [clock_network $clock]
  set sinks [dict get $network sinks]
  set others [dict get $network others]
  puts [format "clock: %s %s %d flops and %d SRAM clock pins behind %d buffers and %d clock gates, widest net %s with %d loads%s" \
    $corner $clock [llength [dict get $network flops]] [llength [dict get $network srams]] [dict get $network tree_cells] \
    [dict get $network gates] [dict get $network widest] [dict get $network fanout] \
    [expr {[llength $others] ? ", [llength $others] other loads such as [lindex $others 0]" : ""}]]
  flush stdout
  if {![llength $sinks]} {
    result sinks/$clock 0 "$clock reaches no register or SRAM clock pin"
    continue
  }
  if {[dict get $network inverted]} {
    result sinks/$clock 0 "[dict get $network inverted] sinks see $clock inverted, which this script does not measure"
    continue
  }

  # look up the arrival of every sink
  set arrivals [dict create]
  set unknown {}
  foreach name $sinks {
    set pin [sta::find_pin $name]
    set arrival [expr {$pin eq "NULL" ? "" : [get_property $pin arrival_max_rise]}]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
      lappend unknown $name
    } else {
      dict set arrivals $name $arrival
    }
  }
  result arrivals/$clock [expr {![llength $unknown]}] \
    [expr {[llength $unknown] ? "[llength $unknown] sinks without an arrival, the first [lindex $unknown 0]" : "[llength $sinks] sinks timed"}]
  if {[llength $unknown]} {
    continue
  }
  set all_times [dict values $arrivals]
  set flop_times [lmap name [dict get $network flops] {dict get $arrivals $name}]
  set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

  # A built tree has buffers, no net with hundreds of loads, and arrivals
  # that differ. A placed design before the tree has none of these.
  set tree_limit 200
  set has_tree [expr {[dict get $network tree_cells] > 0 && [dict get $network fanout] <= $tree_limit && [spread $all_times] > 0.0}]
  result tree/$clock $has_tree [format "%d buffers, widest net %d loads (at most %d), arrivals from %.3f to %.3f ns" \
    [dict get $network tree_cells] [dict get $network fanout] $tree_limit \
    [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times]]

  # measure the port registers against the mean of all flops
  set port_times {}
  set offset 0.0
  set worst ""
  foreach register [port_registers [dict get $port_groups $clock]] {
    if {![dict exists $network clock_pins $register]} {
      continue
    }
    set name [dict get $network clock_pins $register]
    set time [dict get $arrivals $name]
    lappend port_times $time
    if {abs($time - $mean) > abs($offset)} {
      set offset [expr {$time - $mean}]
      set worst $register
    }
  }
  if {![llength $port_times]} {
    result ports/$clock 0 "no $clock register within $port_depth logic levels of [dict get $port_groups $clock]"
    continue
  }
  puts [format "clock: %s %s %d port registers from %+.3f to %+.3f ns of the flops' mean %.3f ns" $corner $clock \
    [llength $port_times] [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$port_times] - $mean}] $mean]

  # Print the port registers' distance from the mean only, because sign-off
  # judges it against the window.
  puts [format "clock: %s %s port registers %+.3f ns from the mean at %s" $corner $clock $offset $worst]
  puts [format "clock: figures %s %s sinks %d flops %d srams %d ports %d min %.3f mean %.3f max %.3f skew %.3f flop_skew %.3f port_skew %.3f port_offset %+.3f worst %s" \
    $corner $clock [llength $sinks] [llength $flop_times] [llength [dict get $network srams]] [llength $port_times] \
    [tcl::mathfunc::min {*}$all_times] [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}] \
    [tcl::mathfunc::max {*}$all_times] [spread $all_times] [spread $flop_times] [spread $port_times] $offset $worst]
  flush stdout
}

# count the registers that neither clock reaches
set clocked [dict create]
foreach clock {clk ring_clk} {
  foreach register [dict keys [dict get [clock_network $clock] clock_pins]] {
    dict set clocked $register 1
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $clocked [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
puts [format "clock: %s %d registers on neither clock%s" $corner [llength $unclocked] \
  [expr {[llength $unclocked] ? ", such as [join [lrange $unclocked 0 2] {, }]" : ""}]]

puts "clock: $corner done"
finish
