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
Lane latency               149 cycles from acceptance to output
Slice buffer               one 512x32 SRAM a lane
Context RAM                one 256x32 SRAM a lane
Decoder FIFO               224 entries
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
Packet delay      ``wme_packet_delay``   141-stage delay of the packet stream ahead of the
                                         repacketizer
Repacketizer      ``wme_repacketizer``   Drops, fills and renumbers packets, two-entry
                                         output skid buffer
Context           ``wme_context``        256x32 SRAM port shared by the two parsers
================  =====================  =================================================

Byte path and latency
~~~~~~~~~~~~~~~~~~~~~

The byte path never waits for the decoder, the buffer or the rewriter. Each
lane accepts one byte in every cycle in which ``ts_in_valid`` and
``ts_in_ready`` are both high, and ``ts_in_ready`` stays high while the output
is not stalled, so a lane takes one byte a cycle, 600 Mbit/s, on every
stream. A byte that is passed on, or whose output slot is filled with slice
data, is presented on ``ts_out_data`` exactly 149 cycles after it was
accepted, as long as ``ts_out_ready`` has stayed high. Idle input cycles move
through the pipeline as empty slots, so a packet always leaves completely
even when the input stops after its last byte.

The three header bytes of a packet must arrive without input gaps between
them: once byte 0 is accepted, ``ts_in_valid`` stays high until byte 2 has
been accepted. The lane classes a packet by its PID before byte 0 leaves the
TS parser, and there is no room to wait for a late byte 2. A packet that
breaks this rule is passed on whole as OTHER, with ``ts_out_start`` on byte 0
only, and counted as one sync error. The ingress notes every cycle with
``ts_in_valid`` low after it has accepted byte 0 and before byte 2, whatever
``ts_in_ready`` is, and marks byte 2 with it, so output stalls neither hide
nor cause such a gap.

The selector reads the splice fields and starts the rewriter as the bytes
arrive, while the repacketizer sees the packet stream 141 cycles later,
behind the packet delay. Those cycles let the rewriter prepare the slice of a
segment whose fields come at the very end of the first SPLICE packet before
the second SPLICE packet reaches the repacketizer (Latest result time). The
selector marks byte 0 of the second SPLICE packet of a run as it passes, and
checks the slice when that byte leaves the delay. The delay carries the data,
start and valid bit of every byte and what the repacketizer does with it
(pass, renumber, fill or drop). SPLICE packets are never passed on, so their
bytes carry the selector's mark through the delay in place of their data.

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
traffic stops its clock once its last bytes have left the packet delay, about
150 cycles after its last input byte. The ingress registers run on the
free-running clock, so the first byte after an idle period is never lost.

Packet classification
---------------------

The TS parser runs three cycles behind the ingress, so that every byte of a
packet carries the packet's class, including bytes 0 to 2. A packet starts
at a byte with ``ts_in_start`` high. Its PID is compared with the lane's four
PID registers when byte 2 arrives, and the packet is classed as MAIN, A, B,
SPLICE or OTHER. When two PID registers hold the same PID, the first match of
MAIN, A, B and SPLICE wins. While the lane's splice enable bit is low, every
packet is OTHER. The PID registers and the enable bit are sampled once for
each packet at byte 2, so a change over the ring takes effect from the next
packet.

The adaptation field control of byte 3 decides where the payload starts. A
packet with a payload (control 01 or 11) must have the continuity counter of
the previous packet of its class plus one, modulo 16. A packet that breaks
this rule is marked with a continuity gap. The first packet of a class after
reset, or after any write to its PID register, sets the counter without a
gap, also when the value written is the one that the register held.

Per-PID context
~~~~~~~~~~~~~~~

The continuity counter and the PES parsing state of each class (MAIN, A, B,
SPLICE) are held in two words of the context RAM. In the four run cycles after byte 2
of a packet is taken from the ingress, the TS parser reads the two words of
the packet's class and writes back the two words of the class before it.
These four port cycles are reserved, so the parser never waits for the port.
Back-to-back packets of one class keep their context in registers. Only
packets with a payload are checked and update the counter.

