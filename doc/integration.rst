Integration notes
=================

``wme`` is the watermark splicer of the descrambler chip. You place it as one
hard block with three lanes and six SRAM macros, feed its power straps from
the chip's core ring, and time it with the timing models of its hand-off.
The ports and registers are specified in the interface description and the
behaviour in the specification.

The release is the base revision after its two ECO rounds and its clock
ECO (run eco-clock), of the RTL of commit a93ed79: setup +0.119 ns at ss,
hold +0.062 ns at ff, 134.98 mW on the workload at tt, and 0.368% IR drop
on VPWR and 0.357% on VGND. Sign-off on it reads SIGNOFF PASS. Its hand-off
views, scan shift check and idle-power check were run on it. That RTL lacks
three later mends (the PID of an inserted packet, the slot after a cut slice
and the decoder's loop engine), which have no layout yet, so the views of a
release with them will differ in cells and timing but not in outline, pins
or power grid. A figure
below that names the third build has not been measured again; the
outline, pins and power grid are the same.

Outline and layers
------------------

The die is 2676.48 um wide and 1784.32 um high, fixed at RTL freeze. Signals
are routed on met1 to met4. The abstract blocks every layer from li1 to met5
over the block, and chip wiring must not cross it.

The power grid of the block has met4 straps upright and met5 straps across
the whole width, VPWR and VGND in turn. Each met5 strap is a pin at both the
west and the east edge. The chip's core ring must meet each strap at both ends,
because sign-off took those points as the block's power sources.

Pins
----

Each lane is a horizontal band of the core, lane 0 at the north. Its TS
input pins and the inputs of its two scan chains are on the west edge in its
band, and its TS output pins and scan outputs on the east edge in the same
band. The clock, the resets, the mark link, the ring, ``scan_en`` and the
two hub chains are at the middle of the north edge, above the hub. The
south edge has no pins. Positions are pin centres in the abstract of the
third build's hand-off.

=====  =====  ====  ===============================================  ================
Edge   Layer  Lane  Pins                                             Position (um)
=====  =====  ====  ===============================================  ================
North  met2         ``clk``                                          x 1338.4
North  met2         ``rst_n``, ``ring_clk``, ``ring_rst_n``,         x 1269 to 1428
                    ``scan_en``, ``mark_*``, ``ring_*``,
                    ``scan_in[7:6]``, ``scan_out[7:6]``
West   met3   0     ``ts_in_*`` of lane 0, ``scan_in[1:0]``          y 1638 to 1763
West   met3   1     ``ts_in_*`` of lane 1, ``scan_in[3:2]``          y 1071 to 1179
West   met3   2     ``ts_in_*`` of lane 2, ``scan_in[5:4]``          y 529 to 553
East   met3   0     ``ts_out_*`` of lane 0, ``scan_out[1:0]``        y 1638 to 1663
East   met3   1     ``ts_out_*`` of lane 1, ``scan_out[3:2]``        y 1071 to 1096
East   met3   2     ``ts_out_*`` of lane 2, ``scan_out[5:4]``        y 529 to 553
=====  =====  ====  ===============================================  ================

Lane n has bits 8n+7 to 8n of the TS data buses and bit n of the other TS
signals, the ready signals included.

The descrambler must keep ``ts_in_valid`` high from byte 0 of a packet until
byte 2 is accepted. A lane lowers ``ts_in_ready`` only while the recording
DMA stalls its output, so it takes one byte a cycle, 600 Mbit/s at 75 MHz,
on every stream. Each byte leaves 149 cycles after it was accepted, about
2 us at 75 MHz.

Clocks and resets
-----------------

=============  ===================  =======================================================
Clock          Functional mode      Notes
=============  ===================  =======================================================
``clk``        75 MHz at most       Runs the lanes, the hub's registers and mark, and all
                                    SRAMs. Each lane's tree is gated at its root. It must
                                    be faster than ``ring_clk`` for the ring's frame
                                    spacing to hold
``ring_clk``   20 MHz at most       Runs only the ring node, with no phase relation to
                                    ``clk``
=============  ===================  =======================================================

Both clocks run at 20 MHz in the shift mode. The block makes no clock of
its own. Sign-off drove both clock pins from a sky130_fd_sc_hd__clkbuf_4 and
every other input from a sky130_fd_sc_hd__buf_2, and loaded the TS outputs
with 10 fF and the mark, ring and scan outputs with 20 fF. Drive the block
at least as strongly as sign-off did, because the timing models give each
input arc as a single value and not as a table of the edge rate at the pin.

Each reset may be asserted at any time, alone or with the other. It acts at
once and is released inside the block through a synchronizer in its own
domain. No port accepts a transfer while the logic behind it is in reset.
The interface description gives the exact release cycles and outputs
(section Resets). At the chip level a reset of one domain alone does this:

=================  ==========================================================================
Reset              What you see
=================  ==========================================================================
``rst_n`` alone    The configuration, the mark, the counters and all lane state are cleared, and
                   ``ts_in_ready``, ``ts_out_valid`` and ``mark_ready`` are low while it is
                   asserted. The ring keeps running through the block. Writes to the block
                   are dropped and its reads answer not ready. After the release the lanes
                   must be configured again, and the key ladder must send the mark again,
                   because all mark bits read 0 until the first mark arrives
``ring_rst_n``     Only the frame logic of the ring node is cleared. Traffic, configuration and
alone              the mark are untouched. While the reset is asserted the block drives no frame
                   on ``ring_out_*``, and the nodes after it on the ring see no frames either
=================  ==========================================================================

While ``scan_en`` is high the reset synchronizers are bypassed. The tester
then drives both resets directly and must hold them high while it shifts.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring, with node
id 01. It forwards each byte one ``ring_clk`` cycle after it arrives, which adds
one cycle to the ring. Frames addressed to it must start at least 12
``ring_clk`` cycles apart, which holds while ``clk`` is faster than
``ring_clk`` (above 20 MHz with ``ring_clk`` at 20 MHz). The first frame
after a main reset must start more than 18 ``clk`` cycles plus one
``ring_clk`` cycle after ``rst_n`` rises, which 10 ``ring_clk`` cycles cover
with ``clk`` above 40 MHz. A frame sent earlier is forwarded and not acted
on. Reads are posted, so the word of a read comes back in the
next read frame addressed to the block.

To start a lane, write its four PIDs and then set bit 0 of its CTRL
register.

Port timing
-----------

The block was closed against these outside delays, counted from the mean
clock arrival at its registers. All inputs have a minimum delay of 0 ns.
The timing models already express the block's side of these paths at its
pins.

===============================  ============  ============  ===========
Interface                        Clock         Functional    Shift
===============================  ============  ============  ===========
``ts_in_*``                      ``clk``       4.7 ns        20 ns
``ts_out_*``                     ``clk``       6.0 ns        20 ns
``mark_*``                       ``clk``       6.7 ns        20 ns
``ring_*``                       ``ring_clk``  20 ns         20 ns
Scan chains 0 to 6               ``clk``       6.7 ns        20 ns
Scan chain 7                     ``ring_clk``  6.7 ns        20 ns
===============================  ============  ============  ===========

The resets are bounded by one ``clk`` period (13.333 ns) from the pin, with
hold not checked, because they assert asynchronously and their release is
timed by the synchronizers.

Scan chains
-----------

All flops of the block are on eight scan chains, and each chain has a single
clock, so no chain needs a lockup latch. In the shift mode you hold
``scan_en`` at 1 and both resets high, and run both clocks at 20 MHz. The
lane clock gates are then open. In the functional mode ``scan_en`` must be
0.

=====  ============  ============  ============  =====
Chain  Clock         ``scan_in``   ``scan_out``  Flops
=====  ============  ============  ============  =====
0      ``clk``       west          east          3,452
1      ``clk``       west          east          3,452
2      ``clk``       west          east          3,452
3      ``clk``       west          east          3,452
4      ``clk``       west          east          3,452
5      ``clk``       west          east          3,452
6      ``clk``       north         north         526
7      ``ring_clk``  north         north         130
=====  ============  ============  ============  =====

Chains 2n and 2n+1 hold lane n, chain 6 the hub's ``clk`` flops and chain 7
the ring node. The lengths come from the stitch stage of the release's
build. The project's scan shift check passed all eight chains at these
lengths on the released netlist (``make check-scan``, run eco-clock), shifting
the ``ring_clk`` chain with ``ring_clk`` alone and then the ``clk`` chains
with ``clk`` alone. It covers shift only. No capture cycle and no test
patterns have been run. Because ``scan_en`` is held by case analysis in both
modes, its delay to the flops is not in the timing models, and its change
between shift and capture is left to the test timing of the chip.

Timing views
------------

``make handoff`` writes the views of the released database into
``build/handoff`` and reads each one back before the stage ends. The run
record Hand-off views gives what that check holds and how it was run on the
third build and on the releases (runs eco-margin, eco-mends2, eco-fifo and eco-clock, 11 of 11 views each).

==========================  ====================================================================
File                        Contents
==========================  ====================================================================
``wme.gds``                 The released layout
``wme.lef``                 Abstract with the pins above, the supply straps and the blockage of
                            every layer
``wme.v``                   Routed netlist, with the clock tree, buffers, taps and fill
``wme_CORNER.lib``          Timing model of the functional mode at ss_100C_1v60, tt_025C_1v80 or
                            ff_n40C_1v95
``wme_CORNER.spef``         Parasitics extracted with OpenRCX and the kit's max, nom or min
                            rules, for flat timing with ``wme.v``
``wme_func.sdc``,           The block's own constraints of each mode as read, for flat timing
``wme_shift.sdc``           with ``wme.v`` and the SPEF
==========================  ====================================================================

Each model was written in an OpenROAD session of its own, with only that
corner's library loaded. The models hold the clock insertion delay of both clock pins as clock tree
paths, setup and hold of each data input against its clock, and clock to output
of each output against its load. The resets have a setup arc only, and
``scan_en`` has none. The models and both SDC files were written from
constraints without input driving cells, and your chip-level timing adds
your drivers. The port delays in the SDC files refer to a register clock
pin inside the block and hold only with the netlist.

OpenSTA has read the models, and each SDC with the netlist, but nothing has
been read back into a chip-level timing run, there is no model of the
shift mode, and the abstract has not been compared with the GDS.

Power
-----

=========================================  ================================  ============
Figure                                     Value                             Run
=========================================  ================================  ============
Workload, whole block, tt                  134.98 mW, SRAMs at 5 mW each     Sign-off
                                           when active (estimate)
Standard cells, all lanes at full load     116.62 mW                         Idle check
Standard cells, lanes idle                 8.24 mW, 7.1% of full load        Idle check
                                           (limit 15%)
SRAMs, lanes idle                          0.08 mW (estimate)                Idle check
Static IR drop, worst rail                 0.37% of the supply               Sign-off
=========================================  ================================  ============

Both runs are on the release (run eco-clock, commit a93ed79). Sign-off is
its sign-off of record, and the idle check is ``make check-idle-power``. All
figures are at tt_025C_1v80. The SRAM figures are estimates, because their
Liberty is for the typical corner only and sign-off takes 5 mW for each
active SRAM. The workload figure is the mean over the workload run of the
bench. The full-load run of the idle check offers every lane a byte in each
cycle, and its idle run leaves the lanes without traffic while the ring
clock runs. An idle lane stops its gated clock tree, and what is left is the
free-running part of the ``clk`` tree, the registers on it and leakage.

The IR-drop limit of 3% per rail is shared with the levels above the block,
because their drops add. The block's drop was taken with ideal supplies at
the west and east ends of its met5 straps. The grid, ring and package of
the chip must hold their drop to those points within the rest of the 3%.

Revisions
---------

Two revisions of ``wme`` are delivered. They have the same ports, pins,
outline and register map, and software tells them apart by the revision
field of the ID register (interface description, section Registers).

=============================  ===================================  =====================================
Item                           Base revision                        Fallback revision
=============================  ===================================  =====================================
Continuity gap in the          The segment is dropped and counted   The other variant is spliced when it
selected variant's PID         as dropped                           arrived valid, complete, supported and
                                                                    without a gap, and the lane's fallback
                                                                    flag is set
Lane STATUS bit 0              Reads 0                              Sticky fallback flag. Write 1 to the
                                                                    bit to clear it
Build                          The flow from the RTL                An ECO on the routed database of the
                                                                    base revision
Figures on this page           Run eco-clock                        Run E, where the text names it
=============================  ===================================  =====================================

The ECO changes the selection term that steers the slice buffer's writes and
release, about 100 gates and a few flops across the lanes. The clock tree is
frozen, and at most 3% of the instances are added or moved. New flops join
existing clock leaves and scan chains, so the chains of the fallback
revision can be a few flops longer than the table above. Its hand-off views
come from the database of the ECO through the same stage.

The fallback's last release (run E) is of the RTL before the mends, so it
does not match the base release above; the fallback of this RTL has not
been laid out yet. Run E is **not signed off**, and its views carry
its misses: setup -0.655 ns at ss on 5 endpoints inside the lanes (no
port path among them), 279 pins over the slew limit at ss, and 21
register clock pins over 150 ps at tt. Its other figures: hold +0.043 ns
at ff, port registers within 0.396 ns of the mean at ss, 89.08 mW at the
workload at tt, idle power 11.3% of full load (7.84 of 69.19 mW), static IR
drop 0.283% on VPWR and 0.272% on VGND, and 8 scan chains with 12,086
flops in all (three more than the base that it was built on). The README's targets table gives
the run and commit of each.
