Hand-off views
==============

Third build, both modes and the view check
------------------------------------------

``make handoff`` now also writes the constraints of the shift mode, in an
OpenROAD session of their own after the three corner sessions, and then
reads every view back with scripts/check_handoff.py. The stage is marked
done only when that check passes. The functional constraints are now called
``wme_func.sdc``, beside ``wme_shift.sdc``. Both are read without the three
``set_driving_cell`` lines, as the timing models are.

The run used the third build's released database (route-branch) and its
SRAM views, and wrote into a folder outside the checkout, on three threads.
``-o`` keeps make from rebuilding the release from that folder's empty build::

   make handoff BUILD=/var/cache/wme/hand6 RELEASE_DIR=/var/cache/wme/build3/release \
     VIEWS=/var/cache/wme/build3/views NUM_THREADS=3 -o /var/cache/wme/build3/release/wme.gds

It took 3 minutes 32 seconds:

.. code-block:: text

   handoff: func constraints read without 3 driving-cell lines
   handoff: wrote the ss_100C_1v60 timing model and parasitics
   handoff: wrote the tt_025C_1v80 timing model and parasitics
   handoff: wrote the abstract, the netlist and the functional constraints
   handoff: wrote the ff_n40C_1v95 timing model and parasitics
   handoff: shift constraints read without 3 driving-cell lines
   handoff: wrote the shift constraints
   handoff_check: PASS wme.lef: macro wme 2676.48 x 1784.32 um, 140 signal pins
   handoff_check: PASS wme_shift.sdc: clk 50 ns, ring_clk 50 ns, scan_en 1, 135 ports with delays
   handoff_check: PASS wme_ss_100C_1v60.lib: cell wme, 140 signal pins, 225 timing arcs, 100 C 1.60 V
   handoff_check: PASS wme_ss_100C_1v60.spef: 72612 nets
   handoff_check: PASS 11 of 11 views

======================================  ============  ==========================================
File                                    Size (bytes)  What
======================================  ============  ==========================================
wme_ss_100C_1v60.lib, _tt_, _ff_        105,524 to    timing model of the functional mode, one a
                                        105,532       corner
wme_ss_100C_1v60.spef, _tt_, _ff_       117 to 120 M  extracted parasitics, one a corner
wme.lef                                 39,337        abstract
wme.v                                   27,593,640    routed netlist
wme_func.sdc                            53,651        functional constraints as read
wme_shift.sdc                           53,768        shift constraints as read
wme.gds                                 156,434,420   the released GDS
======================================  ============  ==========================================

The abstract, the three timing models and the functional constraints are
byte for byte those of the earlier run below, so writing them is
repeatable. The shift constraints differ from the functional ones only in
the ``clk`` period (50 ns), ``scan_en`` held at 1 and the port delays of
20 ns. Their port delays refer to the same two register clock pins, one
for each clock.

The check
~~~~~~~~~

The ports that every view must have come from the port list of the
interface description at the build's ``LANES`` (140 port bits at three
lanes), not from one of the views. The die comes from the released DEF.

=====================  ==========================================================================
View                   Held to
=====================  ==========================================================================
wme.gds                A GDS header, and equal byte for byte to the released GDS
wme.lef                One macro ``wme``, closed, whose SIZE is the released die. Every port as a
                       pin of its direction with shapes, VPWR and VGND as supply pins, no other pin
wme.v                  Module ``wme`` first, every port with its direction and no other, and
                       ``endmodule`` at the end
wme_func.sdc,          ``clk`` and ``ring_clk`` on their ports with the mode's periods, ``scan_en``
wme_shift.sdc          held at 0 or 1, a port delay on every port but the clocks, resets and
                       ``scan_en``, and no ``set_driving_cell``
wme_CORNER.lib         One library ``wme_CORNER`` with the corner's temperature and voltage and one
                       cell ``wme``. Every port as a pin of its direction, with the arcs of the
                       functional mode to its own clock: clock tree paths on the clocks, setup and
                       hold on data inputs, setup on the resets, clock to output on outputs. VPWR
                       and VGND, no other pin. The file must parse to its last brace
wme_CORNER.spef        The SPEF header and design ``wme``, as many ``*END`` lines as nets, the last
                       net closed, and the same count of nets at every corner
=====================  ==========================================================================

