# Synthesis of wme

yosys -import

set lanes      $::env(LANES)
set out_dir    $::env(SYNTH_DIR)
set lib_slow   $::env(LIB_SLOW)
set sram_libs  $::env(SRAM_LIBS)
set rtl_files  $::env(RTL_FILES)
set abc_target $::env(ABC_DELAY_PS)

# Flops are limited to those with a scan twin of the same drive, so the scan
# stage can swap every one of them. Clock and delay cells are left to the tree
# and hold repair, ties to hilomap.
set dont_use {
  *lpflow* *probe* *sparecell* *tapvpwrvgnd* *fill* *decap* *diode*
  *clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal* *dlclkp* *sdlclkp*
  *conb* *einv* *ebuf* *dlx* *dlr* *edf* *sdf* *sed* *dfbb* *dfxbp* *dfrbp* *dfsbp*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read cell and macro views as black boxes
read_liberty -lib -ignore_miss_dir $lib_slow
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# read the RTL
read_slang --keep-hierarchy --top wme -G LANES=$lanes {*}$rtl_files
hierarchy -check -top wme
setattr -set keep 1 t:sky130_sram_* t:sky130_fd_sc_hd__sdlclkp_*

# optimise with every module kept apart, so no register is shared between lanes
synth -top wme -run begin:fine
opt -fast -full
memory_map
opt -full

# Carries use a Kogge-Stone prefix network in place of the default ripple,
# because a ripple adder of the bit pointer's width misses the slow corner.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Map the flops in each module and name each after the register it holds.
# Mapped flops are library cells, which later merging leaves apart, so no
# register is shared between lanes after flattening.
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt_clean
splitnets
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*

# report cells per module from a mapping of the hierarchy
set stat_libs [list -liberty $lib_slow]
foreach lib $sram_libs {
  lappend stat_libs -liberty $lib
}
design -save flops_mapped
abc -D $abc_target -liberty $lib_slow {*}$dont_use_args
opt_clean
tee -q -o $out_dir/stat_hier.rpt stat -top wme {*}$stat_libs
design -load flops_mapped

# Flatten ahead of logic mapping, so that constants and logic that cross a
# module boundary are mapped together.
flatten
opt -fast
abc -D $abc_target -liberty $lib_slow {*}$dont_use_args
opt_clean

# drop undriven bits, tie constants and buffer any port-to-port connection
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -noinit
tee -q -o $out_dir/stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/wme.v

# summarise cells and area by module
set stat [read [open $out_dir/stat.rpt]]
regexp {(\d+)\s+\S+\s+cells} $stat -> total_cells
regexp {Chip area for module '\\wme': (\S+)} $stat -> total_area
puts [format "synth: LANES=%s, %d cells, %.0f um2 with macros" $lanes $total_cells $total_area]

set summary [open $out_dir/modules.rpt w]
puts $summary [format "%-20s %9s %8s %12s" module instances cells "area um2"]
array set module_cells {}
array set module_area {}
array set module_count {}
set module ""
foreach line [split [read [open $out_dir/stat_hier.rpt]] "\n"] {
  if {[regexp {^=== \\?([A-Za-z0-9_]+)} $line -> module] && $module ne "design"} {
    if {![info exists module_count($module)]} {
      set module_count($module) 0
      set module_cells($module) 0
      set module_area($module) 0.0
    }
    incr module_count($module)
  } elseif {$module in {"" design}} {
    continue
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> cells]} {
    incr module_cells($module) $cells
  } elseif {[regexp {Chip area for module [^:]+: (\S+)} $line -> area]} {
    set module_area($module) [expr {$module_area($module) + $area}]
    set module ""
  }
}
foreach module [lsort [array names module_count]] {
  set line [format "%-20s %9d %8d %12.0f" $module $module_count($module) \
    [expr {$module_cells($module) / $module_count($module)}] [expr {$module_area($module) / $module_count($module)}]]
  puts $summary $line
  puts "synth: $line"
}
close $summary