A class starts fresh after reset, when word 0 of its saved context holds
another PID than the packet's, and after any write to its PID register. The
hub passes every PID write to the lane beside the new value, and the parser
keeps a flag for each class that the write sets and the class's next
classified packet clears. That packet ignores both the saved context and the
one in registers. A fresh packet takes its counter unchecked and its PES
state starts idle, so a packet without payload_unit_start_indicator carries
no ES bytes. A PES packet in progress when its PID register is written is
therefore cut, and its NAL unit stays open until the next PES start of its
class. On MAIN the parameter sets in the rest of that PES packet are not
stored, and on A and B the variant never completes and is not valid at its
selection.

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
packet, or at the next PES start of its class. Zero bytes of the byte stream
just before the end are trailing zeros and are dropped. cabac_zero_words are
RBSP data and are kept.

The RBSP bytes of every NAL unit on A and B go to the selector. The element
decoder takes the RBSP of these NAL units from a 224-entry FIFO, each entry
tagged with its class and with the first byte of each NAL unit marked:

=========================  =================  ===================================
NAL unit                   Class              Bytes that enter the FIFO
=========================  =================  ===================================
SPS (type 7)               MAIN               the first 96 RBSP bytes
PPS (type 8)               MAIN               the first 32 RBSP bytes
Coded slice (type 1 or 5)  A, B               the first 64 RBSP bytes
Any other                  any                none
=========================  =================  ===================================

The decoder decodes one Exp-Golomb or fixed-length element per cycle, and two
one-bit codes per cycle in the reference picture list modification loops and
the weight table. The scaling matrix (every seq_scaling_list_present_flag and
delta_scale) and the offset_for_ref_frame loop are parsed by a loop engine
(``wme_nal_loop``) that takes the top eight bits of the window in every cycle,
whatever codes they hold, and keeps the state of the code that crosses into
the next byte. A list or loop that ends inside a byte costs one more cycle, in
which the bits after its end are put back in front of the window and no byte
is loaded. nextScale is formed modulo 256 for every delta_scale value. A code
of more than 31 bits in the loops, such as an offset_for_ref_frame beyond
32767 in magnitude, makes the SPS ignored and counted, as it does elsewhere. A byte is
loaded into the decoder's 48-bit window whenever it holds 40 bits or fewer, so
elements of up to 8 bits never wait for bits. Each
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
    enter the FIFO is ignored, and counted as ignored, or as a FIFO overflow
    alone when a full FIFO cut it. An SPS is also ignored and counted when
    its seq_parameter_set_id, chroma_format_idc, log2_max_frame_num_minus4,
    pic_order_cnt_type, log2_max_pic_order_cnt_lsb_minus4 or
    num_ref_frames_in_pic_order_cnt_cycle value is outside its H.264 range
    (0 to 31, 0 to 3, 0 to 12, 0 to 2, 0 to 12 and 0 to 255).

PPS
    For pic_parameter_set_id 0 to 127 it stores seq_parameter_set_id,
    entropy_coding_mode_flag, bottom_field_pic_order_in_frame_present_flag,
    num_slice_groups_minus1, num_ref_idx_l0 and l1_default_active_minus1,
    weighted_pred_flag, weighted_bipred_idc,
    deblocking_filter_control_present_flag and
    redundant_pic_cnt_present_flag, and stops after the last of these. A PPS
    with an id above 127, or one that ends before its last needed field, is
    ignored and counted (as a FIFO overflow alone when a full FIFO cut it).
    So is a PPS whose seq_parameter_set_id,
    num_ref_idx_l0_default_active_minus1 or
    num_ref_idx_l1_default_active_minus1 value is outside its H.264 range (0
    to 31 each). A PPS with more than one slice group is stored after
    num_slice_groups_minus1, and a slice that names it is unsupported.

Slice header
    It reads the PPS and then the SPS that the slice names, decodes the whole
    slice header, and reports three positions in bits from the start of the
    RBSP (the NAL header byte is bits 0 to 7): the end of first_mb_in_slice,
    the end of the header, and whether the slice is supported. A slice is
    supported when its NAL type is 1 or 5, its PPS and SPS are stored, the
    PPS has entropy_coding_mode_flag set and one slice group, the header ends
    within the first 64 bytes, every cabac_alignment_one_bit is 1, and its
    slice_type, num_ref_idx_l0_active_minus1 and num_ref_idx_l1_active_minus1,
    modification_of_pic_nums_idc and memory_management_control_operation
    values are within their H.264 ranges (0 to 9, 0 to 31, 0 to 3 and 0 to
    6).

