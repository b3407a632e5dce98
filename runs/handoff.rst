Hand-off views
==============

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
