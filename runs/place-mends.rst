First placement of the mended RTL
=================================

``make place NUM_THREADS=8`` from an empty build folder on the RTL of commit
dc502c5 (the documents of f20e9b4 do not enter the flow), with the fifth
build's floorplan, hub region and timing-driven placement unchanged. The
outline is the one fixed at RTL freeze, so the larger netlist raises the
utilization.

.. code-block:: text

   synth: LANES=3, 68354 cells, 2029491 um2 with macros
   floorplan: core 2644.08 x 1762.56 um at 1.50:1, 4.660 mm2, 45.4% utilization with scan twins
   place: worst setup slack 0.645 ns, TNS 0.000 ns at ss_100C_1v60
   place: worst hold slack 0.108 ns at ff_n40C_1v95, before the clock tree
   place: cell     79016 instances     798374 um2
   place: core 4660350 um2, utilization 48.8%

===========================  =================  ==================
Figure                       place-hub          place-mends
===========================  =================  ==================
Cells after synthesis        60,190             68,354
Cells placed                 70,143             79,016
Cell area placed (um2)       710,119            798,374
Utilization                  not recorded       48.8%
Setup at ss (ideal clocks)   +1.064 ns          +0.645 ns
Hold at ff (ideal clocks)    +0.049 ns          +0.108 ns
Global route overflow        0                  0 (met1 32.5%, met2 27.6%)
===========================  =================  ==================

The FIFOs' 32 added entries a lane give most of the new cells (9,421 cells a
lane for the FIFO, 7,727 before). The worst setup path is still the element
decoder's loop, lane 1 ``element[2]_reg`` to ``window[32]_reg``: 11.78 ns of
arrival against 12.43 ns required, with an o21ai_0 at 0.67 ns of slew
feeding a placement buffer. The placement's own repair left 19 pins up to
0.02 ns over the 0.75 ns slew limit, which the global-route repair of the
route stage takes up.

The picture is runs/place_mends.png: the cells spread over the three lane
bands and the hub region as in the fifth build.

Not done
--------

The clock tree, routing, ECO round and sign-off of this RTL were not run to
their end here. Setup and hold are estimates before the clock tree, and rest
on the SRAMs' derated typical view.
