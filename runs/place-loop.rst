Placement with the loop engine
==============================

``make place BUILD=<folder> NUM_THREADS=4`` on this checkout's RTL in
folders of their own, with the floorplan, hub region and timing-driven
placement of release eco-clock unchanged, to judge the decoder's loop
engine and the FIFO's skip at placement before any layout. Each run took
about 50 minutes. The three runs differ only in the FIFO's skip:

- place-loop1: the skip in the cycle of the take that asks for it, so the
  read address of the FIFO's 224-entry multiplexer was chosen by the
  decoder's take.
- place-loop2: the skip a cycle after the take, with the read address
  chosen by a flop (skip_due) and the run count.
- place-loop3: the skip moves the read pointer only, in the cycle of the
  take, and the head is loaded from the pointer in the next cycle, so the
  multiplexer's select comes straight from the pointer's flops as before
  the change. This is the RTL of the commit that carries this record.

.. code-block:: text

   place-loop1  synth: LANES=3, 96972 cells, 2331144 um2 with macros
                place: worst setup slack -2.294 ns, TNS -42.944 ns at ss_100C_1v60
   place-loop2  synth: LANES=3, 97691 cells, 2330990 um2 with macros
                place: worst setup slack -0.201 ns, TNS -0.235 ns at ss_100C_1v60
   place-loop3  synth: LANES=3, 96489 cells, 2334431 um2 with macros
                place: worst setup slack 0.748 ns, TNS 0.000 ns at ss_100C_1v60

===========================  =================  =================  =================  =================
Figure                       place-packed       place-loop1        place-loop2        place-loop3
===========================  =================  =================  =================  =================
Cells after synthesis        90,500             96,972             97,691             96,489
Cells placed                 104,371            112,239            113,339            111,439
Cell area placed (um2)       1,147,845          1,201,988          1,198,230          1,199,061
Utilization                  56.3%              57.5%              57.4%              57.4%
Setup at ss (ideal clocks)   +0.836 ns          -2.294 ns          -0.201 ns          +0.748 ns
Hold at ff (ideal clocks)    +0.055 ns          +0.069 ns          +0.050 ns          +0.089 ns
Global route overflow        0                  1,870              1,190              1,181
met2 usage                   39.4%              44.5%              45.9%              45.5%
===========================  =================  =================  =================  =================

In place-loop1 all 41 endpoints under zero were the FIFO's head registers
and its stored count, worst lane 0 ``u_fifo.head_first_reg`` at -2.294 ns.
The path starts at the lane's ``run`` flop in the repacketizer, runs through
the decoder's take and the skip into the read address, and then through the
224-entry read multiplexer. The decoder's own loops met: lane 0
``window[45]_reg`` read +0.82 ns, as the element loop did before the change.
In place-loop2 the take was off the multiplexer, but the run count
(``runs[2]_reg``) and the skip flop still chose the read address ahead of
its buffer tree: lane 1 ``head_empty_reg`` at -0.201 ns, with the loop
engine's ``last_scale[7]_reg`` next at +0.130 ns. In
place-loop3 setup met at +0.748 ns, 0.088 ns short of place-packed: the
worst path runs from lane 2's ``run`` flop through the decoder's take into
the FIFO's stored count (``u_fifo.stored[7]_reg``), then the loop engine's
``rewind_bit[2]_reg`` at +0.801 ns and the read multiplexer into
``head_first_reg`` at +0.835 ns.

The placement stage's global route, with its own capacity settings (met1
0.45, met2 0.35, met3 and met4 0.1), ended with congestion in every run of
this RTL, where place-packed had none: 1,181 overflowing routing cells in
place-loop3, most on met1 and met2, with met2 at 45.5% of its resources
against 39.4%. Where they lie was not read from the congestion map, and
the route stage, which routes with lower adjustments after the clock tree,
was not run.

The loop engine adds about 1,576 cells a lane and the skip about 500. The
netlist stays under sign-off's size limit of half again the 74,000 cells
of the limits file, and the utilization item stays open in signoff/pending.
None of these runs went on to the clock tree or routing.

On place-loop3's database the checks that CI runs on a placement were run
by hand: scripts/check_place.tcl in both modes (no unmatched name, no
unconstrained endpoint, clean supplies), ``signoff run --early`` on the
base and the fallback configurations (lock, placement, constrained,
exceptions and sdc pass), and, after ``make stitch`` in the same folder
(21,614 flops on 8 chains), scripts/check_floorplan.py, which passes every
item but the utilization, OPEN at 54.04%.
