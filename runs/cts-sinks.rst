Fourth build: clock sinks buffered at the tree
==============================================

The fourth build reran the clock tree and routing from the third build's
stitched placement (its synthesis to stitch stages are copies of the
third's, with the same input hashes). ``make cts`` ran on eight threads at
commit 8f3863a, and ``make route`` on twelve threads at commit b6d9fcc.
Sign-off is ``signoff run signoff/wme.toml -j 12 --record`` on that route
stage's database. The build did better on clock-pin slew and worse on
everything else, so its flow changes were taken back out and the third
build stays the release. The clock-stage figures are the stage's own
``cts:`` lines on placement parasitics.

Cause
-----

Sign-off on the third routed database found 25 register clock pins over
150 ps at tt, up to 413.67 ps (route-branch.rst). Each was one of a few
registers that the tree builder had left on an upper-level net of
``clk_port_regs``, on a lane leaf net, or on a ring clock leaf, with the
net's clkbuf_16 500 to 760 um away. On the third build's clock database
the same 25 pins, and two lane clock gates, were the only clock sinks over
0.18 ns at ss on placement parasitics. The stage saw them, but its only
remedy was to upsize the driver, which was already a clkbuf_16:

::

   clock_slew: clknet_3_6_0_clk_port_regs has 2 slow loads behind clkbuf_3_6_0_clk_port_regs (sky130_fd_sc_hd__clkbuf_16), left as is
   clock_slew: clknet_4_11__leaf_ring_clk_port has 7 slow loads behind clkbuf_4_11__f_ring_clk_port (sky130_fd_sc_hd__clkbuf_16), left as is

Extracted slew at tt against the stage's estimate at ss for some of them:

============================================  ==============  ==============
Register clock pin                            ss, placement   tt, extracted
============================================  ==============  ==============
u_hub.u_mark.lane_mark_ack[1]_reg             0.355 ns        413 ps
u_hub.u_mark.word_data[23]_reg                0.395 ns        327 ps
g_lane[2].u_lane.link_enable_reg              0.317 ns        285 ps
u_hub.u_ring_node.ring_out_frame_reg          0.224 ns        229 ps
g_lane[0].u_lane.u_selector.rw_mb_end[7]_reg  0.211 ns        167 ps
============================================  ==============  ==============

Change
------

After the upsizing rounds, each register clock pin still over 0.18 ns at
ss gets a clkbuf_4 of its own near it (clock gates stay on their nets).
Slow pins of one net within 100 um of each other share a buffer. The
balancing rounds that follow see the new buffers.

======================================  =====================  =====================
Clock stage, placement parasitics       third build            fourth build
======================================  =====================  =====================
Buffers for slow clock pins             none                   17
Register clock pins over 0.18 ns at ss  25                     0 (worst 0.159 ns)
clk skew, ss / tt / ff                  0.791 / 0.453 / 0.302  0.683 / 0.405 / 0.276
clk port registers from the mean, ss    -0.195 to +0.222 ns    -0.108 to +0.136 ns
ring_clk skew, ss                       0.135 ns               0.543 ns
Setup / hold after repair               +0.961 / +0.050 ns     +0.961 / +0.050 ns
======================================  =====================  =====================

The ring clock's skew grew because its seven slowest registers now sit one
clkbuf_4 later; its port window is 1.5 ns. The balancing took three delay
buffers out of the ungated chain instead of two.

Long-net pass at global route (stopped)
---------------------------------------

The same commit added a pass to the route stage: after the global-route
repair, every signal load over 0.45 ns on the global routes would get a
buf_8 between its driver and the slow loads, for up to three rounds. Two
runs of the fourth build's route stage tried it:

- The first put the buffers in inside an incremental global route, where
  each ``insert_buffer`` rerouted the dirty nets. It had put in 424 of 627
  buffers after 25 minutes, slower with each, and was stopped.
- The second (commit 5c45a5a) put them in on placement parasitics and
  routed the design again after each round. The rounds found 627, 585 and
  547 nets, and the stage stopped at its own gate before detailed routing:

::

   route: round 1, 627 signal nets with loads over 0.45 ns on the global routes
   route: round 2, 585 signal nets with loads over 0.45 ns on the global routes
   route: round 3, 547 signal nets with loads over 0.45 ns on the global routes
   Error: route.tcl, 128 route: setup -1.137 ns, hold -0.162 ns at global route, too far to route in detail

A look at the database after the third round (a fresh global route of
build/route/global.odb) showed why. Of 672 nets over 0.45 ns, most were
short nets whose weak driver (nand3_1, o21ai_0, a flop's Q) already put
out the slew itself, which a buffer beside the loads cannot improve. The
long nets of the kind that sign-off had found slow on the third build (for
example net6206, a buf_16 driving a load 909 um away at 0.912 ns on the
fresh global route) had not been flagged in any round, because the
incremental global route after the repair had put them under 0.45 ns. The pass was taken out again
(commit b6d9fcc). The capacitance margin of the global-route repair went
from 20% to 40% in the same change and stays.

Blocking met3 and met4 over the SRAMs for the global router, to see if
the long nets' detours came from routes over the macros, changed the
total global wire length by 0.2% (5,591,891 against 5,601,095 um), so the
global routes already go round the macros.

Routed and signed off
---------------------

Global routing left no overflow and detailed routing no violation. The
three antenna rounds ended at 0 violations, but the route stage's own
antenna check still found one pin over the side-area ratio (net4789, met2,
510 against 400). Hold on the global routes fell from +0.089 ns after the
repair to -0.090 ns at ff after the antenna repair, against +0.064 ns on
the third build.

=========================================  =====================  ======================
Sign-off                                   third build            fourth build
=========================================  =====================  ======================
Register clock pins over 150 ps at tt      25 (413.67 ps)         0
clk port registers from the mean, ss       +0.473 ns              +0.703 ns, 35 over 0.5
Setup, ss                                  +0.064 ns              -0.064 ns, 2 endpoints
Hold, ff                                   +0.025 ns              -0.128 ns, 24 endpoints
Slew pins over 0.75 ns, ss                 71 (1.807 ns)          120 (1.796 ns)
Antenna                                    pass                   1 net
=========================================  =====================  ======================

The buffers did what they were for, since no register clock pin is over
the limit. The port window did not hold, though. The hub's port registers
came out 0.57 ns later than the clock stage's estimate (+0.131 ns), against
0.25 ns on the third build, and ``u_hub.u_mark.word_valid_reg`` was
worst at +0.703 ns. The clock stage balances the port registers on
placement parasitics, with no margin for that step. The worst hold path is
the lane-to-hub mark index path that the third build's ECO also missed
(``g_lane[0].u_lane.u_selector.mark_index[4]_reg`` to
``u_hub.u_mark.g_lookup[0].index[4]_reg``, -0.128 ns at ff).

Not done
--------

The causes of the larger drift of the hub's port registers, and of the
hold loss at the antenna repair, were not looked into. A next try of the
sink buffers needs the port registers balanced with room for the routed
drift, and a hold repair after the antenna repair.
