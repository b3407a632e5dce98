Base release of the mended RTL
==============================

The route stage of the mended RTL run again from the clock tree of run
cts-mends (runs/route-mends.rst), two ECO rounds on its routed database,
and the sign-off of the release. The RTL is that of commit dc502c5; the
flow is that of commit 1c0a7fc for the route stage and the first ECO
round, and of commit 66cdd5b for the second ECO round, which made the
release. All ran with ``NUM_THREADS=8`` (the second ECO round at 12) on
this machine, with other runs beside them.

Route stage (commit 1c0a7fc)
----------------------------

The first run of this stage stopped at the incremental global route after
the repair (GRT-0116, two routing cells one track over above the north-west
corner of lane 0's context RAM, on nets that the repair had not touched).
The stage now lets the incremental route end congested and then routes the
whole design globally again with 30 rip-up rounds; that route stops the
stage if it still overflows. A trial of that order on the clock tree's
database (300 buf_1 cells resized to buf_4 inside the incremental route, then the full
route, the parasitics estimate and one antenna round; run by hand, not part
of the flow) ended without an error before the stage was started.

The repair gave the first run's figures line for line (10,363 cells
resized and 1,338 buffers for 11,214 slew violations, one cell for hold,
15 resized and one cloned for setup, +0.327 ns on its own estimate). Then:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:02:10
   route: global route after the repair done without overflow
   repaired: ss_100C_1v60  setup WNS -0.040 TNS -0.040, hold WNS 0.291 TNS 0.000 ns
   repaired: ff_n40C_1v95  setup WNS 4.863 TNS 0.000, hold WNS 0.081 TNS 0.000 ns
   antenna: ss_100C_1v60  setup WNS 0.267 TNS 0.000, hold WNS 0.292 TNS 0.000 ns
   antenna: ff_n40C_1v95  setup WNS 4.856 TNS 0.000, hold WNS 0.061 TNS 0.000 ns

The full route needed 10 of its 30 rip-up rounds and ended with no
overflow (met1 32.8%, met2 27.9%, met3 20.7%, met4 6.5% of the resources).
The congestion file of that route, build/route/congestion_repair.rpt,
lists 36 cells over capacity from before those rounds; the log's final
report has none, and the route would have stopped the stage otherwise. The
antenna repair put in 2,410 diodes and 221 jumpers before detailed routing.
Detailed routing converged to 0 violations; the final wires then had 75
antenna violations, and three diode rounds, each with its own detailed
route, ended at 0 violations and an empty antenna report. The stage's last
lines, on global-route parasitics:

.. code-block:: text

   route: ss_100C_1v60  setup WNS 0.154 TNS 0.000, hold WNS -0.057 TNS -0.137 ns
   route: ff_n40C_1v95  setup WNS 4.750 TNS 0.000, hold WNS -0.134 TNS -1.358 ns

The stage took 2 h 36 min from its start to the GDS (04:18 to 06:54), the
repair about 55 minutes of it on one thread.

First ECO round and its sign-off (commit 1c0a7fc)
-------------------------------------------------

``make eco NUM_THREADS=8`` took 14 minutes. On its own extraction the
routed database read setup +0.170 ns at ss and hold +0.074 ns at ff, above
both margins (0.1 and 0.06 ns), so the timing repair changed nothing. It
buffered lane 0's context RAM read data bit 31 for slew (two slow loads),
routed 4 nets again with 0 router violations and a clean antenna check.

