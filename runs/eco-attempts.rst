ECO on the routed database
==========================

flow/eco.tcl on the routed database of route-centred.rst, on eight threads,
started by hand with the environment that ``make eco`` gives (the route
stage's inputs had changed since that database was made, so make would have
routed again first). None of the three runs has written a database.

What each run did before detailed routing
-----------------------------------------

The three runs are the same up to the routing of the touched nets. OpenRCX
extraction at the three corners reproduced sign-off's slack within 4 ps at
ss:

.. code-block:: text

   eco: routed   ss_100C_1v60  setup WNS -0.058 TNS -0.058, hold WNS 0.061 TNS 0.000 ns
   eco: routed   ff_n40C_1v95  setup WNS 4.811 TNS 0.000, hold WNS -0.049 TNS -0.118 ns
   eco: routed   tt_025C_1v80  setup WNS 4.052 TNS 0.000, hold WNS -0.049 TNS -0.101 ns

Sign-off read setup -0.062 ns at ss and hold -0.050 ns at ff. The stage then
split 84 clock nets whose loads saw more than 0.18 ns at ss, repaired slew,
hold and setup, and legalized the new and changed cells with every other
cell locked: 455 cells were added, resized or moved.

Where each run stopped
----------------------

======  =============================================  ==========================================
Run     Nets whose wires were taken off                End
======  =============================================  ==========================================
1       793: nets of added, resized or moved cells     DRT-1010 (non-orthogonal wire) on 102
                                                       wires at the start of detailed routing
2       798: also nets whose pins changed              DRT-1010 on 97 wires, the same nets
3       798, then the 80 nets that DRT-1010 named      detailed routing started again, with
                                                       91,407 violations after its first pass and
                                                       61,126 after its third; not finished
======  =============================================  ==========================================

The nets named are ones the script did not mark, such as ``net4327``, a
buffered reset net with 38 RESET_B loads, none of whose cells moved. Their
wires have segments that are neither horizontal nor vertical, 0.34 um high,
for example from (46.23, 1453.33) to (47.15, 1453.67) on met2. The routed
database was read by sign-off's extraction, LVS and routing checks without
complaint, and the route stage's own detailed routing after its last diodes
ended clean, so the bad segments are thought to come from a step of the ECO
before routing; which step is not found.

The third run's first pass shows that taking the wires off and routing again
costs nearly a full detailed route. The ECO stays open, and its results,
when it completes, go to sign-off with the database at build/eco.

The third run's incremental global route also wrote a congestion report to
a file with an unreadable name in the checkout's root, which was deleted.
It listed horizontal congestion on the clock net ``clk_port_regs`` (usage
200 against a capacity of 48 to 80 in 6.9 um tiles near x = 750 um). The
stage passes a report file to ``-end_incremental`` only; this is open too.
