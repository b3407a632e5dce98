Scan shift simulation
=====================

The scan shift check was run on the stitched netlist of the current
placement (``build/stitch/wme.v``, 12,065 scan flops on eight chains),
because no routed netlist existed yet. Every chain shifts, and its length
in the simulation equals the count of flops traced on it in the netlist.

You run the check on any gate-level netlist of ``wme``::

  python3 scripts/check_scan.py --netlist build/final/wme.v --out build/check_scan

It traces every chain in the netlist first, from ``scan_out`` back through
buffers and each flop's SCD pin to ``scan_in``, and counts its flops. It
then simulates the netlist in Icarus with the PDK's functional cell models,
a unit delay on flop outputs and SRAM models that have ports only. Shift
mode is held as the tester holds it: scan_en high, rst_n and ring_rst_n
high, every functional input at 0, and a 50 ns (20 MHz) shift period. The
``ring_clk`` chain is shifted first with ``ring_clk`` alone, then the
``clk`` chains together with ``clk`` alone, so a flop on the wrong clock
breaks its chain.

Each chain is given its own part of a PRBS-23 sequence, three times the
longest traced chain of its clock plus 64 bits long. The sequence starts with a 64-bit marker,
then a run of 24 ones and 24 zeros. The cycle at which the marker first
appears at ``scan_out`` is the chain's length. A chain passes when all of
these hold:

========================  ===================================================
Check                     Rule
========================  ===================================================
Order                     Every bit after the marker equals the bit shifted
                          in exactly one chain length earlier
Two flushes               At least twice the chain length of bits compared
Length                    Shifted length equals the traced flop count
Stopped clock             ``scan_out`` does not move while its clock is stopped
========================  ===================================================

The whole netlist must also have no flop or latch without a scan input, and
the shifted lengths must add up to its count of scan flops. With
``--stitch-log`` the traced lengths are compared with the stitch stage's
``stitch: chain K N flops`` lines as well. The script exits with 0 only
when every check passes, and fails when a tool, file or line is missing or
cannot be read.

Results
-------

The check was run from the checkout on a copy of ``build/stitch/wme.v`` and
its ``stitch.log``, kept with the outputs in a work folder outside the
checkout::

  python3 scripts/check_scan.py --netlist stitch_wme.v --out final2_stitch --stitch-log stitch.log

==========  ==========  =============  ==============  =============  ======
Chain       Clock       Flops traced   Length shifted  Bits compared  Result
==========  ==========  =============  ==============  =============  ======
0           clk         1902           1902            3869           pass
1           clk         1901           1901            3870           pass
2           clk         1902           1902            3869           pass
3           clk         1901           1901            3870           pass
4           clk         1902           1902            3869           pass
5           clk         1901           1901            3870           pass
6 (hub)     clk         526            526             5245           pass
7 (ring)    ring_clk    130            130             325            pass
==========  ==========  =============  ==============  =============  ======

::

  scan: 12065 scan flops, 0 flops or latches without scan
  scan: 12065 of 12065 scan flops reached from scan_out
  scan: 454 ring_clk cycles for chain 7, then 5770 clk cycles for chains 0 to 6
  scan: PASS 8 of 8 chains shift, 12065 of 12065 scan flops on them, 0 failures

The run took 5 minutes 21 seconds on one thread, of which the simulation
was 311 s and compilation 8 s. Runs of the same size took 4 minutes 42
seconds to 6 minutes under different loads of the machine.

A netlist written with ``write_verilog`` from the clock-tree database of
the same placement (``build/cts/wme.odb``) has clock buffers and hold
buffers, with 5 to 36 buffers on a chain's scan path. It passed every chain
with the same lengths in 5 minutes 51 seconds::

  scan: chain 1  traced  1901 flops  36 buffers
  scan: PASS 8 of 8 chains shift, 12065 of 12065 scan flops on them, 0 failures

On the routed netlist
---------------------

