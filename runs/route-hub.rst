Fifth build: hub region, timing-driven placement, tree balanced on global routes
================================================================================

``make route NUM_THREADS=12`` from synthesis, on the RTL of commit 36cbb01
(the selector's PES-start rule), with the flow of commits 34527c9 to
6f1fbd2. Synthesis to the clock tree ran in one pass; the route stage was
started four times (see Route-stage restarts). Figures marked "placement"
or "global routes" are the stages' own lines; sign-off figures are in the
last section.

Causes found on the third and fourth builds
-------------------------------------------

Slow long nets. Sign-off on the third build found 71 pins over 0.75 ns at
ss. Their nets, from the sign-off database and its max_slew report (a few
pins on hub registers and an SRAM pin are not in the list):

=========  ======  ==========  =========  ==========  ===========  ===========  ==============
Net        Pins    Worst slew  Driver     HPWL (um)   Wire (um)    met1+met2    Loads
=========  ======  ==========  =========  ==========  ===========  ===========  ==============
net10958   2       1.807 ns    buf_16     726         2,887        2,068        lane 1
net6205    6       1.637 ns    buf_16     925         2,208        2,005        lane 2
net9685    8       1.336 ns    buf_16     795         2,249        1,251        lane 2
net4198    6       1.269 ns    buf_8      621         1,858        1,311        lane 0
net6117    1       1.210 ns    buf_16     581         2,467        839          lane 1
net2008    2       0.965 ns    buf_12     915         2,188        496          lane 2
net11166   12      0.888 ns    buf_16     911         2,066        355          lane 2
net10688   1       0.836 ns    buf_16     1,264       1,284        1,283        lane 2
net10689   1       0.813 ns    buf_16     1,190       1,283        1,202        lane 2
net11185   1       0.802 ns    buf_16     1,165       1,231        1,178        lane 2
net9693    2       0.799 ns    buf_16     723         2,225        549          lane 1
net5635    11      0.794 ns    buf_16     784         1,590        957          hub
net7796    11      0.774 ns    buf_8      493         1,208        957          hub
net5035    3       0.762 ns    buf_16     720         2,140        524          lane 2
net10116   1       0.759 ns    buf_16     1,191       1,204        1,205        lane 2
=========  ======  ==========  =========  ==========  ===========  ===========  ==============

Each is a repair buffer whose wire ran 1.2 to 4 times its half perimeter,
mostly on met1 and met2. Twelve lie inside one lane. The two hub nets feed
hub registers that the placer had spread from x 420 to 990 um over lane
0's band, so they are not lane-to-hub links. The limit derived from this
(700 um for repair, specification, Long wires) went into the placement
repair, and the global route runs in its resistance-aware mode.

Port-register drift. The port window on global routes agreed with sign-off
on the third build (+0.450 against +0.473 ns), but not on the fourth
(+0.268 against +0.703 ns). The fourth build's latest register,
u_hub.u_mark.word_valid_reg, arrived 0.58 ns later at sign-off than on
global routes, almost all on two upper nets of the ungated tree:

======================================  ======================  =======================
clk_port_regs net (driver)              global routes           extracted (sign-off)
======================================  ======================  =======================
clknet_2_3_0: load, delay of next cell  0.157 pF, 0.423 ns      0.361 pF, 0.527 ns
clknet_3_6_0: load, delay of next cell  0.340 pF, 0.631 ns      0.409 pF, 1.060 ns
======================================  ======================  =======================

The detailed route of clknet_2_3_0_clk_port_regs was 1,724 um for a half
perimeter of about 600 um. The cause of that detour was not found. The
clock stage now balances the port registers on global routes to -0.3 to
+0.15 ns, leaving 0.35 ns of the 0.5 ns window for such drift.

Trials on the third build's databases
-------------------------------------

Global route of the third build's clock database, four ways, on the
flow's parasitic estimate (experiments run by hand, not by make):

===================================  ==========  ===========  ===========  ===============  ================
Variant                              Wire (m)    Setup TNS    Port regs    Clock pins over  Slew violators
                                                 at ss (ns)   at ss (ns)   0.18 ns          before repair
===================================  ==========  ===========  ===========  ===============  ================
as built (clocks met1 to met4)       5.641       -5.680       +0.450       46               4,964
clocks on met3 and met4              5.565       -5.245       +0.349       66               4,744
clocks on met3 and met4, resistance  5.559       -4.268       +0.338       66               4,736
resistance-aware                     5.633       -4.106       +0.392       46               4,927
===================================  ==========  ===========  ===========  ===============  ================

The resistance-aware mode was taken; clocks stay on met1 to met4, since
moving them raised the count of slow clock pins.

Placement of the third build's scan database with the new place.tcl (hub
region, SRAM output buffers, 700 um limit), with and without timing-driven
global placement, four threads:

