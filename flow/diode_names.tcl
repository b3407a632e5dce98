# Diode names for the antenna repair of an ECO database
#
# repair_antennas names its diodes ANTENNA_<n> from a count of the diodes
# that the database already holds. The base holds ANTENNA_1 to ANTENNA_3159,
# and the fallback ECO sweeps 164 of them, so the count points at names that
# are still taken. The first new diode then gets no instance, and the repair
# stops with a segmentation fault in setDiodeLoc (dbInst::getBBox). On the
# fallback's global-route database, repair_antennas -ratio_margin 70 with
# every cell locked stopped so, and with unplaced placeholders in the swept
# names it inserted 7,471 diodes.
#
# Sourcing this file wraps repair_antennas: before each call every missing
# ANTENNA_<n> below the highest one gets an unplaced, unconnected
# placeholder, and after it the placeholders go again, so that no later step
# sees them.

proc diode_placeholders {block} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set top 0
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] - index]} {
      dict set taken $index 1
      set top [expr {max($top, $index)}]
    }
  }
  set holders {}
  for {set index 1} {$index < $top} {incr index} {
    if {![dict exists $taken $index]} {
      lappend holders [odb::dbInst_create $block $master ANTENNA_$index]
    }
  }
  puts "diodes: [llength $holders] placeholders below ANTENNA_$top"
  return $holders
}

if {[info commands ::diode_names_repair_antennas] eq ""} {
  rename ::repair_antennas ::diode_names_repair_antennas
  proc ::repair_antennas {args} {
    set block [ord::get_db_block]
    set holders [diode_placeholders $block]
    set status [catch {::diode_names_repair_antennas {*}$args} result options]
    foreach inst $holders {
      odb::dbInst_destroy $inst
    }
    return -options $options $result
  }
}
