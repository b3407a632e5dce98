Rebuild of the base release of this RTL on the spread placement
===============================================================

``make release NUM_THREADS=14`` ran from an empty build folder with the RTL
and flow of commit dd758ba (run rebuild-spread). It stopped in the clock
ECO; after the clock ECO change of commit 6a87def, ``make release
NUM_THREADS=14`` went on from the clock ECO in the same folder, in a
worktree of commit dd758ba with that one script changed, so that the
earlier stages' stamps stayed valid. Commit 2d1fcd3, made while the route
stage ran, changes flow/place.tcl's comments and drops its placement
without timing; its placement line is the one that ran here.

Stage times and figures
-----------------------

================================  =============  ==========================================
Stage (14 threads)                Wall time      Result
================================  =============  ==========================================
synthesis to scan                 4 minutes
placement                         62 minutes     as place-spread: 112,878 cells, 1,213,098
                                                 um2, setup -0.074 ns, hold +0.107 ns,
                                                 global-route overflow 0, 7,796,896 um
stitch and clock tree             32 minutes     21,614 flops on 8 chains; setup +0.008 ns
                                                 at ss, hold +0.008 ns at ff with scan_en
                                                 free; 0 register clock pins over 0.18 ns
                                                 at ss (worst 0.177 ns)
route                             2 h 32 min     see below
first ECO round                   about 28 min   7 cells added, 4 resized, 25 nets routed
                                                 again
second ECO round                  about 24 min   1 cell resized, 2 nets routed again
clock ECO (second attempt)        about 25 min   0 registers moved, 107 left; reset nets
                                                 routed again
================================  =============  ==========================================

The route stage's log (times are when each line appeared):

.. code-block:: text

   02:41:50 route: global route done without overflow
   02:42:12 global: ss_100C_1v60  setup WNS -1.959 TNS -542.554, hold WNS -0.035 TNS -0.035 ns
   02:42:13 global: ff_n40C_1v95  setup WNS 4.885 TNS 0.000, hold WNS -0.160 TNS -10.723 ns
   03:58:36 route: global route after the repair done without overflow
   03:59:05 repaired: ss_100C_1v60  setup WNS 0.076 TNS 0.000, hold WNS 0.337 TNS 0.000 ns
   03:59:05 repaired: ff_n40C_1v95  setup WNS 4.957 TNS 0.000, hold WNS 0.064 TNS 0.000 ns
   04:01:21 antenna: ss_100C_1v60  setup WNS 0.086 TNS 0.000, hold WNS 0.340 TNS 0.000 ns
   04:01:21 antenna: ff_n40C_1v95  setup WNS 4.968 TNS 0.000, hold WNS 0.036 TNS 0.000 ns
   04:49:24 route: detailed route done
   04:58:33 route: antenna round 1 routed
   05:04:21 route: antenna round 2 routed
   05:08:47 route: antenna round 3 routed
   05:09:43 route: ss_100C_1v60  setup WNS 0.323 TNS 0.000, hold WNS 0.078 TNS 0.000 ns
   05:09:44 route: ff_n40C_1v95  setup WNS 4.933 TNS 0.000, hold WNS -0.140 TNS -0.460 ns

The repair on the global routes took 76 minutes on one thread, the
detailed route 47 minutes (13 iterations, 0 violations), and the three
diode rounds 20 minutes, each to 0 violations. The first global route
used met1 55.72%, met2 43.91%, met3 30.39% and met4 9.84% (8,241,187 um).
The route's own last timing, on global-route parasitics, leaves 12 pins
over the 0.75 ns slew limit at ss (worst 0.81 ns); the ECO rounds repair
on extracted wires.

From the clock tree on, the figures differ a little from those of run
route-spread, which started from the same placement (there: global
-1.962 ns, repaired +0.051 ns, detailed route 14 iterations in 62
minutes, whole stage 3 hours 40 minutes). What made them differ was not
read.

ECO rounds, on the ECO stage's own extraction:

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS -0.111 TNS -0.974, hold WNS 0.165 TNS 0.000 ns
   eco: routed   ff_n40C_1v95  setup WNS 4.947 TNS 0.000, hold WNS 0.044 TNS 0.000 ns
   eco: routed   tt_025C_1v80  setup WNS 4.316 TNS 0.000, hold WNS 0.004 TNS 0.000 ns
   eco: eco      ss_100C_1v60  setup WNS 0.077 TNS 0.000, hold WNS 0.285 TNS 0.000 ns   (first round)
   eco: eco      ff_n40C_1v95  setup WNS 4.946 TNS 0.000, hold WNS 0.070 TNS 0.000 ns
   eco: eco      ss_100C_1v60  setup WNS 0.113 TNS 0.000, hold WNS 0.285 TNS 0.000 ns   (second round)
   eco: eco      ff_n40C_1v95  setup WNS 4.946 TNS 0.000, hold WNS 0.070 TNS 0.000 ns
   eco: eco      tt_025C_1v80  setup WNS 4.317 TNS 0.000, hold WNS 0.071 TNS 0.000 ns

