Cambrils-WME specification
==========================

Cambrils-WME is the A/B watermark splicer of a set-top descrambler chip. Each
of its lanes takes one clear MPEG-2 transport stream that carries an H.264
program, keeps the A or the B version of every watermark segment, rewrites
that slice so that it fits its place in the main video, and passes the spliced
stream on to the recording DMA. A small hub holds the 128-bit session mark
and the register ring node. The block is built in sky130 with the
sky130_fd_sc_hd library and runs at 75 MHz.

The block is built with three lanes, the count whose synthesized size
(about 60,000 cells) comes nearest the planned 37,000; four lanes gave about
79,000. The ports, registers, ring frames and the behaviour at each reset are
given in the interface description. This document describes what happens inside a
lane and why, and derives the main sizes and margins.

Names and sizes
---------------

=========================  ====================================================
Item                       Value
=========================  ====================================================
Top module                 ``wme``, parameter ``LANES`` (3 to 5, default 3)
Main clock and reset       ``clk`` (13.333 ns), ``rst_n`` (active low)
Ring clock and reset       ``ring_clk`` (50 ns), ``ring_rst_n`` (active low)
Modes                      ``func`` (scan_en at 0), ``shift`` (scan_en at 1)
Lane rate                  one byte per ``clk`` cycle, 600 Mbit/s
Lane latency               8 cycles from acceptance to output
Slice buffer               one 512x32 SRAM a lane
Context RAM                one 256x32 SRAM a lane
Decoder FIFO               128 entries
=========================  ====================================================

Lane operation
--------------

A lane is a pipeline of six units behind a small ingress stage. Bytes enter
from the west on the ``ts_in_`` port, flow through the units in order and
leave to the east on the ``ts_out_`` port.

================  =====================  =================================================
Unit              Module                 Job
================  =====================  =================================================
Ingress           ``wme_ingress``        Pin registers, two-entry skid buffer, lane activity
TS parser         ``wme_ts_parser``      Packet framing, PID class, adaptation field, PES
                                         header, continuity check
NAL parser        ``wme_nal_parser``     Start codes, emulation-prevention removal, element
                                         decoder for SPS, PPS and slice headers
Selector          ``wme_selector``       Stores both variants, reads the SPLICE fields and
                                         the mark bit, selects the half
Slice buffer      ``wme_slice_buffer``   512x32 SRAM shared by writes and reads
Header rewriter   ``wme_rewriter``       New first_mb_in_slice, new alignment bits,
                                         emulation-prevention insertion, output length
Repacketizer      ``wme_repacketizer``   Drops, fills and renumbers packets, two-entry
                                         output skid buffer
Context           ``wme_context``        256x32 SRAM port shared by the two parsers
================  =====================  =================================================

Byte path and latency
~~~~~~~~~~~~~~~~~~~~~

The byte path never waits for the decoder or for the buffer. Each lane
accepts one byte in every cycle in which ``ts_in_valid`` and ``ts_in_ready``
are both high. A byte that is passed on, or whose output slot is filled with
slice data, is presented on ``ts_out_data`` exactly 8 cycles after it was
accepted, as long as ``ts_out_ready`` has stayed high. Idle input cycles move
through the pipeline as empty slots, so a packet always leaves completely
even when the input stops after its last byte.

The three header bytes of a packet must arrive without input gaps between
them: once byte 0 is accepted, ``ts_in_valid`` stays high until byte 2 has
been accepted. The lane classes a packet by its PID before byte 0 leaves, and
with a fixed latency there is no room to wait for a late byte 2. A packet that
breaks this rule is passed on as OTHER and counted as a sync error.

The lane core between the two skid buffers advances in every cycle in which
its run signal is high. The run signal is a register that is high while the
output skid buffer has at least one free entry after the current cycle. When
``ts_out_ready`` falls, the output skid buffer fills, run falls one cycle
later, and every register of the lane core holds its value. The ingress skid
buffer then fills and ``ts_in_ready`` falls. No byte is lost or repeated.
SRAM read data and the hub's mark answer are captured into hold registers on
the cycle they arrive, whatever the run signal is, so a stall never loses
them.