``signoff run signoff/wme.toml -j 8 --record`` on that release
(runs/signoff-mends-first.txt):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 332 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_leaf_88_g_lane[0].u_lane.clk_lane_regs/A 0.7514 ns (at most 0.75), clkbuf_leaf_107_g_lane[0].u_lane.clk_lane_regs/A 0.7509 ns (at most 0.75)
   SIGNOFF FAIL wme (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The ECO stage had seen both pins (0.75 ns in its slew report) and left
them, since it did not touch the clock tree. Both hang on
``clknet_4_13_0_g_lane[0].u_lane.clk_lane_regs``, driven by a clkbuf_16 at
(1666, 1193) um, just below lane 0's slice RAM (y 1205 to 1621.5 um), while
all ten of its loads, leaf clock buffers, stand above the RAM at y 1649 to
1751 um; the net's wire was 0.205 pF. The buffer's own driver, the level-2
buffer, stands at (2050, 1463) um, right of the RAM.

Second ECO round and its sign-off (commit 66cdd5b)
--------------------------------------------------

The ECO stage now moves the clock buffer that drives such a net halfway
between its own driver and the centre of its loads, and legalises it with
the other new cells; only the two nets on the buffer are routed again.
``make eco NUM_THREADS=12``:

.. code-block:: text

   eco: clknet_4_13_0_g_lane\[0\].u_lane.clk_lane_regs, 2 of 10 loads over the slew limit, its driver clkbuf_4_13_0_g_lane\[0\].u_lane.clk_lane_regs moved from (1666, 1193) to about (1815, 1573) um
   eco: after the repair 2 cells added, 0 resized, 1 moved, 0 removed
   eco: 3 cells added, resized or moved after legalisation, 6 nets to route again
   eco: no violation left by the detailed router
   eco: antenna check clean
   eco: eco      ss_100C_1v60  setup WNS 0.171 TNS 0.000, hold WNS 0.156 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.822 TNS 0.000, hold WNS 0.045 TNS 0.000 ns

The legaliser put the buffer at (1796, 1635) um, above the RAM. The move
shortened the subtree's clock path, so the flops below it launch earlier:
hold at ff fell from +0.074 to +0.045 ns, on lane 0's selector ``wr_data``
registers into the slice RAM's ``din0``. The stage's hold repair runs
before the moved nets are routed and extracted, on the earlier wires, so it
did not see this; the 0.06 ns hold margin is not met on these paths.

``signoff run signoff/wme.toml -j 8 --record`` on the release
(runs/signoff-mends.txt) took about 24 minutes:

.. code-block:: text

   SIGNOFF PASS wme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============  ==========  ==============================================================================
Check, corner  Slack (ns)  Path
=============  ==========  ==============================================================================
setup, ss      +0.171      lane 0 ``u_decoder.element[1]_reg`` to ``u_decoder.window[12]_reg``
setup, tt      +4.315      lane 0 context RAM ``dout0[28]`` to ``u_context.a_rdata[28]_reg``
setup, ff      +4.822      the same
hold, ss       +0.156      lane 0 ``u_selector.wr_data[9]_reg`` to slice RAM ``din0[9]``
hold, tt       +0.088      the same
hold, ff       +0.045      the same
=============  ==========  ==============================================================================

Shift mode has the same hold paths. Clocks: register clock-pin slew at tt
at most 140.39 ps (limit 150), 0 of 13,619 pins over; clk port registers
within 0.470 / 0.277 / 0.175 ns of the mean at ss / tt / ff (limit 0.5),
ring_clk within 0.529 / 0.300 / 0.187 ns (limit 1.5). Electrical: 0 pins
over at any corner; worst slew 0.608 ns at ss on a context RAM address pin.
IR drop 0.274% on VPWR and 0.273% on VGND. Power 95.24 mW on the workload
at tt. Cell area 888,592 um2, wire 3.806 m. Gate-level simulation passed
24 of 24 items, LVS compared 423,496 instances, and the DRC deck ran 236
rules without a marker. Setup, hold, slew, power and IR drop rest on the
SRAMs' typical-corner views and are estimates.

Margins against the earlier release (run eco-margin): setup at ss +0.171
ns (was +0.103), hold at ff +0.045 ns (was +0.062), clock-pin slew 140.39
ps at tt (was 124.23), clk port registers 0.470 ns of the 0.5 ns window at
ss (was 0.341).

Not done
--------

- The fallback revision's ECO on this release: ``make fallback`` was
  started on it and had not ended when this record was written.
- A second hold repair on the extracted wires after the clock buffer move,
  which would take hold at ff back to the 0.06 ns margin.
