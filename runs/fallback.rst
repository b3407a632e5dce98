Fallback ECO
============

The fallback revision is built as an ECO on the base's routed database
(``make fallback``, rules in eco/fallback.mk). Its stages are the patched
synthesis, eco/cones.py and flow/fallback_eco.tcl for the edits,
flow/fallback_route.tcl for the routing, and the count and check of the
release. This record covers their first runs. None of them ran on the fifth
build's routed database, which did not exist yet, so no fallback database is
released.

Runs
----

==========  ====================================  ==========================  ==================================
Run         Base                                  Stages                      Result
==========  ====================================  ==========================  ==================================
synth       fifth build's RTL, patched            synthesis                   60,345 cells (base 60,196)
dry         fifth build's clock tree database     cones.py alone              proved, 1,015 cells added, 990 swept
rehearsal   fourth build's routed database, with  synthesis, edits, routing   see below
            the fourth build's RTL patched
==========  ====================================  ==========================  ==================================

The rehearsal used the fourth build because its routed database and
synthesized netlist come from one RTL (commit 34527c9), which the patch
applies to. It ran with the environment of make by hand, since make would
have copied the current RTL.

Finding the changed registers
-----------------------------

The patched and base netlists differ in structure almost everywhere, because
ABC maps the flat design as a whole. A comparison of cone shapes found
10,023 of about 29,000 endpoints different. eco/cones.py therefore compares
functions. It gives every register output and input port the same random
values in both netlists, with the bias varied from block to block, and
compares every register, clock gate and SRAM input and every output port.

On the fifth build's netlists 288 endpoints differ on 282 registers and
macros. Three registers are new (``ev_fallback_reg`` in each selector), none
is gone, and 15 flops that synthesis left unnamed are paired by master and
clock. Most changes are in the selectors: ``status`` (66 endpoints),
``rw_address`` (38), ``rw_rbsp_len`` (28), ``rw_hdr_end`` (26), ``rw_mb_end``
(24) and ``rw_ep_total`` (21), then the hub's event registers.

Random patterns alone missed changes. The first edits passed a comparison on
4,096 fresh patterns, and ABC's ``cec`` then refuted them on ``phase``,
``invalid_due``, ``rw_address``, ``status``, ``rw_ep_total``, ``rw_half`` and
each lane's clock-gate enable, one endpoint per run. Biased patterns, 16,384
of them, now find most of these at once, and the stage ends only when ABC
proves every endpoint of the edited netlist equal to the patched netlist.
A refuted endpoint brings in its whole name family (all lanes and bits). As
a check of the check, ABC proves the fourth build's routed netlist equal to
its base synthesis at all 29,001 endpoints, and finds the patched netlist
different from it.

The cone copy
-------------

Each changed endpoint gets the patched netlist's cone, with three kinds of
reuse. Register outputs and ports are taken from the net or one of its buffer
copies nearest the endpoint. A net whose cone has the same shape as a base
net is taken from the base cell of that name. A net whose value equals one
in the endpoint's old cone is taken from there, unless ABC has refuted that
endpoint family once. A first version that reused any net of equal value,
and took register outputs from nets of equal value that were no buffers,
differed at 97 endpoints.

==================================  =========  ========  =====  ==========
Version                             Added      Swept     Total  Proved
==================================  =========  ========  =====  ==========
shapes and buffer copies only       1,065      1,225     2,290  yes
with old-cone values (rehearsal)    992        1,175     2,167  yes
with old-cone values (dry, fifth)   1,015      990       2,005  yes
==================================  =========  ========  =====  ==========

The first version is over the limit of 2,259 (3% of the fourth build's
75,301). The totals above leave out the diodes that routing adds, which
eco_count.py counts.

New flops take the scan twin of their master. Each joins the clock leaf,
scan enable net and chain of the nearest flop on the same clock, between
that flop and the next one, which is never a synchronizer stage. The new
cells start at the mean place of the cells on their nets and are legalised
with every other cell LOCKED.

Edits and routing on the fourth build
-------------------------------------

The rehearsal applied an earlier, unproved set of edits (982 cells added,
901 swept), so its routed result tests the scripts, not the netlist.

The first edit session destroyed the swept cells and empty nets inside the
incremental global route and stopped with a segmentation fault:

.. code-block:: text

   fallback: 2042 nets to route
   Signal 11 received
    2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The swept cells now go, and the rewired pins are freed, before
``global_route -start_incremental``. The second session finished, but
``-end_incremental`` took about 40 minutes on two threads, and afterwards
9,100 nets had no wires, against the 2,042 whose pins changed. The global
router had rerouted other nets, clock nets among them (GRT-0273, NDR
disabled on ``ring_clk_port`` and ``clknet_1_0_0_g_lane[0]...``). Every one
of the 9,100 had a guide. Legalisation moved no start cell, and the largest
move of a new cell was 194 um.

The proved edits of the rehearsal were then applied to the fourth build's
routed database in a session without global routing, with the edit commands
of flow/fallback_eco.tcl, and the written netlist was checked the way the
stage checks its release:

.. code-block:: text

   fallback: 992 nets and 992 cells added, 3944 pins connected
   cones: check: ABC proves every one of the 29010 endpoints equal
   cones: PASS applied.v is proved equal to synth/wme.v at every endpoint

The same check fails on the unproved edits (``rw_address[13]_reg`` D differs
first), and passes on the fourth build's routed netlist against its own
synthesis.