Skid buffers
~~~~~~~~~~~~

Both skid buffers hold up to two bytes and have registered ready signals.
For the ingress buffer with ``n`` bytes held, a push when ``ts_in_valid`` and
``ts_in_ready`` are high, and a pop when a byte is held and run is high, the
next count is ``n + push - pop`` and ``ts_in_ready`` in the next cycle is high
exactly when that count is below 2. A byte pushed in cycle ``c`` can be popped
in cycle ``c + 1`` at the earliest. The output buffer follows the same rule,
with the lane core as its source and ``ts_out_ready`` as its sink, and its
first entry drives the ``ts_out_`` pins directly.

Lane clock gate
~~~~~~~~~~~~~~~

Each lane has one clock gate at the root of its clock tree. Its enable is the
OR of the ingress entry valid bits and the busy outputs of the units, all of
which come from registers. A unit is busy while it holds a byte, an
outstanding SRAM access, an unfinished element, a slice being rewritten or an
event that the hub has not taken yet. Variants that wait in the slice buffer
and stored parameter sets do not count as activity, so a lane without
traffic stops its clock within a few cycles. The ingress registers run on the
free-running clock, so the first byte after an idle period is never lost.

Packet classification
---------------------

The TS parser runs three cycles behind the ingress, so that every byte of a
packet carries the packet's class, including bytes 0 to 2. A packet starts
at a byte with ``ts_in_start`` high. Its PID is compared with the lane's four
PID registers when byte 2 arrives, and the packet is classed as MAIN, A, B,
SPLICE or OTHER. While the lane's splice enable bit is low, every packet is
OTHER. The PID registers and the enable bit are sampled once for each packet
at byte 2, so a change over the ring takes effect from the next packet.

The adaptation field control of byte 3 decides where the payload starts. A
packet with a payload (control 01 or 11) must have the continuity counter of
the previous packet of its class plus one, modulo 16. A packet that breaks
this rule is marked with a continuity gap. The first packet of a class after
reset, or after its PID register has been written, sets the counter without
a gap.

Per-PID context
~~~~~~~~~~~~~~~

The continuity counter and the PES parsing state of each class (MAIN, A, B,
SPLICE) are held in two words of the context RAM. In the four run cycles after byte 2
of a packet is taken from the ingress, the TS parser reads the two words of
the packet's class and writes back the two words of the class before it.
These four port cycles are reserved, so the parser never waits for the port.
Back-to-back packets of one class keep their context in registers. Word 0
holds the PID that the context belongs to, so a context saved under another
PID value is taken as fresh, and every class starts fresh after reset. Only
packets with a payload are checked and update the counter.

PES headers
~~~~~~~~~~~

On MAIN, A and B, a packet with payload_unit_start_indicator set starts a PES
packet. Its payload must begin with the start-code prefix 00 00 01, a stream
id, the 16-bit PES_packet_length, two flag bytes and PES_header_data_length.
The header data bytes are skipped, and the bytes after them are elementary
stream (ES) bytes. A PES header may span two packets. When PES_packet_length
is not zero, the parser counts the ES bytes and marks the last one, which
ends the NAL unit in it. A payload that does not begin with the prefix is not
parsed, and its bytes are not ES bytes.

SPLICE packets carry no PES header. The first packet of a SPLICE run has
payload_unit_start_indicator set, and its payload starts with the splice
fields.

============  =====  ==============================================================
Payload byte  Bits   Field
============  =====  ==============================================================
0, 1          16     Segment number, most significant byte first
2, 3          16     Slice address of the inserted slice (new first_mb_in_slice)
4             7:4    Continuity counter of the last A packet of the segment
4             3:0    Continuity counter of the last B packet of the segment
5             8      Reserved, sent as 0 and ignored
============  =====  ==============================================================

