Rebuild of the base release of a93ed79 on a new machine
=======================================================

The build folder of release eco-clock was lost with the machine, and the
fallback ECO needs that release as its base. ``make build/eco2/wme.gds
NUM_THREADS=8`` rebuilt it from an empty build folder with the RTL of
commit a93ed79 and the flow of commit 763a075 (run rebuild-packed). Every
stage repeated the figures recorded for the first build
(runs/route-packed.rst):

.. code-block:: text

   stitch: 21368 flops on 8 chains
   cts: final    clk      ss_100C_1v60  insertion mean 5.214 min 4.918 max 5.559 ns, skew 0.641 ns, port registers +0.181 ns (g_lane[1].u_lane.u_repacketizer.head_start_reg)
   cts: ss_100C_1v60  setup WNS 0.610 TNS 0.000, hold WNS 0.176 TNS 0.000 ns
   global: ss_100C_1v60  setup WNS -1.226 TNS -48.653, hold WNS 0.067 TNS 0.000 ns
   repaired: ss_100C_1v60  setup WNS -0.114 TNS -0.983, hold WNS 0.247 TNS 0.000 ns
   route: ss_100C_1v60  setup WNS 0.176 TNS 0.000, hold WNS 0.056 TNS 0.000 ns
   route: ff_n40C_1v95  setup WNS 4.916 TNS 0.000, hold WNS -0.079 TNS -0.383 ns
   eco: routed   ss_100C_1v60  setup WNS -0.479 TNS -24.584, hold WNS 0.361 TNS 0.000 ns
   eco: eco      ss_100C_1v60  setup WNS -0.691 TNS -43.758, hold WNS 0.361 TNS 0.000 ns
   eco: eco      ss_100C_1v60  setup WNS 0.119 TNS 0.000, hold WNS 0.361 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.958 TNS 0.000, hold WNS 0.064 TNS 0.000 ns

===========================  ==========================
Stage (8 threads)            Wall time
===========================  ==========================
Synthesis to floorplan       2 minutes
Placement                    41 minutes
Stitch and clock tree        22 minutes
Route                        2 hours 34 minutes
First ECO round              16 minutes
Second ECO round             24 minutes
===========================  ==========================

The command was chained with ``make release NUM_THREADS=4`` for the clock
ECO. By then the RTL of the work tree had changed (the mends of this
checkout), and the stage stamps, which hash their inputs' content, sent
that make back to synthesis: it rewrote the synthesis, floorplan and scan
folders with the new RTL before it was stopped in its placement. The
placement, stitch, clock-tree, route and both ECO databases of a93ed79 were
kept. The clock ECO was then run by hand on the second round's database
with the stage's own scripts at 4 threads (flow/eco_clock.tcl and
flow/eco_route.tcl with FINAL_DIR=build/eco2 and ECO_DIR=build/eco_clock):
it moved the same register to the same leaf as the first build, and its
route ended clean on the same figures.

.. code-block:: text

   eco_clock: g_lane[0].u_lane.u_nal_parser.u_bytes.held_data[1][7]_reg, +0.542 ns from the mean, moved from clknet_leaf_75_g_lane\[0\].u_lane.clk_lane_regs to clknet_leaf_45_g_lane\[0\].u_lane.clk_lane_regs, whose driver stands 334 um away
   eco: no violation left by the detailed router
   eco: antenna check clean
   eco: eco      ss_100C_1v60  setup WNS 0.119 TNS 0.000, hold WNS 0.359 TNS 0.000 ns
   eco: eco      ff_n40C_1v95  setup WNS 4.958 TNS 0.000, hold WNS 0.064 TNS 0.000 ns

The clock ECO took 33 minutes on 4 threads. Its database was then streamed
by hand with flow/stream.py and copied into the release folder, as the
release stage does.

Neither sign-off nor the fallback ECO was run on this rebuild, and it is
not committed anywhere: it lives in the build folder only, for the
fallback ECO in a later run.
