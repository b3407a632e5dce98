Clock tree at its branch points
===============================

``make cts`` on eight threads, from the stitched placement of the
``make signoff`` run that started from an empty build folder at commit
f038270 (the third build). The stage's figures are its own ``cts:`` lines
(build/cts/cts.log), on placement parasitics, with all three corners
loaded. The geometry tables come from scripts/report_clock_geometry.tcl on
the clock stage's database of the second build (commit 6694479) and of this
one.

Cause
-----

Sign-off on the second routed database (route-centred.rst) found lane 0's
port registers up to 0.928 ns from the mean at ss, and leaf clock buffers of
lane 0 with 1.55 ns of slew at their input. The extracted net of one of them,
``clknet_4_14_0_g_lane[0].u_lane.clk_lane_regs``, has a clkbuf_16 at
(1437, 616) um driving 24 leaf buffers that stand between (2149, 1587) and
(2467, 1731) um, over 0.648 pF of wire.

In this OpenROAD the tree builder is obstruction-aware unless told otherwise
(``-no_obstruction_aware``). It moved the level-4 buffers of lane 0, whose
branch points fall inside the SRAM outlines, into the channels between the
macros, far from the leaf buffers they drive. On the second build's clock
database, driver to farthest load and to the centre of the loads:

=========  ==========  =====  =================================================
far (um)   centre      loads  net
=========  ==========  =====  =================================================
2066       1907        24     clknet_4_14_0_g_lane[0].u_lane.clk_lane_regs
1764       1643        16     clknet_4_15_0_g_lane[0].u_lane.clk_lane_regs
1473       1311        14     clknet_4_14__leaf_g_lane[1].u_lane.clk_lane_regs
1362       1203        15     clknet_4_11_0_g_lane[0].u_lane.clk_lane_regs
1314       1127        11     clknet_4_0_0_g_lane[0].u_lane.clk_lane_regs
=========  ==========  =====  =================================================

Eleven lane nets had their driver more than 0.9 mm from the centre of their
loads. The ``-obstruction_aware`` flag that an earlier run tried (see
cts-port-centre.rst) changed nothing because it was already the default.

Change
------

clock_tree_synthesis now runs with ``-no_obstruction_aware``. The buffers then
stand at their branch points, and detailed placement moves those over a
macro to its edge. On this build's clock database the worst lane nets are
within about 0.6 mm of their farthest load, and the longest nets left are the
ring clock's and the buffered clock pins' single runs:

=========  ==========  =====  =================================================
far (um)   centre      loads  net
=========  ==========  =====  =================================================
781        782         1      ring_clk_port
762        505         7      clknet_4_11__leaf_ring_clk_port
740        376         2      clk_port
618        576         4      clknet_1_0_0_g_lane[2].u_lane.clk_lane_regs
616        386         2      clknet_3_4_0_g_lane[1].u_lane.clk_lane_regs
=========  ==========  =====  =================================================

Figures, placement parasitics
-----------------------------

The same stage, run first on the second build's stitched database in a
scratch folder, gave the same ``cts:`` figures as this build's to the
picosecond.

==========================  ===================  =====================
clk at ss_100C_1v60         second build         this build
==========================  ===================  =====================
skew, final                 1.463 ns             0.791 ns
port registers              -0.307 to +0.362 ns  -0.195 to +0.222 ns
slew violations (report)    see cts-port-centre  0 (electrical.rpt)
==========================  ===================  =====================

.. code-block:: text

   cts: final    clk      ss_100C_1v60  insertion mean 4.785 min 4.321 max 5.112 ns, skew 0.791 ns, port registers +0.222 ns
   cts: final    clk      ff_n40C_1v95  insertion mean 1.888 min 1.711 max 2.013 ns, skew 0.302 ns, port registers +0.098 ns
   cts: final    clk      tt_025C_1v80  insertion mean 2.745 min 2.477 max 2.931 ns, skew 0.453 ns, port registers +0.133 ns
   cts: final    ring_clk ss_100C_1v60  insertion mean 1.588 min 1.545 max 1.681 ns, skew 0.135 ns, port registers +0.089 ns
   cts: final    ring_clk ff_n40C_1v95  insertion mean 0.645 min 0.624 max 0.701 ns, skew 0.077 ns, port registers +0.052 ns
   cts: final    ring_clk tt_025C_1v80  insertion mean 0.924 min 0.896 max 0.992 ns, skew 0.096 ns, port registers +0.065 ns
   cts: ss_100C_1v60  setup WNS 0.961 TNS 0.000, hold WNS 0.285 TNS 0.000 ns
   cts: ff_n40C_1v95  setup WNS 4.972 TNS 0.000, hold WNS 0.050 TNS 0.000 ns
   cts: tt_025C_1v80  setup WNS 4.524 TNS 0.000, hold WNS 0.115 TNS 0.000 ns

Two delay buffers came out of the ungated chain (three on the second build),
and no lane gate or port register needed a delay.

Not known from this run
-----------------------

These are placement estimates. The extracted figures of this tree are in
the record of its routed database.
