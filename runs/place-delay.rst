Placement with the packet delay
===============================

``make place NUM_THREADS=6`` in the project's build folder on the RTL of
commit 1ecf80d (run place-delay1) and again on commit 4dc655e (run
place-delay2), and ``make place NUM_THREADS=4`` on commit a81824d, with the
224-entry decoder FIFO (run place-fifo), with the floorplan, hub region and
timing-driven placement of the mended RTL's release unchanged. The outline is the one fixed at RTL
freeze, so the 141-stage packet delay of each lane raises the utilization
again.

.. code-block:: text

   synth: LANES=3, 79988 cells, 2202536 um2 with macros
   synth: wme_packet_delay             3     3433        53929
   floorplan: core 2644.08 x 1762.56 um at 1.50:1, 4.660 mm2, 49.7% utilization with scan twins
   place: worst setup slack 0.511 ns, TNS 0.000 ns at ss_100C_1v60
   place: worst hold slack 0.046 ns at ff_n40C_1v95, before the clock tree
   place: cell     92441 instances    1022544 um2
   place: core 4660350 um2, utilization 53.6%

===========================  =================  =================  =================  =================
Figure                       place-mends        place-delay1       place-delay2       place-fifo
===========================  =================  =================  =================  =================
Cells after synthesis        68,354             79,639             79,988             90,585
Cells placed                 79,016             92,076             92,441             104,370
Cell area placed (um2)       798,374            1,017,872          1,022,544          1,146,279
Utilization                  48.8%              53.5%              53.6%              56.3%
Setup at ss (ideal clocks)   +0.645 ns          -2.406 ns          +0.511 ns          +0.498 ns
Hold at ff (ideal clocks)    +0.108 ns          +0.045 ns          +0.046 ns          +0.093 ns
Global route overflow        0                  0                  48                 0
===========================  =================  =================  =================  =================

The delay is 3,433 cells and 53,929 um2 a lane after synthesis: 1,692
flops, each with its hold multiplexer, and the OR of the valid bits for
the lane's clock gate. It takes the synthesized cell area from 603,738 to
776,783 um2.

In place-delay1 every path under zero started at the rewriter's
``slice_len`` and ran through the selector's count of the packets that the
slice needs, its early test, the restart of a half and two 8-bit adders
into ``wr_addr`` and ``ep_count`` (lane 0 ``wr_addr[7]``, -2.406 ns). Commit
3b5a0c4 moved the count, its comparison and the next start word into
registers. In place-delay2 the worst path is the element decoder's loop
again, lane 2 ``element[6]_reg`` to ``window[44]_reg`` at +0.511 ns.

The global route of place-delay2 left 48 routing cells over (met1 18, met2
1, met3 29), where place-delay1 had none on nearly the same netlist; where
they lie was not looked at. The route stage routes again after the clock
tree with its own congestion rounds. The picture is runs/place_delay.png.

Run place-fifo places the RTL of commit a81824d: the floorplan reads 52.1% with
scan twins, the placement 56.3%, and the global route has no overflow (met1
at 44.8% of its resources). The worst setup path is the decoder's loop
again, lane 2 ``element[0]_reg`` to ``window[35]_reg``, at +0.498 ns. Its
picture is runs/place_fifo.png.

Run place-packed places the RTL of commit a93ed79, whose packet delay
declares its arrays packed (90,500 cells after synthesis, 85 fewer). It
took 53 minutes with ``make place NUM_THREADS=8``: 104,371 cells of
1,147,845 um2, 56.3% utilization, no overflow at its global route, setup
+0.836 ns at ss on ideal clocks (the decoder's loop in lane 0,
``element[1]_reg`` to ``window[39]_reg``) and hold +0.055 ns at ff before
the tree. It is the start of the next layout of the base revision.
