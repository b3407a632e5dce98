Four-state reset simulation
===========================

The RTL of commit f5c212b (``wme``, three lanes) was simulated in Icarus
Verilog 13 from an unknown power-up state, with every input held idle. The
testbench ``reset_x_tb`` asserts ``rst_n`` and ``ring_rst_n`` at 1 ns,
before the first edge of either clock, so every flop and SRAM word enters
reset unknown. It holds both pins low for 200 ns, releases them and runs 600
``clk`` cycles. ``clk`` runs at 75 MHz and ``ring_clk`` at 20 MHz with a
different phase offset in each run. You start it from the repository root::

  python3 scripts/check_reset_x.py

The script reads the file list of design.json, compiles it with the
testbench, the SRAM models of the PDK and the PDK's cell models (for the
lane clock gate), and runs four cases. It exits 0 only when every case
passes, and fails on a missing file, a compiler error, a run that times out
or a run without exactly one verdict. The whole check takes under 2 s.

Checks
------

Each output is sampled at the falling edge of its own clock, from the
assertion of the resets to the end of the run.

===============================================  ==========  ===============================================
Outputs                                          Clock       Check
===============================================  ==========  ===============================================
ts_in_ready, ts_out_valid, ts_out_start          clk         0 or 1 on every sample
mark_ready                                       clk         0 or 1 on every sample
ring_out_frame                                   ring_clk    0 or 1 on every sample
ts_in_ready, ts_out_valid, mark_ready            clk         0 while ``rst_n`` is low
ring_out_frame, ring_out_data                    ring_clk    0 while ``ring_rst_n`` is low
main and ring reset synchronizers                own clock   released by the third edge after the pin rises
ts_in_ready, mark_ready                          clk         high by the eighth cycle after ``rst_n`` rises
ts_out_data, ring_out_data, scan_out             own clock   unknown samples counted, never failed
===============================================  ==========  ===============================================

The reset values come from the Resets section of the interface description.
The data outputs may be unknown behind a low valid, so they are reported
only.

Results
-------

=================  ================================  ======  ===========
Run                Pins released                     Result  Seconds
=================  ================================  ======  ===========
both               rst_n, then ring_rst_n 17.3 ns    PASS    0.2
both-ring-first    ring_rst_n, then rst_n 17.3 ns    PASS    0.2
main-alone         rst_n only                        PASS    0.2
ring-alone         ring_rst_n only                   PASS    0.5
=================  ================================  ======  ===========

In every run both synchronizers released on the second edge of their clock,
and ``ts_in_ready`` and ``mark_ready`` rose on the third ``clk`` edge::

  reset_x: main synchronizer released on clk edge 2 after rst_n
  reset_x: ts_in_ready[0] high from clk cycle 3, mark_ready from 3
  reset_x: ring synchronizer released on ring_clk edge 2 after ring_rst_n
  reset_x: info ts_out_data[7:0] unknown in 0 of 600 clk samples after release
  reset_x: info ring_out_data[7:0] unknown in 0 of 160 ring samples after release
  reset_x: RESULT PASS release=both first=main

No data output was unknown after a release either. No SRAM was accessed
while the inputs were idle.

Failure on a bad input
----------------------

A copy of the RTL was made in a folder outside the repository (``$BAD``),
and the reset of ``head_valid`` in the repacketizer's output skid buffer,
which drives ``ts_out_valid``, was deleted::

  cp -r rtl $BAD/rtl
  sed -i "/^      head_valid <= 1'b0;$/d" $BAD/rtl/wme_repacketizer.sv
  python3 scripts/check_reset_x.py --source-root $BAD --out $BAD/run

Every run failed, and the script exited 1::

  reset_x: FAIL ts_out_valid[0] is x at 13.3 ns, clk cycle 0 in reset
  reset_x: FAIL in main reset ts_in_ready=000 ts_out_valid=xxx mark_ready=0, all must be 0
  reset_x: control ts_out_valid[0] unknown in 615 samples, first at clk cycle 0
  reset_x: RESULT FAIL release=both first=main, 1860 misses
  reset_x: FAIL in both, both-ring-first, main-alone, ring-alone

The same was done for the reset of ``ring_out_frame`` in the ring node, and
all four runs failed with ``ring_out_frame is x``. That mutant passed in an
earlier version of the testbench that clocked the design for 150 ns before
asserting the resets, because the register then loaded the idle
``ring_in_frame``. The resets are therefore asserted before the first clock
edge.

==========================  ================  ==========================
Input                       Runs that failed  ts_out_valid unknown
==========================  ================  ==========================
RTL of f5c212b              0 of 4            0 samples
head_valid without reset    4 of 4            every sample of every run
==========================  ================  ==========================

Workarounds
-----------

Icarus cannot bind the memory in the ``$display`` calls of the PDK SRAM
models, because the memory is declared after them. The script writes a copy
of each model into its build folder with the declaration moved above the
first process, and changes nothing else. The RTL itself is compiled
unchanged, so no conversion with yosys was needed. Icarus prints 1521 notes
that a process with a constant part-select is made sensitive to the whole
vector, which changes no result.

``$isunknown`` returned 1 for a known value on a part-select with a variable
index (``ts_out_data[8*lane +: 8]``) in Icarus 13, so the testbench tests the
reduction XOR for X instead.

What was not checked
--------------------

- The inputs stay idle, so registers without reset that only traffic, marks
  or ring frames load are not exercised here. The top-level testbench covers
  resets in mid-traffic.
- Icarus takes the else branch of an ``if`` on an unknown condition, so RTL
  simulation can hide an X that a netlist would show. As a side run outside
  the script, the RTL was converted with yosys (``read_slang``, ``proc``,
  ``write_verilog``), which turns each ``if`` into a multiplexer that
  propagates X, and the four cases passed on that conversion too.
- The synthesized or routed netlist was not simulated, and scan mode
  (``scan_en`` high) was not tried.
- Each run uses one ``ring_clk`` phase offset. Metastability of the
  synchronizers is not modelled.
