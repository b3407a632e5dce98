# Long signal nets of wme: their slow loads, and a buffer between the driver
# and those loads. Used by the route stage on global routes and by the ECO
# stage on extracted wires.

# A pin by its reported name. A pattern takes brackets as a set, so the
# instance part is tried with its brackets escaped, and the pin part, which
# may be a bus bit, both as it is and escaped.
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
  error "long_nets: pin $name not found"
}

# Input pins of signal nets whose slew, the worst over the loaded corners,
# is over threshold (ns): a dict from net name to pins.
proc slow_signal_loads {threshold} {
  set slow [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $threshold} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend slow [$net getName] $pin
  }
  return $slow
}

# Each net of slow_nets, a dict from net name to its slow load pins, gets a
# buf_8 halfway between its driver and the centre of those loads, which the
# buffer then drives. Returns the number of buffers put in.
proc buffer_long_nets {slow_nets prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net_name pins} $slow_nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "long_nets: $net_name has no driving cell, left as it is"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$driver getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -load_pins $pins \
      -location [list $x $y] -buffer_name ${prefix}_buffer$count -net_name ${prefix}_net$count
    puts [format "long_nets: %s, %d slow loads, buffered at (%.0f, %.0f) um" $net_name [llength $pins] $x $y]
  }
  return $count
}
