# Clock slew repair: upsizing and splitting tree buffers

# Upsize the driver of each clock net on which a register's clock pin sees
# more than sink_limit of slew, or any other load more than buffer_limit, one
# clkbuf size up, to clkbuf_16 at most. The slew is the worst over the loaded
# corners. Returns the number of drivers upsized.
proc upsize_slow_clock_drivers {buffer_limit sink_limit} {
  set block [ord::get_db_block]
  set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set limit [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $sink_limit : $buffer_limit}]
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        incr slow
      }
    }
    if {$slow == 0 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      puts "clock_slew: [$net getName] has $slow slow loads behind [$inst getName] ([[$inst getMaster] getName]), left as is"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    puts "clock_slew: [$inst getName] upsized to [lindex $sizes [expr {$size + 1}]] for $slow slow loads"
    incr upsized
  }
  return $upsized
}

# Split each clock net on which a load sees more than limit of slew: its
# loads are halved across the longer side of their bounding box, the driver
# moves to the centre of one half, and a copy of the driver, fed from the
# driver's own input, drives the other half from its centre. Every load thus
# keeps its depth in the tree. The slew is the worst over the loaded corners.
# Returns the number of nets split.
proc split_slow_clock_nets {limit prefix} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        incr slow
      }
    }
    if {$slow == 0 || $driver eq "" || [llength $loads] < 2} {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match *clkbuf* [[$inst getMaster] getName]] || $input eq "NULL"} {
      puts "clock_slew: [$net getName] has $slow slow loads behind [$inst getName], left as is"
      continue
    }
    # halve the loads across the longer side of their box
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    set centres {}
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      lappend centres [list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]]
    }
    set index 1
    while {[$block findInst "${prefix}_buffer$index"] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}_buffer$index"]
    set copy_net [odb::dbNet_create $block "${prefix}_net$index"]
    $copy_net setSigType CLOCK
    foreach point [lindex $groups 1] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm X] connect $copy_net
    $copy setLocation {*}[lindex $centres 1]
    $copy setPlacementStatus PLACED
    $inst setLocation {*}[lindex $centres 0]
    puts "clock_slew: split [$net getName] ([llength $loads] loads, $slow slow) with [$copy getName]"
    incr split
  }
  return $split
}

# Delay buffers that the tree builder put on the clock path of an instance,
# from the clock port down to its CLK pin, nearest the port first.
proc clock_delay_buffers {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      set chain [linsert $chain 0 $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Take a buffer out of the clock tree: its loads move to its input net.
proc remove_clock_buffer {buffer} {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

# Give the register clock pins that see more than limit of slew a buffer of
# their own near them. The slow pins of a net are grouped into clusters of
# at most radius (um, Manhattan) from the cluster's first pin, and each
# cluster gets a clkbuf_4 at its centre, fed from the net. The tree's long
# wire then drives buffer inputs, which have the general slew limit, and no
# register clock pin. Clock gates are left on their nets, so that each lane
# keeps one gate at its root. Returns the number of buffers put in.
proc buffer_slow_clock_sinks {limit radius prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        set box [$inst getBBox]
        lappend slow [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    # greedy clusters, west to east
    set clusters {}
    foreach point [lsort -integer -index 1 $slow] {
      lassign $point iterm x y
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex [lindex $clusters $i] 0] seed seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius * $dbu} {
          lset clusters $i [concat [lindex $clusters $i] [list $point]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $point]
      }
    }
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $cluster {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set index 1
      while {[$block findInst "${prefix}_buffer$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer$index"]
      set buffer_net [odb::dbNet_create $block "${prefix}_net$index"]
      $buffer_net setSigType CLOCK
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation [expr {int($sum_x / [llength $cluster])}] [expr {int($sum_y / [llength $cluster])}]
      $buffer setPlacementStatus PLACED
      puts "clock_slew: [$buffer getName] drives [llength $cluster] slow register clock pins of [$net getName]"
      incr added
    }
  }
  return $added
}

# Number of register clock pins, clock gates left out, that see more than
# limit of slew, and the worst slew among them.
proc slow_clock_sinks {limit} {
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr count
    }
  }
  return [list $count $worst]
}