A parameter set is stored as soon as its last needed field is decoded, so
that a slice in the next packet can use a PPS that ended its packet. The rest
of its entries then leave the FIFO in one cycle. The FIFO holds the start
addresses of up to four runs behind its head, a run being the entries of one
NAL unit between entries of other classes, and in the cycle after the
decoder takes a leftover entry of a finished MAIN unit its read pointer moves
to the next run. When a fifth run starts while four are held, the entries of
that NAL unit after the runs held leave one a cycle. Slice entries are never
skipped. The
stored flags of the 128 PPS and 32 SPS entries are registers cleared by
reset, because the SRAM holds no known value after power-up. A set that is
ignored leaves an older entry with the same id in place. A slice's results
are given at the end of its NAL unit, or at its 64th byte.

FIFO bound
~~~~~~~~~~

The byte path never waits, so the FIFO must hold every byte that the decoder
has not taken yet. Counted from the cycle in which the decoder takes a unit's
first entry, with all its entries in the FIFO, the first 96 bytes of any SPS
take at most 144 cycles, and the first 32 bytes of a PPS at most 24 when its
fields are within their H.264 ranges, or 32 when its Exp-Golomb codes are
long enough that the window waits for bytes. The skip of a unit's rest adds
up to two cycles. The SPS needs at most 26 element
steps, 102 loop bytes, 13 rewinds and 3 cycles to start and store. The loop bytes are
counted from the 768 bits of the 96 bytes, less the at least 56 bits of the
fields outside the loops, plus up to seven bits put back at each of at most
13 list and loop ends. A slice takes at most about 290 cycles from its first
byte.

One MAIN packet can carry one SPS and one PPS, so the decoder needs at most
180 cycles for the parameter sets of one packet, less than the 188 cycles in
which the next packet arrives. The packet's 184 payload bytes must hold the
96 bytes of the SPS and a PPS of at least 4 bytes with their start codes, so
the later of the two starts no later than byte 92, and the units of a packet
that finds the decoder free are done no later than 272 cycles after its
byte 0, which is byte 84 of the next packet. The time from a packet's byte 0
to the end of its units is at most max(92, f - 188) + 180, where f is that
time for the packet before, so it never rises above 272. The backlog
therefore does not grow with the number of packets in a row.

While a packet's parameter sets are decoded, the FIFO holds at most their 128
entries and the entries of the next packet up to its byte 84, at most 81, so
209 in all. When the variants follow in the next two packets, the decoder has
finished the last MAIN packet by byte 84 of the first variant's packet, and
when the 64th byte of the second variant enters, the FIFO holds at most both
variants (128 entries). The FIFO of 224 entries therefore holds any number of
MAIN packets in a row that each carry an SPS and a PPS, followed by both
variants, with 15 entries to spare. This count takes no class switch: a
switch between MAIN and a variant's class saves and restores the decoder's
state through the context RAM port, up to about 31 cycles, and MAIN packets
interleaved with variant packets are not bounded here. Neither are MAIN
packets that arrive right after the variants while both slice headers are
still decoded: two slices of about 290 cycles each followed by two such MAIN
packets need about 250 entries, so the second PPS is cut and counted. The
bench's threesps case sends three to six MAIN packets in a row, with the slow
SPS of eight scaling lists of alternating one- and three-bit codes and 205
offset_for_ref_frame codes or with the densest SPS, each followed by a
47-byte PPS of eight slice groups, and its corners and params runs send the
densest SPS with a PPS and a variant slice behind it.

When the FIFO is full, the NAL unit being admitted loses its remaining bytes:
an SPS or PPS is then ignored, and a slice is unsupported. Each such cut is
counted once, as a FIFO overflow, and a parameter set cut this way is not
counted as ignored. A NAL unit whose first byte is not admitted still reaches
the decoder as an empty unit, after the units ahead of it, so it gives results
like any other. The FIFO keeps up to 255 such units of each class waiting for
a free entry.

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
SPS and PPS NAL units arrive on the MAIN PID, at most one SPS and one PPS in
a packet.

Storing the variants
~~~~~~~~~~~~~~~~~~~~

Words 0 to 255 of the slice buffer hold variant A and words 256 to 511
variant B, as RBSP starting with the NAL header byte, four bytes a word with
the first byte in bits 31:24. Each variant starts at the word after the
previous variant of its half and wraps round within the half. The slice of a
segment is read out behind the packet delay, after the next segment's
variant of the same half may have started. Under the segment contract at
most 141 bytes of the slice are still unread when the new variant writes its
first word, and the new variant must write about 880 bytes before it reaches
a word of the slice that is still unread. The selector writes one word for every four bytes, so writes need
at most one port cycle in four. For each half it keeps:

