Placement after the decoder change
==================================

The element decoder was restructured in the RTL (commit 12f18ec) to take its
compares and next-element decode off the failing paths, without moving any
port event by a cycle. The flow then ran from synthesis through placement at
three lanes, with the same settings as place-lanes3.rst, in 15 minutes on 8
threads.

::

  place: worst setup slack 0.449 ns, TNS 0.000 ns at ss_100C_1v60
  place: worst hold slack 0.050 ns at ff_n40C_1v95, before the clock tree
  place: cell     67389 instances     720561 um2
  place: core 4660350 um2, utilization 47.2%

==================================  =========  ==========
Figure                              Before     After
==================================  =========  ==========
WNS at ss_100C_1v60 (ns)            -3.265     +0.449
TNS (ns)                            -125.764   0.000
Decoder cells a lane                4,477      4,613
Placed standard-cell area (um2)     711,868    720,561
==================================  =========  ==========

The worst paths now::

  g_lane[2].u_lane.u_rewriter.u_escape.new_ep[1]_reg -> u_rewriter.slice_len[11]_reg     0.449
  g_lane[2].u_lane.u_nal_parser.u_decoder.value[1]_reg -> u_decoder.window[22]_reg      0.874
  g_lane[2].u_lane.u_nal_parser.u_decoder.element[2]_reg -> u_decoder.issue_index[0]_reg 0.976

Global routing estimates one overflow, on met2::

  met1            543882        156776           28.83%             0 /  0 /  0
  met2            569146        159880           28.09%             0 /  1 /  1
  met3            605815        160886           26.56%             0 /  0 /  0
  met4            386710         48812           12.62%             0 /  0 /  0

These figures are before the clock tree, with ideal clocks and placement
parasitics. The clock tree adds latency and skew and the router adds wire,
so the margin of 0.45 ns is thin for a routed result. Hold at the fast
corner has 50 ps before any hold repair. Not run: clock tree, routing, DRC.

The picture (place_lanes3.png) shows each lane's band above its own macro
row. Part of lane 1 sits east of the macros, and the east quarter of the
core holds little logic. The floorplan does not yet fence the lanes.
