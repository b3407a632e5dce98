# Hand-off views of wme

set_thread_count $::env(NUM_THREADS)
set out_dir $::env(HANDOFF_DIR)
set corner  $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_db $::env(RELEASE_DIR)/wme.odb

# Load one corner only. With several loaded, a timing model gets the slow
# corner's clock-to-output at the fast corner and hides hold at the chip level.
set libs [dict create ss_100C_1v60 $::env(LIB_SLOW) ff_n40C_1v95 $::env(LIB_FAST) tt_025C_1v80 $::env(LIB_TYP)]
define_corners $corner
read_liberty -corner $corner [dict get $libs $corner]
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner $corner $lib
}
set rc_model [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_model.calibre

# Constraints of one mode without the input driving cells: a timing model
# counts a port's driving cell into every arc from it, the clock port's too,
# so the chip level would read hold from this block some 25 ps better than
# flat timing does. The chip level gives its own drivers.
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "handoff: MODE must be func or shift, not $mode"
}
set ::clock_tree_built 1
set sdc_file [open [file join [file dirname $::env(SDC_FUNC)] wme.sdc]]
set sdc_text [read $sdc_file]
close $sdc_file
set drivers [regsub -all -line {^set_driving_cell .*$} $sdc_text "" sdc_text]
if {$drivers == 0} {
  error "handoff: no set_driving_cell line found in the constraints"
}
eval $sdc_text
puts "handoff: $mode constraints read without $drivers driving-cell lines"

# constraints alone in shift mode
if {$mode eq "shift"} {
  write_sdc -no_timestamp $out_dir/wme_shift.sdc
  puts "handoff: wrote the shift constraints"
  exit
}

# extract the wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules
write_spef $out_dir/wme_$corner.spef
read_spef -corner $corner $out_dir/wme_$corner.spef

# timing model for the chip level, of the one corner loaded
write_timing_model -library_name wme_$corner $out_dir/wme_$corner.lib
puts "handoff: wrote the $corner timing model and parasitics"

# views that do not depend on the corner
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/wme.lef
  write_verilog $out_dir/wme.v
  write_sdc -no_timestamp $out_dir/wme_func.sdc
  puts "handoff: wrote the abstract, the netlist and the functional constraints"
}
