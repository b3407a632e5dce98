First routed database
=====================

This is the first database routed to the end and streamed to GDS, by
``make route`` on eight threads from the clock tree of cts-clock-pins.rst.
The flow scripts are those of commit ad344d0. build/final holds the
database, the DEF, the netlist and the GDS (``stream: wrote
build/final/wme.gds, 546 cells``). The picture is route.png.

Global route
------------

Global routing with adjustments of 0.3, 0.3, 0.05 and 0.05 on met1 to met4
ended without overflow after 16 extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            677752        209109           30.85%             0 /  0 /  0
   met2            594962        176461           29.66%             0 /  0 /  0
   met3            593902        154506           26.02%             0 /  0 /  0
   met4            379066         44449           11.73%             0 /  0 /  0
   Total          2245682        584525           26.03%             0 /  0 /  0

Timing on the global routes was far from the placement estimate. The worst
path ran from lane 0's RBSP FIFO, at the east end of its band, to the
element decoder's window at the west end, through two or4_1 cells of 1.4 ns
each, with 1.07 ns of clock skew against it. The first two tries of the
repair stopped with ``[ERROR EST-0104] inconsistent parasitics state``,
because they ran after the antenna diodes. Run before them, the repair
(129 hold buffers, 13 setup buffers and resizing) closed both:

==================  ==================  ==================  ==================
Step                Setup WNS, ss (ns)  Hold WNS, ff (ns)   Hold WNS, ss (ns)
==================  ==================  ==================  ==================
Global route        -1.136              -0.285              -0.144
After repair        +0.006              +0.022              +0.106
After diodes        -0.063              +0.001              +0.146
==================  ==================  ==================  ==================

Antenna repair put 3,306 diodes in two rounds. The setup miss of 0.063 ns
after them is the FIFO-to-decoder path again.

Higher adjustments were tried to take load off met1 (below). Each left
overflow after two rounds of 30 extra iterations, so the low ones stayed.

=======================  ============================================
met1 to met4             Result
=======================  ============================================
0.55, 0.4, 0.15, 0.1     overflow after 60 extra rounds, stopped
0.45, 0.35, 0.1, 0.1     overflow after 60 extra rounds, stopped
0.4, 0.3, 0.05, 0.05     failed with GRT-0116 after 60 extra rounds
0.3, 0.3, 0.05, 0.05     no overflow after 16 extra rounds
=======================  ============================================

Detailed route
--------------

Detailed routing took 65 minutes in 22 passes and ended with no violation:

=====  ==========  =====  ==========  =====  ==========
Pass   Violations  Pass   Violations  Pass   Violations
=====  ==========  =====  ==========  =====  ==========
0      82,751      4      5,809       8      526
1      58,617      5      2,752       12     93
2      55,190      6      1,338       16     2
3      15,577      7      841         21     0
=====  ==========  =====  ==========  =====  ==========

Most early violations were met1 shorts (40,324 of 58,617 after pass 1). The
wire is 4.19 m long: 1.50 m on met1, 1.33 m on met2, 1.09 m on met3 and
0.28 m on met4, with 675,315 vias.

What is left
------------

- ``check_antennas`` on the final wires finds 121 nets (183 pins) over the
  ratio, and the route stage does not repair after detailed routing.
- The route stage repairs timing only, not slew and capacitance, so the
  long global routes left 5,411 pins over the 0.75 ns slew limit in its
  own report (global-route parasitics), up to 4.14 ns on nets whose weak
  drivers also carry diodes.
- Both go to the ECO stage (flow/eco.tcl), and the route stage gets
  ``repair_design`` ahead of its timing repair for the next run.