The detailed route of the rehearsal (flow/fallback_route.tcl, two threads,
with the wires of 78 more reset nets taken off) was at 10% of its first
iteration with 0 violations after 17 minutes. It was stopped there, unfinished,
to free the machine, so it gives no violation count.

First run on the released base
------------------------------

``make fallback NUM_THREADS=11`` on the fifth build's release (commit
e7b784a). The edits were proved: after five attempts, ABC proved all 29,064
endpoints equal to the patched netlist, with 1,016 cells added for 298
changed endpoints, 1,184 start cells swept and 292 pins rewired, and each
lane's ``ev_fallback_reg`` joined a clock leaf and a chain of its lane. The
edit session then removed 1,184 cells, added 1,016 cells and nets, and had
2,240 nets to route. Its incremental global route ran for about 1 h 40 min
on one thread, warned GRT-0273 on clock nets as on the rehearsal, and
stopped:

.. code-block:: text

   [ERROR GRT-0183] Net net26186: heap underflow during 3D maze routing.
   Error: fallback_eco.tcl, 193 GRT-0183

No fallback database was saved, so there is no fallback GDS, eco_count.py
figure, except list, hand-off or sign-off. Edits and swept cells together
are 2,200 instances before any diode, against a 3% limit of about 2,268 of
the base's instances, so the ECO is close to its bound.

Congestion rounds of the incremental global route
-------------------------------------------------

The fifth build was rebuilt from an empty folder on a new machine (commit
3d552f3, ``make route NUM_THREADS=12``). Its placement, clock tree and
global-route repair gave the fifth build's figures line for line. The edit
session was run by hand on two of its databases, with
flow/fallback_eco.tcl's commands and the global route's settings varied
(scripts and logs outside the repository; eco/cones.py proved its edits in
each run):

===================================  =======  ======================  ============  =================================
Database, settings                   Touched  end_incremental         New           Result
                                     nets                             guides
===================================  =======  ======================  ============  =================================
clock database, full global route    2,232    over 70 min (stopped)   not reached   GRT-0273 on seven clock nets,
in the session, default rounds (50)                                                 the same rip-up as on the release
the same, 3 rounds, overflow         2,232    98 s                    2,043         ended with congestion (GRT-0115)
allowed
the same, 10 rounds, overflow        2,232    91 s                    2,043         ended with congestion (GRT-0115)
allowed
route stage's global.odb (guides,    2,240    1 s                     2,045         no overflow; the router saw
no wires), 10 rounds, overflow                                                      only the touched nets' demand
allowed                                                                             (2.4% of the capacity)
===================================  =======  ======================  ============  =================================

With the default 50 rounds and no overflow allowed, the global router
keeps ripping up nets around the new cells, clock nets among them, which is
what rerouted thousands of untouched nets on the rehearsal and ran into
GRT-0183 on the release. With ten rounds and the rest of the overflow left
to the detailed router, only the touched nets got new guides. The edit
session now routes that way (commit 1e16192). The run on global.odb shows
that a session without wires takes no usage from the other nets' guides, so
only the clock-database runs measure the congestion. The rip-up on the
release shows that the router met congestion there, so those runs are the
nearer test.

On global.odb, eco/cones.py added 1,016 cells and swept 1,183, as on the
release (1,016 and 1,184).

Run on the release with margins
-------------------------------

``make fallback NUM_THREADS=8`` in a clean checkout of commit f0dd16b, on
the release of the margin ECO round (runs/route-hub.rst), with the global
route capped at ten rounds:

- eco/cones.py, 7 minutes: after five attempts ABC proved all 29,064
  endpoints equal to the patched netlist, with 1,016 cells added for 298
  changed endpoints, 1,184 start cells swept and 292 pins rewired, as on the
  first release.
- Edit session: legalisation moved no start cell (largest move of a new
  cell 207 um). ``global_route -end_incremental`` took about 8 minutes,
  rerouted 2,047 nets and ended with congestion, and every one of the 2,240
  nets without wires had a guide:

  .. code-block:: text

     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
     met1            458542         26174            5.71%             4 /  1 / 1671
     met2            416273         35657            8.57%             2 /  5 / 1617
     met3            446799         24256            5.43%             8 /  1 / 1335
     met4            354452         21094            5.95%             2 /  4 / 472
     Total          1676066        107181            6.39%            16 / 11 / 5095

- The same edit session by hand with 30 rounds gave the same overflow and
  wire length (950,316 um), new guides on 2,047 nets, and took 646 s, so
  more rounds do not clear it.
- Detailed routing (flow/fallback_route.tcl, eight threads, the 2,240 nets
  and 253 reset nets without wires) converged slowly: 25,577, 13,169,
  11,842, 8,491, 6,979, 6,217, 5,578, 5,358 and 4,690 violations after its
  first nine iterations, about six minutes each; the tenth had run 12
  minutes without ending. It was stopped there, so the revision has
  no routed database, GDS, eco_count.py figure, except list, sign-off or
  hand-off yet.

The overflow and the slow detailed route point at the places of the new
cells: they start at the mean place of the cells on their nets and are
legalised around locked neighbours, into the full rows beside the
selectors. The global router reported 950,316 um of wire for its 2,047
nets here, against 430,794 um on global.odb, where it saw no other nets'
usage; whether that figure counts only the rerouted nets was not checked.
Where the overflow lies was not mapped.

