Idle power
==========

The specification's idle power limit holds standard-cell power, with every
lane without traffic and the ring clock running, to 15% of its figure under
the sustained workload. The lane clock gates are what meet it: an idle lane
stops its gated tree, and only the free-running part of the ``clk`` tree, the
ungated registers and leakage are left. Sign-off measures the workload's
power but not idle power, so the project's own check measures both on one
gate-level netlist. On the routed database idle power is 10.8% of the
full-load figure.

Running the check
-----------------

You run the check on the routed database with::

   python3 scripts/check_idle_power.py

or on another database with ``--odb`` (for example ``build/cts/wme.odb``).
Its work files go to ``build/power`` unless you give ``--work``. The check
runs on three threads (``--threads``). On the routed database it took 18
minutes, of which 13 were the Verilator build and 3 the two OpenROAD runs
with the extraction. The build is reused while the netlist and
testbench are unchanged.

The check writes the netlist from the database and simulates it with
Verilator. The cell models are those that yosys ``read_liberty`` writes from
the typical Liberty. The clock gate has a statetable there that yosys does
not turn into logic, so the check writes a latch and AND model for
``sdlclkp``, and the SRAMs use the PDK's models. The testbench
(``tb/power_tb.sv``) resets both domains, makes the ring writes of the
workload case and sends its first mark. In the full-load run it then offers
every lane the workload case's input at one byte per cycle with
``ts_out_ready`` high, and in the idle run it leaves ``ts_in_valid`` low with
the ring clock running and the mark link idle. Every output byte is checked
against the case. After 400 cycles each run records 5,000 ``clk`` cycles
(66.7 us) into a SAIF file.

