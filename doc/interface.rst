Cambrils-WME interface
======================

This is what you see at the ports and registers of ``wme``. Every input is
registered at its pin and every output comes straight from a register, so no
path runs from an input port to an output port. Lane ``n`` uses bits
``8n+7:8n`` of the TS data buses and bit ``n`` of the one-bit lane signals.

Ports
-----

==================  ====  ==============  ==========  ==================================================
Port                Dir   Width           Clock       Description
==================  ====  ==============  ==========  ==================================================
clk                 in    1                           Main clock, 75 MHz
rst_n               in    1               async       Main reset, active low
ring_clk            in    1                           Ring clock, 20 MHz, asynchronous to clk
ring_rst_n          in    1               async       Ring reset, active low
ts_in_data          in    8 x LANES       clk         Transport stream bytes from the descrambler
ts_in_valid         in    LANES           clk         A byte is offered
ts_in_start         in    LANES           clk         The byte is byte 0 of a packet
ts_in_ready         out   LANES           clk         The lane accepts a byte in this cycle
ts_out_data         out   8 x LANES       clk         Spliced stream bytes to the recording DMA
ts_out_valid        out   LANES           clk         A byte is presented
ts_out_start        out   LANES           clk         The byte is byte 0 of a packet
ts_out_ready        in    LANES           clk         The DMA takes the byte in this cycle
mark_data           in    32              clk         One word of the session mark
mark_valid          in    1               clk         A word is offered
mark_first          in    1               clk         The word is word 0 of a mark
mark_ready          out   1               clk         The hub accepts a word in this cycle
ring_in_data        in    8               ring_clk    Ring byte from the previous node
ring_in_frame       in    1               ring_clk    The byte is the header byte of a frame
ring_out_data       out   8               ring_clk    Ring byte to the next node
ring_out_frame      out   1               ring_clk    The byte is the header byte of a frame
scan_en             in    1                           Scan shift enable; 0 in functional mode
scan_in             in    2 x LANES + 2               Scan chain inputs
scan_out            out   2 x LANES + 2               Scan chain outputs
==================  ====  ==============  ==========  ==================================================

Scan chains ``2n`` and ``2n+1`` belong to lane ``n`` and run on ``clk``. Chain
``2 x LANES`` holds the hub's ``clk`` flops and chain ``2 x LANES + 1`` the
``ring_clk`` flops.

Transport stream ports
----------------------

A byte moves in a cycle in which valid and ready are both high. Valid and the
data may change at any time while ready is low, except that ``ts_in_valid``
stays high from byte 0 of a packet until byte 2 has been accepted.
``ts_in_start`` must be high on byte 0 of every 188-byte packet.
``ts_in_ready`` falls only when the output is stalled and while the lane is
in reset, so a lane takes a byte in every cycle of an unstalled stream.

Each output byte is presented 149 cycles after the input byte whose slot it
takes was accepted, while ``ts_out_ready`` stays high. While ``ts_out_ready``
is low, bytes that reach the output skid buffer wait there. Once it is full
the lane stalls as a whole, and ``ts_in_ready`` falls within two cycles.
Dropped packets and empty slots never reach the skid buffer, so a stall of
the output can last without stopping the input. The skid buffer rules are
given in the specification.

The output stream is the input stream with A and B packets removed, SPLICE
packets replaced by the inserted slice or removed, and MAIN continuity
counters renumbered. The specification gives the packet formats.

Mark link
---------

A session mark is four 32-bit words, word 0 first with ``mark_first`` high.
Bit ``i`` of the mark (0 to 127) is bit ``i mod 32`` of word ``i / 32``.
``mark_ready`` is high whenever the main domain is out of reset. A word with
``mark_first`` high always starts a new group, and a partial group before it
is dropped. A word without ``mark_first`` while no group is open is dropped.
Both drops are counted. When the fourth word is accepted in cycle ``c``, the
new mark is used for every lookup from cycle ``c + 1``. Until the first mark
after a main reset, every bit reads 0.

