Scan stitching, clock tree and a first global route
===================================================

These stages ran on the placement of place-decoder.rst (the pins then spread
over each lane slot), in a separate build folder, by the recipes of
``make stitch``, ``make cts`` and ``make route``.

Stitching put the 12,065 flops on eight chains by placement: 1,901 or 1,902
on each lane chain, 526 on the hub's ``clk`` chain and 130 on the
``ring_clk`` chain. Each flop's chain follows from tracing its clock, so the
ungated ingress registers of a lane join that lane's chains, which is one
clock in shift mode because the lane gate is open there. No chain ends on a
synchronizer's first stage.

The clock tree took six and a half minutes on three threads. Each lane gate
was moved to the centre of its sinks, the tree was built with clkbuf_8 and
clkbuf_16, and three clkbuf_2 in front of each lane gate brought the gated
trees level with the free-running port registers. The first try, with
clkbuf_4 and dummy loads, had 1.1 ns of slew in lane 2 and 1.02 ns of skew.
Figures are with placement parasitics, after setup and hold repair (150 hold
buffers):

=====================  ==============  ========  ====================
Clock, corner          Insertion (ns)  Skew      Worst port register
                                       (ns)      from the mean (ns)
=====================  ==============  ========  ====================
clk ss_100C_1v60       4.884           0.833     +0.292
clk ff_n40C_1v95       1.888           0.318     +0.149
clk tt_025C_1v80       2.765           0.473     +0.204
ring_clk ss_100C_1v60  1.828           0.178     +0.102
=====================  ==============  ========  ====================

=====================  ==================  ================
Corner                 Setup WNS (ns)      Hold WNS (ns)
=====================  ==================  ================
ss_100C_1v60           +0.577              +0.252
ff_n40C_1v95           +4.989              +0.051
tt_025C_1v80           +4.508              +0.101
=====================  ==================  ================

The port-register spread of 0.292 ns is within the 500 ps that sign-off
allows with macros, but above 2% of the period. 23 nets of lane 2's tree
still break the 0.75 ns slew limit at 0.80 ns.

Global routing did not converge to zero overflow, so detailed routing was not
started:

==========================================  ==============  ===========
met1 to met4 adjustments                    Overflow        Time
==========================================  ==============  ===========
0.45, 0.35, 0.1, 0.1                        not converging  stopped at 13 min
0.3, 0.3, 0.05, 0.05                        22              3 min 42 s
0.15, 0.2, 0, 0                             19              2 min 49 s
==========================================  ==============  ===========

Every overflow lies in the routing cell along an SRAM's north edge, where
its port-0 pins are, and where the placer packs the lane's logic against the
macro. The next run keeps cells back from the pin edges (a wider halo or a
partial blockage along them) rather than easing the layer adjustments
further. Not run: antenna repair, detailed routing, fill, GDS, DRC and LVS.
The picture (cts.png) shows the placement after the tree.
