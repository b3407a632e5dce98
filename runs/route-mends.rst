Clock tree and route stage of the mended RTL
============================================

``make cts NUM_THREADS=8`` and ``make route NUM_THREADS=8`` on the placement
of run place-mends (RTL of commit dc502c5). The clock tree stage ended, and
the route stage stopped with an error after its global-route repair.

Clock tree
----------

.. code-block:: text

   cts: 17 clock buffers put in for slow register clock pins
   cts: final, 8 register clock pins over 0.18 ns at ss, worst 0.188 ns
   cts: ss_100C_1v60  setup WNS 0.581 TNS 0.000, hold WNS 0.122 TNS 0.000 ns
   cts: ff_n40C_1v95  setup WNS 5.139 TNS 0.000, hold WNS 0.050 TNS 0.000 ns

The fifth build's tree had no register clock pin over 0.18 ns at ss on its
estimate. Eight such pins are a risk for sign-off's 150 ps at tt, which
0.18 ns at ss stands in for; they were not looked at further.

Global route and repair
-----------------------

The first global route had no overflow (met1 32.5%, met2 27.7%, met3 20.7%,
met4 6.3% of the resources). On its parasitics setup read -0.919 ns at ss,
on the element decoder's loop (lane 1 ``element[2]_reg`` to
``window[39]_reg``), and hold -0.166 ns at tt. The repair resized 10,363
cells and put in 1,338 buffers for 11,214 slew violations (the fifth build:
9,686 and 1,103), mended hold to +0.085 ns with one cell, and brought setup
to +0.327 ns by its own estimate. It took 54 minutes on one thread.

The incremental global route of the repaired nets then stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: route.tcl, 79 GRT-0116

A copy of the stage up to that point, with ``-allow_congestion`` on the
incremental route (run by hand, not part of the flow), gave the same repair
line for line and wrote the two overflowing routing cells:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:15 usage:16 overflow:1
       bbox = (703.8000, 1635.3000) - (710.7000, 1642.2000)
   violation type: Vertical congestion
       srcs: ... net:clknet_0_ring_clk_port ...
       comment: capacity:11 usage:12 overflow:1
       bbox = (648.6000, 1628.4000) - (655.5000, 1635.3000)

Both cells lie just above the north-west corner of lane 0's context RAM,
whose pin edge is at y 1621.50 and west edge at x 656.88, below the hub
region. The nets through them include the root of the ring clock, a trunk
net of the main clock and lane 0's selector and parser nets. The cause is
read from these two cells and the floorplan.

What followed
-------------

The stage was changed to route the whole design globally again after the
incremental route, and run again from this clock tree; that run, the ECO
rounds and the sign-off of the release are in runs/release-mends.rst.
