Placement spread for routing
============================

On this checkout's RTL the route stage stopped at its first global route
with GRT-0116 (congestion), so ``make release`` and ``make signoff`` ended
with no routed database. Its placement (place-loop3, placed again here as
row place-dense with ``make place NUM_THREADS=8``) had left 1,181
overflowing routing cells at the place stage's own global-route settings.

Where the overflow lay
----------------------

A global route of place-dense's database with the place stage's settings
(met1 0.45, met2 0.35, met3 and met4 0.1) and its regions written to a
file of their own (1,966 regions, 1,036 horizontal and 1,031 vertical
overflow), binned into tiles of 268 x 223 um, put every overflowing cell
between x 1,070 and 2,140 um and y 670 to 1,560 um, with none west of the
centre. 1,764 of the regions have a capacity of 0, and all of those lie
from x 1,104 to 2,008 um and y 635 to 1,615 um: over the east edge of
lane 0's and lane 1's context RAMs, the strips east of them, and their
slice-buffer RAMs (x 1,337 to 2,020 um), that is, nets that the router
takes across a RAM because the strips round it are full. 422 of them carry lane 1's
slice-buffer RAM data (``ram_rdata``); the rest are mostly repair and
scan buffer nets.

The placement of place-dense packs the lanes' cells at the target density
of 0.55 against an average of 43.2% over the space that the macros leave
free (GPL-0019), so the cells crowd the strips round the RAMs and leave
space at the die's west and south-west edges. The loop engine and the
FIFO's skip add about 6,000 cells to the lanes' bands.

The placements
--------------

Two placements changed only the global placement line of flow/place.tcl,
each in a folder of its own:

- place-route55: the density of 0.55, with ``-routability_driven``.
- place-spread: a density of 0.47, four points above the average, with
  ``-routability_driven``.

===========================  =================  =================  =================
Figure                       place-dense        place-route55      place-spread
===========================  =================  =================  =================
Threads                      8                  4                  6
Cells placed                 111,439            112,271            112,878
Cell area placed (um2)       1,199,061          1,202,319          1,213,098
Utilization                  57.4%              57.5%              57.7%
Setup at ss (ideal clocks)   +0.748 ns          -0.094 ns          -0.074 ns
Hold at ff (ideal clocks)    +0.089 ns          +0.065 ns          +0.107 ns
Global route overflow        1,181              125                0
met1 usage                   48.2%              49.7%              57.7%
met2 usage                   45.5%              46.6%              45.2%
Wire length (um)             7,618,145          7,920,648          7,796,896
===========================  =================  =================  =================

place-dense repeats place-loop3's figures exactly on another thread count.
In both routability runs the placer's routability rounds ended with
GPL-0089 (reverting to the round of least estimated congestion, target not
reached); the inflation was 12.47% of the cell area at 0.55 and 6.89% at
0.47. The lower density, not the inflation alone, took the overflow to 0.

Each routability placement misses setup at ideal clocks on one endpoint:
place-route55 on lane 2's FIFO stored count (from the repacketizer's
``run`` flop, as in place-dense), place-spread on lane 1's loop engine
(``loop_length[1]_reg`` to ``rewind_reg``, -0.074 ns, the next path
+0.012 ns). The route stage repairs setup to a margin of 0.3 ns on its
global routes.

A fourth placement, place-mid, ran after place-spread had been taken on
to the route stage and that stage's first global route had read -1.962
ns of setup before repair: ``-density 0.51 -routability_driven`` on 4
threads, to see whether a denser placement keeps more of the timing. It
did not: setup -0.347 ns at ideal clocks (TNS -1.128 ns, lane 0's loop
engine, ``loop_length[3]_reg`` to ``rewind_bit[0]_reg``), hold +0.125 ns,
1,206,571 um2 of cells, and 37 overflowing cells at the place stage's
global route (met1 54.3%, met2 50.0%, 8,517,353 um).

flow/place.tcl now places with ``-density 0.47 -timing_driven
-routability_driven``.

Placement without timing, and CI
--------------------------------

CI placed without timing (PLACE_TIMING_DRIVEN=0, ``-density 0.55``
without routability) and checked no global-route overflow, so it could
not have caught the route stage's congestion. A placement with the new
line less ``-timing_driven`` (run place-notiming: ``-density 0.47
-routability_driven``, ``make place NUM_THREADS=4 PLACE_TIMING_DRIVEN=0``
in a worktree, 80 minutes) did not spread the cells as the timing-driven
one does:

.. code-block:: text

   place: worst setup slack -5.741 ns, TNS -96.320 ns at ss_100C_1v60
   place: worst hold slack 0.111 ns at ff_n40C_1v95, before the clock tree
   place: cell    109737 instances    1267157 um2
   place: core 4660350 um2, utilization 58.9%
   Total          2019338       1016507           50.34%            30 / 21 / 29164
   [INFO GRT-0018] Total wirelength: 9900299 um

