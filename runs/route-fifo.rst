Clock tree, route and ECO of the 224-entry FIFO RTL
===================================================

``make release NUM_THREADS=8`` in the project's build folder, from the
placement of run place-fifo (RTL of commit a81824d, unchanged since), with
the flow of commit 193ceb0. The only change to the flow since the release of
the mended RTL is in the route stage: the tree's non-default rules are
taken off the clock nets before the first global route.

The cause of the earlier stop
-----------------------------

The trial route of the packet-delay RTL (runs/route-delay.rst) stopped with
GRT-0183 (heap underflow) on the main clock's root net inside
``repair_design`` on global-route parasitics. The tree builder gives its
nets non-default rules, which were found on 71 clock nets of that trial's
clock database (``CTS_NDR_0`` on ``clknet_0_clk_port``). The same hand trial
as before, on the same database and with the same settings, was run again
with every net's rule set to none ahead of the full global route. The repair
then ended, where it had stopped three times out of three with the rules on:

.. code-block:: text

   [INFO RSZ-0034] Found 12434 slew violations.
   [INFO RSZ-0039] Resized 11549 instances.
   [INFO RSZ-0038] Inserted 1669 buffers in 1682 nets.
   repro: repair_design passed

The route stage now does the same (69 nets on this run's clock database).
The clock nets are routed at the default width and spacing, and the
sign-off clock and slew checks below judge the result. Why the router fails
on a net with a rule was not looked into in its source.

Stitch and clock tree
---------------------

Scan stitching put 21,368 flops on the 8 chains (3,452 on each lane chain).
The tree met its aims:

.. code-block:: text

   cts: final    clk      ss_100C_1v60  insertion mean 5.236 min 4.585 max 5.485 ns, skew 0.900 ns, port registers -0.230 ns
   cts: final    ring_clk ss_100C_1v60  insertion mean 1.616 min 1.573 max 2.025 ns, skew 0.451 ns, port registers +0.408 ns
   cts: final, 0 register clock pins over 0.18 ns at ss, worst 0.180 ns
   cts: ss_100C_1v60  setup WNS 0.160 TNS 0.000, hold WNS 0.270 TNS 0.000 ns
   cts: ff_n40C_1v95  setup WNS 5.087 TNS 0.000, hold WNS 0.050 TNS 0.000 ns

Route stage
-----------

The first full global route ended without overflow after 6 congestion
rounds (7,036,847 um). On its parasitics setup read -1.687 ns at ss, on the
element decoder's loop in lane 2 (``element[0]_reg`` to ``window[35]_reg``),
as on the trial. The repair on the global routes then ran in about an hour
on one thread: 13,055 slew violations, 12,128 cells resized and 1,539
buffers; 82 hold buffers; 3 setup buffers and 14 cells resized. After the
second full global route (8 rounds, no overflow):

.. code-block:: text

   repaired: ss_100C_1v60  setup WNS 0.124 TNS 0.000, hold WNS 0.257 TNS 0.000 ns
   repaired: ff_n40C_1v95  setup WNS 4.995 TNS 0.000, hold WNS 0.083 TNS 0.000 ns

The diode repair put in 3,680 diodes and 294 jumpers in its first round.
The detailed route ended with 0 violations after 15 iterations (91,922 in
the first), and the three diode rounds after it each routed again to 0
violations. The antenna check on the final wires found 0 nets. The stage
took from 18:24 to 20:56 on 8 threads.

ECO stage
---------

On the extracted wires of the route stage's database:

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS -0.128 TNS -0.133, hold WNS 0.200 TNS 0.000 ns
   eco: routed   ff_n40C_1v95  setup WNS 4.973 TNS 0.000, hold WNS 0.064 TNS 0.000 ns
   eco: after the repair 3 cells added, 5 resized, 0 moved, 0 removed
   eco: eco      ss_100C_1v60  setup WNS 0.051 TNS 0.000, hold WNS 0.234 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.973 TNS 0.000, hold WNS 0.073 TNS 0.000 ns

The worst setup path before the ECO ran from lane 0's FIFO read pointer to
its ``head_empty`` register. After it, the worst is the decoder loop of
lane 2 again, at +0.051 ns, under the stage's aim of 0.1 ns. The ECO's
detailed route ended clean on its first attempt.

Sign-off of the release
-----------------------

``signoff run signoff/wme.toml -j 8 --record`` on the release, with the tree
of commit c0a22b6 (runs/signoff-fifo.txt), failed on one check:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 544 s
   PASS  clocks       16 of 16 items passed, 895 s
   PASS  drc          3 of 3 items passed, 2042 s
   FAIL  rtl          5 of 6 items passed, 4826 s
           fail registers: 1838 of 18413 registers' next states differ from the RTL: g_lane[0].u_lane.u_packet_delay.kind[0], ...
           note: 3216 registers of the RTL have no partner: ...
           note: 2547 registers of the final netlist have no partner: _138097_, _138098_, ...
   SIGNOFF FAIL wme (not signed off): 28 passed; failed: rtl

Sign-off's figures against the ECO stage's own extraction:

==========================  ===============  ===============
Figure                      ECO stage        Sign-off
==========================  ===============  ===============
Setup at ss                 +0.051 ns        +0.050 ns
Hold at ff                  +0.073 ns        +0.027 ns
Clock-pin slew at tt        not measured     143.66 ps
clk port registers at ss    not measured     0.428 ns
IR drop, VPWR               not measured     0.347%
Workload power at tt        not measured     134.91 mW
==========================  ===============  ===============

The worst hold path is the same in both, from the input port
``ts_in_data[11]`` into lane 1's ingress, and the two read it 46 ps apart.
Why they differ on that path was not looked into.

Of the 3,216 RTL registers without a partner, 3,150 are stages 36 to 140 of
the packet delay's ``data`` and ``kind`` arrays in the three lanes, and the
2,547 unnamed netlist flops (``_138097_`` on) are on the lane clocks. A
synthesis of the delay alone showed that Yosys takes both unpacked arrays
for memories. In the whole design their words were merged into wider ones
before mapping: the netlist has a wire ``kind[4][6]``, where a stage holds
two bits, and only stages 0 to 35 kept names. The three ``kind[0]``
registers that the check found different are taken to be paired with the
wrong flops for the same reason; gate-level simulation of the netlist passes
every bench run, but this was not proved. The other 66 unpaired RTL
registers (the decoder's ``exits``, the selector's ``phase`` and
``result_wait``, two rewriter registers) were not looked into; the check
passes on the packed RTL below.

The delay's arrays are now declared packed, as its valid and start bits
were (commit a93ed79). ``make floorplan`` of that RTL in a scratch folder
names all 1,128 data and 282 kind flops of each lane (90,500 cells, against
90,579). Sign-off's rtl check alone, run with a copy of the configuration
that names that floorplan database, passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1078 s
           note: not a full proof: 9 of 64720 compare points rest on 20000 random cycles

That database has no scan flops, tree or repair buffers, so the check on a
release of this RTL is still to be run. The bench, coverage and mutants
pass on it with unchanged figures. The change needs a new layout.
