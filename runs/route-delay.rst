Clock tree and route stage of the packet-delay RTL
==================================================

``make route NUM_THREADS=8`` in the project's build folder, from the
placement of run place-delay2 (RTL of commit 4dc655e, with the 160-entry
decoder FIFO), with the flow of the mended RTL's release unchanged. It was a
trial of the larger netlist: the RTL changed again before it could end (the
224-entry FIFO of commit a81824d), so no release can come from it.

Scan stitching put 18,872 flops on the 8 chains (3,036 on each lane chain,
against 2,161 on the release). The clock tree met its own aims:

.. code-block:: text

   cts: final    clk      ss_100C_1v60  insertion mean 5.139 min 4.460 max 5.559 ns, skew 1.099 ns, port registers +0.195 ns
   cts: final, 0 register clock pins over 0.18 ns at ss, worst 0.159 ns
   cts: ss_100C_1v60  setup WNS 0.246 TNS 0.000, hold WNS 0.101 TNS 0.000 ns
   cts: ff_n40C_1v95  setup WNS 5.128 TNS 0.000, hold WNS 0.049 TNS 0.000 ns

The route stage's full global route ended without overflow after its 30
congestion rounds (met1 40.8%, met2 34.3% of their resources). On the
global routes setup read -1.547 ns at ss (TNS -74.887 ns), every one of the
worst ten paths the element decoder's loop in lane 2, ``element[6]_reg`` to
``window[44]_reg``, where an and2_0 drives 35 fF at 0.875 ns of slew. The
repair that follows then stopped the stage inside its incremental global
route:

.. code-block:: text

   global: ss_100C_1v60  setup WNS -1.547 TNS -74.887, hold WNS 0.044 TNS 0.000 ns
   [ERROR GRT-0183] Net clknet_0_clk_port: heap underflow during 3D maze routing.
   Error: route.tcl, 67 GRT-0183

The net is the clock root, which the repair does not edit. Why the
incremental route took it up again, and why it failed there, was not looked
into; the next layout of the final RTL has to get past this point first.

The stop was tried again by hand on the tree's database, each time from a
fresh load with the stage's settings and a full global route on 3 threads.
The repair stopped with the same error on the same net in all three
trials, about 15 minutes into ``repair_design``:

- as in the stage, inside ``global_route -start_incremental``;
- with every net of signal type CLOCK (1,386 nets) marked do-not-touch first;
- without ``global_route -start_incremental``, on global-route parasitics
  alone, so the global router is entered from the repair itself.

Which edit of the repair makes the router take up the clock root net was
not found.

A fourth trial ran the same repair on placement parasitics instead of
global-route ones. It ended without the error. Its log:

.. code-block:: text

   [INFO RSZ-0034] Found 3970 slew violations.
   [INFO RSZ-0039] Resized 3482 instances.
   [INFO RSZ-0038] Inserted 627 buffers in 519 nets.

The trial then legalised the placement and routed the whole design
globally again. On those routes setup read -1.648 ns at ss, and hold read
-0.240 ns at ff, before any timing repair. The stop therefore comes from
the router's own updates during the repair on global-route parasitics, not
from the repair's edits alone. Whether ``repair_timing`` on global-route
parasitics meets the same error was not tried.

A sixth trial ran the stage in the order that the fourth suggests, with
the route stage's script changed by hand and stopped before the detailed
route. The order was: the slew repair on placement parasitics, the
legalisation, a full global route allowed to end congested, and the timing
repair on those routes (176 hold buffers, 23 setup buffers). The
legalisation and the stage's full global route followed. That last route
ended over after its 30 congestion rounds, so the change was not kept:

.. code-block:: text

   slew: ss_100C_1v60  setup WNS -1.648 TNS -71.830, hold WNS -0.046 TNS -0.052 ns
   slew: ff_n40C_1v95  setup WNS 4.215 TNS 0.000, hold WNS -0.240 TNS -11.185 ns
   met1            652500        258197           39.57%             1 /  0 /  4
   met3            593902        173196           29.16%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

Where the six routing cells lie was not looked at. The fifth trial, run
before it, had stopped after the same timing repair, with no global route
after it, and read +0.182 ns of setup at ss and +0.100 ns of hold at ff on
global-route estimates.