The hub samples a lane's lookup six cycles after the lane accepts the fifth
payload byte of the first SPLICE packet, plus any cycles in which the lane
stalls in between, and answers it from the mark in use in that cycle. A
reload and a lookup in the same cycle therefore give the old mark, and a
lookup one cycle after the fourth word gives the new one.

Register ring
-------------

The ring carries frames of six bytes. The header byte has ``ring_in_frame``
high and the other five have it low. Bytes outside frames are forwarded
unchanged.

=====  =========================================================================
Byte   Contents
=====  =========================================================================
0      Header: bits 7:6 command (01 write, 10 read, 00 and 11 none), bit 5 ready,
       bits 4:0 node id. The hub's node id is 01
1      Register address
2 - 5  Data, most significant byte first
=====  =========================================================================

The hub's node forwards every byte to ``ring_out_`` one ``ring_clk`` cycle
after it arrives. It changes only frames addressed to it:

- a write frame is forwarded unchanged, and after its last byte the write is
  passed to the registers;
- a read frame carries the address of a new read. As it passes, the node
  replaces bytes 2 to 5 with the word of the previous read and sets the ready
  bit, or puts in zeros with the ready bit clear when that word is not
  available (no earlier read, the main domain in reset, or a dropped request).

Reads are posted, so you get the word of a read in the next read frame
addressed to the hub, for example a read of the same address or of the ID
register. Requests cross to the main domain one at a time and in order, so a
read after a write to the same address returns the new value. Frames
addressed to the hub must start at least 12 ``ring_clk`` cycles apart, which
holds while ``clk`` is faster than ``ring_clk`` (specification, section Ring
request spacing). After a main reset, the node takes no request until the
main domain has been up for 16 ``clk`` cycles and the node has seen it, so
start the first frame to the hub more than 18 ``clk`` cycles plus one
``ring_clk`` cycle after ``rst_n`` rises (10 ``ring_clk`` cycles with ``clk``
above 40 MHz). An earlier frame is forwarded and not acted on. A frame that
arrives while the previous request is still in flight is forwarded but not
acted on. Such a read frame's answer is free, its read is dropped, and the
next read frame answers with the ready bit clear.

Registers
---------

All registers are 32 bits wide and lie in the main domain. Addresses that
are not listed read 0 and ignore writes. Lane ``n`` has its registers at
``0x10 x (n + 1)`` plus the offsets below.

=========  ==========  ======  ========  =============================================================
Address    Name        Access  Reset     Contents
=========  ==========  ======  ========  =============================================================
0x00       ID          RO      see text  57 4D 45 in bits 31:8, LANES in bits 7:4, revision in 3:0
                                         (0 base, 1 fallback)
0x01       MARK        RO      0         Bit 0 a mark is loaded, bits 15:8 marks loaded, bits 23:16
                                         groups and stray words dropped, one count each (both
                                         counters wrap)
0x02       SCRATCH     RW      0         Free for software
+0x0       CTRL        RW      0         Bit 0 splice enable
+0x1       PID_MAIN    RW      1FFF      Bits 12:0 PID of the main video
+0x2       PID_A       RW      1FFF      Bits 12:0 PID of variant A
+0x3       PID_B       RW      1FFF      Bits 12:0 PID of variant B
+0x4       PID_SPLICE  RW      1FFF      Bits 12:0 PID of the SPLICE runs
+0x8       STATUS      RO/W1C  0         Bit 0 fallback flag (W1C, reads 0 in the base revision),
                                         bit 1 half used by the last segment, or selected when it was
                                         dropped (1 is B), bit 2 last segment counted as spliced, also
                                         when it is then counted late with no slice inserted, bit 3 A
                                         valid, bit 4 B valid, bit 5 A gap, bit 6 B gap, bits 31:16
                                         last segment number. Written at each selection. A gap bit
                                         is set when the half had a continuity gap inside its
                                         variant, when its counter in the splice fields differs from
                                         that of its last packet, or when no PES start of the half
                                         has arrived since the last selection, so a half whose
                                         variant did not arrive reads with its gap bit set.
                                         A valid bit is set when the half held a complete variant of
                                         at most 1024 bytes, not early, whose slice is supported. For
                                         a half whose results come after the selection, the bit is
                                         set when they come
