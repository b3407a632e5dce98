SRAM pin edges on the routing grid
==================================

The global route of cts-route.rst left 22 overflows with adjustments of 0.3,
0.3, 0.05 and 0.05 on met1 to met4. Every one lay in the row of routing cells
(6.9 um square, from the die origin) that holds a macro's north edge, where
the port-0 pins are:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:g_lane\[0\].u_lane.u_context.ram_rdata\[5\] net:g_lane\[0\].u_lane.u_context.ram_wdata\[27\] ...
       comment: capacity:3 usage:4 overflow:1
       bbox = (814.2000, 1566.3000) - (821.1000, 1573.2000) on Layer -

The floorplan had put each pin edge 0.40 to 1.08 um above a multiple of
6.9 um. Such a cell keeps only 0 to 3 vertical tracks, because the macro's
obstruction crosses every vertical track in it, and the pins have to leave
the macro through it. Keeping cells back from the edge cannot help, since
the demand is the pin nets themselves.

The same clock-tree database was routed globally with the macros moved up or
down by less than a row, and with a shifted routing grid (``-grid_origin``):

================================================  ========  ===========
Pin edge against the 6.9 um grid                  Overflow  Time
================================================  ========  ===========
0.40 to 1.08 um above a grid line (as placed)     22        3 min 47 s
as placed, grid origin moved to 0.84, 1 or 4 um   22        about 4 min
on a grid line                                    0         1 min 30 s
3.0 um above a grid line                          1         3 min 18 s
0.4 um below a grid line                          0         1 min 32 s
================================================  ========  ===========

The grid origin was reported by the router but changed no figure. The
floorplan now puts every pin edge on a grid line or at most 0.6 um below
one, searching 15 rows either way for a macro in a band and four rows from
the core's south edge for a macro there, and stops with an error where no row
fits. This moved the core's south edge from 19.04 to 10.88 um, so the die is
now 2676.48 x 1784.32 um with the same core.