Full reroute on the release with margins
----------------------------------------

Commits 9e25d1f and 180b0da change the ECO's routing, after the incremental
route above did not converge. The edits (eco/cones.py) are the same.

Where the new cells were. eco/cones.py puts each new cell at the mean place
of the cells on its nets. Counted in bins ten rows (27.2 um) square, those
places put up to 80 new cells in one bin: 1.20 of the bin's area together
with the base's cells, where the base's own bins hold 0.53 at the median,
0.66 at the 90th percentile and 0.84 at most. Legalisation then packed
them into the nearest free sites, up to 207 um away. flow/fallback_eco.tcl
now first moves each new cell to the nearest bin in which it stays below
0.65 of the rows' area (bins under the soft blockages between macros take
none): 704 of the 1,016 moved, the farthest by 231 um, and legalisation
then moved cells 32 um at most (5,810 um in all, against 17,874 um), with
a lower total HPWL (3,139,749 against 3,143,936 um).

Every net is routed again. The ECO now takes the wires and guides off all
71,721 routed nets and routes them all, globally (flow/fallback_global.tcl,
a stage of its own from placed.odb) and in detail; placement, masters and
the clock tree's cells stay the base's. Global-route trials, each from the
same placed database by hand, one thread:

.. table::

   =========================  ==================================  ==============================================
   Trial                      Settings                            Result
   =========================  ==================================  ==============================================
   control                    base release unchanged, all wires   0 overflow after 9 extra rounds, 2 min 6 s,
                              off, route stage's settings         4,926,406 um
   fb1                        fallback, cells not spread, no SDC  found 0 clock nets; non-default rules taken
                                                                  off clock nets one by one, each after 30
                                                                  rounds; stopped after 139 rounds (50 min)
   fb2                        fallback, spread, with SDC          same loop (3 rules off); stopped after 24 min
   fb2, 3 rounds              as fb2, -allow_congestion           1,285 overflow, 858 of the 1,194 tiles at
                                                                  capacity 0 crossed by 15 long nets
   fb2b                       as fb2, -allow_congestion, 30       entered the same loop; stopped
   fb2a                       as fb2, met1 and met2 at 0.2        2 overflow on met3, 30 rounds, 5,226,356 um
   =========================  ==================================  ==============================================

The fallback's nets add about 300,000 um (6%) of global wire: 2,038 nets
touch a new cell, with a total HPWL of 348,969 um, 650 of them over 200 um
(a status bit from lane 0's selector to the register block runs 775 um).
The overflow lay round lane 0's selector below the north edge (x 700 to
1,200 um, y 1,400 to 1,800 um) and east of lane 1's slice buffer. The
stage now uses fb2a's settings with -allow_congestion, and
scripts/grt_overflow.py reads the final congestion report from the log and
stops the stage above 10 tiles (FALLBACK_GR_OVERFLOW). In the make run the
global route took 3 min 38 s and again left 2 tiles.

scripts/grt_overflow.py was run on bad inputs: fb2's 3-round log (1,285,
fails over the bound), fb2b's log, which has no final report (fails), a
missing log (fails), and fb2a's log with its total row edited to ``x2``
(fails as unparsed). fb2a's log passes.

Detailed route of every net, and the diodes
-------------------------------------------

``make fallback NUM_THREADS=14`` at commit 180b0da, in a clean checkout
whose build folder held the release with margins: cones.py (7 min, the same
1,016 cells added, 1,184 swept, all 29,064 endpoints proved), the edits and
spread (as above), the global route (3 min 38 s, 2 tiles over) and the
detailed route of all 72,737 nets. Excerpt: runs/fallback-route-crash.txt.

- The detailed route converged: 90,134 violations after the first
  iteration (the route stage's full route of the base: 69,104), 2,501
  after the ninth (base: 267), 18 from the 28th to the 31st, and 0 after
  the 47th. It took 2 h 35 min on 14 threads, against about an hour for
  the base on 12. Wire length 3,831,267 um, 8% over the base's 3,537,000.
- check_antennas then found 370 nets (425 pins) over the rule, and the
  first repair_antennas round stopped the session with a segmentation
  fault in ``grt::RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``).
  The stage wrote its database only at its end, so the route was lost.
- A control on the base release, with every cell locked as in that round
  and ``repair_antennas -ratio_margin 70`` to make violations (1,734),
  inserted 5,192 diodes without a fault, so the locking alone does not
  cause it. The cause was not found.

Changes after that run (not yet run):

- flow/fallback_route.tcl now saves ``detailed.odb`` right after the
  detailed route, and the diodes, checks and fill are a stage of their own
  (flow/fallback_finish.tcl) with its own inputs, so that a failure there
  restarts from the routed database.

What the run shows about the approach:

- 421 antenna violations need about as many diodes. The edits already
  count 2,200 instances (1,016 added, 1,184 removed) against a bound of
  about 2,268 (3% of the base), and scripts/eco_count.py counts added,
  removed, resized and moved instances, so a full reroute would take the
  count over it, while the requirements' own measure, instances added or
  moved, would stay near 1,450 (1.9%).
- Rerouting every net costs 2 h 35 min of detailed routing. Rerouting only
  the nets in the bins round the new cells, and keeping the base's wires
  elsewhere, would cut both the time and the new antenna violations; it is
  the next attempt, not yet written.