- the word at which the variant starts;
- the RBSP length in bytes;
- the number of emulation-prevention bytes that the RBSP needs after its NAL
  header byte, counted as it is written by the insertion rule below, with the
  final 03 when the last byte is 00;
- the continuity counter of the last packet of the variant, and a gap flag
  that is set by a continuity gap inside the variant;
- whether a PES start of the half has arrived since the last selection;
- the decoder's three results for the slice;
- whether the half is complete and valid.

A variant's half is restarted by the NAL header byte of the first NAL unit
after the start of its PES packet, and only that NAL unit is stored; a PES
packet without one leaves the half as it was. Every later NAL unit of that PES
packet is ignored whole, and decoder results for it are discarded. The decoder
gives one set of results for every slice NAL unit of A and B, in the order of
the units of its class, and the selector counts for each half the units whose
results are still owed. When the NAL header byte restarts the half, the
results then owed belong to earlier units and are discarded as they arrive, so
the half takes only the results of its own NAL unit, however far behind the
decoder is. A variant is complete at the end of its NAL unit. The gap flag is
cleared at the variant's PES start, so a gap on that first packet belongs to
the segment before. The byte limits (the FIFO caps and the 1024-byte limit)
count RBSP bytes including the NAL header byte, after trailing zeros are
dropped.

At every selection both halves are used up, whether the segment was spliced
or dropped, so a stale variant is never spliced in a later segment.

Selection
~~~~~~~~~

At the first SPLICE packet the selector reads the splice fields, wherever an
adaptation field puts them in the packet. A run starts at the fifth payload
byte. A first SPLICE packet with fewer than five payload bytes is dropped and
starts no run: it changes no register and neither half, and a slice that is
being sent goes on in the next SPLICE packets. Like any first SPLICE packet,
it does close a selection that still waits for decoder results (below). A
proper first SPLICE packet closes the run before it at its fifth payload
byte. When the slice of that run needs more SPLICE packets than have reached
the selector by then, it is counted as truncated there. A slice still held
is let go when that byte reaches the repacketizer, after every packet ahead
of it has taken its slice bytes, and a new selection waits until then. Under
the segment contract a slice is always let go earlier, with its last byte. A selection
that still waits for decoder results when byte 0 of any first SPLICE packet
reaches the selector is closed there, as when byte 0 of the second SPLICE
packet reaches the repacketizer. A selection that still waits for a held
slice is closed in the same way.

The selector sets each half's gap flag also when the continuity counter in
the fields differs from that of the last packet stored for the half, or when
no PES start of the half has arrived since the last selection (or since
reset), so that a lost last packet, or a variant lost whole, is charged to its
own segment. It asks the hub for bit (segment number mod 128) of the session
mark. A bit of 0 selects A and a bit of 1 selects B.

The selected half's decoder results start the rewriter, and the rewriter must
have offered the slice to the repacketizer when byte 0 of the second SPLICE
packet reaches the repacketizer, 145 cycles after the lane accepts that byte.
Results that arrive no later than the latest result time, derived below, are
therefore always spliced, wherever the fields sit in the first SPLICE packet.
Results that arrive later, but before that byte reaches the repacketizer, are
spliced when the rewriter has offered the slice by then. Otherwise no slice
is inserted and every SPLICE packet of the run is dropped, and the segment,
already counted as spliced at its selection, is also counted as late. When
the results are still missing as that byte reaches the repacketizer, the
segment is dropped and counted as dropped and late. The selected half then reads as not valid in STATUS but is
not counted as an invalid variant, even when a full FIFO had cut it.

In the base revision the segment is spliced when the selected half is valid,
complete, supported and without a gap. Otherwise no slice is inserted, every
SPLICE packet of the run is dropped, and the segment is counted as dropped.
The selection term is kept in one place in ``wme_selector``.

The fallback revision changes only that term: when the selected half has a
gap and the other half is valid, complete, supported and without a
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
the next byte is 00, 01, 02 or 03, the byte 03 is emitted first. When the last
byte of the new RBSP is 00, which happens only when it ends in
cabac_zero_words, a final 03 is emitted after it, so the NAL unit never ends
in a zero byte.

