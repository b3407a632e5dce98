# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(STITCH_DIR)
read_db $::env(PLACE_DIR)/wme.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set lanes $::env(LANES)
set hub_chain  [expr {2 * $lanes}]
set ring_chain [expr {2 * $lanes + 1}]

# Clock source of a flop: the clock port, or the clock gate that drives its
# tree. Buffers and inverters on the way are passed through.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sort every scan flop into its chain by clock and lane
array set members {}
array set lane_flops {}
set ingress 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set source [clock_source $inst]
  set lane [lane_of $name]
  if {$lane < 0 && $source ne "clk" && $source ne "ring_clk"} {
    puts "stitch: $name has no lane in its name and takes its clock gate's"
    set lane [lane_of $source]
  }
  if {$source eq "ring_clk"} {
    lappend members($ring_chain) $inst
  } elseif {$source eq "clk" && $lane < 0} {
    lappend members($hub_chain) $inst
  } elseif {$source eq "clk" || ($source ne "" && [lane_of $source] == $lane)} {
    # Ungated ingress registers join their own lane's chains. Both branches are
    # clk, and the gate is open while scan_en is high.
    if {$source eq "clk"} {
      incr ingress
    }
    lappend lane_flops($lane) $inst
  } else {
    error "stitch: $name has clock source '$source', which fits no chain"
  }
}
puts "stitch: $ingress ungated lane registers join their lane's chains"

# Split each lane's flops at their median height. The chain whose scan_in
# stands higher on the west edge takes the upper half.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set sorted [lsort -real -index 1 [lmap inst $lane_flops($lane) {
    list $inst [lindex [$inst getLocation] 1]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  set first  [expr {2 * $lane}]
  set second [expr {2 * $lane + 1}]
  if {[lindex [port_location "scan_in\[$first\]"] 1] >= [lindex [port_location "scan_in\[$second\]"] 1]} {
    set members($first) $upper
    set members($second) $lower
  } else {
    set members($first) $lower
    set members($second) $upper
  }
}

# Order a chain in columns from its scan_in towards its scan_out, up and down
# in turn. The column width minimises the length for flops spread evenly.
proc order_chain {flops in_point out_point} {
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set eastward [expr {[lindex $out_point 0] >= [lindex $in_point 0]}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  set start_down [expr {[lindex $in_point 1] > $middle}]
  set keys {}
  foreach inst $flops x $xs y $ys {
    set index [expr {$eastward ? ($x - $west) / $column : ($east - $x) / $column}]
    set down [expr {($index % 2 == 0) == $start_down}]
    lappend keys [list $inst $index [expr {$down ? -$y : $y}]]
  }
  set keys [lsort -real -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  return [lmap entry $keys {lindex $entry 0}]
}

# Move the other stages of each synchronizer right behind its first stage, so
# that no chain leaves a first stage for another module or a port.
proc keep_synchronizers {flops} {
  set order {}
  set held {}
  foreach inst $flops {
    if {[lsearch -exact $held $inst] >= 0} {
      continue
    }
    lappend order $inst
    set name [$inst getName]
    if {![regexp {^(.*(_sync|_reset))\.stage1(\\?\[\d+\\?\])?_reg$} $name -> prefix]} {
      continue
    }
    set stages {}
    foreach other $flops {
      set other_name [$other getName]
      if {$other ne $inst && [string first "$prefix." $other_name] == 0 && ![string match *stage1* $other_name]} {
        lappend stages $other
      }
    }
    if {$stages eq ""} {
      error "stitch: $name has no later stage on its chain"
    }
    foreach stage $stages {
      set position [lsearch -exact $order $stage]
      if {$position >= 0} {
        set order [lreplace $order $position $position]
      }
      lappend order $stage
      lappend held $stage
    }
  }
  return $order
}

# End the chain on a flop whose Q feeds no buffer or inverter, so that a
# trace from the last flop through buffers can only reach scan_out.
proc clean_end {flops} {
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $flops $position]
    if {[regexp {(_sync|_reset)\.} [$inst getName]]} {
      continue
    }
    set buffered 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      return [concat [lreplace $flops $position $position] [list $inst]]
    }
  }
  error "stitch: every flop of a chain feeds a buffer"
}

# Put a buffer between a scan port and the chain, next to the port, where
# detailed placement then legalises it.
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_2]
proc add_port_buffer {name input_net output_net location} {
  set buffer [odb::dbInst_create $::block $::port_buffer $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set core [$::block getCoreArea]
  set x [expr {min(max([lindex $location 0], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([lindex $location 1], [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch each chain from scan_in to scan_out
set total 0
set length 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set in_name  "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set flops [order_chain $members($chain) [port_location $in_name] [port_location $out_name]]
  set flops [clean_end [keep_synchronizers $flops]]

  # buffer the scan input
  set in_net [[$block findBTerm $in_name] getNet]
  set net [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_port_buffer "scan_in_buffer$chain" $in_net $net [port_location $in_name]

  # link each flop's SCD to the previous flop's Q
  set previous [port_location $in_name]
  foreach inst $flops {
    set location [$inst getLocation]
    set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
    set previous $location
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # drop the tie cell and drive scan_out through a buffer from the last flop
  set out_net [[$block findBTerm $out_name] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        incr used
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $tie
    }
  }
  add_port_buffer "scan_out_buffer$chain" $net $out_net [port_location $out_name]

  set last [lindex $flops end]
  puts [format "stitch: chain %d  %5d flops  last %s" $chain [llength $flops] [$last getName]]
  incr total [llength $flops]
}
puts "stitch: $total flops on [expr {$ring_chain + 1}] chains"

# legalise the port buffers
set_flow_padding
detailed_placement
check_placement -verbose
global_connect

write_db $out_dir/wme.odb
write_verilog $out_dir/wme.v

# report the scan data wire
puts [format "stitch: %.0f um of scan data wire from flop to flop" [expr {$length / double([$block getDbUnitsPerMicron])}]]
