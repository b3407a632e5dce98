Third build: routed with the tree at its branch points
======================================================

``make signoff`` on eight threads from an empty build folder, with the flow
scripts of commit 766b657 (the padding of f038270, the tree of
cts-branch-points.rst, and the 40% slew and 0.1 ns hold margins at global
route). The run went through synthesis, floorplan, scan, placement,
stitching, the clock tree and routing to a GDS. Its hand-off step then
stopped, because handoff.tcl had meanwhile moved to the release folder
(commit 051ed1e), which that make did not know; the views are rewritten
from the release folder. Sign-off below is ``signoff run signoff/wme.toml -j
7`` on that route stage's database, copied to the release folder by ``make
release RELEASE_FROM=build/final``; it was run without ``--record``.

Stage times
-----------

From the stage logs' times: synthesis to stitching about 13 minutes, the
clock tree 4 minutes, routing 2 hours 36 minutes (global route and repair
under half an hour, detailed routing and three antenna rounds the rest),
streaming 1 minute.

Global route
------------

No overflow after placement's soft blockages and the route stage's layer
adjustments:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            677758        212627           31.37%             0 /  0 /  0
   met2            594962        182771           30.72%             0 /  0 /  0
   met3            593902        149857           25.23%             0 /  0 /  0
   met4            379066         40556           10.70%             0 /  0 /  0
   Total          2245688        585811           26.09%             0 /  0 /  0

The repair at global route found 9,516 slew violations at the 40% margin
(3,632 at 20% on the second build), resized 8,030 cells and put in 3,068
buffers, and 84 hold buffers:

.. code-block:: text

   global:   ss_100C_1v60  setup WNS -0.659 TNS -5.680, hold WNS 0.265 TNS 0.000 ns
   global:   ff_n40C_1v95  setup WNS 4.808 TNS 0.000, hold WNS -0.045 TNS -0.045 ns
   repaired: ss_100C_1v60  setup WNS 0.187 TNS 0.000, hold WNS 0.282 TNS 0.000 ns
   repaired: ff_n40C_1v95  setup WNS 4.809 TNS 0.000, hold WNS 0.069 TNS 0.000 ns
   antenna:  ss_100C_1v60  setup WNS 0.170 TNS 0.000, hold WNS 0.269 TNS 0.000 ns
   antenna:  ff_n40C_1v95  setup WNS 4.802 TNS 0.000, hold WNS 0.064 TNS 0.000 ns

Detailed routing
----------------

Violations after each pass, then after each antenna round's routing:

.. code-block:: text

   81002 53371 50673 14975 5065 2416 1441 920 711 525 270 96 75 69 41 41 0
   antenna round 1: 9204 3209 2612 876 420 163 66 57 57 4 4 0
   antenna round 2: 527 109 55 15 5 5 0
   antenna round 3: 0

The route stage's own antenna check on the final wires found no net over
the ratio (build/route/antenna.rpt is empty).

Layout
------

runs/route.png is build/final/wme.png of this run (routed_image.py on the
GDS).

Sign-off on this database
-------------------------

``SIGNOFF FAIL wme (not signed off): 24 passed; failed: antenna, drc,
slack, record; open: clocks, electrical``. The antenna, drc and slack
failures are the pending rows of the second build, which nothing fails under
any more: those checks pass. ``record`` fails because runs/signoff.csv
holds the second build's figures.

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 71 pins over; worst _77655_/A0 1.807 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[1].u_lane.u_context.u_ram.u_macro/dout0[7] 27.66 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 19 pins over; worst _77655_/A0 1.263 ns (at most 0.75)
         fail slew/func/ff_n40C_1v95: 8 pins over; worst _77655_/A0 0.8925 ns (at most 0.75)
         (the same four in the shift mode)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 413.67 ps (at most 150), u_hub.u_mark.lane_mark_ack[1]_reg/CLK; 25 of 12065 pins over
         (the same in the shift mode)
   figures: setup_slack_ns=0.064105 hold_slack_ns=0.024931 power_mw=89.643
            cell_area_um2=8.523e+05 wire_length_um=4.2167e+06 die_area_um2=4.7757e+06

Compared with the second build (route-centred.rst):

==========================  =========================  ==========================
Check                       second build               this build
==========================  =========================  ==========================
antenna                     1 net                      pass
drc                         7 npc.2                    pass
setup at ss                 -0.062 ns                  +0.064 ns
hold (worst corner)         -0.054 ns                  +0.025 ns
slew pins at ss             931                        71 (14 nets)
capacitance pins at ss      6                          1
port registers, ss          0.928 ns from the mean     pass (within 0.5 ns)
clock-pin slew at tt        23 pins, up to 462 ps      25 pins, up to 414 ps
==========================  =========================  ==========================

The 14 slow nets are single long runs, 500 to 1,260 um across, each driven by
a buf_8 to buf_16 that the global-route repair put in (wire* and load_slew*).
The 25 slow clock pins belong to a few registers on each of 13 clock nets,
upper-level or ring-clock leaf nets whose driver stands 500 to 760 um away
(scripts/report_clock_geometry.tcl). The ECO stage takes both on.

Sign-off of record
------------------

The same database, released by ``make release`` at commit b7850ed, with the
hand-off views written from it, went through ``signoff run
signoff/wme.toml -j 12 --record`` with the pending rows of commit df90717
and the bench of commit 1db11b2. It wrote runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN wme (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  lvs          11 of 11 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 589 s

The electrical and clocks figures are those above. The project's own checks
passed on the release: ``make check-scan`` (8 of 8 chains, 12,065 flops),
``make check-idle-power`` (10.5%) and ``make check-clock`` (placement
parasitics; skew 0.783 ns at ss, port registers +0.238 ns).
