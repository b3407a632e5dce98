# Floorplan of wme

source [file join [file dirname [info script]] settings.tcl]

set lanes    $::env(LANES)
set out_dir  $::env(FLOORPLAN_DIR)
set report   [open $out_dir/floorplan.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}

read_verilog $::env(SYNTH_DIR)/wme.v
link_design wme

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# sum cell and macro area, flops counted as their scan twins
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && [set twin_master [$db findMaster $twin]] ne "NULL"} {
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}

# The outline was fixed at RTL freeze (3:2, 45% starting utilization of the
# frozen netlist), so the die and core are figures, not derived from the
# netlist's area. The core's south edge puts the slice buffers' pin edges on
# the routing grid (see below), and the west and east margins are equal.
if {$lanes != 3} {
  error "floorplan: the frozen outline is for LANES=3, not $lanes"
}
set die_width   2676.48
set die_height  1784.32
set core_x0     16.10
set core_y0     10.88
set core_width  2644.08
set core_height 1762.56
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite unithd]] ne "NULL"} {
    break
  }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set tap_master  [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14
set core_area [expr {$core_width * $core_height}]

note "floorplan: LANES=$lanes"
note [format "floorplan: cells %.0f um2 (%.0f um2 with %d flops as scan twins), macros %.0f um2" \
  $cell_area $scan_area $flops $macro_area]
note [format "floorplan: core %.2f x %.2f um at %.2f:1, %.3f mm2, %.1f%% utilization with scan twins" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_area / 1e6}] \
  [expr {100.0 * ($scan_area + $macro_area) / $core_area}]]

# find the SRAMs of each lane
array set slice_buffer {}
array set context_ram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set lane [lane_of $name]
  if {[string match *u_slice_buffer* $name]} {
    set slice_buffer($lane) $inst
  } elseif {[string match *u_context* $name]} {
    set context_ram($lane) $inst
  } else {
    error "floorplan: macro $name belongs to no lane"
  }
}
if {[array size slice_buffer] != $lanes || [array size context_ram] != $lanes} {
  error "floorplan: expected $lanes slice buffers and context RAMs"
}
set macros {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend macros $context_ram($lane) $slice_buffer($lane)
}
set buffer_width  [um [[$slice_buffer(0) getMaster] getWidth]]
set context_width [um [[$context_ram(0) getMaster] getWidth]]
set context_height [um [[$context_ram(0) getMaster] getHeight]]

# A macro's pin edge must lie on the 6.9 um global-routing grid or at most
# 0.6 um below a grid line. An edge that reaches 0.4 to 1.1 um into a grid
# cell left that cell almost no vertical capacity, and its pins overflowed.
set top_pitch 6.9
proc below_grid {top} {
  set residue [expr {fmod($top, $::top_pitch)}]
  return [expr {$residue < 0.05 ? 0.0 : $::top_pitch - $residue}]
}

# A slice buffer flush with the south edge needs its top edge on the grid,
# and a context RAM within four rows of it too.
set buffer_height [um [[$slice_buffer(0) getMaster] getHeight]]
proc context_fits {y0} {
  for {set step 0} {$step <= 4} {incr step} {
    if {[below_grid [expr {$y0 + $step * $::row_height + $::context_height}]] <= 0.6} {
      return 1
    }
  }
  return 0
}
if {[below_grid [expr {$core_y0 + $buffer_height}]] > 0.6 || ![context_fits $core_y0]} {
  error "floorplan: the core's south edge at $core_y0 um puts no macro pin edge on the routing grid"
}
note [format "floorplan: die %.2f x %.2f um, core at (%.2f %.2f)" $die_width $die_height $core_x0 $core_y0]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site unithd
set core [$block getCoreArea]
if {abs([um [$core xMin]] - $core_x0) > 0.001 || abs([um [$core yMin]] - $core_y0) > 0.001} {
  error "floorplan: the core moved to ([um [$core xMin]] [um [$core yMin]])"
}

# routing tracks of sky130hd
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macro spacing
set macro_gap  60.0
set channel    200.0
set halo_x     30.0
set halo_y     10.0
set min_row    14.0
proc sites {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}
set shared_width [expr {2 * [sites $context_width] + 2 * [sites $buffer_width] + 2 * [sites $macro_gap] + [sites $channel]}]
set single_width [expr {[sites $context_width] + [sites $buffer_width] + [sites $channel]}]

