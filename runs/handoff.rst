Hand-off views
==============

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
