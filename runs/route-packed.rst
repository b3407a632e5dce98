Clock tree, route and two ECO rounds of the packed packet-delay RTL
==================================================================

``make release NUM_THREADS=8`` in the project's build folder, from the
placement of run place-packed (runs/place-delay.rst; RTL of commit a93ed79,
unchanged since), with the flow of commit 193ceb0 up to the first ECO round.
The second ECO round was run by hand with the same scripts and settings
(``FINAL_DIR=build/eco ECO_DIR=build/eco2``, 8 threads), and then made a
stage of its own in the Makefile (commit c4f3f68), whose ``make release``
took the hand run's database after stamping its inputs, streamed it and
made it the release.

Stitch and clock tree
---------------------

Scan stitching put 21,368 flops on the 8 chains (3,452 on each lane chain,
526 on the hub's and 130 on the ring clock's). The tree:

.. code-block:: text

   cts: final    clk      ss_100C_1v60  insertion mean 5.214 min 4.918 max 5.559 ns, skew 0.641 ns, port registers +0.181 ns (g_lane[1].u_lane.u_repacketizer.head_start_reg)
   cts: final    ring_clk ss_100C_1v60  insertion mean 1.705 min 1.556 max 2.325 ns, skew 0.769 ns, port registers +0.620 ns (u_hub.u_ring_node.request_address[1]_reg)
   cts: final, 0 register clock pins over 0.18 ns at ss, worst 0.172 ns
   cts: ss_100C_1v60  setup WNS 0.610 TNS 0.000, hold WNS 0.176 TNS 0.000 ns
   cts: ff_n40C_1v95  setup WNS 5.072 TNS 0.000, hold WNS -0.002 TNS -0.002 ns

Route stage
-----------

The non-default rules came off 71 clock nets. The first full global route
ended without overflow (7,284,626 um). On its parasitics:

.. code-block:: text

   global: ss_100C_1v60  setup WNS -1.226 TNS -48.653, hold WNS 0.067 TNS 0.000 ns
   global: ff_n40C_1v95  setup WNS 4.862 TNS 0.000, hold WNS -0.101 TNS -3.358 ns

The repair on the global routes (one thread, from 02:11 to about 02:50) found 13,130
slew violations, resized 12,127 cells and put in 1,820 buffers; then 188
hold buffers, and 5 setup buffers, 20 cells resized and 1 clone. After the
second full global route (no overflow, 7,357,407 um):

.. code-block:: text

   repaired: ss_100C_1v60  setup WNS -0.114 TNS -0.983, hold WNS 0.247 TNS 0.000 ns
   repaired: ff_n40C_1v95  setup WNS 4.831 TNS 0.000, hold WNS 0.084 TNS 0.000 ns

The antenna repair on the global routes put in 4,190 diodes and 356
jumpers. The detailed route ended with 0 violations after 17 iterations
(97,709 in the first), and three diode rounds after it (182 and 17 diodes
in the first two) each routed again to 0 violations. The antenna check on
the final wires found 0 nets. The stage ran from 02:07 to 04:38 on 8
threads. Its last report, on global-route parasitics:

.. code-block:: text

   route: ss_100C_1v60  setup WNS 0.176 TNS 0.000, hold WNS 0.056 TNS 0.000 ns
   route: ff_n40C_1v95  setup WNS 4.916 TNS 0.000, hold WNS -0.079 TNS -0.383 ns

First ECO round
---------------

On the ECO stage's extraction of the routed database (its own parasitics,
not the route stage's) setup read -0.479 ns at ss, on lane 0's FIFO write
tree, from ``u_bytes.out_bank[0]_reg`` to ``u_fifo.memory[101][5]_reg``:

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS -0.479 TNS -24.584, hold WNS 0.361 TNS 0.000 ns
   eco: net21843, 2 slow loads, buffered at (893, 1705) um
   eco: 7 long signal nets buffered for slew
   eco: after the repair 11 cells added, 16 resized, 0 moved, 0 removed
   eco: eco      ss_100C_1v60  setup WNS -0.691 TNS -43.758, hold WNS 0.361 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.958 TNS 0.000, hold WNS 0.063 TNS 0.000 ns

The repair read +0.100 ns on its estimates, but setup after the round's
route was worse than before it. The worst path then ran through
``net21843``, a buf_12 at (588, 1684) um whose net now drove the new slew
buffer at (893, 1705) um and a clone at (1477, 1724) um: its wire read
0.457 pF, and the slew buffer took 1.554 ns. The routed net spans y = 1,217
to 1,775 um: the router took it down the side of lane 0's context RAM
(y = 1,224 to about 1,621 um) rather than through the 160 um strip between
the RAM and the north edge, where the whole tree runs. Lane 0's 2,688 FIFO
flops are spread over x = 400 to 2,600 um of the lane's band (read from the
DEF), so the write tree crosses the band in that strip.

Second ECO round
----------------