NAL layer and element decoder
-----------------------------

The NAL layer works on the ES bytes of MAIN, A and B at the line rate, with
its own state for each of the three classes, so that a class resumes where
its own bytes stopped. It finds start codes (00 00 01), removes
emulation-prevention bytes (the 03 of 00 00 03), and gives each NAL unit's
RBSP, starting with its header byte, to its users. A NAL unit ends at the
next start code of its class, at the marked last ES byte of a bounded PES
packet, or at the next PES start of its class. Zero bytes just before the
end are trailing zeros and are dropped.

The RBSP bytes of every NAL unit on A and B go to the selector. The element
decoder takes the RBSP of these NAL units from a 128-entry FIFO, each entry
tagged with its class and with the first byte of each NAL unit marked:

=========================  =================  ===================================
NAL unit                   Class              Bytes that enter the FIFO
=========================  =================  ===================================
SPS (type 7)               MAIN               the first 96 RBSP bytes
PPS (type 8)               MAIN               the first 32 RBSP bytes
Coded slice (type 1 or 5)  A, B               the first 64 RBSP bytes
Any other                  any                none
=========================  =================  ===================================

The decoder decodes one Exp-Golomb or fixed-length element per cycle, and
two delta_scale elements per cycle when both are one-bit codes. Each
element's length sets where the next one starts, so the bit pointer, the
window shift, the leading-zero count and the choice of the next element close
in one cycle. When the FIFO's next entry belongs to another class than the
NAL unit being decoded, the decoder saves its state for that class and
restores the state of the other class, so interleaved packets of MAIN, A and
B are decoded as separate streams.

SPS
    The decoder stores, for seq_parameter_set_id 0 to 31, the fields that a
    slice header needs: chroma_format_idc and separate_colour_plane_flag,
    log2_max_frame_num_minus4, pic_order_cnt_type,
    log2_max_pic_order_cnt_lsb_minus4, delta_pic_order_always_zero_flag and
    frame_mbs_only_flag. It parses scaling lists and the
    offset_for_ref_frame loop to reach them, and stops after
    frame_mbs_only_flag. An SPS whose fields do not end within the bytes that
    enter the FIFO is ignored and counted.

PPS
    For pic_parameter_set_id 0 to 127 it stores seq_parameter_set_id,
    entropy_coding_mode_flag, bottom_field_pic_order_in_frame_present_flag,
    num_slice_groups_minus1, num_ref_idx_l0 and l1_default_active_minus1,
    weighted_pred_flag, weighted_bipred_idc,
    deblocking_filter_control_present_flag and
    redundant_pic_cnt_present_flag, and stops after the last of these. A PPS
    with an id above 127, or one that ends before its last needed field, is
    ignored and counted.

Slice header
    It reads the PPS and then the SPS that the slice names, decodes the whole
    slice header, and reports three positions in bits from the start of the
    RBSP (the NAL header byte is bits 0 to 7): the end of first_mb_in_slice,
    the end of the header, and whether the slice is supported. A slice is
    supported when its NAL type is 1 or 5, its PPS and SPS are stored, the
    PPS has entropy_coding_mode_flag set and one slice group, the header ends
    within the first 64 bytes, and every cabac_alignment_one_bit is 1.

A parameter set is stored as soon as its last needed field is decoded, so
that a slice in the next packet can use a PPS that ended its packet. The
stored flags of the 128 PPS and 32 SPS entries are registers cleared by
reset, because the SRAM holds no known value after power-up. A set that is
ignored leaves an older entry with the same id in place. A slice's results
are given at the end of its NAL unit, or at its 64th byte.

FIFO bound
~~~~~~~~~~

The byte path never waits, so the FIFO must hold every byte that the decoder
has not taken yet. The slowest legal content for the decoder is scaling-list
data made of alternating one-bit and three-bit codes, which the decoder takes
at 2 bits a cycle, or 4 cycles a byte. Ordinary header fields are faster, and
bytes of a slice after its header are dropped at one a cycle.