+0x9       SEGMENTS    RO/WC   0         Bits 15:0 segments spliced, bits 31:16 segments dropped
+0xA       ERRORS0     RO/WC   0         Counts: bits 7:0 sync errors, 15:8 continuity gaps, 23:16
                                         parameter sets ignored (not those cut by a full FIFO), 31:24
                                         FIFO overflows
+0xB       ERRORS1     RO/WC   0         Counts: bits 7:0 unsupported or invalid variants, 15:8
                                         truncated slices, 23:16 early variants, 31:24 late decodes.
                                         Bits 7:0 are counted once at each selection for each half
                                         whose variant is too long or unsupported, early variants
                                         excepted. A half that is still being decoded at the
                                         selection is counted when its results come unsupported, or
                                         when the next SPLICE packet or the half's next variant
                                         comes first. A selection closed undecided, dropped and
                                         counted late, counts neither half
=========  ==========  ======  ========  =============================================================

Counters saturate at their largest value. WC means that a write of any value
clears the whole register. W1C means that writing 1 to the bit clears it.

Where requests meet
-------------------

======================================  ==========================================================
Requests                                Outcome
======================================  ==========================================================
Ring write and ring read of one         Served in the order they arrive on the ring. The read
register                                returns the written value
Ring write and a counter increment in   The clear wins, and the increment of that cycle is lost
the same cycle
Mark reload and a lane's lookup         The lookup gets the mark in use in the cycle the hub
                                        samples it (see Mark link)
Two lanes' lookups in one cycle         Each lane has its own path and both are answered in the
                                        same cycle
Buffer write and release                Writes have the port first. The rewriter reads in the
                                        other cycles. A variant of the half being read is
                                        dropped (early variant) while the slice still needs
                                        SPLICE packets that have not reached the selector,
                                        and stored after the slice otherwise
Context RAM port                        The TS parser's four cycles at each packet boundary are
                                        reserved. The decoder's reads and writes take the other
                                        cycles, in the order it issues them
Configuration change and traffic        PID and enable values are sampled at byte 2 of each
                                        packet. A PID write of any value invalidates that
                                        class's context: the class's next packet classified
                                        after the write starts fresh, without a continuity
                                        check, and a variant whose packets continue after the
                                        write is not valid at its selection. The write reaches
                                        the lane together with the new value
======================================  ==========================================================

Resets
------

=================  ==================================================================================
Reset              What happens
=================  ==================================================================================
rst_n alone        Configuration, the mark, the counters and all lane state are cleared.
                   ts_in_ready, ts_out_valid and mark_ready are low while the reset is asserted and in
                   the cycle after its synchronized release. Ring frames are still forwarded, writes
                   are dropped and reads answer with the ready bit clear. A request in flight ends
                   once, with the ready bit clear, and is never replayed. After the release, the
                   next read frame may still return the word of a read that completed before the
                   reset
ring_rst_n alone   Only the ring node's frame logic and handshake are cleared. ring_out_frame is low
                   and ring_out_data is 0 while the reset is asserted. Traffic, configuration and
                   the mark are untouched. A write in flight may or may not take effect, and never
                   twice. A read in flight is dropped. No request is invented
Both               Everything is cleared
=================  ==================================================================================

Each reset is released through a two-flop synchronizer in its own domain, so
the logic leaves reset two or three cycles after the pin rises. The first
transfer is accepted in the cycle after ``ts_in_ready`` or ``mark_ready``
rises. The ring node leaves reset on the second ``ring_clk`` rising edge after
``ring_rst_n`` rises, and the first frame may start in the cycle after that
edge, or one cycle later when ``clk`` is less than 1.5 times as fast as
``ring_clk``.