The views were then broken in copies, with the good views linked beside
them, and the check failed on each copy with exit status 1. The first copy
held a Liberty file cut at 60,000 bytes, a SPEF cut at 60 MB, an empty
netlist, the abstract's first 700 lines and the functional constraints in
place of the shift ones::

   python3 scripts/check_handoff.py --views /var/cache/wme/hand6/bad --release /var/cache/wme/build3/release --lanes 3

   handoff_check: FAIL wme.lef: the macro or the library is not closed (END wme, END LIBRARY)
   handoff_check: FAIL wme.lef: no pin ts_in_data[2]
   handoff_check: FAIL wme.v: empty
   handoff_check: FAIL wme_shift.sdc: clock clk of 13.333 ns on clk, 50.0 ns on clk expected
   handoff_check: FAIL wme_shift.sdc: scan_en held at 0, 1 expected in shift mode
   handoff_check: FAIL wme_tt_025C_1v80.lib: can't be read: the file ends inside timing()
   handoff_check: FAIL wme_ss_100C_1v60.spef: 60505 nets and 60504 *END lines
   handoff_check: FAIL wme_ss_100C_1v60.spef: the last net is not closed
   handoff_check: FAIL the corners' parasitics hold different nets: wme_ss_100C_1v60.spef 60505, ...
   handoff_check: FAIL 6 of 11 views

The second copy held edits that leave every file whole:

==================================================  ==============================================================
Edit                                                Caught by
==================================================  ==============================================================
The typical model without the arc of                ``pin ts_out_valid[1] has no rising_edge arc to clk``
``ts_out_valid[1]``
The slow model copied as the fast one               library name, temperature and voltage
A ``set_driving_cell`` line added to wme_func.sdc   ``1 set_driving_cell lines``
The abstract's SIZE set to 2700.96 by 1800.64 um    ``size 2700.96 x 1800.64 um, the released die is 2676.48 x
                                                    1784.32 um``
==================================================  ==============================================================

A third copy held the GDS cut at 100 MB, which failed with ``wme.gds:
differs from the released GDS``.

Within make, the same stage with ``LANES=4`` on the command line wrote the
views again and then stopped on the check, which found 26 port bits missing
from the abstract, the netlist, both SDC files and each model. make exited with status 2 and
left ``handoff.done`` unwritten::

   handoff_check: FAIL 7 of 11 views
   make: *** [Makefile:225: /var/cache/wme/hand6/handoff/handoff.done] Error 1

A rerun with three lanes passed again (PASS 11 of 11 views) in 3 minutes
51 seconds, with the same views byte for byte.

Read back by the tools
~~~~~~~~~~~~~~~~~~~~~~

Outside the check, OpenSTA (in OpenROAD) read the three timing models
without a warning, each cell ``wme`` with 155 pins (140 port bits, 13
buses and the two supply pins). Each SDC was read, in a session of its own,
with the handed-off netlist, the typical cell Liberty and the SRAM views,
without an error. ``check_setup -verbose`` then warned of the same two
things in both modes, which follow from the design:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
     ring_rst_n
     rst_n
   Warning: There are 6 unclocked register/latch pins.
     g_lane[0].u_lane.u_context.u_ram.u_macro/clk1

The resets are bounded by ``set_max_delay`` from the pin rather than by an
input delay, and port 1 of every SRAM is tied off.

==================================  ==========================  ==========================
                                    Earlier run of this build   This run
==================================  ==========================  ==========================
Constraints handed off              functional only             functional and shift
Views read back                     none                        all 11 by the check
Timing models read by OpenSTA       no                          yes, all three
SDC read with the netlist           no                          yes, both modes
==================================  ==========================  ==========================

What was not checked
~~~~~~~~~~~~~~~~~~~~

The models have not been read into a chip-level timing run, and their arcs
have not been compared with flat timing of the block. It was not determined
whether the arcs carry the 5% derates and the clock uncertainty of the
constraints. There is no timing model of the shift mode, whose constraints
serve flat timing only. The port delays in both SDC files refer to a
register clock pin inside the block (``-reference_pin``), so they hold only
with the netlist. The input arcs of the models are single values, so they do
not follow the edge rate of the chip's drivers. The abstract has not been
compared with the GDS, and the check holds the structure of the models and
parasitics, not their values.

Third build
-----------

``make handoff`` at commit b7850ed, from build/release (the route stage's
database of route-branch.rst), one session a corner. Each session read the
functional constraints without their three ``set_driving_cell`` lines, so
the timing models no longer count the port drivers into their arcs:

.. code-block:: text

   handoff: functional constraints read without 3 driving-cell lines
   handoff: wrote the ss_100C_1v60 timing model and parasitics

======================================  ============  ==========================================
File                                    Size (bytes)  What
======================================  ============  ==========================================
wme_ss_100C_1v60.lib, _tt_, _ff_        105,524 to    timing model of the block, one a corner
                                        105,532
wme_ss_100C_1v60.spef, _tt_, _ff_       117 to 120 M  extracted parasitics, one a corner
wme.lef                                 39,337        abstract, 2676.48 by 1784.32 um
wme.v                                   27,593,640    routed netlist
wme.sdc                                 53,651        the constraints the models were written with,
                                                      without the port drivers