The worst legal case is a MAIN packet with an SPS whose first 96 bytes are
such scaling-list data, followed in the same packet by a PPS, and a slice of A
in the next packet. The SPS takes 384 cycles. During its 96 cycles of arrival
the decoder takes 24 bytes, so 72 are waiting. The PPS adds up to 32, and the
slice's 64 bytes arrive in the next packet while the decoder is still in the
SPS, which brings the peak to about 120 entries. The FIFO has 128. A slice of
B cannot follow the slice of A in the next packet as well, so the segment
contract below allows at most one SPS in a MAIN packet and requires at least
two packets between the start of an SPS and the start of the second variant
that follows it. The bench's corners run sends
the densest SPS with a PPS and a variant slice behind it.

When the FIFO is full, the NAL unit being admitted loses its remaining bytes:
an SPS or PPS is then ignored, and a slice is unsupported. Each such event is
counted.

Segment contract
----------------

For each segment the headend sends the A and the B version of one coded
slice (NAL type 1 or 5, CABAC), each as one complete NAL unit in its own PES
packet with a non-zero PES_packet_length, on the PIDs of A and B. Each is at
most 1024 bytes after emulation-prevention bytes are removed. After both, it
sends on the SPLICE PID a run of packets: the first carries the splice fields,
and the run holds one more packet than the rewritten slice needs. The slice
data of each variant begins with at most eight zero bytes. The decoder results
of the selected variant must reach the selector by the latest result time
given below. The variants of segment k+1 start after the last SPLICE packet
of segment k.
SPS and PPS NAL units arrive on the MAIN PID, at most one SPS in a packet.

Storing the variants
~~~~~~~~~~~~~~~~~~~~

Words 0 to 255 of the slice buffer hold variant A and words 256 to 511
variant B, as RBSP starting with the NAL header byte, four bytes a word with
the first byte in bits 31:24. The selector writes one word for every four
bytes, so writes need at most one port cycle in four. For each half it keeps:

- the RBSP length in bytes;
- the number of emulation-prevention bytes that the RBSP needs, counted as it
  is written, by the insertion rule below;
- the continuity counter of the last packet of the variant, and a gap flag
  that is set by a continuity gap inside the variant;
- the decoder's three results for the slice;
- whether the half is complete and valid.

A variant's half is restarted by the start of its PES packet, and only the
first NAL unit after that start is stored. Every later NAL unit of that PES
packet is ignored whole, and decoder results for it are discarded. A variant
is complete at the end of its NAL unit. The gap flag is cleared at the
variant's PES start, so a gap on that first packet belongs to the segment
before. The byte limits (the FIFO caps and the 1024-byte limit) count RBSP
bytes including the NAL header byte, after trailing zeros are dropped.

At every selection both halves are used up, whether the segment was spliced
or dropped, so a stale variant is never spliced in a later segment.

Selection
~~~~~~~~~

At the first SPLICE packet the selector reads the splice fields. It sets
each half's gap flag also when the continuity counter in the fields differs
from that of the last packet stored for the half, so that a lost last packet
is charged to its own segment. It asks the hub for bit (segment number mod
128) of the session mark. A bit of 0 selects A and a bit of 1 selects B.

The selected half's decoder results start the rewriter, and the rewriter must
have the output length when byte 0 of the second SPLICE packet reaches the
selector, four cycles after the lane accepts that byte. Results that arrive no
later than the latest result time, derived below, are always spliced. Results
that arrive later, but before that byte reaches the selector, are spliced when
the rewriter has the length by then. Otherwise no slice is inserted and every
SPLICE packet of the run is dropped, and the segment, already counted as
spliced at its selection, is also counted as late. When the results are still
missing as that byte reaches the selector, the segment is dropped and counted
as dropped and late. The selected half then reads as not valid in STATUS but is
not counted as an invalid variant, even when a full FIFO had cut it. A first
SPLICE packet with fewer than five payload bytes
is dropped and starts no run.