=====================================  ===========  ==============
Figure                                 not timed    timing-driven
=====================================  ===========  ==============
Stage time                             7 min        16 min
Setup at ss after repair               +0.896 ns    +1.446 ns
Cell area                              742,731 um2  714,137 um2
Global-route wire length               5.509 m      4.873 m
=====================================  ===========  ==============

Timing-driven placement was taken.

Placement and clock tree
------------------------

runs/place_hub.png is the placement picture of this build (build/place/wme.png,
taps left out). The hub's cells fill its region at the top centre under
the pins.

Placement: 70,143 cells, 710,119 um2, 46.9% utilization with taps and
macros, setup +1.064 ns at ss, no overflow on the congestion estimate
(4.517 m of wire). 192 SRAM data outputs got a buf_4 beside the macro.

Clock tree, placement parasitics unless named:

===============================================  ======================================
Figure                                           Fifth build
===============================================  ======================================
Buffers for slow register clock pins             22
Register clock pins over 0.18 ns at ss           0 (worst 0.159 ns)
clk insertion mean, ss / tt / ff                 4.760 / 2.733 / 1.882 ns
clk skew, ss / tt / ff                           0.838 / 0.470 / 0.315 ns
ring_clk insertion mean, ss / tt / ff            1.620 / 0.941 / 0.657 ns
ring_clk skew, ss / tt / ff                      0.658 / 0.382 / 0.258 ns
Port registers on global routes, first round     -0.192 to +0.395 ns
Port registers on global routes, last round      -0.203 to +0.268 ns
Setup / hold after repair                        +0.700 / +0.050 ns
===============================================  ======================================

The global rounds took lane 0's gate delay, which the placement rounds had
put in, and one buffer of the ungated chain back out. The last round
stopped above +0.15 ns because lane 0's own gate had no delay left and the
earliest register was already at -0.203 ns.

Route stage
-----------

The first start had the 700 um limit in the global-route repair too. That
repair had printed nothing past its first line after an hour, and the run
was stopped; a stack sample showed it rerouting, in the incremental global
route, each net that it repaired. Two later starts without the limit were
stopped after 19 and 4 minutes in the same repair, in the belief that it had
stalled as well. It had not: it reroutes each repaired net in the same way,
and the fourth start's repair took about 80 minutes (the fourth build's about
25 to 40). A start by hand without the resistance-aware mode behaved the
same in its first minutes.

The fourth start ran the committed route.tcl of commit 6f1fbd2:

.. code-block:: text

   global:   ss_100C_1v60  setup WNS -0.851 TNS -14.345, hold WNS 0.303 TNS 0.000 ns
   global:   ff_n40C_1v95  setup WNS 5.021 TNS 0.000, hold WNS 0.038 TNS 0.000 ns
   [INFO RSZ-0034] Found 10366 slew violations.
   [INFO RSZ-0039] Resized 9686 instances.
   [INFO RSZ-0038] Inserted 1103 buffers in 1242 nets.
   [INFO RSZ-0046] Found 53 endpoints with hold violations.
   repaired: ss_100C_1v60  setup WNS 0.178 TNS 0.000, hold WNS 0.302 TNS 0.000 ns
   repaired: ff_n40C_1v95  setup WNS 5.013 TNS 0.000, hold WNS 0.081 TNS 0.000 ns
   antenna:  ss_100C_1v60  setup WNS 0.178 TNS 0.000, hold WNS 0.244 TNS 0.000 ns
   antenna:  ff_n40C_1v95  setup WNS 5.003 TNS 0.000, hold WNS 0.067 TNS 0.000 ns
   [ERROR EST-0104] inconsistent parasitics state

The global route had no overflow. The stage then stopped in the new second
hold repair after the diodes, as it opened the incremental global route, and
saved nothing. That repair is taken out again (commit 915fc1e).

Fifth start: detailed routing
-----------------------------