wme.gds                                 156,434,420   the released GDS
======================================  ============  ==========================================

The models have not been read back into a chip-level timing run.

Second build
------------

flow/handoff.tcl on the routed database of route-centred.rst, one OpenROAD
session for each corner with that corner's Liberty alone, in the order ss,
tt, ff, with the commands that ``make handoff`` gives (the run was started
by hand with the same environment, because the route stage's inputs had
changed since that database was made). build/handoff then held:

======================================  ============  ==========================================
File                                    Size (bytes)  What
======================================  ============  ==========================================
wme_ss_100C_1v60.lib, _tt_, _ff_        105,522 to    timing model of the block, one a corner
                                        105,569
wme_ss_100C_1v60.spef, _tt_, _ff_       117 to 119 M  extracted parasitics, one a corner
wme.lef                                 39,345        abstract, 2676.48 by 1784.32 um
wme.v                                   27,757,209    routed netlist
wme.sdc                                 66,480        the functional constraints as written back
wme.gds                                 155,909,840   the routed GDS
======================================  ============  ==========================================

Its first run stopped at ``write_timing_model -corner``, which this
OpenROAD does not take (STA-0562). With one corner loaded the flag is not
needed, and the script now leaves it out.

What was not done: the timing models have not been read back into a
chip-level timing run, and the abstract has not been compared with the
GDS. The constraints still hold the ``set_driving_cell`` of the ports, which
the timing model counts into its arcs.

Release with margins (rebuilt fifth build)
------------------------------------------

``make handoff NUM_THREADS=2`` in a clean checkout of commit f0dd16b, on the
release of the margin ECO round (runs/route-hub.rst), wrote every view and
read it back:

.. code-block:: text

   handoff_check: PASS wme.gds: 152,012,014 bytes, equal to the released GDS
   handoff_check: PASS wme.lef: macro wme 2676.48 x 1784.32 um, 140 signal pins
   handoff_check: PASS wme.v: module wme, 140 port bits
   handoff_check: PASS wme_func.sdc: clk 13.333 ns, ring_clk 50 ns, scan_en 0, 135 ports with delays
   handoff_check: PASS wme_shift.sdc: clk 50 ns, ring_clk 50 ns, scan_en 1, 135 ports with delays
   handoff_check: PASS wme_ss_100C_1v60.lib: cell wme, 140 signal pins, 225 timing arcs, 100 C 1.60 V
   handoff_check: PASS wme_tt_025C_1v80.lib: cell wme, 140 signal pins, 225 timing arcs, 25 C 1.80 V
   handoff_check: PASS wme_ff_n40C_1v95.lib: cell wme, 140 signal pins, 225 timing arcs, -40 C 1.95 V
   handoff_check: PASS wme_ss_100C_1v60.spef: 72741 nets
   handoff_check: PASS wme_tt_025C_1v80.spef: 72741 nets
   handoff_check: PASS wme_ff_n40C_1v95.spef: 72741 nets
   handoff_check: PASS 11 of 11 views

The check reads each view back for its structure and figures; the Liberty
arcs were not compared with a timing run on the netlist and SPEF.

Release of the mended RTL
-------------------------

``make handoff NUM_THREADS=2`` in the project's folder at commit 66cdd5b, on
the base release of the mended RTL (run eco-mends2, runs/release-mends.rst),
wrote every view, each timing model in a session of its own corner, and
read it back:

.. code-block:: text

   handoff_check: PASS wme.gds: 160,648,160 bytes, equal to the released GDS
   handoff_check: PASS wme.lef: macro wme 2676.48 x 1784.32 um, 140 signal pins
   handoff_check: PASS wme.v: module wme, 140 port bits
   handoff_check: PASS wme_func.sdc: clk 13.333 ns, ring_clk 50 ns, scan_en 0, 135 ports with delays
   handoff_check: PASS wme_shift.sdc: clk 50 ns, ring_clk 50 ns, scan_en 1, 135 ports with delays
   handoff_check: PASS wme_ss_100C_1v60.lib: cell wme, 140 signal pins, 225 timing arcs, 100 C 1.60 V
   handoff_check: PASS wme_tt_025C_1v80.lib: cell wme, 140 signal pins, 225 timing arcs, 25 C 1.80 V
   handoff_check: PASS wme_ff_n40C_1v95.lib: cell wme, 140 signal pins, 225 timing arcs, -40 C 1.95 V
   handoff_check: PASS wme_ss_100C_1v60.spef: 82197 nets
   handoff_check: PASS wme_tt_025C_1v80.spef: 82197 nets
   handoff_check: PASS wme_ff_n40C_1v95.spef: 82197 nets
   handoff_check: PASS 11 of 11 views

The same check ran on it as above, with the same limits: the Liberty arcs
were not compared with a timing run on the netlist and SPEF.