The switch is therefore gone: flow/place.tcl has the one placement line,
and CI runs it. The Makefile checks the place stage's last global route
with scripts/grt_overflow.py before the scan stitch
(``PLACE_GR_OVERFLOW``, 0 by default) and stops there when it overflows.
The check failed on a copy of this RTL's place log with its total row set
to 29,164 tiles, and on that log with a bound of -1 (``make
build/place/overflow.rpt PLACE_GR_OVERFLOW=-1``, exit 2), and passed on
the log at the bound of 0.

``bash .ci/run`` with these changes, in a clean worktree with an empty
build folder and HOME, 12 threads, beside a route stage on 14 threads:
9 steps passed in 4,071 s; the flow step took 3,816 s, and its placement
repeated place-spread's figures (112,878 cells, 1,213,098 um2, setup
-0.074 ns, hold +0.107 ns, overflow 0, 7,796,896 um).

runs/place_spread.png is place-spread's placement (``make place`` draws it
without taps). The place stage's Makefile rule wrote the log's congestion
summary over the regions file that flow/place.tcl writes under the same
name; the summary now goes to ``congestion_summary.rpt``, and
``congestion.rpt`` keeps the regions.

Route stage on place-spread
---------------------------

``make release NUM_THREADS=14`` went on from place-spread's folder
(stitch: 21,614 flops on 8 chains; clock tree: setup +0.008 ns at ss, hold
-0.003 ns at ff with scan_en free). The route stage's log:

.. code-block:: text

   route: global route done without overflow
   global: ss_100C_1v60  setup WNS -1.962 TNS -461.884, hold WNS -0.058 TNS -0.109 ns
   global: ff_n40C_1v95  setup WNS 4.915 TNS 0.000, hold WNS -0.191 TNS -13.412 ns
   route: global route after the repair done without overflow
   repaired: ss_100C_1v60  setup WNS 0.051 TNS 0.000, hold WNS 0.391 TNS 0.000 ns
   repaired: ff_n40C_1v95  setup WNS 4.972 TNS 0.000, hold WNS 0.092 TNS 0.000 ns
   antenna: ss_100C_1v60  setup WNS 0.028 TNS 0.000, hold WNS 0.393 TNS 0.000 ns

The first global route used met1 55.74%, met2 43.85%, met3 30.36% and
met4 9.88% of their resources (8,238,206 um). Its worst setup path runs
from lane 2's FIFO ``head_valid_reg`` through about a dozen buffers of
long wires and the write enables into ``memory[190][2]_reg``. The repair
on the global routes took about 75 minutes on one thread.

The detailed route (run route-spread) ended with 0 violations after 14
iterations in 62 minutes on 14 threads (92,597, 54,233 and 50,589 after
the first three). Three diode rounds each routed again to 0 violations,
and the antenna check found 0 net and 0 pin violations. The whole stage
took 3 hours 40 minutes. Its own last timing, on global-route
parasitics:

.. code-block:: text

   route: ss_100C_1v60  setup WNS 0.323 TNS 0.000, hold WNS 0.129 TNS 0.000 ns
   route: ff_n40C_1v95  setup WNS 4.933 TNS 0.000, hold WNS -0.027 TNS -0.076 ns
   route: tt_025C_1v80  setup WNS 4.428 TNS 0.000, hold WNS 0.033 TNS 0.000 ns

with 6 pins over the 0.75 ns slew limit at ss (worst 0.81 ns). The ECO
stage's extraction of the routed database reads:

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS -0.358 TNS -6.261, hold WNS 0.316 TNS 0.000 ns
   eco: routed   ff_n40C_1v95  setup WNS 4.973 TNS 0.000, hold WNS 0.054 TNS 0.000 ns
   eco: routed   tt_025C_1v80  setup WNS 4.350 TNS 0.000, hold WNS 0.125 TNS 0.000 ns

The first ECO round (run eco-spread1, 0.1 ns setup and 0.06 ns hold
margins) added 5 cells and resized 8, routed 24 nets again in one
attempt with no violation left by the router and a clean antenna check,
and its own extraction reads:

.. code-block:: text

   eco: eco      ss_100C_1v60  setup WNS 0.092 TNS 0.000, hold WNS 0.317 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.973 TNS 0.000, hold WNS 0.070 TNS 0.000 ns
   eco: eco      tt_025C_1v80  setup WNS 4.351 TNS 0.000, hold WNS 0.126 TNS 0.000 ns

The second ECO round (run eco-spread2) resized 1 cell and routed 2 nets
again, with no router violation and a clean antenna check:

.. code-block:: text

   eco: eco      ss_100C_1v60  setup WNS 0.147 TNS 0.000, hold WNS 0.317 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.973 TNS 0.000, hold WNS 0.070 TNS 0.000 ns

The clock ECO, the release and sign-off had not run when this record
was written.

runs/route_spread.png is the routed database before the ECO rounds
(``make build/final/wme.gds``).
