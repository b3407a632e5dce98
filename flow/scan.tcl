# Scan flop replacement

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SCAN_DIR)
read_db $::env(FLOORPLAN_DIR)/wme.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin: a new instance takes the old one's nets and
# name, with SCE on scan_en. Until the chains are stitched after placement,
# SCD takes the flop's own Q, which keeps each scan data net as short as a
# stitched one and adds no tie cells.
array set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: $master_name has no scan twin"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set scan_iterm [$scan_inst findITerm $pin]
    if {$scan_iterm eq "NULL"} {
      error "scan: $twin_name has no pin $pin"
    }
    $iterm disconnect
    $scan_iterm connect $net
  }
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    error "scan: $name drives nothing"
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $q_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped($master_name)
}

# check that no flop was left out
set left 0
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    incr left
  }
}
set total 0
foreach master_name [lsort [array names swapped]] {
  puts [format "scan: %-28s -> %-28s %6d" $master_name [scan_twin $master_name] $swapped($master_name)]
  incr total $swapped($master_name)
}
puts "scan: $total flops swapped, $left left"
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}

global_connect
write_db $out_dir/wme.odb
write_verilog $out_dir/wme.v