``make check-scan`` on the routed netlist of route-centred.rst
(build/final/wme.v, with the stitch stage's log) passed every chain with
the same lengths; the chains carry 8 to 38 buffers each::

  scan: 417880 instances, 3 lanes, 8 chains
  scan: chain 4  traced  1902 flops  38 buffers
  scan: PASS 8 of 8 chains shift, 12065 of 12065 scan flops on them, 0 failures

Failing inputs
--------------

Three copies of the stitched netlist were broken by one edit each, with
``sed``, and the check failed on every one of them with exit status 1.
Flops are counted from ``scan_in``.

=====================================================  =============================================
Edit                                                   Caught by
=====================================================  =============================================
Chain 3: SCD of its 1001st flop tied to a tie-low net  trace, flop count, marker never seen
Chain 1: SCD of its 501st and 1501st flops swapped     flop count (the chain shifts 901 flops and
                                                       1000 flops form a loop off every chain)
Chain 7: its 61st flop clocked by clk                  marker never seen while only ring_clk runs
=====================================================  =============================================

The first edit and its run::

  sed '/^ sky130_fd_sc_hd__sdfxtp_1 \\g_lane\[1\]\.u_lane\.u_nal_parser\.u_fifo\.memory\[1\]\[12\]_reg /,/;$/ s/\.SCD([^)]*)/.SCD(_47648_)/' \
    stitch_wme.v > bad/si_low.v
  python3 scripts/check_scan.py --netlist bad/si_low.v --out final2_si_low

  FAIL chain 3 trace: passes through sky130_fd_sc_hd__conb_1 _95626_ after 901 flops from scan_out
  FAIL 1000 scan flops are on no traced chain, first \g_lane[1].u_lane.u_context.a_rdata[0]_reg
  FAIL chain 3  clk       length  none  traced none: marker never seen at scan_out
  scan: FAIL 7 of 8 chains shift, 10164 of 12065 scan flops on them, 3 failures

The second::

  sed -e '/^ sky130_fd_sc_hd__sdfstp_1 \\u_hub\.u_regs\.g_lane\[0\]\.pid_b\[7\]_reg /,/;$/ s/\.SCD([^)]*)/.SCD(\\g_lane[0].u_lane.u_nal_parser.u_fifo.memory[105][5] )/' \
      -e '/^ sky130_fd_sc_hd__sdfxtp_1 \\g_lane\[0\]\.u_lane\.u_nal_parser\.u_fifo\.memory\[107\]\[5\]_reg /,/;$/ s/\.SCD([^)]*)/.SCD(\\g_lane[0].u_lane.link_pid_splice[11] )/' \
    stitch_wme.v > bad/swapped.v
  python3 scripts/check_scan.py --netlist bad/swapped.v --out final2_swapped

  FAIL 1000 scan flops are on no traced chain, first \g_lane[0].u_lane.link_enable_reg
  PASS chain 1  clk       length   901  traced 901  4870 bits back in order
  FAIL the chains shift through 11065 flops, the netlist has 12065 scan flops
  scan: FAIL 8 of 8 chains shift, 11065 of 12065 scan flops on them, 2 failures

The third::

  sed '/^ sky130_fd_sc_hd__sdfxtp_1 \\u_hub\.u_ring_node\.reply\[22\]_reg /,/;$/ s/\.CLK(ring_clk)/.CLK(clk)/' \
    stitch_wme.v > bad/mixed_clock.v
  python3 scripts/check_scan.py --netlist bad/mixed_clock.v --out final2_mixed_clock

  scan: chain 7  traced   130 flops  2 buffers
  FAIL chain 7  ring_clk  length  none  traced 130: marker never seen at scan_out
  scan: FAIL 7 of 8 chains shift, 11935 of 12065 scan flops on them, 1 failures

The trace alone cannot see the third fault, because it follows scan data
and not clocks. Only the shift with one clock at a time finds it.

What was not checked
--------------------

The check covers shift only. It does not apply a capture cycle, so the
functional path into each flop and the change of scan_en between shift and
capture are not exercised. The simulation has no timing, so hold on the
scan paths at the shift rate is left to static timing in the shift mode.
The clock gates are modelled by the PDK's functional model with SCE held
high, so only their open state is seen. A run without the unit delay on
flop outputs, on a clock-tree netlist of an earlier placement, gave the same
response bit for bit, so the delay is a guard against event order rather
than a fix for a race that was seen. The routed netlist has not been
checked, because it did not exist yet.

Release with margins (rebuilt fifth build)
------------------------------------------

``make check-scan`` in a clean checkout of commit f0dd16b, on the released
netlist of the margin ECO round (runs/route-hub.rst):

.. code-block:: text

   PASS chain 0  clk       length  1905  traced 1905  3875 bits back in order
   PASS chain 1  clk       length  1904  traced 1904  3876 bits back in order
   PASS chain 2  clk       length  1905  traced 1905  3875 bits back in order
   PASS chain 3  clk       length  1904  traced 1904  3876 bits back in order
   PASS chain 4  clk       length  1905  traced 1905  3875 bits back in order
   PASS chain 5  clk       length  1904  traced 1904  3876 bits back in order
   PASS chain 6  clk       length   526  traced 526  5254 bits back in order
   PASS chain 7  ring_clk  length   130  traced 130  325 bits back in order
   scan: PASS 8 of 8 chains shift, 12083 of 12083 scan flops on them, 0 failures
