Clock tree with centred port registers
======================================

``make cts`` on seven threads, from the stitched placement, with the scripts
of commit 6694479. The figures are the clock tree stage's own reports
(``cts:`` lines of build/cts/cts.log), on placement parasitics, with all
three corners loaded.

What changed
------------

The tree builder balances the ungated registers, in the hub, against the
latest gated sinks with a chain of twelve ``delaybuf_*_clk`` cells (clkbuf_16,
about 0.21 ns each at ss). That put the hub's port registers at the top of
the range. On the built tree the port registers spread from -0.359 to
+0.742 ns around the mean arrival of the ``clk`` registers at ss, and
sign-off's window is 0.5 ns.

The stage now takes one delay buffer a round out of that chain, nearest the
registers first, while the latest ungated port register is more than
0.25 ns after the mean and the earliest is no earlier than -0.25 ns:

.. code-block:: text

   cts: round 1, ungated port registers from +0.252 to +0.742 ns at ss_100C_1v60
   cts: round 1, took delaybuf_40_clk out of the clock path of u_hub.u_mark.word_data[20]_reg
   cts: round 2, ungated port registers from +0.071 to +0.561 ns at ss_100C_1v60
   cts: round 2, took delaybuf_39_clk out of the clock path of u_hub.u_mark.word_data[20]_reg
   cts: round 3, ungated port registers from -0.113 to +0.378 ns at ss_100C_1v60
   cts: round 3, took delaybuf_38_clk out of the clock path of u_hub.u_mark.word_data[20]_reg
   cts: round 4, ungated port registers from -0.297 to +0.194 ns at ss_100C_1v60
   cts: round 1, port registers from -0.307 to +0.363 ns at ss_100C_1v60

Three port registers still earlier than -0.25 ns then got a clkbuf_2 each in
front of their clock pin. No lane gate needed a delay.

Two other changes were tried on this placement and dropped, with the figures
of their runs in the same stage:

==============================================  ==========  ==================
Change                                          Skew at ss  Port registers at
                                                built (ns)  ss, balanced (ns)
==============================================  ==========  ==================
Lane gates delayed together, stop when even     1.628       up to +0.515
Slow-load copies at 0.2 ns, lane gates          1.967       up to +0.566
delayed together until +0.25 ns
Clock nets split where a load saw 0.18 ns       2.340       -0.857 to +1.326
                                                            (before balancing)
Lane gates delayed lane by lane                 1.628       -0.137 to +0.637
Delay buffers taken out (kept)                  1.628       -0.307 to +0.363
==============================================  ==========  ==================

The second row's database was routed on eight threads; that run stopped at
the placement check after fill and wrote no database (route-centred.rst).

Splitting cut the clock-net loads over 0.2 ns at ss from 751 to 7, but each
split changes its branch's delay against the rest, and the skew rose to
2.34 ns. It is left to the ECO stage, where sign-off's own slow pins can be
targeted. Adding ``-distance_between_buffers 150`` to the tree builder, and
``-balance_levels -obstruction_aware`` as well, gave the same built tree in
both runs (skew 1.672 ns, port registers +0.799 ns, with the slow-load copies
of the time), so neither was kept.

Result
------

=========  =============  =======  ======  ======  ======  ==============
Clock      Corner         Mean     Min     Max     Skew    Port registers
                          (ns)     (ns)    (ns)    (ns)    worst (ns)
=========  =============  =======  ======  ======  ======  ==============
clk        ss_100C_1v60   4.670    3.835   5.298   1.463   +0.362
clk        tt_025C_1v80   2.683    2.210   3.062   0.852   +0.230
clk        ff_n40C_1v95   1.846    1.533   2.109   0.577   +0.154
ring_clk   ss_100C_1v60   1.554    1.501   1.627   0.126   +0.065
ring_clk   tt_025C_1v80   0.907    0.871   0.960   0.089   +0.046
ring_clk   ff_n40C_1v95   0.636    0.608   0.679   0.071   +0.036
=========  =============  =======  ======  ======  ======  ==============

After the stage's repair: setup WNS +0.842 ns at ss, hold WNS +0.035 ns at
ff with scan_en free, on placement parasitics.

The skew of ``clk`` stays large (1.46 ns at ss). Its cause is in the built
tree: upper-level clkbuf_16 cells of each lane drive 5 to 24 buffers over
0.4 to 0.5 pF of wire, at up to 0.7 ns of slew at ss. This is open.
