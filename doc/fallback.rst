Fallback revision
=================

The fallback revision of Cambrils-WME keeps the mark working when a variant
is damaged in transit. When the half that the session mark selects has a
continuity gap, the lane splices the other half for that segment and sets a
sticky fallback flag that you read on the ring. Everything else is the base
design, as the Cambrils-WME specification and the Cambrils-WME interface
describe it. In this revision the ID register reads 1 in its revision field.

The revision changes two modules. In ``wme_selector`` the selection term
turns to the other half, and in ``wme_regs`` the flag, which the base
revision holds at 0, is set by the selector's fallback event. The change is
kept as a patch so that the base sources, and the base database built from
them, stay as they are.

Selection
---------

The gap flags are those of the base revision. A half has a gap when a packet
inside the variant was lost, or when the continuity counter in the splice
fields differs from that of the last packet stored for the half. A half
that lost its last packet, or all of its packets, therefore has a gap.

When the selected half has a gap, the selector turns to the other half. It
waits for that half's decoder results under the same deadline as the base
revision (byte 0 of the second SPLICE packet). If the other half is valid,
complete, supported and without a gap, the selector splices it and sets the
lane's fallback flag in the cycle of the decision. Otherwise the segment is
dropped and the flag is left as it was. The fallback applies only to gaps, so
a selected half that is unsupported, too long or incomplete without a gap is
dropped as in the base revision.

======================  ===========================  ========================  ========
Selected half           Other half                   Segment                   Flag
======================  ===========================  ========================  ========
Usable, no gap          Anything                     Selected half spliced     Kept
Gap                     Usable, no gap               Other half spliced        Set
Gap                     Gap                          Dropped                   Kept
Gap                     Invalid, incomplete, absent  Dropped                   Kept
Gap                     Results missing at byte 0    Dropped, counted late     Kept
                        of the second SPLICE packet
No gap, but unusable    Anything                     Dropped                   Kept
======================  ===========================  ========================  ========

A segment that falls back counts as spliced in SEGMENTS. STATUS bit 1 gives
the half that was used, or the half that the mark selected when the segment
was dropped, and bits 5 and 6 give both gap flags, so you can tell a fallback
from an ordinary splice in the STATUS of its segment.

Gaps found after the selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selection is taken once in each segment, from the gap flags as they stand
when the splice fields have been read. A lost last packet of a variant is
found at that point, through the counter in the splice fields, and counts for
its own segment. A gap that shows later changes neither the selection nor the
flag:

- A SPLICE packet lost in the run is counted as a continuity gap in ERRORS0,
  and the slice goes on in the packets that remain. When the run is then too
  short, the slice is cut and counted as truncated.
- A gap on A or B after the first SPLICE packet belongs to the next segment.
  A gap seen at the first packet of a variant's PES belongs to the segment
  before, whose selection is already taken, so it is only counted.

Fallback flag
-------------

========  ===  ======  =====  ==============================================================
Register  Bit  Access  Reset  Contents
========  ===  ======  =====  ==============================================================
STATUS    0    RO/W1C  0      A segment of this lane used the other half since the flag was
                              last cleared
========  ===  ======  =====  ==============================================================

A write to STATUS with bit 0 set clears the flag, and a write with bit 0
clear leaves it. The rest of STATUS is read-only.

======================================  ==========================================================
Requests                                Outcome
======================================  ==========================================================
A clear and a fallback in the same      The set wins and the flag stays 1. A clear one cycle after
cycle                                   the set clears it
A read and a fallback in the same       The read returns the flag as it was before the set, and
cycle                                   the next read returns 1
======================================  ==========================================================

The set wins because the flag reports that the mark was not honoured, and a
clear meant for an earlier fallback must not hide a new one. A fallback that
comes between your read of STATUS and your clear is still cleared with it,
because the clear cannot tell the two apart. Read STATUS again after a clear
if you need to see every fallback.

Resets
------

