First synthesis and lane count
==============================

The whole RTL was synthesized at four lanes (commit c066421) and the
floorplan script was run at three, four and five lanes, to set ``LANES``
and to confirm the macro arrangement of the specification (review finding
R5).

=====  =======  ==========================  ==========================  =========================
Lanes  Cells    Core (um)                   Die (um)                    Macro rows
=====  =======  ==========================  ==========================  =========================
3      59,643   2639.94 x 1759.84           2660.18 x 1797.92           one a lane
4      79,284   3043.82 x 2029.12           3064.06 x 2067.20           two, shared
5      98,369   3398.94 x 2265.76           3419.18 x 2303.84           two shared, one south
=====  =======  ==========================  ==========================  =========================

The three- and five-lane rows used the RTL of about an hour earlier, with
the same units. The floorplan's own lines for three lanes::

  floorplan: cells 530838 um2 (605675 um2 with 11894 flops as scan twins), macros 1425753 um2
  floorplan: core = (605675 + 1425753 x (1 - 0.0164)) / (0.45 - 0.0164) = 4631312 um2
  floorplan: a shared macro row needs 2646.4 um of 2639.9 um, one lane to a row

A lane came out at about 17,800 cells against the plan's 11,200. The
128-entry RBSP FIFO of the NAL parser is 7,390 cells of it (1,664 flops and
their read multiplexer), and the element decoder 4,447. The hub is about
4,600 cells against 1,800, most of it the per-lane counters and the pin
registers of the mark link.

Decision: ``LANES`` is 3, the count nearest the planned 37,000 cells
(59,643 against 79,284 at four lanes). Both counts lie within the locked
cell limit's allowance for synthesis. At three lanes the shared macro row is
6.5 um wider than the core, so each lane has its own row, as R5 foresaw.

The outline in these runs was not yet 3:2 at the die (the core was), which
the floorplan script has corrected since.
