# Standard-cell power of one activity window

source [file join [file dirname [info script]] .. flow settings.tcl]

set label $::env(POWER_LABEL)
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Count the clock tree and the routed nets, because a database without a tree
# has no clock buffers to charge and gives a wrong idle figure.
set tree_cells 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__clkbuf_* $master] || [string match *__clkinv_* $master]} {
    incr tree_cells
  }
  if {[string match *__sdlclkp_* $master]} {
    incr clock_gates
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "power: $label database $::env(POWER_ODB)"
puts "power: $label clock tree $tree_cells buffers, $clock_gates clock gates, $wired routed nets"

set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc $::env(SDC_FUNC)

# parasitics
if {$::env(POWER_SPEF_IN) ne ""} {
  read_spef $::env(POWER_SPEF_IN)
  puts "power: $label parasitics read from $::env(POWER_SPEF_IN)"
} elseif {$wired > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  write_spef $::env(POWER_SPEF_OUT)
  read_spef $::env(POWER_SPEF_OUT)
  puts "power: $label parasitics extracted from the routing (OpenRCX, [file tail $::env(POWER_RCX_RULES)])"
} else {
  set_flow_rc
  estimate_parasitics -placement
  puts "power: $label parasitics estimated from placement, the database has no routing"
}

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(POWER_UNANNOTATED)
puts "power: $label unannotated pins written to $::env(POWER_UNANNOTATED)"

# power by group
set scene_name tt_025C_1v80
report_power -scene $scene_name

# Write the power of every instance, which the check sums by class. Tap
# and fill cells draw nothing and are left out.
set scene [sta::find_scene $scene_name]
set table [open $::env(POWER_INSTANCES) w]
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {__(tapvpwrvgnd|fill)_\d+$} $master]} {
    continue
  }
  puts $table "[get_full_name $inst] $master [sta::instance_power $inst $scene]"
  incr count
}
close $table
puts "power: $label $count instances written to $::env(POWER_INSTANCES)"
