# Placed design check

set mode     $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# read the placed design and the slow corner
read_db $database
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
set block [ord::get_db_block]

# Read the mode's constraints in this scope and keep the output, to count names that match nothing.
# with_output_to_variable would read them inside a procedure and hide an error.
sta::redirect_string_begin
set sdc_error [catch {read_sdc constraints/wme_$mode.sdc} sdc_message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
result sdc_read/$mode [expr {!$sdc_error}] [expr {$sdc_error ? $sdc_message : "constraints/wme_$mode.sdc read"}]
set unmatched [regexp -all -line {not found} $sdc_log]
result sdc_names/$mode [expr {$unmatched == 0}] "$unmatched names in the constraints match nothing"

# look for endpoints without a constraint
sta::redirect_string_begin
set setup_error [catch {check_setup -verbose -unconstrained_endpoints} setup_message]
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> unconstrained
result unconstrained/$mode [expr {!$setup_error && $unconstrained == 0}] \
  [expr {$setup_error ? $setup_message : "$unconstrained unconstrained endpoints"}]

# The layout checks do not depend on the mode, so the functional run alone makes them.
if {$mode ne "func"} {
  exit [expr {$failures ? 1 : 0}]
}

# check each macro against the core, the grid and the other macros
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $macros] > 0 && ![llength $illegal]}] \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 5] "; "] : "[llength $macros] macros fixed inside the core, on the grid, apart"}]

# check the legality of every instance
set placement_error [catch {check_placement -verbose} message]
result placement [expr {!$placement_error}] [expr {$placement_error ? $message : "check_placement is clean"}]

# look for supply pins on no net
set open_supplies 0
set first_open ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$first_open eq ""} {
        set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply_pins [expr {$open_supplies == 0}] \
  [expr {$open_supplies ? "$open_supplies supply pins on no net, the first $first_open" : "every supply pin is on a net"}]

# check the power grid of each supply net
foreach net {VPWR VGND} {
  set grid_error [catch {check_power_grid -net $net} message]
  result power_grid/$net [expr {!$grid_error}] [expr {$grid_error ? $message : "check_power_grid is clean"}]
}

exit [expr {$failures ? 1 : 0}]
