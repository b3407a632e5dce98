# Report of clock-net geometry: for each clock net, the distance from its
# driver to the farthest load and to the centre of its loads, the forty
# largest first. A report, not a check: it passes or fails nothing.
#
#   CLOCK_DB=build/cts/wme.odb openroad -no_init -exit scripts/report_clock_geometry.tcl

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  error "report_clock_geometry: set CLOCK_DB to a database"
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
  }
  set n [llength $loads]
  set centre [expr {abs($sum_x / $n - $dx) + abs($sum_y / $n - $dy)}]
  lappend rows [list [expr {$farthest / $dbu}] [expr {$centre / $dbu}] $n [$net getName] \
    [[$driver getMaster] getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}]]
}
if {[llength $rows] == 0} {
  error "report_clock_geometry: no clock net with a driver and loads"
}
puts [format "%-10s %-10s %-6s %-55s %s" "far (um)" "centre" "loads" "net" "driver at (um)"]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 39] {
  lassign $row far centre n name master x y
  puts [format "%-10.0f %-10.0f %-6d %-55s %s (%.0f, %.0f)" $far $centre $n $name $master $x $y]
}
