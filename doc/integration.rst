Integration notes
=================

This page is for you if you place ``wme`` in the descrambler chip. The
ports and registers are given in the interface description, and the
behaviour in the specification.

Size and outline
----------------

The block is built with ``LANES`` at 3, the lane count whose size comes
nearest the planned one. It holds 60,004 standard cells after
synthesis and six SRAM macros, two for each lane. The outline is a 3:2
rectangle sized for 45% utilization at the first placement, 2700.96 um by
1800.64 um at the floorplan of the run in runs/place-decoder.rst. The outline will be
fixed at RTL freeze.

Pins
----

==========================  ==========================================================
Edge                        Pins
==========================  ==========================================================
West                        ``ts_in_*`` and the lane scan inputs, each lane in its own band
East                        ``ts_out_*`` and the lane scan outputs, in the same bands
North, centre               ``clk``, ``ring_clk``, resets, ``scan_en``, ``mark_*``,
                            ``ring_*`` and the hub's two scan chains
==========================  ==========================================================

Signals use met1 to met4. The power grid uses met4 and met5, and the block
expects the chip's core ring to feed every met5 strap at both ends on the
west and east edges.

Clocks and resets
-----------------

``clk`` must be 75 MHz or slower and ``ring_clk`` 20 MHz or slower, with no
phase relation between them. Drive both from at least a
sky130_fd_sc_hd__clkbuf_4. Each reset may be asserted at any time, alone or
together, and is released inside the block through its own synchronizer.
Hold ``scan_en`` at 0 in functional mode.

Port timing
-----------

The port budgets below are the outside delays that the block's constraints
assume, counted from the mean clock arrival at the block's registers.

=============  ==========  ===========
Interface      Input (ns)  Output (ns)
=============  ==========  ===========
``ts_in_*``    4.7         4.7
``ts_out_*``   6.0         6.0
``mark_*``     6.7         6.7
``ring_*``     20.0        20.0
=============  ==========  ===========

Software
--------

Configure each lane over the ring before you enable it: write the four PIDs,
then set bit 0 of CTRL. Frames addressed to the block must start at least 12
``ring_clk`` cycles apart, and the first one after a main reset at least 10
``ring_clk`` cycles after ``rst_n`` rises. Reads are posted: the data of a
read comes back in the next read frame addressed to the block.