In the base revision the segment is spliced when the selected half is valid,
complete, supported and without a gap. Otherwise no slice is inserted, every
SPLICE packet of the run is dropped, and the segment is counted as dropped.
The selection term is kept in one place in ``wme_selector``.

The fallback revision changes only that term: when the selected half has a
continuity gap and the other half is valid, complete, supported and without a
gap, the other half is used and the lane's sticky fallback flag is set.

Rewriting
~~~~~~~~~

The inserted NAL unit is the start-code prefix 00 00 01, the variant's NAL
header byte, and the new RBSP with emulation-prevention bytes inserted. The
new RBSP is the new first_mb_in_slice as ue(v) (the slice address of the
splice fields), the variant's header bits after its own first_mb_in_slice up
to the end of the header, cabac_alignment_one_bit set to 1 up to the next
byte boundary, and then every byte of the variant from its first slice-data
byte to its end, unchanged.

Emulation prevention is inserted after the NAL header byte by the usual rule:
whenever two zero bytes have been emitted since the last inserted byte and
the next byte is 00, 01, 02 or 03, the byte 03 is emitted first.

Output length
~~~~~~~~~~~~~

The output length in bytes is 4 (prefix and NAL header byte), plus the new
RBSP length after the header byte, plus the emulation-prevention bytes that
the new RBSP needs. When the results arrive by the latest result time, the
rewriter finds it before the second SPLICE packet reaches the selector. Its
pass reads the new header and the original bytes from the start of the RBSP up
to the first non-zero slice-data byte, where the zero counts of the two
streams become equal, and counts the emulation-prevention bytes of the new
stream up to that point. The stored count of the whole original RBSP, less the
original stream's count up to the same point, gives the rest. The buffer has
no writes during a SPLICE run, so the pass may read a word every cycle. The
rewriter then restarts its reader for the output pass and offers the slice to
the repacketizer once that pass has reached the new header.

Latest result time
~~~~~~~~~~~~~~~~~~

The rewriter starts two cycles after the selected half's results reach the
selector, and its steps take a fixed number of cycles that depends on three
figures of the slice. W is the byte of the original RBSP at which the
rewriter starts to copy the old header bits after first_mb_in_slice, H is the
number of bytes of the new RBSP after the NAL header byte up to the end of the
new header, and Z is the number of zero bytes at the start of the slice data.

==========================================================  ==================
Rewriter step                                               Cycles
==========================================================  ==================
Slice layout                                                5
Length pass, NAL header byte and skip to the old header     W + 2
Length pass, new header                                     H
Length pass, slice data up to its first non-zero byte       Z + 1
End of the length pass                                      2
Output length                                               3
Output pass, reader restart up to the new header            W + 6
Total, from the start to the slice offered                  19 + 2W + H + Z
==========================================================  ==================

The decoder takes Exp-Golomb codes of at most 31 bits, so the old
first_mb_in_slice ends by bit 39, and the 16-bit slice address gives a new
code of at most 33 bits. A supported header ends by bit 512, because it must
end within the first 64 RBSP bytes. The largest 2W + H within these limits is
72 (W = 4 and H = 64, for an old first_mb_in_slice ending at bit 33, a header
ending at bit 505 and a 33-bit new code). With at most eight zero bytes at the
start of the slice data, the slice is offered at most 2 + 19 + 72 + 8 = 101
cycles after the results. Byte 0 of the second SPLICE packet reaches the
selector four cycles after the lane accepts it, so the latest result time is
97 cycles before the lane accepts that byte. Cycles here are cycles in which
the lane core runs. The bench's deadline case gives the results 98 cycles
before that byte on slices with H of 54 and 55, and there the slice is offered
16 to 19 cycles before the byte is accepted, exactly as the table gives.

Repacketizing
-------------

