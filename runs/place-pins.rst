Placement with the pins in the lane bands
=========================================

The clean-checkout run of the CI script on commit c652c52 passed the bench,
the flow, the placed-design checks and the early sign-off, and failed the
floorplan check on three items::

  FAIL power/sources: VGND lists 150 points, the grid has 130 strap ends, 150 differ; ...
  FAIL pins/lane_scan: scan_in[2] beside lane 0, not lane 1; scan_in[3] beside lane 0, not lane 1
  FAIL macros/facing: g_lane\[0\].u_lane.u_context.u_ram.u_macro faces north, but lane 0's band is not above it; ...

With one macro row a lane, the floorplan spread each lane's TS and scan pins
over the whole lane slot, beside the macro row, so the centre of the pins lay
below the top of the row that faces north. The pins now stand in the part of
the slot that the macro rows leave free, above the lane's own row. The power
sources in the sign-off configuration were written from an earlier, wider
outline, and now come from the 3:2 die::

  floorplan: lane 0 west pins  13 at y 1609.3 to 1776.6
  floorplan: lane 1 west pins  13 at y 1016.3 to 1154.6
  floorplan: lane 2 west pins  13 at y 450.6 to 569.8
  PASS power/sources: signoff/wme.toml feeds both ends of all 129 met5 straps

The flow ran from synthesis (60,101 cells, on commit 47956ac's RTL) through
placement::

  place: worst setup slack 0.828 ns, TNS 0.000 ns at ss_100C_1v60
  place: worst hold slack 0.051 ns at ff_n40C_1v95, before the clock tree
  place: cell     67599 instances     723204 um2
  place: core 4660350 um2, utilization 47.2%

Global routing estimates no overflow::

  met1            543956        164745           30.29%             0 /  0 /  0
  met2            569146        160054           28.12%             0 /  0 /  0
  met3            605815        166953           27.56%             0 /  0 /  0
  met4            386710         49254           12.74%             0 /  0 /  0

==================================  ==============  ==============
Figure                              place-decoder   place-pins
==================================  ==============  ==============
WNS at ss_100C_1v60 (ns)            +0.449          +0.828
Hold at ff_n40C_1v95 (ns)           +0.050          +0.051
Global route overflow               1               0
Floorplan check failures            3               0
==================================  ==============  ==============

On this database the floorplan check passes every item, with the unstitched
scan chains printed as open; the placed-design check passes in both modes.
The worst paths are again in the decoder's issue logic, from ``element`` to
``issue_index``, at +0.83 ns. The 0.38 ns gain over place-decoder comes from
a different placement of the same logic, not from a change in it, so it
shows how much placement alone moves this path.
