# Clock slew repair by copying tree buffers

# Move the loads of a clock net that see too much slew to a copy of their
# driver at their centre, fed from the driver's own input, so that they keep
# their depth in the tree. A register's clock pin is slow above sink_limit,
# and any other load above buffer_limit. The slew is the worst over the
# loaded corners. Returns the number of copies made.
proc copy_slow_clock_buffers {buffer_limit sink_limit prefix} {
  set block [ord::get_db_block]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow_loads {}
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
        lappend slow_loads $iterm
      }
    }
    if {[llength $slow_loads] == 0 || $driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set input [[$driver getInst] findITerm A]
    if {![string match *clkbuf* [$master getName]] || $input eq "NULL"} {
      puts "clock_slew: [$net getName] has [llength $slow_loads] slow loads behind [[$driver getInst] getName], left as is"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $slow_loads {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set index 1
    while {[$block findInst "${prefix}_buffer$index"] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block $master "${prefix}_buffer$index"]
    set copy_net [odb::dbNet_create $block "${prefix}_net$index"]
    $copy_net setSigType CLOCK
    foreach iterm $slow_loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm X] connect $copy_net
    $copy setLocation [expr {int($sum_x / [llength $slow_loads])}] [expr {int($sum_y / [llength $slow_loads])}]
    $copy setPlacementStatus PLACED
    puts "clock_slew: moved [llength $slow_loads] loads of [$net getName] to a copy of [[$driver getInst] getName]"
    incr copies
  }
  return $copies
}