Each round's router left no violation, every net with two pins or more
has wires, and the antenna check is clean.

The clock ECO
-------------

The first attempt stopped the release:

.. code-block:: text

   eco_clock: 298 registers on port paths
   Error: eco_clock.tcl, 161 eco_clock: g_lane[0].u_lane.u_ingress.head_data[0]_reg is -0.416 ns from the mean on port_clock1_g3, which is no leaf of a built tree

The register lies inside the 0.5 ns window, but within the stage's 0.1 ns
margin of it, and it hangs on a clock-delay net that the clock-tree stage
put ahead of it, which the stage cannot move to a leaf. From commit
6a87def the stage names each register that it cannot move and goes on.
The second attempt moved none and left 107:

.. code-block:: text

   eco_clock: left u_hub.u_regs.events[24]_reg, -0.680 ns from the mean, outside the window of 0.5 ns: no leaf of clk_port_regs arrives within 0.30000000000000004 ns
   eco_clock: left g_lane[1].u_lane.u_ingress.head_data[1]_reg, -0.565 ns from the mean, outside the window of 0.5 ns: its clock net port_clock34_g1 is no leaf of a built tree
   eco_clock: 0 registers moved to another leaf, 107 left in place (43 of them outside the window)

By the stage's own measure (extracted wires, arrival midway between early
and late, at every corner), 43 port registers lie outside the window, all
early: 42 ingress registers of lanes 0, 1 and 2 on the clock-tree stage's
delay nets, from -0.500 to -0.565 ns, and u_hub.u_regs.events[24]_reg at
-0.680 ns. The clock-tree stage had put the functional port registers from
-0.407 to +0.337 ns on placement estimates. The release is the clock ECO's
database, whose only change is the rerouted reset nets; its timing reads
as the second round's.

runs/release_spread.png is the released layout.

Sign-off of the release
-----------------------

``signoff run signoff/wme.toml -j 8 --record`` in the checkout at commit
6a87def, on 8 cores beside the fallback ECO (runs/signoff-spread.txt):

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1161 s
           fail port_skew/func/ss_100C_1v60/clk: 0.68043 ns (at most 0.5), u_hub.u_regs.events[24]_reg/CLK at 5.181, mean 5.862; 44 of 207 port registers over
           fail slew/func/tt_025C_1v80: 151.13 ps (at most 150), u_hub.u_ring_node.ring_out_data[7]_reg/CLK; 1 of 21614 pins over
           fail slew/shift/tt_025C_1v80: 151.13 ps (at most 150), u_hub.u_ring_node.ring_out_data[7]_reg/CLK; 1 of 21614 pins over
   SIGNOFF FAIL wme (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Slack passed (setup +0.113 ns at ss, hold +0.070 ns at ff, as recorded
in runs/signoff.csv), as did electrical, DRC, LVS, antenna, grid, IR drop
(0.333% VPWR, 0.324% VGND), power (137.49 mW at tt), equivalence, rtl,
gate-level simulation (24 of 24), bench, coverage and mutants. The port
skew passes at tt (0.383 ns) and ff (0.181 ns). The ring clock's port
registers stand within 0.614 ns at ss (window 1.5 ns).

Neither miss was attempted. The port registers of clk that sign-off finds
early at ss are, by the clock ECO's measure, the lane ingress registers on
the clock-tree stage's delay nets and u_hub.u_regs.events[24]_reg, which
the tree stage balances on placement estimates (-0.407 to +0.337 ns there)
and which read up to 0.680 ns early on extracted wires. Closing them needs
the clock-tree stage to balance on estimates nearer the routed wires, or
the delay nets to be trimmed after routing, and the design routed again.
The project's checks, the hand-off views and the fallback's sign-off were
not run on this release.

The fallback ECO on this release (``make fallback NUM_THREADS=6``, from a
worktree of commit dd758ba with the clock ECO change): eco/cones.py proved
the edits at its eighth attempt (all 49,062 endpoints); the edit stage's
repair read -2.164 ns at ss on placement estimates; the global-route stage
passed its overflow bound with 0 and its repair read -0.208 ns at ss,
+0.105 ns hold at ff, and 245 slew and 1 capacitance pins over on global
routes. Its detailed route of every net was stopped unfinished, for want
of time.