=================  =========================================================================
Reset              Fallback flag
=================  =========================================================================
rst_n alone        Cleared with the other main-domain registers. The first read after the
                   main domain is up returns 0. A segment whose selection was under way is
                   lost with the lane state and sets nothing
ring_rst_n alone   Kept. The lanes go on selecting while the ring is in reset, and the
                   first read after the ring reset returns the flag
Both               Cleared
=================  =========================================================================

Verification
------------

The reference model already takes the revision as an argument and follows
the rules above. You write the fallback cases with the patched generator,
which puts them in ``tests/cases/fallback`` and decodes them back:

===========  ==========  =================================================================
Case         Lanes       What the lanes carry
===========  ==========  =================================================================
gaps         0 to 2      The selected half loses its first, middle or last packet, and
                         the lane falls back
gaps         3 and 4     Only the other half loses a packet, and the selected half is
                         spliced
violations   3           PID_B names no packet of the stream, so a selected B is never
                         seen, its counter differs, and the lane falls back to A
fallback     0 and 3     Fourteen segments whose selected half loses its last packet, for
                         the flag probes below
fallback     1 and 4     Gaps in both halves, a gap in the other half only, a SPLICE
                         packet lost after the selection, an unsupported selected half,
                         and a selected gap beside an unsupported other half. The flag
                         stays 0
fallback     2           A selected half lost whole, and a gap in interleaved halves
===========  ==========  =================================================================

The bench plays as many lanes of a case as the block has, three at present,
so lanes 3 and 4 serve a larger block. The bench runs of the fallback
revision are the base runs with
``+revision=1``, and the runs of a case that has a fallback version read it
from ``tests/cases/fallback``. The ``gaps`` run then goes on with the flags
that the gaps case left set:

#. A ring reset alone in mid-traffic, with every register read back from the
   first cycle after the reset ends. The flags must still be set.
#. Writes of 0 and of 1 to the flag of two lanes.
#. A main reset alone in mid-traffic, after which every flag reads 0.
#. The fallback case with the flag probes on lane 0.

A probe holds lane 0 before a SPLICE run, clears the flag, and sends a
read or a clear of STATUS at a fixed phase of the ring clock. The bench
locks the ring clock to ``clk`` for this, four ring cycles to fifteen clk
cycles, so that a ring access reaches the registers in a known clk cycle. The
run is let go 0 to 127 clk cycles after that phase, and each cycle of delay
moves the fallback by one cycle against the access. A read is taken at its
address byte and a write after its last byte, so a read probe starts four
ring cycles after a clear probe would. Read probes find by bisection the delay
at which the read no longer sees the flag, where the set falls in the cycle
of the access. Clear probes released one cycle earlier, at that delay and
one cycle later must leave the flag at 0, 1 and 1.

The bench on the patched sources passed every run (``signoff run
signoff/wme_fallback.toml --only lock,design,bench``). The probes found the
set in the cycle of the access at a delay of 39 cycles. The same ``gaps`` run
failed on a copy whose clear wins, at the clear in the cycle of the set, and
on the base RTL. Coverage, mutants, gate-level simulation and every layout
check have not been run on this revision, since no netlist or ECO database
exists yet.

Building the revision
---------------------

The patch and its rules are in ``eco/``. With ``eco/fallback.mk`` included in
the Makefile, ``make fallback-src`` copies ``rtl/``, ``tb/`` and ``model/``
to ``build/fallback/src`` (``FALLBACK_DIR`` sets the folder), applies
``eco/fallback.patch`` without fuzz, and writes the design file that the
sign-off configuration reads. A patch that does not apply stops the build
with the hunks that failed. ``make fallback-cases`` writes and checks the
fallback cases. The sign-off configuration ``signoff/wme_fallback.toml``
includes the same locked limits as the base, reads the design file through
its ``fallback`` variable, and takes the ECO's netlist, database and GDS from
the same folder.