Output length
~~~~~~~~~~~~~

The output length in bytes is 4 (prefix and NAL header byte), plus the new
RBSP length after the header byte, plus the emulation-prevention bytes that
the new RBSP needs, the final 03 included. The rewriter finds it in a length
pass, which reads the new header and the original bytes from the start of the RBSP up
to the first non-zero slice-data byte, where the zero counts of the two
streams become equal, and counts the emulation-prevention bytes of the new
stream up to that point. The stored count of the whole original RBSP, which
includes its final 03, less the original stream's count up to the same point,
gives the rest. A slice whose data holds no byte other than 00 is read to its
end by the pass, which then counts every byte itself. The buffer has
no writes during a SPLICE run, so the pass may read a word every cycle. The
rewriter then restarts its reader for the output pass and offers the slice to
the repacketizer once that pass has reached the new header.

Latest result time
~~~~~~~~~~~~~~~~~~

Let f be the cycle in which the lane accepts the fifth payload byte of the
first SPLICE packet, and a the cycle in which it accepts that packet's byte
187. The selector reads the fifth byte in f + 4 and asks the hub for the mark
bit, the hub samples the lookup in f + 6, and the selector takes the answer in
m = f + 9. When the selector takes the selected half's results in cycle r,
the selection is made in s = max(m, r + 1). The rewriter starts in s + 2 and
offers the slice no later than o = s + 2 + T, where T, the most that the
rewriter takes, depends on four figures of the slice. W is the byte of the original RBSP at
which the rewriter starts to copy the old header bits after
first_mb_in_slice, H is the number of bytes of the new RBSP after the NAL
header byte up to the end of the new header, Z is the number of zero bytes at
the start of the slice data, and E is the number of emulation-prevention
bytes that the length pass inserts up to the first non-zero slice-data byte.

==========================================================  ==================
Rewriter step                                               Most cycles
==========================================================  ==================
Slice layout                                                5
Length pass, NAL header byte and skip to the old header     W + 2
Length pass, new header                                     H
Length pass, slice data up to its first non-zero byte       Z + 1 + E
End of the length pass                                      2
Output length                                               3
Output pass, reader restart up to the new header            W + 6
Total, from the start to the slice offered (T)              19 + 2W + H + Z + E
==========================================================  ==================

The slice must be offered when byte 0 of the second SPLICE packet reaches
the repacketizer. The lane accepts that byte in a + 1 at the earliest, and it
reaches the repacketizer 145 cycles later, in a + 146. With the results in
r no later than a + 8, the selection is made in s no later than a + 9,
because m = f + 9 is no later than a + 9 either, and the slice is offered by
a + 11 + T. The packet delay therefore needs 6 + T stages for the largest T
that the segment contract allows, derived below. The latest result time is

.. math::

   r \le a + 8

the eighth cycle after the lane accepts byte 187 of the first SPLICE packet,
wherever the fields sit in that packet. It does not depend on the slice. A
slice with a smaller T can still be spliced with later results, as stated
under Selection, but only the latest result time is guaranteed.

The decoder gives a slice's results at most 233 cycles after the lane
accepts its last header byte, or its 64th RBSP byte when the header is
longer, when no unit is ahead of it in the FIFO (212 on the slowest header
built). A selected variant whose last header byte is accepted at least 225
cycles before byte 187 of the first SPLICE packet is therefore always
spliced. A unit still being decoded ahead of it adds what remains of that
unit: up to about 290 cycles for the other variant, 146 for an SPS and 180
for an SPS with its PPS. For any number of MAIN packets in a row that each
carry an SPS and a PPS, the units of the last one end no later than byte 84
of the packet after it.

The decoder takes Exp-Golomb codes of at most 31 bits, so the old
first_mb_in_slice ends by bit 39, and the 16-bit slice address gives a new
code of at most 33 bits. A supported header ends by bit 512, because it must
end within the first 64 RBSP bytes. The largest 2W + H within these limits is
72 (W = 4 and H = 64, for an old first_mb_in_slice ending at bit 33, a header
ending at bit 505 and a 33-bit new code). Every emulation-prevention byte
needs two zero bytes ahead of it, so E is at most (H + Z + 1) / 2.

