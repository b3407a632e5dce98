# Guides across the SRAMs in the fallback's timing ECO
#
# The incremental global route of the timing ECO starts from the fallback's
# routed database, in which the detailed router packed the strip between
# lane 0's RAMs and the north edge past the global router's capacities.
# Every path through the strip then overflows, and with overflow allowed
# the router takes tiles inside a RAM as readily as tiles of the strip. On
# run D it reported an overflow of 931 at a demand of 0.9% of the
# resources, and guided 13 nets across lane 0's context RAM on met1 to met3
# (one two-pin net of 232 um got a guide of about 3,200 um). The detailed
# router cannot use those tiles, since the RAM's obstruction covers met1 and
# met2 whole, and left 20 shorts against the RAM. Taking the RAMs' capacity
# away by region adjustments left 69 such guides on 15 nets, since the
# tiles were already without capacity.
#
# fallback_reguide gives each net without wires that has a guide on met1 to
# met3 at least one tile inside a RAM a guide of its own instead: each pin's
# tile on li1 and met1, and the tiles of its pins' bounding box, grown by one
# tile on each side, on met1 to met4. The detailed router then routes the
# net in the strip, where it routed the whole fallback without a violation,
# or round a RAM's corner where the pins lie on two sides of it.

proc fallback_reguide {block} {
  set tech [ord::get_db_tech]
  set tile [expr {[$tech getDbUnitsPerMicron] * 6.9}]
  set tile [expr {int(round($tile))}]
  set guide_layers {met1 met2 met3}
  set box_layers {met1 met2 met3 met4}
  set via_of {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4}

  # each RAM's box, one tile in from its edges
  set cores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set b [$inst getBBox]
    lappend cores [list [expr {[$b xMin] + $tile}] [expr {[$b yMin] + $tile}] \
                        [expr {[$b xMax] - $tile}] [expr {[$b yMax] - $tile}]]
  }
  if {[llength $cores] == 0} {
    error "fallback: no RAM in the database"
  }

  set die [$block getDieArea]
  set reguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set across 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $guide_layers} {
        continue
      }
      set g [$guide getBox]
      foreach c $cores {
        if {[$g xMax] > [lindex $c 0] && [$g xMin] < [lindex $c 2] &&
            [$g yMax] > [lindex $c 1] && [$g yMin] < [lindex $c 3]} {
          set across 1
          break
        }
      }
      if {$across} {
        break
      }
    }
    if {!$across} {
      continue
    }

    # the pins' tiles and their bounding box in tiles
    set tiles {}
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      set x [expr {(([$b xMin] + [$b xMax]) / 2) / $tile}]
      set y [expr {(([$b yMin] + [$b yMax]) / 2) / $tile}]
      lappend tiles [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      set b [$bterm getBBox]
      set x [expr {(([$b xMin] + [$b xMax]) / 2) / $tile}]
      set y [expr {(([$b yMin] + [$b yMax]) / 2) / $tile}]
      lappend tiles [list $x $y]
    }
    set xs [lmap t $tiles {lindex $t 0}]
    set ys [lmap t $tiles {lindex $t 1}]
    set x0 [expr {max(0, [tcl::mathfunc::min {*}$xs] - 1) * $tile}]
    set y0 [expr {max(0, [tcl::mathfunc::min {*}$ys] - 1) * $tile}]
    set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] + 2) * $tile)}]
    set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] + 2) * $tile)}]

    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[$g xMin] % $tile != 0 || [$g yMin] % $tile != 0} {
        error "fallback: a guide of [$net getName] does not start on a global-routing tile of $tile database units"
      }
      odb::dbGuide_destroy $guide
    }
    foreach t [lsort -unique $tiles] {
      lassign $t x y
      set box [odb::new_Rect [expr {$x * $tile}] [expr {$y * $tile}] \
                             [expr {min([$die xMax], ($x + 1) * $tile)}] [expr {min([$die yMax], ($y + 1) * $tile)}]]
      set g [odb::dbGuide_create $net [$tech findLayer li1] [$tech findLayer met1] $box 0]
      $g setIsConnectedToTerm 1
      odb::dbGuide_create $net [$tech findLayer met1] [$tech findLayer met2] $box 0
    }
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    foreach layer $box_layers {
      set via [dict get $via_of $layer]
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
    }
    lappend reguided [$net getName]
    puts [format "fallback: %s guided in its pins' box (%.1f %.1f) (%.1f %.1f) um" [$net getName] \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
  puts "fallback: [llength $reguided] nets with guides across a RAM guided in their pins' box instead"
  return $reguided
}