The same scripts on the first round's database, with its own extraction:

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS -0.691 TNS -43.758, hold WNS 0.361 TNS 0.000 ns
   eco: net21843, 2 slow loads, buffered at (891, 1701) um
   eco: after the repair 4 cells added, 8 resized, 0 moved, 0 removed
   eco: 12 cells added, resized or moved after legalisation, 30 nets to route again
   eco: no violation left by the detailed router
   eco: antenna check clean
   eco: eco      ss_100C_1v60  setup WNS 0.119 TNS 0.000, hold WNS 0.361 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.958 TNS 0.000, hold WNS 0.064 TNS 0.000 ns

``net21843`` now reads 0.112 pF. The worst setup path is lane 1's decoder
loop (``element[4]_reg`` to ``window[14]_reg``, +0.119 ns), and the worst
hold path lane 1's ``ev_sync_err_reg`` into the hub's ``events[11]_reg``
(+0.064 ns at ff).

Sign-off of the second round's release
--------------------------------------

``signoff run signoff/wme.toml -j 8 --record`` on that release, with the
tree of commit c4f3f68 (runs/signoff-packed-eco2.txt), failed one check:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 695 s
           fail port_skew/func/ss_100C_1v60/clk: 0.54247 ns (at most 0.5), g_lane[0].u_lane.u_nal_parser.u_bytes.held_data[1][7]_reg/CLK at 5.818, mean 5.276; 1 of 207 port registers over
   PASS  rtl          7 of 7 items passed, 2090 s
   SIGNOFF FAIL wme (not signed off): 28 passed; failed: clocks

The register is the head of scan chain 0 (its SCD comes from
``scan_in[0]``), clocked by lane 0's ``clknet_leaf_75`` behind a 16-sink
level-5 net. The tree stage measures and balances only the registers of the
functional ports (ts, mark and ring ports), so the scan chains' heads and
tails were not in its set; the project's clock check leaves the scan ports
out too, and passed (``port registers +0.181 ns from the mean``). The rtl check, which
failed on release eco-fifo, passes on this RTL's release.

Clock ECO
---------

``flow/eco_clock.tcl`` (commit 763a075), run by ``make release
NUM_THREADS=4``, measures every register on a path from an input (clocks,
resets and ``scan_en`` aside) or to an output, the scan ports included, with
the arrival measure that sign-off's SDC helper gives (298 registers on both
clocks; sign-off counted 207 on ``clk``), and moves each that
stands within 0.1 ns of the window, or beyond it, to the nearest leaf of its
own gated tree that arrives at least 0.2 ns inside:

.. code-block:: text

   eco_clock: 298 registers on port paths
   eco_clock: g_lane[0].u_lane.u_nal_parser.u_bytes.held_data[1][7]_reg, +0.542 ns from the mean, moved from clknet_leaf_75_g_lane\[0\].u_lane.clk_lane_regs to clknet_leaf_45_g_lane\[0\].u_lane.clk_lane_regs, whose driver stands 334 um away
   eco_clock: 1 registers moved to another leaf
   eco: no violation left by the detailed router
   eco: antenna check clean
   eco: eco      ss_100C_1v60  setup WNS 0.119 TNS 0.000, hold WNS 0.359 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.958 TNS 0.000, hold WNS 0.064 TNS 0.000 ns

A first run of the stage measured the arrivals in seconds against a window
in nanoseconds and moved nothing; a second stopped on a ring-clock register
0.582 ns from its mean, whose window (3% of 50 ns) it did not yet take
per clock. Both were mended before the run above.

Project checks on the release
-----------------------------

Run in the project's folder on the clock ECO's release:

.. code-block:: text

   make check-floorplan    every check passed; OPEN floorplan/utilization: 53.19% of the core (listed in signoff/pending)
   make check-reset-x      reset_x: PASS, no control output unknown in 4 runs
   make check-scan         scan: PASS 8 of 8 chains shift, 21368 of 21368 scan flops on them, 0 failures
   make check-clock        clock: PASS, 0 failed; cells, taps and macros fill 58.89% of the core
   make check-idle-power   idle_power: idle / full load = 7.1% (limit 15%), 8.235 of 116.618 mW; PASS
   make handoff            handoff_check: PASS 11 of 11 views

The clock check's figures (nominal delays, the routed wires' extraction):

========  ========  =====  =======  ========  =======  ========  ==========  ===========
Clock     Corner    Sinks  Min ns   Mean ns   Max ns   Skew ns   Port skew   Port offset
========  ========  =====  =======  ========  =======  ========  ==========  ===========
clk       ss        21244  4.922    5.218     5.563    0.641     0.267       +0.181
clk       tt        21244  2.826    3.003     3.197    0.371     0.163       +0.112
clk       ff        21244  1.944    2.066     2.200    0.256     0.114       +0.078
ring_clk  ss        130    1.556    1.709     2.345    0.789     0.789       +0.637
ring_clk  tt        130    0.909    0.999     1.365    0.456     0.456       +0.366
ring_clk  ff        130    0.633    0.696     0.942    0.310     0.309       +0.246
========  ========  =====  =======  ========  =======  ========  ==========  ===========
