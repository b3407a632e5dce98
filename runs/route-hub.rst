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

==================================  ==========  ===========  ===========  ==============  ================
Variant                             Wire (m)    Setup TNS    Port regs    Clock pins over  Slew violators
                                                at ss (ns)   at ss (ns)   0.18 ns          before repair
==================================  ==========  ===========  ===========  ==============  ================
as built (clocks met1 to met4)      5.641       -5.680       +0.450       46               4,964
clocks on met3 and met4             5.565       -5.245       +0.349       66               4,744
clocks on met3 and met4, resistance 5.559       -4.268       +0.338       66               4,736
resistance-aware                    5.633       -4.106       +0.392       46               4,927
==================================  ==========  ===========  ===========  ==============  ================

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
saved nothing. That repair is taken out again (commit 915fc1e). Detailed
routing, the routed database and sign-off of this build were not reached, so
the release stays the third build's route-stage database.

Against the third build at the same point, the global-route setup before
repair is worse (-0.851 against -0.659 ns), the repair found more slew
violations at the 40% margin (10,366 against 9,516), and setup and hold after
the diodes are about the same (+0.178 and +0.067 ns against +0.170 and
+0.064). The 700 um limit at placement and the resistance-aware global route
did not lower the count of slow nets on the global routes. Whether they cut
the long nets that sign-off finds is not known until a routed run.

Not checked
-----------

- Detailed routing, antenna rounds, GDS and sign-off of this build.
- The clock-pin slew and the port window after detailed routing.
- The route stage as committed now (915fc1e) has not been run.