Under the segment contract the slice data begins with at most eight zero
bytes, so T is at most 19 + 72 + 8 + 36 = 135, and the packet delay has
6 + 135 = 141 stages. Cycles here are cycles in which the lane core runs. An
output stall stops the packet delay, the selector and the rewriter alike. The
bench's adaptation case puts the fields at packet bytes 4 to 187 behind
adaptation fields of 0 to 179 bytes, and its fullrate case sends segments of
one-packet variants with the fields at bytes 183 to 187 in every cycle, and
every segment is spliced without a cycle of ``ts_in_ready`` low. Its tmax
case does the same with slices of T = 118 (W = 4, H = 64, Z = 8, E = 19),
which offers each slice 17 cycles before the check. The bound of 135 is not
reached by any header found: E is limited by the ones that every
Exp-Golomb code carries, and 19 needs skipped fields outside their H.264
ranges (13 within them).

Repacketizing
-------------

The repacketizer passes OTHER and MAIN packets with the lane latency and
drops A and B packets. The first SPLICE packet of a run is dropped. Its slot
and the packet delay give the rewriter time to select the half and find the
output length. Each later SPLICE packet of the run carries the next 184 bytes
of the inserted NAL unit, in this form:

- byte 0 is 47, bytes 1 and 2 carry the MAIN PID that was in force at byte 2
  of the SPLICE packet whose slot it takes, with the transport error, payload
  unit start and priority bits at 0;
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
                                             is passed on as it arrived when it is OTHER or MAIN,
                                             and dropped when it is A, B or SPLICE (what the slot
                                             of a short SPLICE packet inside a run carries is
                                             free). It is counted as a sync error
Byte 0 other than 47, or bytes after 187     The packet is OTHER and counted as a sync error. Bytes
                                             after byte 187 without a new start are dropped and
                                             counted as one sync error
Bytes before the first packet start          Bytes before the first ts_in_start after a reset are
                                             dropped and not counted
Variant over 1024 RBSP bytes                 Bytes beyond 1024 are not stored, the half is invalid
Missing SPLICE run                           The next segment's variant restarts its half, and
                                             the stored segment is never inserted
SPLICE run too short for the slice           The slice is cut at the end of the last packet of the
                                             run, and counted as truncated at the fifth payload
                                             byte of the next first SPLICE packet. Until then a
                                             variant of that half is dropped as early. The next
                                             segment's selection waits until its fifth payload
                                             byte reaches the repacketizer, and a segment whose
                                             second SPLICE packet reaches it no later than the
                                             cycle after is dropped and counted late. Otherwise
                                             it is selected then, and is counted spliced and
                                             late when the slice is not offered in time
Last packet of a run shorter than 188 bytes  The packet carries the bytes of its slot that it
                                             reaches. The slice is let go uncounted when the
                                             fifth payload byte of the next first SPLICE packet
                                             reaches the repacketizer. The next segment's
                                             selection waits until then, and a segment whose
                                             second SPLICE packet reaches it no later than the
                                             cycle after is dropped and counted late. Otherwise
                                             it is selected then, and is counted spliced and
                                             late when the slice is not offered in time
Variants of k+1 before the last SPLICE       Bytes for the half being read are dropped, that half
packet that the slice of k needs             of k+1 is invalid, and counted as early. A variant of
                                             the other half is stored, and its writes can slow
                                             the slice of k, which may then be late
CAVLC or unsupported slice                   The half is invalid, counted as unsupported
Variant whose first NAL unit is not a slice  No results are owed for it, so a selection of that
                                             half waits, and the segment is dropped and counted
                                             as late when byte 0 of the second SPLICE packet
                                             reaches the repacketizer
PPS id above 127                             The PPS is ignored and counted. A slice that names it
                                             is unsupported
Continuity gap in the selected variant       The segment is dropped (base revision), or the other
                                             variant is used (fallback revision)
Continuity gap on MAIN                       Counted, and kept in the output numbering
PID register written mid-stream              Takes effect at the next packet of its class,
                                             whatever the value written. A variant in progress
                                             on that PID is not valid at its selection. After a
                                             PID_MAIN write, inserted packets whose SPLICE
                                             packet's byte 2 comes later carry the new PID, so a
                                             slice can leave on two PIDs, and the MAIN counters
                                             go on from the packets before, so the output can
                                             show a continuity gap at the first MAIN packet on
                                             the new PID
Input gap inside bytes 0 to 2                The packet is passed on whole as OTHER and counted
                                             as one sync error
