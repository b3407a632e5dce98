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
