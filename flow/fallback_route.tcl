# Routing of the fallback ECO of wme

source [file join [file dirname [info script]] settings.tcl]

set eco_dir $::env(FALLBACK_ECO_DIR)
set out_dir $::env(FALLBACK_RELEASE_DIR)
set log_file $::env(FALLBACK_ROUTE_LOG)
set stale_file $eco_dir/stale_nets.txt
read_db $eco_dir/edit.odb
set block [ord::get_db_block]
set_flow_rc
set_flow_layers

# nets on which the router stopped in earlier attempts
set stale {}
if {[file exists $stale_file]} {
  set f [open $stale_file]
  set stale [split [string trim [read $f]] "\n"]
  close $f
}

# Take the wires off every asynchronous reset net too. The timing ECO's
# router stopped with DRT-1231 (a pin without an access point) on RESET_B
# pins of reset nets that kept their wires, and passed them once the wires
# were off.
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stale [[$iterm getNet] getName]
    }
  }
}
set stale [lsort -unique $stale]
set taken 0
foreach name $stale {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fallback: net $name of $stale_file is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "fallback: wires taken off $taken of [llength $stale] reset nets and nets on which the router stopped before"

# Route in detail. A net that the router stops on goes into stale_nets.txt,
# and the stage ends with status 3 so that make starts a new attempt from
# the edited database.
if {[catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
  set named [dict create]
  set f [open $log_file]
  foreach line [split [read $f] "\n"] {
    if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} {
      dict set named $name 1
    } elseif {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        dict set named [[[$inst findITerm $pin_name] getNet] getName] 1
      }
    }
  }
  close $f
  set new [lmap name [dict keys $named] {expr {$name in $stale ? [continue] : $name}}]
  if {[llength $new] == 0} {
    error "fallback: detailed routing failed and named no new net: $message"
  }
  set f [open $stale_file a]
  foreach name $new {
    puts $f $name
  }
  close $f
  puts "fallback: detailed routing stopped on [llength $new] more nets, listed in $stale_file for the next attempt"
  exit 3
}
puts "fallback: detailed route done"

# Save the routed database before the diodes. On the release with margins
# the detailed route of every net took 2 h 35 min, and repair_antennas then
# stopped the session with a segmentation fault (in setDiodeLoc), so that
# nothing of the route was kept. flow/fallback_finish.tcl starts from here.
write_db $out_dir/detailed.odb
puts "fallback: wrote $out_dir/detailed.odb"
