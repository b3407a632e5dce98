# Fill of the fallback's released database, in a session of its own
#
# The timing ECO's route (flow/fallback_eco_route.tcl) fills the rows in the
# session that placed its diodes. On run E that left 26 rows in the
# south-west corner of the core open, 911.72 um in all, and sign-off's DRC
# found nwell.2a there (4 markers); the finish stage's database had gaps in
# the same place. A fill of the same database in a fresh session left none.
# The open length is exactly the width of the 991 diode-name placeholders
# (flow/diode_names.tcl, diode_2 at 0.92 um) that its diode rounds made:
# they are unplaced, the placer's grid seems to take them at the core's
# south-west corner while repair_antennas legalises its diodes, and to keep
# them after they go. That reading fits the figure and was not traced in
# the tool's source.
#
# This stage takes the fill out, fills again, ties the new fill's supply
# pins, and stops on any row that is not covered from end to end and on any
# supply pin without a net (the first version left the fill's pins open,
# and sign-off's grid check found 1,217,364 of them). FILL_CHECK_ONLY=1
# checks $ECO_DIR/wme.odb as it stands and writes nothing.

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
set check_only [expr {[info exists ::env(FILL_CHECK_ONLY)] && $::env(FILL_CHECK_ONLY) eq "1"}]

# Length of every row not covered by an instance, in sites; fails on any.
proc check_rows_filled {block} {
  set by_y [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set b [$inst getBBox]
    dict lappend by_y [$b yMin] [list [$b xMin] [$b xMax] [$b yMax]]
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set b [$inst getBBox]
      lappend blocks [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set rows 0
  set open_rows 0
  set open_length 0
  set examples {}
  foreach row [$block getRows] {
    incr rows
    set r [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set spans {}
    # cells of this row, and of taller instances that reach into it
    if {[dict exists $by_y [$r yMin]]} {
      foreach span [dict get $by_y [$r yMin]] {
        lappend spans [lrange $span 0 1]
      }
    }
    foreach m $blocks {
      if {[lindex $m 1] < [$r yMax] && [lindex $m 3] > [$r yMin]} {
        lappend spans [list [lindex $m 0] [lindex $m 2]]
      }
    }
    set x [$r xMin]
    set gap 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        incr gap [expr {[tcl::mathfunc::min $x0 [$r xMax]] - $x}]
        if {[llength $examples] < 5} {
          lappend examples [format "(%.2f, %.2f) um, %d sites" [expr {$x / 1000.0}] [expr {[$r yMin] / 1000.0}] \
            [expr {([tcl::mathfunc::min $x0 [$r xMax]] - $x) / $site_width}]]
        }
      }
      set x [tcl::mathfunc::max $x $x1]
      if {$x >= [$r xMax]} {
        break
      }
    }
    if {$x < [$r xMax]} {
      incr gap [expr {[$r xMax] - $x}]
      if {[llength $examples] < 5} {
        lappend examples [format "(%.2f, %.2f) um to the row's end" [expr {$x / 1000.0}] [expr {[$r yMin] / 1000.0}]]
      }
    }
    if {$gap > 0} {
      incr open_rows
      incr open_length $gap
    }
  }
  if {$rows == 0} {
    error "fill: the database has no rows"
  }
  if {$open_rows > 0} {
    error "fill: $open_rows of $rows rows have [expr {$open_length / 1000.0}] um without a cell or fill, for example [join $examples {; }]"
  }
  puts "fill: each of the $rows rows is covered from end to end"
}

# Every supply pin on a net; fails on any that is not.
proc check_supply_pins {block} {
  set open 0
  set examples {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {[llength $examples] < 5} {
          lappend examples [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {$open > 0} {
    error "fill: $open supply pins are on no net, for example [join $examples {, }]"
  }
  puts "fill: every supply pin is on a net"
}

if {$check_only} {
  read_db $out_dir/wme.odb
  set failed 0
  foreach check {check_rows_filled check_supply_pins} {
    if {[catch {$check [ord::get_db_block]} message]} {
      puts $message
      set failed 1
    }
  }
  exit $failed
}

read_db $out_dir/routed.odb
set block [ord::get_db_block]
remove_fillers
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_rows_filled $block
check_supply_pins $block
write_db $out_dir/wme.odb
write_def $out_dir/wme.def