Freed cells, diode names and the first saved route
--------------------------------------------------

``make fallback NUM_THREADS=13`` in a clean checkout at commit 63a1410, on
the release with margins, with the antenna stage of commits 011258d to
fb26f02 (run A).

Freed cells. eco/cones.py found and proved the same edits as before (1,016
cells for 298 endpoints, 1,184 swept, 292 pins rewired, all 29,064
endpoints proved after five attempts). A swept cell of the new cell's
master, or of its function and at least its width, within 100 um of the
new cell's place now takes the new cell's pins where it stands: 349 did,
66 of them resized. On the edited database scripts/eco_count.py counted 667
added, 835 removed, 66 resized and 0 moved, 1,568 instances (2.07% of
75,625), with 575 rewired instances that keep master and place reported
apart. The spread moved 490 of the 667 new cells, the farthest 231 um.

Route. The global route ended with 1 tile over (5,243,234 um). The detailed
route of all 72,737 nets converged in 30 passes (90,639, 64,872, 63,054,
21,078, 9,130, ... 38, 10, 5, 5, 0 violations) in 1 h 53 min on 13
threads, 3,837,605 um, and saved detailed.odb.

The fault in repair_antennas. It could be had in minutes on the global
route of the placed fallback (edit.odb of the run at 180b0da, two threads,
every cell locked, ``repair_antennas -ratio_margin 70``): 2,861 nets over,
then the fault in setDiodeLoc. Trials, each from that database:

====================================================  =========================================
Trial                                                 Result
====================================================  =========================================
as above                                              segmentation fault
168 unplaced cells in the free instance slots first   segmentation fault
unplaced placeholders named like the 164 swept         no fault; 7,471 diodes inserted
diodes (ANTENNA_n below the highest, ANTENNA_3159)
placeholders, ``-ratio_margin 10``                    466 nets over, jumpers on 153, 326 left,
                                                      862 diodes
placeholders, ``-ratio_margin 0``                     412 nets over, jumpers on 120, 302 left,
                                                      719 diodes
base release, every cell locked, margin 40 (control)  196 nets over after the detailed route,
                                                      314 diodes, no jumper
====================================================  =========================================

The base holds ANTENNA_1 to ANTENNA_3159 and the ECO sweeps 164 of them.
The repair names its diodes from a count of the diodes present, so the
first name it picks is taken, the new diode gets no instance, and the next
call on it faults. flow/diode_names.tcl now wraps repair_antennas with such
placeholders and takes them out after each call; fallback_finish.tcl and
the fallback's timing-ECO route (flow/fallback_eco_route.tcl) source it.
This is inferred from the trials, not read from the tool's source. The
repair now aims at the rule (margin 0), since every diode counts against
the 3%.

Diodes on run A. flow/fallback_finish.tcl on detailed.odb: 379 nets (447
pins) over the rule, 164 placeholders, 696 diodes and no fault. That puts
the count at 2,264 of the 2,268 that 3% allows before any later round or
timing repair. The detailed route after the diodes then stopped with
DRT-1231 (no access point) on the RESET_B pin of
``u_hub.u_regs.g_lane[0].segments[22]_reg``, an sdfrtp_1 on a reset net that
kept its wires, as the base's ECO rounds had (eco-attempts.rst). The
finish stage now takes the reset nets' wires off before each round, as the
base's ECO route does.

Run A's diodes, round by round. The finish stage at commit fb26f02 with
flow/fallback_finish.tcl of commit 2c6950d, on run A's detailed.odb, by
make with the detailed route marked as made (``make -o
build/fallback/routed/detailed.odb fallback NUM_THREADS=4``, in a second
checkout whose build folder held run A's database and linked the base's
stages): round 1 put 696 diodes on 379 nets, took the wires off the 254
reset nets, and its detailed route converged to 0 violations in 37 passes
(11,725 after the first; one violation stayed from the 23rd to the 36th).
Round 2 found 13 nets over the rule and put 13 diodes on them. Run A's
count is then 1,568 + 709 = 2,277, over the 2,268 that 3% allows before any
timing repair, so run A cannot be the release; its stage was left running
only to test the finish stage. Round 3 put 3 diodes on 3 nets (count
2,280), and the stage ended clean: no marker, no net without wires, 0 nets
over the antenna rule. Its own extraction read setup -20.499 ns (TNS
-3,648.220) at ss and hold +0.056 ns at ff, before any timing repair, for
the cause given under run B.

Any-function reuse and jumpers (run B)
--------------------------------------

Commit 26e0389 adds a second pairing: a swept cell of any function, at
least as wide and within 200 um, takes a new cell that is still unpaired,
with the new cell's master, where it stands; flow/fallback_eco.tcl
re-creates it with the same name and place where swapMaster cannot map the
pins. The global-route stage then puts jumpers on the guides of nets over
the antenna rule (``repair_antennas -jumper_only -ratio_margin 0``), which
add no instance.

A trial of the edit and global-route stages on two threads (scripts of that
commit, run by hand into a separate folder) first stopped in the edit
session: a connect line of a reused cell asked the old master for a pin of
the new one. The session now leaves a reused cell's pins alone in its first
pass. Then:

