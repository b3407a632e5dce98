Eight function defects at the ports, mended in the RTL
=====================================================

Eight cases run at the ports of ``wme`` broke rules of the specification on
the base and the fallback revision. Each got a bench case, written from the
rule and the reference model, that failed on the RTL of commit 0e533a2, and a
mend at its cause. The cases play inside existing bench runs, after a main
reset, because sign-off takes at most twelve runs.

============  ===========  ========================================  ==============================================
Case          Bench run    Failure on the RTL before the mend        Mend
============  ===========  ========================================  ==============================================
adaptation    splice       Segments whose splice fields sit behind   The lane holds ``ts_in_ready`` low after byte
                           adaptation fields of 150, 170, 178 and    187 of a packet while a SPLICE run waits for
                           179 bytes are lost: lane 0 SEGMENTS       its fields or mark, or its slice is with the
                           00010002 for 00000003, ERRORS1 02000000   rewriter (ingress, selector)
restart       params       The new variant is rewritten at the       Each half counts the results still owed to
                           earlier unit's positions (lane 0 byte     earlier slice NAL units and discards them; a
                           944 is 2a for 2d), and on lane 1 (CTRL 0  slice start that finds the FIFO full goes to
                           mid-variant) judged invalid               the decoder as an empty unit (selector, FIFO)
unstarted     gaps         STATUS ...000a for ...004a: no B gap      A half without a PES start since the last
                           when all B packets are lost               selection has a gap (selector)
zerowords     splice       Inserted slice without its final 03:      The escape stage appends 03 after a last 00,
                           adaptation field length 99 for 98         and the stored count includes it (rewriter,
                                                                     selector)
offsets       params       FIFO overflow on the 95-byte SPS with     Two one-bit codes a cycle in the
                           205 one-bit offset_for_ref_frame codes,   offset_for_ref_frame, list modification and
                           segments dropped (ERRORS0 02000000)       weight loops, a 48-bit window that never waits
                                                                     for short codes, and 160 FIFO entries (decoder,
                                                                     FIFO)
pidwrite      ring         A same-value PID_MAIN write counts a      Every PID write is pulsed to the lane, and the
                           continuity gap (ERRORS0 00000100), and a  class's next packet starts fresh (registers,
                           cut A variant is spliced                  TS parser)
headergap     idle         Bytes 0 and 1 leave as a fragment, the    The ingress marks byte 2 after a cycle without
                           rest is dropped as A, ERRORS0 00000400    valid inside the header, and the packet passes
                           for 00000004                              whole as OTHER with one sync error (ingress,
                                                                     TS parser)
shortrun      splice       STATUS 12340000 for 08ca001c, and the     A run starts at the fifth payload byte, and a
                           proper run that follows finds no halves   packet whose adaptation field leaves fewer
                                                                     bytes is known at byte 4 and never holds
                                                                     (selector, repacketizer)
============  ===========  ========================================  ==============================================

The reference model learnt the rules that the cases need: the final 03 (with
cabac_zero_words kept as RBSP data), the gap of a half without a PES start,
register writes between packets that start a class fresh and cut a variant
in progress, and input gaps inside a header. The case files gained idle input
cycles (bits 15:12 of an input word) and ring writes at given input bytes
(``NAME.writes.hex``). The fourteen earlier cases came out byte-identical.

Latest result time
------------------

With the input hold the latest result time no longer depends on the slice:
results are spliced when the selector takes them by cycle
max(a, f + 9) - 1, where a is the acceptance of byte 187 of the first SPLICE
packet and f that of its fifth payload byte (specification, Latest result
time). A monitor bound into the lane measured it over 525 private runs with
the fields at packet bytes 4, 154, 181, 182 and 183 and results swept across
the edge: 30 of 30 at the edge were spliced and 24 of 24 one cycle later were
late, and 375 more runs with output stalls and input gaps kept the rule. The
rewriter's time matched 19 + 2W + H + Z + E on 243 of 243 slices; the earlier
table lacked E, the emulation-prevention bytes that the length pass inserts,
and the rewriter starts three cycles after the results, not two. The longest
hold seen was 102 cycles.

Decoder and FIFO
----------------

The decoder alone, synthesized and timed before placement at ss with the
constraints' uncertainty and derate (an estimate without wires), had its
longest register-to-register path at 9.73 ns, against 10.77 ns before; the
window loop stayed at 9.25 ns. The FIFO grew from 128 to 160 entries, because
13 of the layouts built (SPS starts from byte 16 to 92, PPSs of 8 to 32
bytes, the slowest SPS contents) needed more than 128 entries with the
mended decoder, at most 145. The issue's SPS took 483 cycles before and 364
after. The slowest slice header built gives its results 212 cycles after its
last header byte is accepted (422 before).

Synthesis of the mended RTL at LANES = 3 gives 68,354 cells (60,190 before),
2,029,491 um2 with macros; the FIFOs account for 5,100 of the added cells.

Not done
--------

- No layout of either revision from the mended RTL.
- The case for a lane switched off with CTRL 0 in the middle of a variant
  plays in the params run (restart, lane 1); a variant cut by a PID write
  before its 64th RBSP byte was followed only by reading the RTL and in a
  private bench.
