ECO on the routed database
==========================

The ECO stage repairs the routed database on extracted parasitics and routes
only what it changed. Its first runs, on the second build, never finished.
This record gives the causes found, the changes they led to, and the runs on
the third build, none of which is released.

Why the early runs stopped
--------------------------

Three runs on the second build's database stopped at the start of detailed
routing with DRT-1010 (a non-orthogonal wire) on 80 to 100 nets that the
edits had not touched, such as ``net4327``, a buffered reset net.

OpenRCX's extraction, which those runs made in the ECO session itself,
rewrites every net's wire in memory as one connected path with bends, and
the detailed router reads some such paths back as diagonal segments. The
wire decoder (odb's ``dbWireDecoder``, in a scratch script) counted 2,162,887
wire points on the routed database and 948,263 on such a run's edited one,
with the same wire length, and the path of ``net4328`` there held the bend
that DRT-1010 named. Extraction now runs in a session of its own
(eco_extract.tcl), and the edited database kept 2,122,353 points with no
diagonal segment.

The router then stopped with DRT-1231 (a pin without an access point) on a
register's RESET_B pin, a met1 pin of sdfrtp_1, once an attempt, on reset
nets that kept their wires. A detailed route of the unedited database in a
fresh session stopped on the first of these pins too. With that net's wires
taken off, the next attempt passed it. eco_route.tcl now takes the wires off
every reset net (157 on the second build, 212 on the third) and retries, up
to five times, on any net the router names.

The second build's run that finished routing split 84 clock nets for slew.
After 64 passes it still had 124 shorts, each between a rerouted clock net
and an SRAM or the lane clock root. The stage now leaves the clock tree as
built.

Runs on the third build
=======================

The route stage's extracted figures, as this stage reads them, matched
sign-off's within 2 ps (setup +0.066 ns at ss, hold +0.026 ns at ff):

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS 0.066 TNS 0.000, hold WNS 0.321 TNS 0.000 ns
   eco: routed   ff_n40C_1v95  setup WNS 4.833 TNS 0.000, hold WNS 0.026 TNS 0.000 ns

repair_design found 15 slew and 1 capacitance violations on the extracted
wires and resized one cell. Without an estimate for new wires (EST-0027) it
put in no buffer. So the stage now buffers each net with loads over the slew
limit at ss itself, with a buf_8 halfway between the driver and the slow
loads.

==========  ==========================================  ==================================================
Run         Edits                                       Result
==========  ==========================================  ==================================================
a           15 long nets buffered after the timing      router clean in 10 passes, then 6 after the
            repair; 81 cells added, resized or moved,   antenna round; extracted here: no slew or
            152 nets and 212 reset nets rerouted        capacitance pin over, setup +0.046 ns, hold
                                                        -0.005 ns at ff on one path. Sign-off (stopped
                                                        after 15 groups): 88 nets without parasitics,
                                                        hold -0.0045 ns, 1 SRAM output 0.12 fF over
clock       as a, and a clkbuf_8 at 13 clock nets'      9 shorts left after 64 passes, rebuffered SRAM
            slow registers                              input nets against the lane 2 slice RAM; dropped
b           buffering ahead of the timing repair,       9 violations after 60 passes when stopped (not
            5% capacitance margin; 16 cells changed     read); dropped
c           as a, with the antenna round inside an      the same routing passes as a; the stage's new
            incremental global route and a second       check then stopped it: the same 88 nets without
            hold repair (it found no violation)         wires
==========  ==========================================  ==================================================

The 88 open nets are short two-pin nets, such as ``_02449_`` (4.8 um on the
routed database), of cells that the stage's legalisation moved by a row or
two although every unchanged cell was locked (for example ``_85604_``,
o21ai_0, moved from y = 1743.52 to 1738.08 um). Their wires were taken off
with the other touched nets, they were marked for the incremental global
route like the 276 nets that did get routed, and the detailed router then
left them without wires and counted no violation. Why the cells moved, and
why the incremental global route gave these nets no guides, is not found. A
guess not yet tried is that nets within one global-routing tile get no guide
in incremental mode.

The guess was then checked on run c's edited database, in a session that
repeats eco_route.tcl up to the end of its incremental global route: of the
364 nets without wires, 88 were left without any guide, as many as run c
left unrouted, and the ten of them printed each had their pins within
about 12 um, one or two global-routing tiles of 6.9 um. Guides made by hand for them, over the tiles of their pins,
were tried next (patch not committed):

======================  =====================  ====================================
Guides by hand          First pass violations  End
======================  =====================  ====================================
none (run c)            6,286                  0 after 10 passes, 88 nets unrouted
li1, met1 and met2      8,828                  2 after 60 passes, stopped by hand
li1 only                13,831                 272 to 562 from pass 7 to 27, stopped
======================  =====================  ====================================

Both hand-guided runs gave the router far more to clear than run c and did
not converge, so the guides are not in the scripts.

A last run left out the general repair and the second hold repair, so that
no cell is resized and none moves: it put in the 15 long-net buffers alone
(15 cells, 30 nets to route again, 242 with the reset nets). The detailed
router ended its passes with 11 shorts, every one between net9685 or
net10688 and the lane 2 slice buffer's SRAM on met1 or met2, and the
antenna round's routing was still at 19 violations after 61 passes when it
was stopped.

So no ECO database is released: the release is the route stage's database
(``RELEASE_FROM`` now defaults to it), and runs a and c are held at
build/eco_try_a and build/eco. flow/eco.tcl and eco_route.tcl at the commit
of this record are run c's scripts.

Run a's hold miss at ff:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_selector.mark_index[2]_reg
   Endpoint:   u_hub.u_mark.g_lookup[2].index[2]_reg
     1.527   clock network delay (propagated)
     0.302   mark_index[2]_reg/Q (sdfrtp_4)
     0.070   load_slew6337/X (buf_8)
     0.075   _93033_/X (mux2_1)
     1.983   clock network delay at the capture register
    -0.005   slack (VIOLATED)

The hold repair ran before the buffering and passed every endpoint, so a
buffered net made this path faster. The clock variant's shorts suggest that
rebuffered SRAM input nets are hard for the router, whatever the buffer's
place. This is not proven.

Not done
--------

The register clock-pin slew at tt (25 pins, sign-off's clocks check) is not
repaired, since the clock variant did not route clean. Neither is the SRAM
data output that sign-off reads 0.1 fF over its limit, since this stage's
extraction reads it under.

The 88 unguided nets and a clean round
======================================

The guess above was tested first, in a session on the route stage's
database with an incremental global route open. The drivers of five two-pin
nets inside one global-routing tile were moved by one site within the tile,
two more such nets were left in place, and each net's wire was destroyed.
All seven kept their guide from the route stage, because guides are stored
in the database and neither the move nor ``odb::dbWire_destroy`` takes them
off. Three nets whose driver was moved into the next tile got new guides at
``global_route -end_incremental``. A move inside a tile does not by itself
leave a net without a guide.

Run c's eco.tcl was then repeated in a scratch copy that counted, after each
step, the unchanged cells that had moved and the nets without a guide. Both
stayed at zero through the general repair and the first ten slow-net
buffers. They rose at four of the six buffers of single-load nets, where
insert_buffer, after warning that it ignores ``-net`` (RSZ-0069), legalised
the whole design (75,084 cells):

.. code-block:: text

   probe 12:27:28 buffer10: moved 0 resized 1 nets without guides 0
   probe 12:28:09 buffer11: moved 46 resized 1 nets without guides 61
   probe 12:28:54 buffer13: moved 48 resized 1 nets without guides 62
   probe 12:29:46 buffer14: moved 56 resized 1 nets without guides 74
   probe 12:30:49 buffer15: moved 65 resized 1 nets without guides 88

These are run c's 65 moved cells and its 88 open nets. The script locked
unchanged cells only before its own detailed_placement, after these moves,
and the new incremental global route in eco_route.tcl's session gave the
nets no guide. How the legalisation drops the guides is not known.

The stage now takes the fillers out, notes every cell and net, and then
locks every placed cell before the first edit, with the conb_1 padding set.
Only the resized cells are set free for its detailed_placement, and every
locked cell is set back to PLACED after it. The fillers must go first: a run
that locked them too stopped with DPL-0036 on all 11 new buffers. eco.tcl
now ends the incremental global route in the session that made the edits,
and stops before writing edit.odb if a net without wires has no guide.
eco_route.tcl no longer starts a global route of its own. The reset nets and
the nets named in earlier attempts keep their guides when their wires are
taken off. The antenna rounds lock every cell around repair_antennas, run
while check_antennas finds a violation (three rounds at most), and the stage
now stops on any marker in the router's last report and on any net that
breaks the antenna rule.

A clean round
-------------

The round ran on the third build's route stage database with the SPEF files
that eco_extract.tcl had written for run c from the same database. eco.tcl
and eco_route.tcl were run with the Makefile's commands at 4 threads, into
a folder of their own, not through make. The edits are the stage's own
repairs:

.. code-block:: text

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0098] No setup violations found
   eco: 15 long signal nets buffered for slew
   eco: after the repair 15 cells added, 1 resized, 0 moved, 0 removed
   eco: 16 cells added, resized or moved after legalisation, 31 nets to route again
   eco: each of the 31 nets without wires has a guide

The resized cell is ``gain4198`` (buf_8 to buf_12), which the legalisation
moved by 6.9 um. The second hold repair found nothing. The antenna round put
in 5 diodes. With the 212 reset nets, 243 nets were routed again.

=====  ==========================  =========================
Pass   Violations, detailed route  Violations, antenna round
=====  ==========================  =========================
0      5,133                       311
1      1,052                       38
2      809                         29
3      117                         0
4      26
5      11
6      11
7      0
=====  ==========================  =========================

.. code-block:: text

   eco: detailed route done
   eco: antenna round 1 routed
   eco: no violation left by the detailed router
   eco: every net with two pins or more has wires
   [INFO ANT-0002] Found 0 net violations.
   eco: antenna check clean

eco.tcl took 5 min 5 s. eco_route.tcl took 37 min 23 s: the detailed route
6 min 36 s of pin access and 11 min 30 s of passes, the antenna round 7 min
45 s and 5 min 1 s, and the rest fill, writing and extraction. The pin
access is redone in full for each detailed_route, however small the change.

Worst slack in ns from the stage's own reports, on the extraction before
the edits and on its extraction after routing (TNS 0 throughout):

=============  ============  ===========  ===========  ==========
Corner         Setup before  Setup after  Hold before  Hold after
=============  ============  ===========  ===========  ==========
ss_100C_1v60   0.066         0.060        0.321        0.313
ff_n40C_1v95   4.833         4.827        0.026        0.023
tt_025C_1v80   4.288         4.278        0.120        0.116
=============  ============  ===========  ===========  ==========

The electrical report listed 68 pins over the slew limit before the round,
and no slew, capacitance or fanout violation after it. The GDS was streamed
from the new DEF with stream.py.

The stage's checks were each run on a bad input, by cutting their lines from
the scripts into a scratch session. The open-net check, on this round's
database with the wire of ``_02449_`` destroyed in memory, stopped with
``eco: 1 nets without wires after routing, for example _02449_``, and passed
on the database as written. The guide check stopped on run c's edit.odb with
``eco: 88 of 152 nets without wires have no guide``, and passed on this
round's. The marker check stopped on the clock variant's report with ``eco: 9
violations left by the detailed router``.

Not checked
-----------

Sign-off (its own extraction and timing, DRC and LVS) was not run on this
database, so hold at ff, at +0.023 ns here, is not confirmed where sign-off
read run a at -0.0045 ns. eco_extract.tcl was not run again (only its
comments changed), and the whole stage was not run through make. Five of the
slow-net buffers were asked for at a point inside an SRAM, and legalisation
put them at the macro's edge, up to 238 um away (net10688: asked at (1749,
200) um, placed at (1749, 438) um). The antenna stop has not been seen to
fail. Whether the reset nets still need their wires taken off was not
tested. No functional change has been placed and routed by the stage yet.