==========================  ===================  ===================
Figure                      run A (63a1410)      run B (26e0389)
==========================  ===================  ===================
swept cells reused          349 (66 resized)     746 (366 resized)
cells added                 667                  270
cells removed               835                  438
counted before diodes       1,568                1,074
new cells spread            490, up to 231 um    228, up to 286 um
global-route overflow       1 tile               0
global wire                 5,243,234 um         5,218,690 um
nets over the rule at       not run              428, then 311 after
global route (margin 0)                          jumpers on 127 nets
==========================  ===================  ===================

Where run B's edits went, on its placed database against the release
(runs/fallback-b-edits.png, drawn by scripts/eco_map.py: red added, amber
resized, green rewired in place, black removed, grey the base's cells,
blue the SRAMs; each edit is drawn at least 6 um square). The script
counted 270 added, 438 removed, 366 resized, 0 moved and 672 rewired, as
eco_count.py did. The edits lie in three bands of rows: below the north
edge and in the two channels between the rows of SRAMs. Which unit each
band holds was not read from the database for this record.

.. image:: fallback-b-edits.png

``make fallback NUM_THREADS=11``, started at commit 26e0389 in the clean
checkout (which moved to commit 2c6950d, with the finish stage's reset-net
change, while the route ran), then ran the same stages (cones.py proved its edits, all 29,064 endpoints)
and routed every net in detail: 96,105 violations after the first pass
(run A: 90,639), 698 after the eleventh (run A: 612), and 0 after the
28th, in 2 h 4 min on 11 threads, 3,826,623 um (run A: 3,837,605), saved
as detailed.odb. The finish stage then found 404 nets (453 pins) over the
rule, more than run A's 379 nets, so the jumpers of the global route did
not carry through to fewer violations after the detailed route (the edits
differ too, so the two runs are not a clean comparison). Its first round
put 719 diodes on them, which brings run B's count to 1,074 + 719 = 1,793
(2.37%), and took the wires off 253 reset nets.

The finish stage then ran to its end in 47 minutes on 11 threads: round 1
routed to 0 violations in 17 passes, round 2 put 20 diodes on 14 nets and
round 3 put 3 on 3 nets, each routed to 0. No marker was left, every net
has wires, check_antennas found 0 nets over the rule, and the stage wrote
build/fallback/routed/wme.odb. Run B's count before any timing repair is
1,074 + 742 = 1,816 (2.40%, bound 2,268).

Timing of the routed run B, from the finish stage's own extraction (not
sign-off's), before the timing ECO:

=============  ===================  ==================
Corner         Setup WNS, TNS (ns)  Hold WNS (ns)
=============  ===================  ==================
ss_100C_1v60   -23.870, -4,590.789  +0.227
ff_n40C_1v95   +2.605, 0.000        +0.066
=============  ===================  ==================

It also lists 4,125 pins over their slew limit and 303 over their
capacitance limit. The worst path runs from lane 2's
``segment_gap[1]_reg`` to ``rw_rbsp_len[3]_reg``, through nets of fanout
10, 44 and 80 driven by a buf_1, an a21oi_1 and a nor2b_1 (slews of 2.3,
10.3 and 9.9 ns). Those drivers are cells of the edits, new or reused in
place (``place17882`` was a base buffer, now a nor2b_1), with the drive of
the patched synthesis netlist, whose nets carry no buffers: the base's
flow buffers and sizes its nets after synthesis, and the ECO copies the
cones without doing so. The base's timing ECO (eco_extract.tcl, eco.tcl
with repair_design and repair_timing) was running on it when this record
was written; its buffers and resizes count against the 452 instances left
under the bound. Its edit session (eco.tcl, 11 threads) read the same
-23.870 ns on its own extraction, then repaired to the 0.1 ns setup and
0.06 ns hold margins with 401 cells added and 904 resized (15 drivers
buffered for capacitance, no hold violation), 1,305 instances and 2,462
nets to route again. That takes the count to between 2,217 (if every
resized cell were already counted) and 3,121 (if none were), and its
timing after the repair was not reported before the session ended, so this
round is not the answer either. The cause calls for sizing and buffering
of the edited nets in the edit stage, before the route, with the count in
view, which the ECO does not do yet.

Repair before the route, and spare diodes (run C)
-------------------------------------------------

Commit fb18c84 makes the edit stage size and buffer what it copies. After
the new cells are legalised, flow/fallback_eco.tcl reads the SDC, estimates
the wires from the placement and runs ``repair_design`` with every signal
net that touches no new or reused cell, and every clock net, dont_touch;
a base cell that drives an edited net may still be resized. The buffers
are spread and legalised as the new cells are, with every unchanged cell
locked. The swept diodes stay in place without a net, as spares: in each
antenna round of the finish stage but the last, a new diode within 30 um
of a spare is taken out and the spare joins its net, which counts as
rewired only; the spares left go before fill. The finish stage now has up
to four rounds.

A trial of the edit stage alone on run B's placed database, and one of the
whole edit session (both run by hand into separate folders, four threads),
gave the same figures as the make run below. A trial of the spare pairing
on run B's detailed.odb, with 164 unconnected diodes put where run B's
swept diodes stood, replaced 100 of the 719 new diodes of a first round.

``make fallback NUM_THREADS=12`` in the clean checkout at commit fb18c84
(run C):

==============================  =================================================
Step                            Result
==============================  =================================================
cones.py                        same edits as run B: 270 cells added, 746 swept
                                cells reused (366 resized), 438 swept, of which
                                164 diodes kept as spares; all 29,064 endpoints
                                proved equal