``make route NUM_THREADS=12`` at commit 5066b32 restarted the stage from the
saved clock-tree database. Its global route and repair gave the same figures
as the fourth start, line for line (the repair took about 105 minutes this
time, with other runs on the machine). Detailed routing then converged in 15
iterations (69,104, 45,490, 42,888, 10,978, 3,295 violations ... 15, 0).
The repair before detailed routing had put in 3,014 diodes; on the routed
wires, the three antenna rounds found 82, 3 and 1 nets over the ratio, put in
141, 3 and 1 diodes, and each rerouted clean (0 violations), and the final
antenna check found 0 nets. The stage took 3 h 17 min from its start to the GDS.

The stage's own last timing lines use global-route parasitics, not
extraction, and read too well:

.. code-block:: text

   route: ss_100C_1v60  setup WNS 0.418 TNS 0.000, hold WNS 0.066 TNS 0.000 ns
   route: ff_n40C_1v95  setup WNS 4.958 TNS 0.000, hold WNS -0.046 TNS -0.140 ns

Sign-off on the route stage's database (``signoff run signoff/wme.toml -j 8
--record``, commit e7b784a, released by hand from build/final):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 9 pins over; worst _81500_/A1 0.8035 ns (at most 0.75)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row wme:clocks: remove the row
   figures: setup_slack_ns=0.022984 hold_slack_ns=0.031428 power_mw=88.753 cell_area_um2=7.9265e+05
   SIGNOFF FAIL wme (not signed off): 27 passed; failed: clocks; open: electrical

Every clock-pin slew and the port-register window passed, so the clocks row
was stale. Of the 71 slew pins of the third build, 9 were left, on two nets:
one at 0.80 ns (``_81500_``, ``_81499_``, a repair buffer and two diodes) and
the context RAM read data ``g_lane[0]...ram_rdata[22]`` with four loads at
0.750 ns. DRC, LVS, antenna, IR drop and every other check passed. Setup at ss
(+0.023 ns, ``u_decoder.element[0]_reg`` to ``window[36]_reg`` in lane 1) is
0.395 ns worse than the stage's own global-route estimate.

ECO round and release
---------------------

``make eco NUM_THREADS=4`` on that database took 22.6 minutes (extraction
1.5, edits 2.5, routing 18). On its own extraction the routed database read
setup +0.023 ns at ss and hold +0.032 ns at ff, within 1 ps of sign-off. The
round resized one cell (the 0.80 ns net), put one buf_8 on the RAM read-data
net, rerouted 4 nets and the 253 reset nets, and ended with 0 router
violations, no open net, a clean antenna check and no slew, capacitance or
fanout violator at any corner. After it: setup +0.024 ns at ss, hold +0.032
ns at ff.

This database is the release (``make release``, which now takes the ECO
stage's database by default).

Sign-off of the release
-----------------------

``signoff run signoff/wme.toml -j 4 --record`` on the release, at commit
e7b784a with both pending rows taken out (runs/signoff-hub.txt holds its
summary lines, runs/signoff.csv its figures):

.. code-block:: text

   SIGNOFF PASS wme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths at sign-off's corners (functional mode; shift is the same for
hold and has 6.49 ns or more of setup):

=============  ==========  ==============================================================================
Check, corner  Slack (ns)  Path
=============  ==========  ==============================================================================
setup, ss      +0.024      lane 1 ``u_decoder.element[0]_reg`` to ``u_decoder.window[36]_reg``
setup, tt      +4.535      lane 2 slice RAM ``dout0[5]`` to ``u_slice_buffer.rd_data[5]_reg``
setup, ff      +5.005      the same
hold, ss       +0.228      ``u_regs.g_lane[1].pid_b[12]_reg`` to lane 1 ``link_pid_b[12]_reg``
hold, tt       +0.095      ``u_mark.lane_mark_ack[1]_reg`` to lane 1 ``link_mark_ack_reg``
hold, ff       +0.032      the same
=============  ==========  ==============================================================================

Clocks: register clock-pin slew at tt at most 124.23 ps (limit 150), 0 of
12,083 pins over; clk port registers within 0.341 / 0.182 / 0.120 ns of the
mean at ss / tt / ff (limit 0.5), ring_clk within 0.542 / 0.313 / 0.197 ns
(limit 1.5). Electrical: 0 pins over at any corner; worst slew 0.554 ns at
ss on a slice RAM address pin. IR drop 0.280% on VPWR and 0.271% on VGND.
Power 88.76 mW on the workload at tt. Cell area 792,670 um2, wire 3.537 m.

