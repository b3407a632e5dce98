Clock tree figures
==================

These are the insertion delay, skew and utilization of the clock tree
database that ``make cts`` built from the stitched placement
(build/cts/wme.odb). The routed database did not exist yet when the figures
were taken, so they are for the database after the tree, with setup and
hold repair. You get them with::

   CLOCK_DB=build/cts/wme.odb openroad -no_init -exit -threads 1 scripts/check_clock.tcl

The script reads the database once for the areas and then starts one
OpenROAD session for each corner, with that corner's Liberty alone, the
typical SRAM views, the functional constraints with propagated clocks and no
derates, and placement parasitics from the flow's wire RC. A SPEF can be
given instead (``CLOCK_SPEF``, with ``{corner}`` in the path). The sinks are
the flop clock pins and the SRAM ``clk0`` pins behind each clock port. The
port registers are the flops within three logic levels of ``ts_in_*``,
``ts_out_*`` and ``mark_*`` for ``clk`` (161 flops), and of ``ring_in_*`` and
``ring_out_*`` for ``ring_clk`` (91 flops). Buffers are not counted as
levels. A limit of 30 levels finds the same flops. The port offset is
the port register farthest from the mean arrival of all the clock's flops.

Figures
-------

The SRAM views are typical only, so the arrivals at the SRAM clock pins are
estimates at the slow and fast corners.

=========  =============  =====  ======  =======  ======  =======  =========  ===========
Clock      Corner         Sinks  Min     Mean     Max     Skew     Port skew  Port offset
                                 (ns)    (ns)     (ns)    (ns)     (ns)       (ns)
=========  =============  =====  ======  =======  ======  =======  =========  ===========
clk        ss_100C_1v60   11941  4.402   4.986    5.449   1.047    0.403      -0.202
clk        tt_025C_1v80   11941  2.517   2.824    3.093   0.575    0.201      +0.113
clk        ff_n40C_1v95   11941  1.730   1.926    2.105   0.376    0.128      +0.078
ring_clk   ss_100C_1v60   130    1.795   1.844    1.955   0.159    0.159      +0.111
ring_clk   tt_025C_1v80   130    1.027   1.062    1.140   0.113    0.113      +0.078
ring_clk   ff_n40C_1v95   130    0.709   0.737    0.801   0.092    0.092      +0.064
=========  =============  =====  ======  =======  ======  =======  =========  ===========

The ``clk`` sinks are 11,935 flops and six SRAM clock pins behind 867 tree
buffers and three lane clock gates. The SRAMs arrive inside the flops'
range, so the skew over the flops alone equals the skew over all sinks. The
``ring_clk`` tree has 21 buffers. Every register is on one of the two trees.
The worst ``clk`` port register is ``u_hub.u_mark.word_valid_reg`` at the
slow corner and a repacketizer output register of lane 0 at the other two::

   PASS window/clk: port registers at most 0.500 ns from the mean, -0.202 ns at u_hub.u_mark.word_valid_reg
   PASS window/clk: port registers at most 0.500 ns from the mean, +0.113 ns at g_lane\[0\].u_lane.u_repacketizer.head_data\[3\]_reg
   PASS window/clk: port registers at most 0.500 ns from the mean, +0.078 ns at g_lane\[0\].u_lane.u_repacketizer.head_data\[0\]_reg

These agree within 1 ps with the figures that the clock tree stage prints
at its end (``cts: final``), which come from all three corners in one
session.

========================================  =======  ==========  =======
Utilization of the core (4,660,350 um2)   Count    Area (um2)  Share
========================================  =======  ==========  =======
Standard cells without taps or fill       68,970   754,786     16.20%
Taps                                      40,798   51,046      1.10%
Fill and decap                            0        0           0.00%
Standard cells with taps and fill         109,768  805,833     17.29%
Macros                                    6        1,425,753   30.59%
Cells, taps and macros                    .        2,231,586   47.88%
========================================  =======  ==========  =======

Against the specification
-------------------------

The specification states no target for insertion delay or skew, so these
are reported and not checked. It states one window, in its clock tree
section and in the design review (R10): every port register within 0.5 ns
of the mean arrival of the ``clk`` sinks. Sign-off's clocks check judges
that window, so the script now prints the offset and does not hold it; the
worst was 0.202 ns at ss_100C_1v60 on this database. No window is stated
for ``ring_clk``, whose offset is only printed. The 45% utilization of the
specification holds at the first placement, and the database after the tree
is at 47.88%. That figure is printed next to the 45% and not held to it.

Failing inputs
--------------