# Rows of two lanes need the core width, with rows of at least 14 um or none
# beside them. A row of one lane is used otherwise. A row short of room on both
# sides goes flush east, where the slice buffers have only port-1 pins.
proc row_start {row_width} {
  set spare [expr {$::core_width - $row_width}]
  if {$spare >= 2 * ($::halo_x + $::min_row)} {
    set x [expr {$::core_x0 + $spare / 2.0}]
  } elseif {$spare >= $::halo_x + $::min_row} {
    set x [expr {$::core_x0 + floor($spare / $::site_width) * $::site_width}]
  } else {
    return ""
  }
  return [expr {$::core_x0 + [sites [expr {$x - $::core_x0}]]}]
}
set shared_x [row_start $shared_width]
set shared [expr {$shared_x ne ""}]
note [format "floorplan: a shared macro row needs %.1f um of %.1f um, %s" $shared_width $core_width \
  [expr {$shared ? "two lanes to a row" : "one lane to a row"}]]

# Put a macro's bottom edge on the row grid near a target, with its top edge
# on the routing grid, within 15 rows.
proc macro_y {inst target {flush 0}} {
  set height [um [[$inst getMaster] getHeight]]
  set best ""
  set best_score 1e9
  set first [expr {$flush ? 0 : -15}]
  set last  [expr {$flush ? 4 : 15}]
  set base [expr {round(($target - $::core_y0) / $::row_height)}]
  for {set step $first} {$step <= $last} {incr step} {
    set y [expr {$::core_y0 + ($base + $step) * $::row_height}]
    if {$y < $::core_y0 || $y + $height > $::core_y1} {
      continue
    }
    set miss [below_grid [expr {$y + $height}]]
    set score [expr {($miss > 0.6 ? 100.0 : 0.0) + $miss + abs($step) * 0.01}]
    if {$score < $best_score} {
      set best_score $score
      set best $y
    }
  }
  if {$best_score >= 100.0} {
    error "floorplan: no row near [format %.1f $target] um puts [$inst getName]'s pin edge on the routing grid"
  }
  return $best
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set top [um [$box yMax]]
  note [format "floorplan: %-52s %-34s %-2s x %8.2f y %8.2f top %8.2f (mod 6.9 = %.2f)" \
    [$inst getName] [[$inst getMaster] getName] $orient [um [$box xMin]] [um [$box yMin]] \
    $top [expr {fmod($top, $::top_pitch)}]]
}

# Lane bands run west to east, lane 0 at the north. A lane with an even index
# has its macros mirrored (MX), so that their port-0 pins face north into its
# band; its partner below stands in R0 with the pins facing south.
set band_height [expr {$core_height / double($lanes)}]
set macro_rows {}
if {$shared} {
  for {set lane 0} {$lane + 1 < $lanes} {incr lane 2} {
    set boundary [expr {$core_y1 - ($lane + 1) * $band_height}]
    set x $shared_x
    foreach {inst orient} [list $context_ram($lane) MX $context_ram([expr {$lane + 1}]) R0 \
                                $slice_buffer($lane) MX $slice_buffer([expr {$lane + 1}]) R0] {
      set height [um [[$inst getMaster] getHeight]]
      put_macro $inst $x [macro_y $inst [expr {$boundary - $height / 2.0}]] $orient
      set width [um [[$inst getMaster] getWidth]]
      set space [expr {$inst eq $context_ram([expr {$lane + 1}]) ? $channel : $macro_gap}]
      set x [expr {$x + [sites $width] + [sites $space]}]
    }
    lappend macro_rows [list $lane [expr {$lane + 1}]]
  }
}
set single_x [row_start $single_width]
for {set lane [expr {$shared ? $lanes - $lanes % 2 : 0}]} {$lane < $lanes} {incr lane} {
  if {$single_x eq ""} {
    error "floorplan: a macro row of one lane does not fit the core"
  }
  # A lane of its own stands at the bottom of its band, flush at the south edge.
  set bottom [expr {$core_y1 - ($lane + 1) * $band_height}]
  set flush [expr {$lane == $lanes - 1}]
  set x $single_x
  put_macro $context_ram($lane) $x [macro_y $context_ram($lane) $bottom $flush] MX
  set x [expr {$x + [sites $context_width] + [sites $channel]}]
  put_macro $slice_buffer($lane) $x [macro_y $slice_buffer($lane) $bottom $flush] MX
  lappend macro_rows [list $lane]
}

