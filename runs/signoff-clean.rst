make signoff from an empty build folder, stopped in the route stage
===================================================================

``make signoff NUM_THREADS=14`` ran from an empty build folder in a clean
worktree of commit ec23987 (run signoff-clean), the target named in the
report of a run that stopped at the route stage's first global route
(GRT-0116). It was stopped in the route stage's detailed route when the
working session ended; it reached no release, no sign-off and no fallback.

Stage times and figures
-----------------------

=====================================  ===========  =========================================
Stage (14 threads)                     Wall time    Result
=====================================  ===========  =========================================
synthesis to scan                      2 minutes
placement, with its global-route       88 minutes   112,878 cells, 1,213,098 um2; setup
check                                               -0.074 ns at ss, hold +0.107 ns at ff;
                                                    ``grt overflow: total overflow 0, bound 0``
stitch                                 7 minutes    21,614 flops on 8 chains
clock tree                             49 minutes   setup +0.008 ns at ss, hold +0.008 ns at
                                                    ff with scan_en free
route: first global route and timing   8 minutes    no overflow; setup -1.959 ns (TNS
                                                    -542.554) at ss, hold -0.160 ns at ff
route: repair on global routes         about 100    setup +0.076 ns at ss, hold +0.064 ns at
                                       minutes      ff; global route after it without overflow
route: detailed route                  stopped      91,727 violations after the first pass;
                                                    see below
=====================================  ===========  =========================================

Every figure above equals that of run rebuild-spread (runs/rebuild-spread.rst),
which ran the same RTL and flow on 14 threads. The wall times differ: the
placement stage there saved its database after 62 minutes, the clock tree
and stitch took 32 minutes together, and the repair 76 minutes. What made
this machine slower was not read.

Where the run stood when it was stopped is given in the last lines below,
from build/route/route.log.

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0199]   Number of violations = 91727.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 54465.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 49812.
   [INFO DRT-0195] Start 3rd optimization iteration.

The detailed route had started about 55 minutes before the stop. Run
rebuild-spread's detailed route ended with 0 violations after 13
iterations in 47 minutes.