edit-stage repair               2,044 edited nets, 70,885 nets dont_touch; 326
                                buffers, 327 new or reused cells and 127 base
                                cells resized
setup at ss, placement          WNS -16.247 ns before the repair, +0.467 ns after
estimates                       (hold at ff -0.011 ns before and after)
buffers spread                  181 of 326, up to 279.9 um
count before the route          1,412 (1.87%)
global route                    0 overflow, 5,275,312 um; jumpers 117 on 109
                                nets, nets over the rule 377 then 276
detailed route                  0 violations after 28 passes, 1 h 36 min on 12
                                threads, 3,851,682 um
finish (62 min)                 diodes 637, 12, 4 and 4 in four rounds; 82, 1
                                and 2 of them replaced by spares; 79 spares
                                taken out; antenna clean, no marker
count after the finish          2,063 (2.73%): 1,168 added, 353 removed, 542
                                resized, 0 moved, 664 rewired
timing after the finish         setup WNS -1.314 ns (TNS -16.895) at ss, hold
(own extraction)                +0.074 ns at ff
==============================  =================================================

The repair took the setup miss before timing repair from 23.870 ns (run B)
to 1.314 ns, and the spares saved 85 diodes (170 counts). The route still
leaves too much for a count of 205 under the bound. On run C's
detailed.odb, extracted by hand (before its diodes), 1,935 pins on 554
nets are over the slew limit at ss. Their drivers: 99 added cells, 167
cells already resized, and 288 unchanged base cells. Of the 288 nets, 239
are edited nets that are slow at their own driver, mostly selector
registers of the base (``header_end``, ``mb_end``, ``segment``,
``address``, ``length``; sdfrtp_1) whose Q nets now reach new loads 240 to
600 um away (half-perimeter), since the new cells and buffers were spread
up to 280 um from where cones.py put them. 26 are slow from their input
and 23 are unedited nets. The buffers that repair_design put at placement
were spread after it, and the estimate after the spread was not repaired
again.

Two timing repairs were tried by hand on that database, with its own
extraction, to see what the timing ECO would cost:

- ``repair_design`` alone: 10 buffers added and 504 cells resized, 278 of
  them unchanged base cells; 264 slew pins left, setup WNS -0.171 ns.
- A pass that first upsizes, one drive step a round, only drivers that
  already count (added or resized), then the base's eco.tcl: 243 counted
  drivers upsized in five rounds (1,935 slew pins down to 1,469), after
  which repair_design still resized 279 cells and eco.tcl buffered 82 long
  nets. Its incremental global route then stopped taking the non-default
  rule off clock nets one after another (GRT-0273), and the trial was
  stopped after 25 minutes. The count would be about 2,063 + 279 + 92, over
  the bound. With the base cells dont_touch, repair_design stopped with
  RSZ-3006 (no buffer before a dont_touch load), and repair_timing after it
  ended the session with a segmentation fault.

Repair at global route and a diode pool (trials)
------------------------------------------------

Both changes below were tried by hand on run C's databases, in separate
folders on four threads, and judged at global route and at the first
antenna repair; neither has been through a detailed route yet.

Repair at global route. Copies of the edit and global-route stages with
settings in the environment, stopped after the global route, which they
followed with ``estimate_parasitics -global_routing``:

=====  =====================================  ==========  ===========  ========
Trial  Edit and global-route settings         Count       Slew pins    Setup
                                              before      at ss,       WNS at ss,
                                              diodes      global       global
                                                          route        route (ns)
=====  =====================================  ==========  ===========  ========
x0     as run C                               1,412       1,338        -0.292
x1     run C, then a second repair_design     1,572       616          +0.068
       on the legalised places (margins 20%)
x2     new cells spread below 0.80, buffers   1,576       588          +0.202
       not spread, second repair (20%)
x3     x0, then repair_design on the edited   1,724       161          +0.141
       nets on global-route parasitics
       (margin 0, incremental global route)
x4     x2, then the same repair (margin 10%)  1,758       103          +0.202
=====  =====================================  ==========  ===========  ========

On placement estimates x0 had 2 slew pins left after its legalisation, so
the estimate, not the spread alone, hides the misses; the global route's
1,338 pins match the detailed route's 1,935 in kind. The incremental
global route of x3 and x4 closed without the GRT-0273 rounds that an
incremental route of 1,593 or 2,758 nets on a routed database ran into.
flow/fallback_global.tcl now does what x3 did, and then puts its jumpers on.
The committed stage, run by hand on x0's placed database, gave the same
figures (150 buffers, 307 cells resized, 161 slew pins, setup WNS +0.141
ns at ss and hold +0.041 ns at ff on the global route, count 1,724); its
jumpers went on 105 nets (113 jumpers), leaving 258 nets over the rule on
the global route, and every net without wires had a guide.

A diode pool. On run C's detailed.odb, with every one of the 3,159 diodes
taken off its net (wires kept), check_antennas found 520 nets over the rule
and repair_antennas put in 1,094 diodes; with the base's diodes kept it had
put in 637. Most of the base's diodes therefore protect wires that the
full reroute no longer has. Pairing each new diode with an unused one
within 50 um, first the net's own old diode, then a swept one, then
another net's, took 964 of the 1,094: 358 to their own net's old diode,
119 to swept ones and 487 to another net's (whose 487 old nets lose their
wires to be routed again). 2,150 unused diodes went back to their old
nets. eco_count.py on that database (before any route): 1,542 instances
(726 added, 274 removed, 542 resized, 1,230 rewired), where run C counted
2,063 after its four rounds; the 45 swept diodes still unused would add
45 when they go. flow/fallback_finish.tcl now works so in its first round
and pairs within 50 um in each round but the last.