The ECO works on the released base database with the clock tree frozen. New
flops join existing clock leaves and scan chains, and at most 3% of the
base's instances may be added, removed, resized or moved.
``scripts/eco_count.py`` counts them against the base database and fails
above that share. It leaves fillers and taps out of both sides, because the
ECO takes fillers out and puts them back around each edit and taps never
change, while diodes, buffers and macros count. The third build's routed
database holds 75,079 such instances, which allows 2,252.

The ECO keeps the base's placement, masters and clock tree. A cell that
the change leaves without a load is swept, unless a new cell is to go near
it: a swept cell of the new cell's function within 100 um takes the new
cell's pins where it stands, resized to the new cell's drive where that is
no wider (``eco/cones.py --reuse-radius``), and is neither added, removed
nor moved. Then a swept cell of any function that is at least as wide,
within 200 um, takes a new cell that is still unpaired, with the new cell's
master, and counts as resized (``--reuse-any-radius``). The other new cells
are spread over the nearest rows that have room and legalised with every
other cell locked. The cones come from the patched synthesis netlist, which
is neither sized nor buffered, so ``repair_design`` then works on placement
estimates on the nets that touch a new or reused cell, with every other
signal net and every clock net held dont_touch; a base cell that drives
such a net may be resized. Its buffers are spread and legalised in the same
way. A swept diode is not removed but stays in place without a net, as a
spare for the antenna repair. Every net is then routed again, globally and in detail,
since a route of the touched nets alone overflowed round the selectors.
Nets over the antenna rule get jumpers on their global routes, which add no
instance, and diodes after the detailed route, which count. After the
global route, ``repair_design`` works once more on the edited nets, on
global-route parasitics, and ``repair_timing`` on every net, for hold and
then setup at small margins (0.05 and 0.1 ns); a base cell that it resizes
counts against the bound. The whole design is then routed globally again.
A new flop that stands more than 150 um from the driver of the clock leaf
it joins is first moved toward that driver. Before the
first antenna round every diode of the base leaves its net, with its wires
kept, so that the repair sees what the new routes need. In each round but
the last, a new diode within 50 um of an unused diode gives way to it:
first to one of its own net's old diodes, which then stands as in the
base, then to a swept diode, then to another net's, whose old net is
routed again. Such a diode counts as rewired only. After the first round
the unused diodes go back to their old nets, and the swept ones still
unused go before fill. A net still over the antenna rule after the fourth
round is left to the timing ECO's route, which begins with the antenna
check and fails on any net over the rule at its end.
The base's timing ECO stage then repairs the routed revision, aiming at
0.03 ns of setup and of hold slack in place of the base's 0.1 and 0.06 ns.
The fallback is the last revision, and each base cell that the repair
resizes counts against the 3% bound: run C's timing repair at the base's
margins resized about 280 unchanged base cells on paths that the reroute
had taken under 0.1 ns. Its closing incremental global route is held to
five congestion rounds with overflow allowed (flow/fallback_eco_timing.tcl).
The full reroute leaves the strips round the selectors packed past the
global router's capacities, so that route finds no room there and guides
some nets across a RAM, where the detailed router cannot follow. Each net
with a guide on met1 to met3 a tile or more inside a RAM gets a guide of
its pins' bounding box, grown by one tile, on met1 to met4 instead
(flow/fallback_guides.tcl). The detailed route that follows fails on any
violation it leaves. Wires, diodes and fill therefore differ from the base everywhere,
while placement differs by the added and removed cells and by base cells
that the edits resized and legalisation placed elsewhere (326 in run E).

The ``[frozen]`` table starts at the released base database and keeps ports,
clock tree, placement, pins, pin order and outline. The ECO stage writes its
except list with ``scripts/eco_count.py --eco DATABASE --except FILE``: the
base cells that the ECO removed or placed elsewhere, and the new cells on a
clock net, which are new sinks of the frozen tree. Added cells elsewhere
and cells resized in place change nothing that the table keeps, and
sign-off fails on a listed name that matches no change. Diodes are left
out, since sign-off's placement comparison did not count them on the first
released fallback (run E). The 3% bound still counts every added, removed,
resized and moved instance.
