Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and had only the requirements and the plan. A second reading of
the plan later added five cases (S1 to S5). The changes of the mends (the
input hold, the FIFO bound of 160 entries and the variant bookkeeping) were
reviewed the same way, by a reviewer who had only the requirements and the
changed plan, and added seven cases (H1 to H7). The packet delay that replaced
the input hold was reviewed the same way and added nine cases (P1 to P9). The
loop engine, the FIFO skip and their bound, and the changed outcome rows for a
held slice, were reviewed the same way on the specification alone and added
nine cases (Q1 to Q9). Each row gives the failing case,
its severity, what was changed, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` plusarg.

======  ===============================================  ========  ================================================  ============================
Id      Failing case                                     Severity  Fix                                               Covered by
======  ===============================================  ========  ================================================  ============================
R1      A ring read cannot return its word within its    high      Posted reads: the next read frame to the hub      ``ring``
        own frame, since the crossing and the                      returns the word with a ready bit, and requests
        acknowledge take longer than the frame                     cross in order
R2      A reset of one domain alone after an odd number  medium    Four-phase handshake that rests at zero, acts     ``resets``
        of transfers replays or invents a write with a             only on a synchronized rising request, held
        toggle handshake                                           registers without reset, each side sees the
                                                                   other's reset state
R3      rst_n between mark words 1 and 2 misaligns       medium    mark_first marks word 0, the hub restarts on it   ``resets``, ``marks``
        every later mark                                           and drops a group that did not start with it
R4      A lost last A packet is seen only at the next    high      The first SPLICE packet carries the last A and B  ``gaps``
        segment, which then falls back wrongly                     continuity counters, and gap flags are kept per
                                                                   segment in the base revision
R5      With three lanes a shared macro row is wider     medium    The floorplan script picks one row per lane when  floorplan runs at 3, 4 and 5
        than the core                                              a shared row does not fit                         lanes, floorplan check
R6      One cycle of ts_out_ready low overwrites the     high      Two-entry skid buffers at both ends and one       ``stall`` runs
        byte at the pin                                            lane-wide stall with hold registers for SRAM
                                                                   data and the mark answer
R7      The SRAMs' address and clock pins face a gap     low       Orientations chosen so that both pin edges face   floorplan check
        that the placer fills with cells                           a band or a channel, halos and blocked gaps
R8      The last SPLICE slot's stuffing depends on       high      The selector counts each variant's emulation      ``splice``
        emulation-prevention bytes that are not known              prevention as it writes, a short pass at the
        yet when that byte leaves                                  splice counts the rewritten header's, and the
                                                                   slice starts in the second SPLICE packet (S3)
R9      A High-profile SPS with explicit scaling lists   high      The specification derives the bound, the FIFO     ``workload``, ``corners``,
        puts the decoder far behind the byte path                  holds 224 entries, one-bit codes are taken two a  ``params`` (offsets)
                                                                   cycle in the scaling lists and the other loops,
                                                                   SPS and PPS decoding stops after the last needed
                                                                   field
R10     Ungated port registers arrive earlier than the   medium    The tree balances gated and ungated sinks to one  clock tree run
        mean of mostly gated sinks                                 latency
R11     PPS ids up to 255 with SPS and context need      medium    PPS ids 0 to 127 are stored, a higher id is       ``params``
        more than 256 words                                        ignored and counted, and a slice naming it is
                                                                   unsupported
R12     Back-to-back packets of different PIDs need the  low       The TS parser runs three cycles behind the        ``params``
        new context and the old write-back on one port             ingress, with four reserved port cycles at each
                                                                   boundary
S1      With a delay counted in accepted bytes, the      high      The lane pipeline moves every cycle and carries   ``idle``
        last bytes before a pause never leave and the              empty slots, so a packet leaves completely, and
        lane clock never stops                                     stored variants are not activity
S2      A packet boundary inside an SPS leaves the       high      The NAL layer and the decoder keep their state    ``params``, ``corners``
        decoder on the old class while the next                    for each class, and the FIFO entries carry their
        packet's bytes are decoded                                 class
S3      A 40-byte delay is too short to count the        high      The first SPLICE packet carries only the splice   ``splice``
        emulation prevention of a long slice header                fields and is dropped, and the slice starts in
                                                                   the second packet of the run
S4      Back-to-back ring writes arrive faster than the  medium    Frames addressed to the hub start at least 12     ``ring``
        four-phase handshake completes with wire delay             ring_clk cycles apart, and a frame that arrives
                                                                   earlier is not acted on
S5      An SPS of one-bit scaling-list codes is denser   high      Two one-bit codes are decoded in one cycle, and   ``corners``
        than the plan's worst case                                 the bound is derived from alternating one-bit
                                                                   and three-bit codes
H1      Minimal segments at the full rate with the       high      The input hold is gone. A 141-stage packet delay  ``workload`` (fullrate)
        fields at bytes 183 to 187 are held 33 to 146              ahead of the repacketizer gives the rewriter its
        cycles each, so the lane takes 84 to 96% of                time, and the lane latency is 149 cycles
        600 Mbit/s
H2      Two MAIN packets in a row, each with a slow SPS  medium    The loop engine takes the scaling matrix and the  ``params`` (twosps,
        and a 32-byte PPS, fill the FIFO to about 182              offset loop eight bits a cycle, and a stored      threesps)
                                                                   set's rest is skipped, so an SPS and a PPS take
                                                                   at most 180 cycles and the 224 entries hold any
                                                                   number of such packets in a row
H3      A byte after byte 187 without a new start is     low       No hold remains                                   none
        held too, since ready is a register
H4      A first SPLICE packet shorter than 188 bytes     low       No hold remains                                   none
        never reaches byte 187 and is not held
H5      A short first SPLICE packet changes no register  low       The specification says that it closes a waiting   ``splice`` (shortrun)
        but still closes a selection that waits for                selection like any first SPLICE packet
        results
H6      A variant whose first NAL unit is not a slice    low       Outcome row: the selection waits, and the         none
        owes no results                                            segment is dropped and counted late
H7      A parameter set ahead of a slice in the FIFO     low       The result-time paragraph gives about 400 cycles  none
        delays its results by more than 290 cycles                 for an SPS and 450 with its PPS
P1      A variant of the selected half right after the   high      The interface's buffer row states the condition   ``splice`` (late, deadline)
        run is dropped as early by the interface's                 of the specification: early only while the slice
        rule, though the specification stores it                   still needs packets
P2      A run whose last needed packet is short never    high      A slice still held at the next run's fields is    ``splice`` (shortlast)
        finishes its slice, and the next selection                 let go when their byte leaves the delay
        waits for it forever
P3      The delay's area is not derived, and the         medium    The floorplan run gives the utilization, which    floorplan check
        outline was fixed before it                                stays a pending item
P4      Variants of k+1 inside run k slow its length     medium    Outcome row: such a variant of the other half is  none
        pass, or restart the selected half while its               stored and may make the slice late. The restart
        selection waits for results                                of a waiting half is listed as a weakness
P5      A run that stops mid-way keeps its slice held    medium    Listed as a weakness, unchanged from before the   none
        until the next run, and the lane clock running             delay
P6      A new selection can wait for an old slice also   low       The specification says so, and that the segment   none
        with full-length packets, when no packet lies              contract never makes it wait
        between the runs
P7      The lane clock runs about 150 cycles after the   low       The specification gives the figure                ``idle``
        last byte, not a few
P8      A stall of the output need not stop the input    low       The interface says when the input stalls          ``splice`` (stalls)
        within two cycles
P9      The wrap margin is stated for the whole old      low       The specification states it for the unread words  none
        variant, not for its unread words
Q1      Both variants with slice headers of about 290    high      Open. The FIFO bound covers MAIN packets ahead    none
        cycles each, then two MAIN packets that each               of the variants only, and the specification
        carry an SPS and a PPS, need about 250 FIFO                states that this input cuts the second PPS
        entries
Q2      An SEI ahead of the SPS puts the SPS start at    medium    The bound now takes the later unit's start at     ``params`` (threesps)
        byte 85 and the PPS at byte 184, past the                  byte 92, so a packet's units end by byte 84 of
        bound's byte 54                                            the next and the FIFO needs 209 entries
Q3      A list that ends in the first bit of a loop      medium    No byte is loaded in the rewind cycle. The        ``params`` (threesps),
        byte puts 7 bits back while the window loads a             specification now says so                         ``corners``
        byte, 55 bits in a 48-bit window
Q4      The twelve seq_scaling_list_present_flag bits    low       The loop engine takes the flags too, which the    ``corners``
        of a 4:4:4 SPS would add 12 element steps to               specification now states
        the 144 cycles
Q5      A PPS with 31-bit codes for its QP fields needs  low       The bound takes 32 cycles for such a PPS and 180  none
        about 30 cycles, over the 24 given for any PPS             for a packet
Q6      Class switches between MAIN and a variant save   low       Open. The specification says that the bound       none
        and restore the decoder's state, up to about 31            takes no switch and that interleaved MAIN and
        cycles, which no figure counts                             variant packets are not bounded
Q7      The short-run rows name only the drop, while a   medium    Both rows now give both outcomes and let the      ``splice`` (cutslot)
        segment selected after the held slice is let go            slice go at the fifth payload byte
        can be spliced and late, and the short-packet
        row named another release point
Q8      A PID_MAIN write between the second and third    low       The PID-write row states it, with the continuity  ``ring`` (pidsample)
        SPLICE packets of a run sends one slice on two             gap at the first MAIN packet on the new PID
        PIDs
Q9      An offset_for_ref_frame of 2^31 - 1 needs a      low       Such an SPS is ignored and counted, which the     none
        63-bit code, which the loop engine cannot take             specification now states
======  ===============================================  ========  ================================================  ============================

Two budget corrections came with the first review and are in the
specification. A scan flop with asynchronous reset costs about 0.4 ns at the
slow corner, so the tight loops use flops without reset where the reset
value does not matter. Taps add about one point of utilization, so the core
is sized from cells, taps and macros.