That database was then routed in detail as the finish stage's first round
does (reset nets' wires off, 13 threads, by hand): 0 violations after 19
passes in about 28 minutes, and check_antennas then found 34 nets over the
rule, where run C's first round had left 10. The later rounds, which put
their diodes beside the gates, were not run on it.

Run D: make fallback with both, to the timing ECO's route
----------------------------------------------------------

``make fallback`` at commit 13a386a, in a clean checkout on 12 threads,
with the build folder of the release (base stages unchanged). Its edits and
global route repeated the trial x3 to the figure: 270 cells added, 746
swept cells reused in place (366 resized), 274 removed and 164 swept diodes
kept; 326 buffers at placement (setup at ss from -16.247 to +0.477 ns); on
the global route 1,338 slew pins and setup -0.292 ns, and after its repair
(150 buffers, 307 cells resized) 161 slew pins, setup +0.141 ns at ss and
hold +0.041 ns at ff; 0 overflow. The detailed route reached 0 violations
in 81 minutes.

The finish stage took 60 minutes. Its rounds put in 1,038, 47, 7 and 2
diodes. In the first round 924 of the 1,038 gave way to unused diodes
within 50 um (357 to their own net's old diode, 97 to swept ones, 470 to
another net's), and 2,168 unused diodes went back to their old nets; in
the later rounds 1 of 54 did. After the fourth round one net
(fallback_net450, the D input of lane 0's ``rw_rbsp_len[2]_reg``) was still
over the antenna rule, and the stage stopped without saving its database.
From commit 68244dc such nets are left to the timing ECO's route, which
begins with the antenna check and fails on any net over the rule at its
end; the rerun of the finish stage gave the same rounds and saved
routed/wme.odb. Its own extraction: setup -0.835 ns (TNS -1.042) at ss,
hold +0.033 ns at ff; 66 unused swept diodes went before fill.
``scripts/eco_count.py`` on that database: 1,959 instances (2.59%, bound
2,268), with 1,140 rewired and not counted.

The two setup paths below zero at ss both end at a lane clock gate's GATE
pin (lane 2 from ``u_selector.wr_pending_reg`` at -0.835 ns through a new
or4 and eight wire buffers, and lane 0 at -0.206 ns); the next worst, a base
path of lane 0's element decoder, had +0.057 ns. A clock gate's clock pin
sits near the root of the tree, 1.196 ns from the clock source at ss where
the selector's registers sit 4.621 ns from it, so paths into a gate's
enable have 3.4 ns less than register paths.

The timing ECO ran the base's flow/eco.tcl at 0.03 ns of setup and hold
margin (commit 45b204a). repair_design resized 212 cells and added 2, and
repair_timing resized 2 more: setup at ss from -0.835 to +0.057 ns on the
extracted wires, with no hold path under the margin. 39 long nets got a
slew buffer. In all 41 cells were added and 214 resized, 781 nets to route
again. Its incremental global route, at the default 50 congestion rounds
with overflow not allowed, was still running single-threaded after more
than ten minutes, taking non-default rules off clock nets (GRT-0273), as
run C's had for half an hour; it was stopped. With five
congestion rounds and overflow allowed (flow/fallback_eco_timing.tcl,
commit d0491f3) it ended in about a minute with congestion (GRT-0115).
The detailed route then ran its 64 passes and left 20 shorts; the first
antenna round put in 89 and 6 diodes (repair_antennas at the base ECO's
ratio margin of 10) and left 28 shorts. Every short is against lane 0's
context RAM on met1 or met2, on three nets: ``u_fetch.inflight[0]``,
net23721 and the slew buffer's net eco_slew_net3228090.

The cause is in the guides. On the edited database, 52 guides of 13 of the
781 nets lie on met1 to met3 wholly inside a macro (5 um in from its edge),
where the SRAM's obstruction covers met1 to met4; on the fallback's own
global route before its detailed route (eco/edit.odb) no net had one. The
slew buffer's net eco_slew_net3228090 has two pins 232 um apart, at
(768, 1636) and (1000, 1640) um, in the strip between lane 0's context RAM
(top edge at y = 1621.5 um) and the die's north edge, where the hub's
region also lies. Its guide leaves that strip, runs south on met4 to
y = 559 um, east between lane 1's and lane 2's context RAMs, north again on
met2 at x = 1,149 um, and crosses lane 0's context RAM on met1 at y = 1539 um: a path of about
3,200 um, which the detailed router cannot follow.

Three trials by hand in scratch folders, each the same repair and judged at
the global route by the same count of guides inside macros, left exactly
the same 52 guides on the same 13 nets: 20 congestion rounds in place of
5; the wires taken off all 1,336 signal nets with a pin in the channel east
of lane 0's context RAM (x 1,080 to 1,400 um), each marked for rerouting by
a load pin taken off and put back; and the same for all 6,164 signal nets
with a pin in the strip north of lane 0's RAMs (x 600 to 1,400 um, y 1,580
um to the edge). Every freed net had a guide afterwards, but whether the
global router routed it again or kept its old guide, and so still counted
it as usage, was not checked. More rounds therefore do not help, the
freeing trials do not settle whether the full reroute's wires are the
cause, and the cause is not found yet. The fallback's
full global route (fallback_global.tcl) sets the route stage's layer
adjustments and routes every net at once; the timing ECO's incremental
route does neither, and comparing the two routers' capacity in that strip
is the next step.

Run E: guides of their own across the RAMs, to a released database
-----------------------------------------------------------------

Three trials by hand on run D's routed database first, each the timing ECO
of commit d0491f3 on four threads in a scratch folder, judged by the same
count of guides inside a RAM:

- The incremental route made verbose: it routed 315 of the 781 nets again,
  with a demand of 16,324 of 1,780,544 resources (0.92%) and a total
  overflow of 931 (at most 2 on a tile edge). An overflow that size at that
  demand means that the tiles it crosses had no capacity left before these
  nets came, that is, the router counted the wires already in them.
- A full global route before the incremental route opens, with the
  fallback global stage's capacities: it routed 0 nets, since every net
  had wires, and left the same 52 guides.
- The RAMs' capacity taken away on met1 to met4 by region adjustments: the
  resources fell by only 100, and 69 guides on 15 nets lay inside a RAM.
  The tiles inside the RAM had no capacity to begin with; with every path
  through the strip over capacity as well, the router takes them as
  readily.

So the cause is the full reroute's packing: its detailed router filled the
strip north of lane 0's RAMs past the global router's capacities, and the
incremental route of the timing ECO has no room there. Commit 9ef1293
(flow/fallback_guides.tcl, called from flow/fallback_eco_timing.tcl) gives
each net without wires that has a guide on met1 to met3 a tile or more
inside a RAM a guide of its own: its pins' tiles on li1 and met1, and its
pins' bounding box grown by one tile on met1 to met4. On the same edits it
guided 13 nets so; three of them have pins on two sides of lane 0's
context RAM's north-west corner, and the router went round the corner.

``make fallback`` at commit 9ef1293, in the clean checkout on 7 threads,
resumed from run D's routed database at the timing ECO (a copy of the
stage on 8 threads in a scratch folder gave the same figures):

==========================================  ================================
Step                                        Result
==========================================  ================================
timing repair (0.03 ns margins)             as run D: 41 added, 214 resized,
                                            781 nets to route again
guides of their own                         13 nets
detailed route                              0 violations after 15 passes
                                            (28 min)
antenna round 1                             23 nets over the rule; 90
                                            diodes (repair_antennas at the
                                            base ECO's ratio margin of 10
                                            found 72); 0 violations after 22
                                            passes (42 min)
antenna round 2                             6 nets, 19 diodes, 0 violations
antenna round 3                             1 net, 3 diodes, 0 violations;
                                            antenna check clean
setup at ss (own extraction)                -0.654 ns, TNS -1.239 ns
hold at ff                                  +0.045 ns
slew, capacitance                           289 pins over the slew limit, 3
                                            drivers over their capacitance
proof                                       ABC proves the released netlist
                                            equal to the patched one at all
                                            29,064 endpoints
count (scripts/eco_count.py)                2,230 (2.95%): 1,068 added, 340
                                            removed, 822 resized, 0 moved;
                                            bound 2,268
==========================================  ================================

The stage streamed GDS and wrote the picture (runs/fallback.png) and the
[frozen] except list, committed as signoff/wme_fallback_except.toml at
commit 18cba6f. Excerpts are in runs/fallback-e-route.txt.

The reroute made the timing worse than the repair's estimate of +0.057 ns.
The 289 slew pins lie on 79 nets, of which 67 are among the 781 nets
that the timing ECO routed again; their pins' boxes are 100 to 514 um
across. The worst path, at -0.654 ns, is in lane 1's selector, from
``mark_value_reg`` to ``rw_ep_total[9]_reg``, and ends in an a21oi_2
driving 0.160 pF (the flop and an antenna diode) with a slew of 2.99 ns.
The next are lane 2's clock-gate enable (-0.328 ns), two of lane 2's
``rw_address`` flops (-0.136 and -0.089 ns) and one of lane 0's decoder
flops (-0.033 ns).

A second timing ECO round was tried by hand on this database (the same
stage scripts, scratch folder, six threads): its repair resized 63 cells
for 83 slew pins, resized 3 and swapped pins on 3 for setup (+0.056 ns
estimated), and buffered 27 long nets, 295 nets to route again. Before
any diode its count was 2,280 (3.01%), over the bound of 2,268, so it was
not routed. The 66 unused swept diodes that the finish stage removes count
as removed; kept in place on a net, they would count as rewired only,
which would leave room for such a round. That was not tried.

Not done
--------

- The fallback's release (run E) is not signed off: setup -0.654 ns at ss
  and 289 slew pins on its own extraction. Closing it needs another timing
  round within the count (38 instances left), for example by keeping the
  66 unused swept diodes on nets instead of removing them, and a route
  that does not detour the repaired nets through the packed strips round
  the selectors. Neither was tried.
- The gate-level bench and sign-off's equiv were not run on a fallback
  netlist by the project's own scripts. The proof is ABC's combinational
  check, register by register, with scan_en held low.
- Each diode round of the finish stage takes the wires off all 254 reset
  nets and routes them again (about 15 minutes a round on 12 threads).