The repacketizer passes OTHER and MAIN packets with the lane latency and
drops A and B packets. The first SPLICE packet of a run is dropped, and its
slot gives the rewriter a packet time to select the half and find the output
length. Each later SPLICE packet of the run carries the next 184 bytes of the
inserted NAL unit, in this form:

- byte 0 is 47, bytes 1 and 2 carry the MAIN PID with the transport error,
  payload unit start and priority bits at 0;
- byte 3 has scrambling control 00, adaptation field control 01, or 11 for
  the last packet of the slice when it is not full, and the continuity
  counter;
- the last packet's adaptation field is stuffing: for 183 payload bytes its
  length is 0, and for fewer its length byte is followed by a flags byte of 00
  and stuffing bytes of FF;
- SPLICE packets that the slice does not need are dropped.

Continuity counters on the MAIN PID are renumbered so that the output stays
continuous. Each MAIN packet leaves with its own counter plus an offset
modulo 16. The offset starts at 0 and grows by one for every inserted packet,
and an inserted packet takes the counter of the MAIN packet before it plus
one. A gap in the input therefore stays a gap in the output. An inserted
packet before any MAIN packet has been seen takes the counter 0.

Outcomes of contract violations
-------------------------------

Every violation that the lane can tell apart is counted in a per-lane
register (see the interface description), and the lane keeps running. A
missing SPLICE run looks like a restarted variant and is not counted.

===========================================  ====================================================
Violation                                    Outcome
===========================================  ====================================================
Packet shorter than 188 bytes                The next start begins a new packet. The short packet
                                             is passed on as it arrived and counted as a sync error
Byte 0 other than 47, or bytes after 187     The packet is OTHER. Bytes after byte 187 without a
                                             new start are dropped and counted as a sync error
Variant over 1024 RBSP bytes                 Bytes beyond 1024 are not stored, the half is invalid
Missing SPLICE run                           The next segment's variant restarts its half, and
                                             the stored segment is never inserted
SPLICE run too short for the slice           The slice is cut at the end of the last packet of the
                                             run, and counted as truncated
Variants of k+1 before the last SPLICE of k  Bytes for the half being read are dropped, that half
                                             of k+1 is invalid, and counted as early
CAVLC or unsupported slice                   The half is invalid, counted as unsupported
PPS id above 127                             The PPS is ignored and counted. A slice that names it
                                             is unsupported
Continuity gap in the selected variant       The segment is dropped (base revision), or the other
                                             variant is used (fallback revision)
Continuity gap on MAIN                       Counted, and kept in the output numbering
PID changed over the ring mid-stream         Takes effect at the next packet. A variant in
                                             progress on the old PID is invalid
Decoder results after the latest result      Spliced if the rewriter has the output length when
time                                         byte 0 of the second SPLICE packet reaches the
                                             selector, otherwise counted as spliced and late
                                             with no slice inserted. Results still missing
                                             then drop the segment, counted as late
More than eight zero bytes at the start of   The latest result time is one cycle earlier for
the slice data                               each further zero byte
FIFO full                                    As described under the FIFO bound
===========================================  ====================================================

Hub
---

The hub holds the session mark (``wme_mark``), the register ring node
(``wme_ring_node``) and the configuration and status registers
(``wme_regs``). The mark is reloaded over the mark link at each key change.
A lane asks for one bit of it at the first SPLICE packet of each segment. The
register ring node forwards the ring, takes writes and posted reads addressed
to it, and passes them to the registers through a four-phase handshake. The
interface description gives the frames, the register map and the timing.

Clocks, resets and scan
-----------------------

``clk`` runs the lanes, the hub's registers and mark, and all SRAMs.
``ring_clk`` runs only the ring node, and is asynchronous to ``clk``. Ring
requests cross to ``clk`` through two-flop synchronizers on a four-phase
handshake. The address, data and read-data registers of the handshake are
held while the request is up, have no reset, and are sampled only after the
synchronized request or acknowledge has risen. There are no generated clocks.

