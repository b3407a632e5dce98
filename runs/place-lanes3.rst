First placement at three lanes
==============================

The first placement at three lanes ran on the same RTL as the four-lane run,
with the same settings.

::

  place: worst setup slack -3.265 ns, TNS -125.764 ns at ss_100C_1v60
  place: worst hold slack 0.051 ns at ff_n40C_1v95, before the clock tree
  place: cell     66921 instances     711868 um2
  place: core 4645872 um2, utilization 47.1%

Global routing found no overflow:

::

  met1            525817        159448           30.32%             0 /  0 /  0
  met2            556191        153528           27.60%             0 /  0 /  0
  met3            590504        153076           25.92%             0 /  0 /  0
  met4            379475         43778           11.54%             0 /  0 /  0

As at four lanes, every path that fails is inside the element decoder:

::

  Startpoint: g_lane[2].u_lane.u_nal_parser.u_decoder.count[3]_reg
  Endpoint: g_lane[2].u_lane.u_nal_parser.u_decoder.issue_index[0]_reg
  ...
  _51932_/X (sky130_fd_sc_hd__or4_1)      1.189    2.135
  _51934_/X (sky130_fd_sc_hd__or4_1)      0.985    3.479
  _52307_/X (sky130_fd_sc_hd__or4_1)      1.411    7.577

The count of bits in the decoder's window feeds a chain of wide compares that
decide the context RAM read and the next element in the same cycle. The
placed WNS is 24% of the period, so the first-pass target of 5% calls for a
change in the RTL. The picture (place_lanes3.png) shows each lane's band
above its own macro row and part of lane 1 east of the macros, with the east
quarter of the core nearly empty.