First SPLICE packet with fewer than five     Dropped. It starts no run and changes no register
payload bytes                                or half, and a slice being sent goes on
Decoder results after the latest result      Spliced if the rewriter has offered the slice to
time                                         the repacketizer when byte 0 of the second SPLICE
                                             packet reaches it, otherwise counted as
                                             spliced and late with no slice inserted. Results
                                             still missing then drop the segment, counted as
                                             late
More than eight zero bytes at the start of   Each further zero byte adds up to 1.5 cycles to the
the slice data                               rewriter's time, so a slice with results at the
                                             latest result time can be counted as spliced and
                                             late, with no slice inserted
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

Ring request spacing
~~~~~~~~~~~~~~~~~~~~

The ring node raises its request at the address byte of a read frame, one
cycle after the header, and at the last byte of a write frame, five cycles
after it. It takes a frame only when no request of its own is up or waiting,
and it loads a read frame's answer at the header. Every request must
therefore have fallen before the address byte of the next frame to the hub,
and a read's request one cycle before the header of the next read frame.

With ``Tc`` the ``clk`` period and ``Tr`` the ``ring_clk`` period, the worst
phase is the one in which every change just misses an edge of the other
clock, so each synchronizer takes up to one period more than its two flops.
The request then reaches the registers after up to 2 ``Tc``, is taken and
served in 2 more, and the acknowledge is seen by the node and ends the
request within three ``ring_clk`` edges. After the request falls, the
acknowledge falls up to 3 ``Tc`` later, and the next request can rise at the
third ``ring_clk`` edge after that. In ``ring_clk`` cycles the request is up
for ``q1`` and the return to zero takes ``q2``:

.. math::

   q_1 = \lfloor 4 T_c / T_r \rfloor + 3, \qquad
   q_2 = \lfloor 3 T_c / T_r \rfloor + 3

For frames to the hub that start ``S`` cycles apart, a write must end before
the next frame (``5 + q1 <= S``), a series of requests must not fall behind
(``q1 + q2 <= S``), and a read behind a write, whose request waits for the
write's return to zero, must end before the next read frame:

.. math::

   5 + 2 q_1 + q_2 \le 2 S - 1

=======================================  ====  ====  =======  =======  ============
Clocks                                   q1    q2    5 + q1   q1 + q2  5 + 2q1 + q2
=======================================  ====  ====  =======  =======  ============
75 MHz and 20 MHz                        4     3     9        7        16
``Tc`` shorter than ``Tr``, at most      6     5     11       11       22
``Tc`` equal to ``Tr``                   7     6     12       13       25
Limit for ``S`` = 12                                 12       12       23
=======================================  ====  ====  =======  =======  ============

The spacing of 12 cycles therefore holds while ``clk`` is faster than
``ring_clk``, and fails when the two are equal. With ``ring_clk`` at 20 MHz,
``clk`` must be above 20 MHz, and a slower ``ring_clk`` lowers that bound in
proportion. The crossing's own register and wire delays, well under 1 ns,
add to the 4 ``Tc``, so leave a small margin (at 21 MHz, 4 ``Tc`` is 9.5 ns
shorter than 4 ``Tr``). At 75 MHz, 9 cycles would be enough.

After a main reset the registers report the main domain up only 16 cycles
after their reset synchronizer releases, up to 18 ``Tc`` after ``rst_n``
rises, and the node sees it up to two ``ring_clk`` edges later. The first
frame to the hub must therefore start more than 18 ``Tc`` plus one ``Tr``
after ``rst_n`` rises, which is 6 ``ring_clk`` cycles at 75 MHz, and 10
cycles cover every ``clk`` above 40 MHz.

After a ring reset alone, the acknowledge of a request that the reset cut can
still be up. It falls up to 3 ``Tc`` after the reset starts, and the node
first samples it one cycle after it leaves reset, at least 2 ``Tr`` after the
reset starts. If it is still up then, a read frame in the first cycle after
the node leaves reset takes it for its own, and the next read frame returns
the word of the cut read. A first frame in that cycle is therefore safe with
``clk`` at least 1.5 times as fast as ``ring_clk`` (3 ``Tc`` shorter than
2 ``Tr``), and a frame one cycle later is safe whenever ``clk`` is faster
than ``ring_clk``.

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
repair a limit of 700 um (1,150 um over 1.62) at placement, and the global
router moves long nets to met3 and met4 by its resistance-aware mode.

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