Each reset is asserted asynchronously and released through a two-flop
``wme_reset_sync`` in its own domain. While scan_en is high the synchronizer
outputs are replaced by the reset pins, so the tester controls reset and a
shift never resets the design.

In shift mode every flop is on a scan chain and every clock gate is open.
Each lane has two chains, the hub's ``clk`` flops one and the ring domain one,
so each chain has a single clock. The chains are stitched by placement, and
no chain ends on a synchronizer's first stage.

Memories
--------

=====================================  ======================================================
Context RAM word                       Contents
=====================================  ======================================================
0 to 127                               PPS table, one word for each pic_parameter_set_id
128 to 191                             SPS table, two words for each seq_parameter_set_id
192 to 199                             Per-class context: MAIN, A, B, SPLICE, two words each
200 to 255                             Decoder state saved for MAIN, A and B, eight words each,
                                       from word 200; the rest unused
=====================================  ======================================================

Port 0 of each macro serves all accesses, and port 1 is tied off. A read's
address is sampled at the rising edge and its data is valid shortly after the
falling edge, so every macro output goes straight into a register at the next
rising edge. The context RAM's port gives the TS parser its four reserved
cycles at each packet boundary and the decoder every other cycle.

Floorplan
---------

The die is a 3:2 rectangle (width to height) sized so that cells, taps and
macros fill 45% of the core at the first placement. The floorplan script
computes it from the synthesized cell area, with every flop counted as its
scan twin and with the share of the rows that the taps take:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros} (1 - t)}{0.45 - t}

where ``t`` is the taps' share of the free rows. The outline is fixed at RTL
freeze from this figure and then kept: the floorplan takes the die and core
of the RTL freeze table below as fixed figures, whatever the later netlist's
area, and reports the utilization that results.

Each lane is a horizontal band that runs from its TS input pins on the west
edge to its output pins on the east edge. The macros stand in two rows, one
shared by lanes 0 and 1 and one by lanes 2 and 3. From west to east each row
holds the two context RAMs, a central channel of about 200 um for the clock
trunk, the resets, scan enable and the hub's lane links, and then the two
slice buffers, with at least 60 um between neighbouring macros. The macros of
lanes 0 and 2 are mirrored (MX) so that their port-0 pins face north into
their own lane's band, and those of lanes 1 and 3 stand in R0 with their pins
facing south. Halos cover both pin edges, and the gaps between macros are
blocked for cells but left open for routing. Each macro's pin edge lies on a
line of the 6.9 um global-routing grid or at most 0.6 um below one, because
an edge that reaches a short way into a routing cell leaves that cell almost
no vertical tracks for the pins. A shared row needs about
2.65 mm, which the four- and five-lane cores hold. With three lanes each lane
has its own row, and with five lanes the fifth lane's row stands at the south
edge. The hub sits at the centre of the north edge beside its pins.

RTL freeze
~~~~~~~~~~

The RTL is frozen. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it records
that reason. The outline below comes from the synthesized netlist of the
frozen RTL at LANES = 3:

=======================================  ===================
Item                                     Value
=======================================  ===================
Standard cells, flops as scan twins      613,009 um2
SRAM macros (three of each size)         1,425,753 um2
Taps' share of the free rows (t)         1.64%
Core area from the formula               4,648,229 um2
Core, rounded up to rows and sites       2644.08 x 1762.56 um
Die                                      2676.48 x 1784.32 um
die_area_um2                             4,775,697
=======================================  ===================

The core's height is the square root of its area over 1.5, rounded up to
whole rows of 2.72 um, and its width is 1.5 times that, rounded up to whole
sites of 0.46 um. The core's south edge stands 10.88 um above the die's, the
lowest row at which a slice buffer flush with it has its pin edge on the
routing grid, and the north margin is the same. The die's width
is 1.5 times its height, which leaves 16.10 um on the west and 16.30 um on
the east.

Power grid
----------