The margin is thin: +0.024 ns of setup at ss and +0.032 ns of hold at ff.
The ECO round had no setup or hold margin to repair to, since both were
positive on its extraction.

Rebuild from an empty folder, and the margin round
--------------------------------------------------

The machine was replaced, and the build was made again from a clean
checkout of commit 3d552f3 into an empty build folder: ``make cts
NUM_THREADS=12`` and ``make route NUM_THREADS=12``. Placement (70,143 cells,
710,119 um2, setup +1.064 ns), the clock tree's global rounds (port
registers from -0.203 to +0.268 ns in the last), the global-route repair
(10,366 slew violations, 9,686 resized, 1,103 buffers) and the route
stage's last lines (setup +0.418 ns at ss, hold -0.046 ns at ff on
global-route parasitics) equalled the fifth build's line for line. The
route stage took 2 h 48 min from its start to the GDS, with the machine
otherwise lightly loaded (the global-route repair 90 minutes on one thread).

Two ECO rounds then ran side by side on the route stage's database, at six
threads each (commit 1e16192, which makes the margins settable):

===========================  =================  =====================  ======================
Figure                       No margin          Setup 0.1, hold 0.06   Fifth build
===========================  =================  =====================  ======================
Cells added / resized        1 / 1              5 / 3                  1 / 1
Nets rerouted (and reset)    4 (+253)           17 (+253)              4 (+253)
Router violations            0                  0                      0
Setup at ss, own extraction  +0.024 ns          +0.103 ns              +0.024 ns
Hold at ff, own extraction   +0.032 ns          +0.062 ns              +0.032 ns
Stage time                   16 min             16 min                 22.6 min at 4 threads
===========================  =================  =====================  ======================

The round without margins gave the fifth build's release again. The margin
round's setup repair resized two cells (+0.023 to +0.107 ns on its own
estimate) and its hold repair put in four delay buffers. It became the ECO stage's default (commit f0dd16b) and the
release.

Sign-off of the release with margins
------------------------------------

``signoff run signoff/wme.toml -j 4 --record`` on that release, in the
clean checkout at commit f0dd16b (runs/signoff-margin.txt):

.. code-block:: text

   SIGNOFF PASS wme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout stood outside the project's folder, so the lock check found no
lock to compare; ``signoff run signoff/wme.toml --only lock`` in the
project's folder passed, 2 of 2 items.

=============  ==========  ==============================================================================
Check, corner  Slack (ns)  Path
=============  ==========  ==============================================================================
setup, ss      +0.103      lane 1 ``u_decoder.element[0]_reg`` to ``u_decoder.window[36]_reg``
setup, tt      +4.535      lane 2 slice RAM ``dout0[5]`` to ``u_slice_buffer.rd_data[5]_reg``
setup, ff      +5.005      the same
hold, ss       +0.228      ``u_regs.g_lane[1].pid_b[12]_reg`` to lane 1 ``link_pid_b[12]_reg``
hold, tt       +0.098      the same
hold, ff       +0.062      lane 1 ``u_ingress.head_data[5]_reg`` to ``u_decoder.sps_stored[17]_reg`` SCD
=============  ==========  ==============================================================================

Clocks: register clock-pin slew at tt at most 124.23 ps (limit 150), 0 of
12,083 pins over; clk port registers within 0.341 / 0.182 / 0.120 ns of the
mean at ss / tt / ff (limit 0.5), ring_clk within 0.542 / 0.313 / 0.197 ns.
Electrical: 0 pins over at any corner; worst slew 0.554 ns at ss on a slice
RAM address pin. IR drop 0.280% on VPWR and 0.271% on VGND. Power 88.76 mW
on the workload at tt. Cell area 792,715 um2, wire 3.537 m. The worst hold
path at ff is a scan-data input (SCD), so it is a shift path timed with
scan_en free.

The project's checks on this release, in the same checkout: ``make
check-floorplan``, ``check-reset-x``, ``check-scan`` (8 of 8 chains shift,
12,083 flops), ``check-clock`` and ``check-idle-power`` (idle 11.3% of full
load, limit 15%) passed, and ``make handoff`` wrote and read back 11 of 11
views (runs/handoff.rst).

Not checked
-----------

- On the fifth build's first release (no margins) the project's checks and
  the hand-off views were not run; they ran on the release with margins
  (above).
- ``make signoff`` as one command was not run: its stages, the base's
  sign-off, checks and hand-off ran one by one in the clean checkout, and
  its fallback part does not pass yet (runs/fallback.rst).
