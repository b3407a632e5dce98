# Cambrils-WME constraints

# clocks
if {$mode eq "func"} {
  set main_period 13.333
  set ring_period 50.0
} else {
  set main_period 50.0
  set ring_period 50.0
}
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low in functional mode and high in shift, because the tester changes it only between the two.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_n ring_rst_n scan_en}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports -filter "direction == input" {ts_* mark_* ring_in_* scan_in*}]

# loads
set_load 0.010 [get_ports -filter "direction == output" ts_*]
set_load 0.020 [get_ports -filter "direction == output" {mark_* ring_out_* scan_out*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10%, because their Liberty is for the typical corner alone.
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Hold every net to 0.75 ns, so the SRAM address and mask pins have a limit that cells can meet.
# Their views ask for 0.04 ns, the edge of their tables, which no cell reaches at the slow corner.
set_max_transition 0.75 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan chains by clock
set scan_inputs [get_ports scan_in*]
set ring_chain [expr {[llength $scan_inputs] - 1}]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend main_scan_in [get_ports "scan_in\[$chain\]"]
  lappend main_scan_out [get_ports "scan_out\[$chain\]"]
}

# budgets by mode
if {$mode eq "func"} {
  set ts_in_budget 4.7
  set ts_out_budget 6.0
  set mark_budget 6.7
  set ring_budget 20.0
  set scan_budget 6.7
} else {
  set ts_in_budget 20.0
  set ts_out_budget 20.0
  set mark_budget 20.0
  set ring_budget 20.0
  set scan_budget 20.0
}

# TS input interface
set ts_in_inputs [get_ports {ts_in_data* ts_in_valid* ts_in_start*}]
set_input_delay {*}$main -max $ts_in_budget $ts_in_inputs
set_input_delay {*}$main -min 0.0 $ts_in_inputs
set_output_delay {*}$main -max $ts_in_budget [get_ports ts_in_ready*]
set_output_delay {*}$main -min 0.0 [get_ports ts_in_ready*]

# TS output interface
set ts_out_outputs [get_ports {ts_out_data* ts_out_valid* ts_out_start*}]
set_output_delay {*}$main -max $ts_out_budget $ts_out_outputs
set_output_delay {*}$main -min 0.0 $ts_out_outputs
set_input_delay {*}$main -max $ts_out_budget [get_ports ts_out_ready*]
set_input_delay {*}$main -min 0.0 [get_ports ts_out_ready*]

# mark link
set mark_inputs [get_ports {mark_data* mark_valid mark_first}]
set_input_delay {*}$main -max $mark_budget $mark_inputs
set_input_delay {*}$main -min 0.0 $mark_inputs
set_output_delay {*}$main -max $mark_budget [get_ports mark_ready]
set_output_delay {*}$main -min 0.0 [get_ports mark_ready]

# register ring
set_input_delay {*}$ring -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# scan ports
set_input_delay {*}$main -max $scan_budget $main_scan_in
set_input_delay {*}$main -min 0.0 $main_scan_in
set_output_delay {*}$main -max $scan_budget $main_scan_out
set_output_delay {*}$main -min 0.0 $main_scan_out
set_input_delay {*}$ring -max $scan_budget $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$ring -max $scan_budget $ring_scan_out
set_output_delay {*}$ring -min 0.0 $ring_scan_out

# asynchronous resets
set reset_ports [get_ports {rst_n ring_rst_n}]
# Bound each reset pin by one main period, because it asserts asynchronously and has no clock of its own.
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
# Cut hold from the reset pins, because the reset synchronizers time their release and the tester holds them in shift.
set_false_path -hold -from $reset_ports

# ring and main crossings
# Bound the ring-to-main handshake by one main period, because ring_clk is asynchronous to clk.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Cut hold from ring_clk to clk, because the synchronizers and held registers make the capture edge arbitrary.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the main-to-ring handshake by one main period, because clk is asynchronous to ring_clk.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Cut hold from clk to ring_clk, because the synchronizers and held registers make the capture edge arbitrary.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