The grid is made of met1 rails, met4 vertical straps and met5 horizontal
straps. Over each macro a macro grid takes met5 across its met4 supply pins
(vccd1, vssd1). Signals use met1 to met4. The block is fed at both ends of
every met5 strap on the west and east edges, where it meets the chip's core
ring, and these points are the power sources at sign-off. The static drop is
at most 3% on each rail at the workload's power with 5 mW for each active
SRAM.

Long wires
----------

Every pin must see at most 0.75 ns of slew at the slow corner. A long net
fails this through its own wire resistance, which a stronger driver does not
cure. At the far end of a wire of length ``L`` the slew is about the
driver's own output slew into the wire's capacitance plus the line's term

.. math::

   s_\mathrm{wire} \approx 0.9\, r\, c\, L^2

with ``r`` and ``c`` the resistance and capacitance per micrometre. On met1
and met2 at their minimum width ``r`` is 0.893 ohm/um (0.125 ohm a square
over 0.14 um), and the sign-off extraction of the third build gave the slow
long nets about 0.177 fF/um. For a buf_8, whose slew at ss is 0.14 ns into
50 fF and 0.58 ns into 232 fF, the sum reaches 0.75 ns at about 1,150 um of
routed wire (0.58 ns of driver slew and 0.19 ns of line). On met3 and met4
(0.157 ohm/um) the line term at that length is only 0.03 ns.

Repair judges a net by its estimated Steiner length, and the routed wire of
the 1,646 nets over 400 um on the third build ran a median of 1.21 and a
90th percentile of 1.62 times their half-perimeter. The flow therefore gives
repair a limit of 700 um (1,150 um over 1.62) at placement and again on the
global routes, and the global router moves long nets to met3 and met4 by its
resistance-aware mode.

Of the nets that sign-off found over the limit on the third build, all but
two lay inside one lane, each a repair buffer driving loads 500 to 1,260 um
away through 1.2 to 2.9 mm of routed wire, most of it on met1 and met2. The
other two fed hub registers spread over lane 0's band, which the hub region
now keeps together at the north centre.

Clock tree
----------

The tree for ``clk`` starts at the north pin. Its trunk runs down the central
channels to one clock gate in the middle of each lane band, and each lane's
gated tree reaches the lane's flops and both of its SRAMs. Most sinks sit
behind the lane gates, while the ingress, mark and hub registers are on the
free-running clock. Sign-off holds every port register within 0.5 ns of the
mean arrival of all ``clk`` sinks, so the tree balances gated and ungated
sinks to one latency.

The hub's cells are placed in a region at the north centre, between lane 0's
macros and the core's top edge, so that the hub's registers of both clocks
sit together under their pins. A register clock pin must see at most 150 ps
of slew at the typical corner, which is about 0.18 ns at ss by the Liberty
tables, so any register clock pin still over 0.18 ns on the tree's estimate
gets a clkbuf_4 of its own beside it.

The placement estimate of the clock wires is optimistic, because the routed
clock nets run mostly on met1 and met2. The tree is therefore balanced a
second time on global routes, with the port registers held between -0.3 and
+0.15 ns of the mean at every corner. The asymmetric window leaves 0.35 ns
for the detailed routes of the free-running tree's upper nets, which came
out up to 0.44 ns later than their global routes on the fourth build.

Timing budget
-------------

At the slow corner (ss, 1.60 V, 100 C) a cycle of 13.333 ns less 0.4 ns of
setup uncertainty and 5% of late derate leaves about 11.7 ns for clock to
output, logic, wire and setup. A scan flop with an asynchronous reset costs
about 0.4 ns of this more than one without, so the registers of the tight
loops have no reset where their reset value does not matter. Port budgets
count from the mean clock arrival at the registers: an input with 4.7 ns
outside delay leaves about 8.2 ns to its pin register, and an output with
6.0 ns leaves about 6.9 ns from its register. Hold is met at
ff_n40C_1v95 with 50 ps of uncertainty. The SRAMs have a typical-corner
Liberty only, so their timing carries a 10% derate, and every figure that
rests on them is an estimate.
