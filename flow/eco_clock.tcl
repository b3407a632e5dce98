# Clock ECO of wme: port registers outside the clock window
#
# Sign-off holds every register on a port path, the heads and tails of the
# scan chains too, within 0.5 ns of its clock's mean arrival at every
# corner: 3% of the period or 0.5 ns, whichever is more, on a design with
# macros. The clock tree stage balances only the registers of the
# functional ports, and stitching by place made lane 0's
# u_bytes.held_data[1][7]_reg the head of chain 0 on the packed
# packet-delay RTL, 0.542 ns after the mean at ss. Each register that
# stands within ECO_CLOCK_MARGIN of that limit or beyond it, at some
# corner, is moved here to another leaf net of its own gated tree, the
# nearest one whose sinks arrive a further 0.1 ns inside the limit at every
# corner; both leaf nets are then routed again by eco_route.tcl. No cell is
# added or moved. A register that has no such leaf, or whose clock net is
# no leaf of a built tree (the clock-tree stage's delay nets ahead of port
# registers, port_clock*), stays where it is and is named, with its offset
# and whether it lies inside the window; sign-off's clock window judges it.

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
read_db $::env(FINAL_DIR)/wme.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set margin [expr {[info exists ::env(ECO_CLOCK_MARGIN)] ? $::env(ECO_CLOCK_MARGIN) : 0.1}]

set_flow_rc
set_flow_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  set spef $::env(FINAL_DIR)/wme_$corner.spef
  if {![file exists $spef]} {
    error "eco_clock: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# registers on port paths: from every input but the clocks, the resets and
# scan_en (held by case analysis), and to every output
set skip_ports {clk ring_clk rst_n ring_rst_n scan_en}
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $skip_ports ? [continue] : $port}
}]
set port_set [dict create]
foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[get_property $path_end endpoint] instance]
  dict set port_set [get_full_name $inst] [sta::sta_to_db_inst $inst]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_set [get_full_name [$start instance]] [sta::sta_to_db_inst [$start instance]]
  }
}
puts "eco_clock: [dict size $port_set] registers on port paths"

# the leaf net of a clock pin, and the gated tree that it belongs to: the
# name that the tree builder appends to each of its nets
proc tree_of {net_name} {
  if {[regexp {^clknet_(?:leaf_)?[0-9]+(?:_[0-9]+)*_{1,2}(?:leaf_|f_)?(.+)$} $net_name -> root]} {
    return $root
  }
  return ""
}

# name a register that stays on its leaf
set left 0
set left_outside 0
proc leave {inst_name worst limit reason} {
  incr ::left
  if {abs($worst) > $limit} {
    incr ::left_outside
    set where "outside the window of $limit ns"
  } else {
    set where "inside the window of $limit ns"
  }
  puts [format "eco_clock: left %s, %+.3f ns from the mean, %s: %s" $inst_name $worst $where $reason]
}

remove_fillers
global_route -start_incremental
set moved 0
set touched [dict create]
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.03 * $period, 0.5)}]
  set window [expr {$limit - $margin}]
  # arrivals in seconds, midway between early and late
  lassign [::clock_arrival::measure $clock] name pins means
  # arrival of each register and of each leaf net's sinks, per corner
  set arrival [dict create]
  set leaf_times [dict create]
  dict for {pin times} $pins {
    set inst_name [get_full_name [$pin instance]]
    dict set arrival $inst_name $times
    set clock_iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend leaf_times [[$clock_iterm getNet] getName] $times
  }
  foreach inst_name [lsort [dict keys $port_set]] {
    if {![dict exists $arrival $inst_name]} {
      continue
    }
    set worst 0.0
    foreach corner [dict keys $means] {
      set offset [expr {([dict get $arrival $inst_name $corner] - [dict get $means $corner]) * 1e9}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    if {abs($worst) <= $window} {
      continue
    }
    set inst [dict get $port_set $inst_name]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      leave $inst_name $worst $limit "no CLK pin to move"
      continue
    }
    set old_net [$clock_iterm getNet]
    set tree [tree_of [$old_net getName]]
    if {$tree eq ""} {
      leave $inst_name $worst $limit "its clock net [$old_net getName] is no leaf of a built tree"
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {net_name times_list} $leaf_times {
      if {$net_name eq [$old_net getName] || [tree_of $net_name] ne $tree} {
        continue
      }
      # the leaf's mean arrival at each corner, and its worst offset
      set fits 1
      foreach corner [dict keys $means] {
        set sum 0.0
        foreach times $times_list {
          set sum [expr {$sum + [dict get $times $corner]}]
        }
        if {abs(($sum / [llength $times_list] - [dict get $means $corner]) * 1e9) > $window - 0.1} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      leave $inst_name $worst $limit "no leaf of $tree arrives within [expr {$window - 0.1}] ns"
      continue
    }
    foreach net [list $old_net $best] {
      dict set touched [$net getName] $net
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
    puts [format "eco_clock: %s, %+.3f ns from the mean, moved from %s to %s, whose driver stands %.0f um away" \
      $inst_name $worst [$old_net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "eco_clock: $moved registers moved to another leaf, $left left in place ($left_outside of them outside the window)"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

set unguided {}
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "eco_clock: nets without a guide: $unguided"
}
puts "eco_clock: [dict size $touched] clock nets to route again, each with a guide"

global_connect
write_db $out_dir/edit.odb