# report the edges that the port-0 pins of each macro face
foreach inst $macros {
  set box [$inst getBBox]
  array unset edges
  foreach iterm [$inst getITerms] {
    if {![regexp {^(din0|dout0|addr0|wmask0|csb0|web0|clk0)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    incr edges($edge)
  }
  note "floorplan: [$inst getName] [$inst getOrient], port-0 pins: [array get edges]"
}

# Block the halos and the gaps between macros for cells, leaving them open for
# routing. The rows under them are cut, so no tap lands in a row under 14 um.
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
                                [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row

# Pins of a lane stand in its band, the part of its slot that the macro rows
# leave free, so that they face the side that the lane's macro pins face.
proc band_span {lane} {
  set top    [expr {$::core_y1 - $lane * $::band_height}]
  set bottom [expr {$top - $::band_height}]
  set spans [list [list $bottom $top]]
  foreach inst $::macros {
    set box [$inst getBBox]
    set low  [expr {[um [$box yMin]] - $::halo_y}]
    set high [expr {[um [$box yMax]] + $::halo_y}]
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$high <= $a || $low >= $b} {
        lappend cut $span
        continue
      }
      if {$low > $a} {
        lappend cut [list $a $low]
      }
      if {$high < $b} {
        lappend cut [list $high $b]
      }
    }
    set spans $cut
  }
  set best {}
  set best_length 0
  foreach span $spans {
    lassign $span a b
    if {$b - $a > $best_length} {
      set best_length [expr {$b - $a}]
      set best [list [expr {$a + 5.0}] [expr {$b - 5.0}]]
    }
  }
  return $best
}

# sort the ports by edge and lane
array set lane_west {}
array set lane_east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  set base $name
  set index 0
  regexp {^(\w+)\[(\d+)\]$} $name -> base index
  switch -glob -- $base {
    ts_in_data  { lappend lane_west([expr {$index / 8}]) $name }
    ts_in_*     { lappend lane_west($index) $name }
    ts_out_data { lappend lane_east([expr {$index / 8}]) $name }
    ts_out_*    { lappend lane_east($index) $name }
    scan_in -
    scan_out {
      # chains 2n and 2n+1 belong to lane n, the last two to the hub
      set lane [expr {$index / 2}]
      if {$lane >= $lanes} {
        lappend north $name
      } elseif {$base eq "scan_in"} {
        lappend lane_west($lane) $name
      } else {
        lappend lane_east($lane) $name
      }
    }
    clk     { set clock_pin $name }
    default { lappend north $name }
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [band_span $lane] low high
  set_io_pin_constraint -pin_names $lane_west($lane) -region [format "left:%.2f-%.2f" $low $high]
  note [format "floorplan: lane %d west pins %3d at y %.1f to %.1f" $lane [llength $lane_west($lane)] $low $high]
  lassign [band_span $lane] low high
  set_io_pin_constraint -pin_names $lane_east($lane) -region [format "right:%.2f-%.2f" $low $high]
  note [format "floorplan: lane %d east pins %3d at y %.1f to %.1f" $lane [llength $lane_east($lane)] $low $high]
}

# The hub and its pins sit at the north centre, the clock in the middle.
set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [list $clock_pin] -region [format "top:%.2f-%.2f" [expr {$centre - 3.0}] [expr {$centre + 3.0}]]
set half_span [expr {max(60.0, 1.5 * [llength $north])}]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" [expr {$centre - $half_span}] [expr {$centre + $half_span}]]
note [format "floorplan: north pins %d at x %.1f to %.1f, clk at %.1f" [llength $north] \
  [expr {$centre - $half_span}] [expr {$centre + $half_span}] $centre]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 20

# supply nets of every instance
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

# taps every 14 um, alternating between rows
tapcell -distance $tap_distance -tapcell_master [$tap_master getName]
global_connect

# Power grid: met1 rails, met4 straps upright and met5 straps across, which
# also cross the SRAMs' met4 supply rings through the macro grid.
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] -halo "$halo_x $halo_y $halo_x $halo_y" -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# utilization as placed: cells, taps and macros over the core
set placed_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq [$tap_master getName]} {
    incr taps
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
note [format "floorplan: %d taps, utilization %.1f%% (%.1f%% with scan twins)" $taps \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
  [expr {100.0 * ($placed_area + $scan_area - $cell_area) / ($core_width * $core_height)}]]
close $report

write_db $out_dir/wme.odb
