Clock tree with buffered clock pins
===================================

This tree was built on the placement of the new floorplan (route-grid.rst),
by ``make cts`` on eight threads. It changes three things against the tree of
cts-route.rst.

The tree's root buffer stood at the centre of the sinks, about 600 um from
the ``clk`` pin, so the port's driver saw 0.76 ns of slew. A clkbuf_16 now
stands at each clock pin, and the tree is built from its output.

One lane 2 branch buffer stood 500 um from its 24 leaf buffers, which saw
0.85 ns of slew against 0.75. Two fixes were tried on that database and
rejected. ``repair_clock_nets -max_wire_length 300`` buffered every long
clock wire and raised the skew at ss from 1.09 to 3.97 ns. CTS with
``-distance_between_buffers 150`` left the 24 violations and added 0.8 ns of
insertion delay. A third try moved the slow loads to a new buffer at their
centre, which added a stage under them and put the port registers there
0.636 ns after the mean arrival.
The flow now copies the slow loads' driver to their centre instead, fed from
the driver's own input, so the loads keep their depth in the tree:

.. code-block:: text

   cts: moved 24 loads of clknet_4_14_0_g_lane\[0\].u_lane.clk_lane_regs to a copy of clkbuf_4_14_0_g_lane\[0\].u_lane.clk_lane_regs at their centre
   cts: round 1, copied 6 clock buffers for slow loads
   cts: round 2, copied 0 clock buffers for slow loads

Seven clock pins still read 0.80 to 0.81 ns after legalization and repair,
one level up in lane 0's tree, and are left to the ECO stage. Hold at ff
missed by 0.035 ns on one endpoint, which the route stage repairs.

Figures with placement parasitics after repair:

=====================  ===============  ========  ====================
Clock, corner          Insertion, mean  Skew      Worst port register
                       (ns)             (ns)      from the mean (ns)
=====================  ===============  ========  ====================
clk ss_100C_1v60       4.969            1.466     +0.494
clk ff_n40C_1v95       1.957            0.594     +0.240
clk tt_025C_1v80       2.849            0.851     +0.320
ring_clk ss_100C_1v60  1.554            0.126     +0.065
ring_clk ff_n40C_1v95  0.636            0.071     +0.036
ring_clk tt_025C_1v80  0.907            0.089     +0.046
=====================  ===============  ========  ====================

The skew of ``clk`` is larger than in cts-route.rst (1.047 ns at ss). The
placer had put lane 0's RBSP FIFO at the east end of the band and its element
decoder at the west end, about 2 mm apart, and the lane tree spans both. The
worst port register, in the hub's mark unit on the free-running branch, is
0.006 ns inside the 0.5 ns window.
