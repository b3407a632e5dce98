# Flow settings shared by the OpenROAD stages

set_thread_count $::env(NUM_THREADS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# Corners. The SRAMs have a typical view only, so it serves every corner and
# the SDC derates it.
define_corners ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
read_liberty -corner ss_100C_1v60 $::env(LIB_SLOW)
read_liberty -corner ff_n40C_1v95 $::env(LIB_FAST)
read_liberty -corner tt_025C_1v80 $::env(LIB_TYP)
foreach lib $::env(SRAM_LIBS) {
  foreach corner {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80} {
    read_liberty -corner $corner $lib
  }
}

# cells kept out of logic repair
set flow_dont_use {
  *lpflow* *probe* *sparecell* *clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal*
  *einv* *ebuf* *dlx* *dlr* *edf* *sed* *dfbb* *dfxbp* *dfrbp* *dfsbp* *fa_* *fah*
}

# Wire parasitics from the platform's correlation for sky130hd.
proc set_flow_rc {} {
  set_layer_rc -layer li1  -capacitance 1.499e-04   -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via mcon -resistance 9.249146e-3
  set_layer_rc -via via  -resistance 4.5e-3
  set_layer_rc -via via2 -resistance 3.368786e-3
  set_layer_rc -via via3 -resistance 0.376635e-3
  set_layer_rc -via via4 -resistance 0.00580e-3
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# Signals and clocks stay on met1 to met4, and met5 is left to the grid.
proc set_flow_layers {} {
  set_routing_layers -signal met1-met4 -clock met1-met4
}

# Global-route capacity of the route stage. With 0.55, 0.4, 0.15 and 0.1, or
# with 0.45, 0.35, 0.1 and 0.1, the overflow was still not gone after 60
# extra rounds, so the adjustments stay low and detailed routing works off
# the met1 load.
proc set_flow_route_adjustments {} {
  set_global_routing_layer_adjustment met1 0.3
  set_global_routing_layer_adjustment met2 0.3
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.05
}

# lane index of an instance or port name, or -1 for the hub
proc lane_of {name} {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return -1
}

# scan twin of a flop master, or an empty string for any other cell
proc scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $master_name -> flop]} {
    return sky130_fd_sc_hd__s$flop
  }
  if {[regexp {^sky130_fd_sc_hd__(edf[a-z]+_\d+)$} $master_name -> flop]} {
    return sky130_fd_sc_hd__s$flop
  }
  return ""
}

# Placement padding against the npc.2 rule, which the DRC deck judges on the
# GDS: a conb_1 tie cell beside some cells breaks it, and on the second routed
# database all seven npc.2 markers lay on the west edge of an and2_0 cell that
# abutted another cell there. One site clears both. The route stage sets it to
# 0 before its final legality check, since antenna diodes and fill go in after
# the last legalisation.
proc set_flow_padding {{sites 1}} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $sites -right $sites
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left $sites
}