Verilator counts SAIF time from zero rather than from the start of the
window, and its cell scopes also hold signals inside the cell models. The
check therefore writes the window's activity of every net onto every pin of
that net, with the window as duration. OpenROAD then reads the database, the functional
constraints with propagated clocks, the parasitics (extracted with OpenRCX
and the PDK's nominal rules when the database is routed, placement
estimates from the flow's wire RC otherwise) and the activity, and gives the
power of every instance at tt_025C_1v80. The SRAM macros are summed apart
and left out of both figures.

The check fails when a file is missing, a tool exits with an error or runs
past its time, the testbench finds a wrong output byte, fewer than 95% of
the nets or of the register outputs (as the power tool reports them) are
annotated, the database has no clock tree, or idle power is above 15% of the
full-load figure.

Result
------

The database was build/final/wme.odb (887 clock buffers, three lane clock
gates, 69,779 routed nets, filler placed)::

   idle_power: full load          50.701          19.512        0.0003      70.214
   idle_power: idle                5.464           2.108        0.0003       7.572
   idle_power: parasitics extracted from the routing (OpenRCX, rules.openrcx.sky130A.nom.calibre)
   idle_power: SRAM macros left out: 10.612 mW at full load, 0.082 mW idle
   idle_power: idle / full load = 10.8% (limit 15%)
   idle_power: PASS

All 69,977 nets were found in both simulations, and every one of the 12,068
register outputs was annotated in both windows. The 94 pins left without
activity are the outputs of tie cells. During the full-load window every
lane took 5,000 bytes and the output matched the case.

==================================  ======  ==============  =========
Class                               Cells   Full load (mW)  Idle (mW)
==================================  ======  ==============  =========
Clock tree, free-running            165     3.971           3.971
Lane clock gates                    3       0.065           0.006
Clock tree behind the lane gates    722     23.577          0.000
Flops on the free-running clock     1,169   3.615           3.594
Flops behind the lane gates         10,896  34.892          0.000
Logic and delay cells               59,986  4.093           0.000
Standard cells                      72,941  70.214          7.572
==================================  ======  ==============  =========

The idle power is the free-running part of the tree, from the ``clk`` pin
to the lane gates and to the ungated registers, and the clock pins of the
1,169 registers on it (ingress, mark, hub and ring node). Leakage is 0.3 uW
at the typical corner and plays no part.

The clock tree database before routing, with placement parasitics, gave
the same picture:

=================================  ===============  ===============  =======
Database                           Full load (mW)   Idle (mW)        Ratio
=================================  ===============  ===============  =======
Clock tree, placement parasitics   68.544           7.352            10.7%
Routed, extracted parasitics       70.214           7.572            10.8%
=================================  ===============  ===============  =======

An earlier clock tree database, with 198 free-running buffers, gave 8.051 mW
against 68.322 mW (11.8%). The first run on the routed database stopped at
once, because its netlist holds filler cells that had no model::

   idle_power: FAIL no simulation model for sky130_fd_sc_hd__fill_1, sky130_fd_sc_hd__fill_2, sky130_fd_sc_hd__fill_4, sky130_fd_sc_hd__fill_8

The check now writes empty models for the tap and fill cells and leaves both
out of the power sums.

Bad inputs
----------

These runs read a copy of the clock tree database (build/cts/wme.odb) and
wrote their work files outside the repository, as the runs above did with
their databases. Given the full-load window's activity for the idle window, the check
fails::

   python3 scripts/check_idle_power.py --odb build/cts/wme.odb \
     --load-activity load.saif --idle-activity load.saif

   idle_power: idle / full load = 100.0% (limit 15%)
   idle_power: FAIL idle standard-cell power 68.544 mW is 100.0% of 68.544 mW at full load, above 15%

With a scope that does not match the activity files, nothing is annotated
and the check fails::

   python3 scripts/check_idle_power.py --odb build/cts/wme.odb \
     --load-activity load.saif --idle-activity idle.saif --scope power_tb

   idle_power: [    82 s] load window: 0 of 12068 register outputs annotated (0.0%)
   idle_power: FAIL load window: only 0.0% of register outputs annotated, at least 95% needed

Before routing had ended, the default database did not exist::

   python3 scripts/check_idle_power.py --odb build/final/wme.odb

   idle_power: FAIL database /work/main/build/final/wme.odb is missing

Not checked
-----------

The bad inputs were run on the clock tree database and not again on the
routed one. The figures are for the typical corner alone. The simulation
has no delays, so glitches are not counted, and they would only add to the
full-load figure. The PDK's SRAM models drive unknown read data for a few
nanoseconds after each clock, which Verilator shows as zeros, so the
registers that take SRAM data see a few more toggles at full load than the
macros give. A bit that is high when a window opens and toggles later keeps
one toggle too many. The idle window follows reset and configuration, so a
lane that goes idle after traffic was not simulated.

On the routed database of route-centred.rst
-------------------------------------------

``make check-idle-power`` on the routed database of route-centred.rst
(build/final/wme.odb) passed::

   idle_power: window      internal (mW)  switching (mW)  leakage (mW)  total (mW)
   idle_power: full load          50.794          19.564        0.0003      70.359
   idle_power: idle                5.424           2.012        0.0003       7.436
   idle_power: parasitics extracted from the routing (OpenRCX, rules.openrcx.sky130A.nom.calibre)
   idle_power: SRAM macros left out: 10.612 mW at full load, 0.082 mW idle
   idle_power: idle / full load = 10.6% (limit 15%)
   idle_power: PASS

Release with margins (rebuilt fifth build)
------------------------------------------

``make check-idle-power`` in a clean checkout of commit f0dd16b, on the
release of the margin ECO round (runs/route-hub.rst):

.. code-block:: text

   idle_power: window      internal (mW)  switching (mW)  leakage (mW)  total (mW)
   idle_power: idle                5.750           2.039        0.0003       7.789
   idle_power: SRAM macros left out: 10.612 mW at full load, 0.082 mW idle
   idle_power: idle / full load = 11.3% (limit 15%)
   idle_power: PASS