The placement database, which has no tree, fails at every corner::

   $ CLOCK_DB=build/place/wme.odb openroad -no_init -exit -threads 1 scripts/check_clock.tcl
     FAIL tree/clk: 0 buffers, widest net 3634 loads (at most 200), arrivals from 10.713 to 56.595 ns
     FAIL window/clk: port registers at most 0.500 ns from the mean, -38.264 ns at u_hub.u_mark.word_data\[7\]_reg
     FAIL tree/ring_clk: 0 buffers, widest net 130 loads (at most 200), arrivals from 1.563 to 2.033 ns
   clock: ss_100C_1v60 session ended, 3 failed
   ...
   clock: FAIL, 9 failed

A missing Liberty of one corner stops that corner's session, and a copy of
the database with the ``ring_clk`` port cut from its root buffer fails on
the clock without sinks::

   $ CLOCK_DB=... LIB_FAST=.../sky130_fd_sc_hd__ff_n40C_1v95.missing.lib openroad -no_init -exit -threads 1 scripts/check_clock.tcl
     FAIL liberty/ff_n40C_1v95: .../sky130_fd_sc_hd__ff_n40C_1v95.missing.lib can't be read
   FAIL session/ff_n40C_1v95: the session stopped before its figures (child process exited abnormally)
   clock: FAIL, 2 failed

     FAIL sinks/ring_clk: ring_clk reaches no register or SRAM clock pin
   clock: FAIL, 3 failed

Each of these runs exited with status 1.

Not checked
-----------

The routed database and extracted parasitics were not measured. The SPEF
input was tried only with a SPEF written from the same placement estimate,
which gave the same figures. The script does not measure sinks that see an
inverted clock, and fails when it finds one. The flop arrivals are for the
rising edge at the clock pin, nominal without OCV.

On the routed database (build/final, placement parasitics) the script passed
with insertion means of 4.993, 2.862 and 1.966 ns for ``clk`` at ss, tt and
ff, skews of 1.484, 0.858 and 0.583 ns, and port offsets of +0.500, +0.313
and +0.235 ns. The window lines above come from the earlier version of the
script that held the window.

On the routed database of route-centred.rst
-------------------------------------------

The same script on the routed database, with the parasitics that the
hand-off views extracted for each corner (runs/handoff.rst)::

   CLOCK_DB=build/final/wme.odb CLOCK_SPEF='build/handoff/wme_{corner}.spef' \
     openroad -no_init -exit -threads 1 scripts/check_clock.tcl

=========  =============  =====  ======  =======  ======  =======  =========  ===========
Clock      Corner         Sinks  Min     Mean     Max     Skew     Port skew  Port offset
                                 (ns)    (ns)     (ns)    (ns)     (ns)       (ns)
=========  =============  =====  ======  =======  ======  =======  =========  ===========
clk        ss_100C_1v60   11941  4.015   4.856    5.793   1.778    1.124      +0.602
clk        tt_025C_1v80   11941  2.256   2.709    3.235   0.979    0.621      +0.342
clk        ff_n40C_1v95   11941  1.493   1.781    2.106   0.613    0.354      +0.207
ring_clk   ss_100C_1v60   130    1.527   1.594    1.726   0.199    0.170      +0.103
ring_clk   tt_025C_1v80   130    0.866   0.907    0.995   0.129    0.110      +0.069
ring_clk   ff_n40C_1v95   130    0.584   0.611    0.672   0.088    0.075      +0.047
=========  =============  =====  ======  =======  ======  =======  =========  ===========

The tree has 851 buffers and three lane gates on ``clk`` and 26 buffers on
``ring_clk``. The worst ``clk`` port register here is lane 0's
``u_repacketizer.head_start_reg`` at +0.602 ns at ss. This script's port
registers (161 flops within three logic levels of the ports) are not the
set that sign-off judges (173), and sign-off found 0.928 ns at ss on a lane 0
RBSP FIFO register; the script prints the offset and does not hold it.

Release with margins (rebuilt fifth build)
------------------------------------------

``make check-clock`` in a clean checkout of commit f0dd16b, on the release
of the margin ECO round (placement parasitics from the flow's wire RC, not
the extraction; sign-off's extracted figures are in runs/route-hub.rst):

========  ========  =====  =======  ========  =======  ========  ==========  ===========
Clock     Corner    Sinks  Min ns   Mean ns   Max ns   Skew ns   Port skew   Port offset
========  ========  =====  =======  ========  =======  ========  ==========  ===========
clk       ss        11959  4.305    4.763     5.149    0.845     0.408       -0.232
clk       tt        11959  2.479    2.735     2.954    0.474     0.228       -0.128
clk       ff        11959  1.714    1.883     2.032    0.318     0.152       -0.087
ring_clk  ss        130    1.484    1.621     2.162    0.678     0.678       +0.541
ring_clk  tt        130    0.859    0.942     1.252    0.393     0.393       +0.310
ring_clk  ff        130    0.598    0.658     0.863    0.265     0.265       +0.205
========  ========  =====  =======  ========  =======  ========  ==========  ===========

Cells, taps and macros fill 48.70% of the core (standard cells 792,715
um2). ``clock: PASS, 0 failed``.
