Runs
====

Each row is one run of the flow. A record of each run that decided
something stands beside this table. Slack is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with ideal clocks before the clock tree. Overflow is
the global route estimate after placement. Area is the placed standard-cell
area without taps.

===============  =====  ======  =========  =========  =========  ========  =======  ==========
Run              Lanes  Stage   WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC      Area (um2)
===============  =====  ======  =========  =========  =========  ========  =======  ==========
synth-lanes      3/4/5  synth   not timed  not timed  not timed  not run   not run  see record
place-lanes4     4      place   -2.923     -102.576   0.051      0         not run  938,544
place-lanes3     3      place   -3.265     -125.764   0.051      0         not run  711,868
place-decoder    3      place   +0.449     0.000      0.050      1         not run  720,561
place-pins       3      place   +0.828     0.000      0.051      0         not run  723,204
cts-route        3      grt     +0.577     0.000      0.051      19        not run  see record
route-grid       3      grt     not timed  not timed  not timed  0         not run  see record
cts-clock-pins   3      cts     +0.571     0.000      -0.035     not run   not run  see record
route-first      3      route   -0.554     -4.111     -0.0001    0         5        770,224
cts-port-centre  3      cts     +0.842     0.000      +0.035     not run   not run  see record
route-centred    3      route   -0.062     -0.062     -0.050     0         7        797,914
cts-branch       3      cts     +0.961     0.000      +0.050     not run   not run  see record
route-branch     3      route   +0.064     0.000      +0.025     0         0        852,300
cts-sinks        3      cts     +0.961     0.000      +0.050     not run   not run  see record
route-sinks      3      route   -0.064     -0.075     -0.128     0         0        852,265
place-hub        3      place   +1.064     0.000      +0.049     0         not run  710,119
cts-hub          3      cts     +0.700     0.000      +0.050     not run   not run  see record
route-hub        3      grt     +0.178     0.000      +0.067     0         not run  see record
route-hub        3      route   +0.023     0.000      +0.031     0         0        792,653
eco-hub          3      eco     +0.024     0.000      +0.032     0         0        792,670
eco-margin       3      eco     +0.103     0.000      +0.062     0         0        792,715
fallback-full    3      grt     not timed  not timed  not timed  2         not run  see record
fallback-A       3      route   not timed  not timed  not timed  1         not run  see record
fallback-B       3      route   -23.870    -4590.789  +0.066     0         not run  see record
fallback-C       3      route   -1.314     -16.895    +0.074     0         not run  see record
fallback-D       3      route   -0.835     -1.042     +0.033     0         not run  see record
fallback-E       3      eco     -0.655     -1.255     +0.043     0         1        802,511
place-mends      3      place   +0.645     0.000      +0.108     0         not run  798,374
cts-mends        3      cts     +0.581     0.000      +0.050     not run   not run  see record
route-mends      3      grt     +0.327     0.000      +0.085     2         not run  see record
route-mends2     3      grt     +0.267     0.000      +0.061     0         not run  see record
eco-mends1       3      eco     +0.171     0.000      +0.075     0         0        see record
eco-mends2       3      eco     +0.171     0.000      +0.045     0         0        888,592
place-delay1     3      place   -2.406     -21.584    +0.045     0         not run  1,017,872
place-delay2     3      place   +0.511     0.000      +0.046     48        not run  1,022,544
route-delay      3      grt     -1.547     -74.887    +0.044     0         not run  see record
place-fifo       3      place   +0.498     0.000      +0.093     0         not run  1,146,279
route-fifo       3      grt     +0.124     0.000      +0.083     0         not run  see record
eco-fifo         3      eco     +0.050     0.000      +0.027     0         0        1,260,488
place-packed     3      place   +0.836     0.000      +0.055     0         not run  1,147,845
cts-packed       3      cts     +0.610     0.000      -0.002     not run   not run  see record
route-packed     3      grt     -0.114     -0.983     +0.084     0         not run  see record
eco-packed1      3      eco     -0.691     -43.758    +0.063     0         not run  see record
eco-packed2      3      eco     +0.118     0.000      +0.062     0         0        1,267,620
eco-clock        3      eco     +0.119     0.000      +0.062     0         0        1,267,650
fallback-F3      3      grt     -0.389     -0.389     +0.026     3         not run  see record
fallback-F4      3      grt     -0.207     -0.224     +0.040     3         not run  see record
rebuild-packed   3      eco     +0.119     0.000      +0.064     0         not run  see record
place-loop1      3      place   -2.294     -42.944    +0.069     1870      not run  1,201,988
place-loop2      3      place   -0.201     -0.235     +0.050     1190      not run  1,198,230
place-loop3      3      place   +0.748     0.000      +0.089     1181      not run  1,199,061
place-dense      3      place   +0.748     0.000      +0.089     1181      not run  1,199,061
place-route55    3      place   -0.094     -0.094     +0.065     125       not run  1,202,319
place-spread     3      place   -0.074     -0.074     +0.107     0         not run  1,213,098
place-mid        3      place   -0.347     -1.128     +0.125     37        not run  1,206,571
place-notiming   3      place   -5.741     -96.320    +0.111     29164     not run  1,267,157
rebuild-spread   3      eco     +0.113     0.000      +0.070     0         0        see record
route-spread     3      route   -0.358     -6.261     +0.054     0         0        see record
eco-spread1      3      eco     +0.092     0.000      +0.070     0         0        see record
eco-spread2      3      eco     +0.147     0.000      +0.070     0         0        see record
signoff-clean    3      grt     +0.076     0.000      +0.064     0         not run  see record
===============  =====  ======  =========  =========  =========  ========  =======  ==========

The route-first, route-centred, route-branch, route-sinks, second route-hub, eco-hub, eco-margin, eco-mends1, eco-mends2, eco-fifo, eco-packed2 and eco-clock rows give sign-off's figures on the extracted routed
database (setup at ss, hold at ff), the router's overflow before detailed
routing, and the count of the kit's DRC deck on its GDS.

Records:

- synth-lanes.rst: first synthesis and the floorplan at 3, 4 and 5 lanes
- place-lanes4.rst and place-lanes3.rst: first placements
- place-decoder.rst: placement after the element decoder was restructured
- place-pins.rst: placement with each lane's pins in its band, and the checks of the placed design
- cts-route.rst: scan stitching, the clock tree, and global routing that left overflow at the SRAM pin edges
- route-grid.rst: SRAM pin edges put on the global-routing grid, which ended the overflow
- cts-clock-pins.rst: clock tree with buffered clock pins and copied buffers for slow loads
- route-first.rst: the first detailed route, GDS and the whole sign-off run
- cts-port-centre.rst: delay buffers taken out of the ungated clock branch to centre the port registers
- route-centred.rst: the routed database of that tree, antenna repair on the final wires, and its whole sign-off run
- cts-branch-points.rst: the clock tree built without the obstruction-aware mode
- route-branch.rst: the third build, from an empty folder to GDS, and sign-off on its route stage's database
- cts-sinks.rst: the fourth build (rows cts-sinks and route-sinks), with the slow register clock pins buffered at the tree, and sign-off on its route stage's database; its flow changes were taken back out
- route-hub.rst: the fifth build (rows place-hub, cts-hub, route-hub and eco-hub), with the hub region, timing-driven placement and the tree balanced on global routes, its route stage, the ECO round and the sign-off of the release (SIGNOFF PASS, runs/signoff-hub.txt); then (row eco-margin) its rebuild from a clean checkout on a new machine, the ECO round with 0.1 ns setup and 0.06 ns hold margins, and the sign-off of that release (SIGNOFF PASS, runs/signoff-margin.txt) with the project's checks and hand-off
- eco-attempts.rst: why the ECO stage's first runs stopped, its runs on the third build, and the round that routes clean
- fallback.rst: the fallback revision's ECO stage and its runs (run F, the fallback of the mended RTL, and run F2, the fallback on release eco-fifo, both stopped in their global-route stage; row fallback-F3 is run F3, the fallback on the second ECO round of route-packed, global-route estimates after its repair, stopped in detailed route, and row fallback-F4 is run F4, the same on the release of the clock ECO, also stopped in detailed route); row fallback-full is its full reroute on the release with margins (make fallback at commit 180b0da: detailed route converged to 0 violations in 2 h 35 min, then a segmentation fault in the antenna repair lost the route, runs/fallback-route-crash.txt); row fallback-A is run A (same-function reuse, commit 63a1410: routed, 709 diodes, count 2,277, over the bound) and row fallback-B is run B (any-function reuse and jumpers, commit 26e0389: routed clean with 742 diodes, count 1,816, timing from the finish stage's own extraction before any timing repair); row fallback-C is run C (repair of the edited nets before the route and spare diodes, commit fb18c84: routed clean with 657 diodes, 85 of them swept diodes reused, count 2,063, timing from the finish stage's own extraction before any timing repair); row fallback-D is run D (make fallback at commit 13a386a, with the repair at global route and the diode pool, resumed at commits 68244dc and d0491f3: routed clean, four diode rounds, count 1,959 before timing repair, timing from the finish stage's own extraction; its timing ECO's route left 20 to 28 shorts against lane 0's context RAM, so it has no release); row fallback-E is run E (make fallback resumed from run D's routed database at commits 9ef1293 to dfc9396: the timing ECO with guides of their own across the RAMs, routed clean, a fill of its own, count 2,230; sign-off's figures on its release, runs/signoff-fallback.txt)
- rebuild.rst: the base release of a93ed79 built again from an empty build folder on a new machine (row rebuild-packed, the second ECO round's own extraction), with the recorded figures at every stage, and its clock ECO run by hand
- place-loop.rst: three placements of this checkout's RTL, with the decoder's loop engine and the FIFO's skip (rows place-loop1 to place-loop3)
- place-spread.rst: where place-loop3's global-route overflow lay, and three placements with routability-driven global placement at densities of 0.55, 0.47 and 0.51 (rows place-dense, place-route55, place-spread and place-mid); the flow places at 0.47; the same placement without timing (row place-notiming) and the CI change; and the route stage on place-spread (row route-spread, extracted timing before the ECO rounds) and its two ECO rounds (rows eco-spread1 and eco-spread2)
- mends.rst: the eight function defects mended in the RTL, their bench cases, and the latest result time measured on the hold
- place-mends.rst: the first placement of the mended RTL
- route-mends.rst: the clock tree of the mended RTL, and its route stage, which stopped at the incremental global route after repair with two overflowing routing cells above lane 0's context RAM
- release-mends.rst: the route stage of the mended RTL run again with a full global route after the repair (row route-mends2, figures of the stage's own global-route estimate after the diodes), the first ECO round and its sign-off, which failed on two clock leaf inputs at 0.751 ns (row eco-mends1, runs/signoff-mends-first.txt), and the second round, which moved the clock buffer behind them and made the release (row eco-mends2, SIGNOFF PASS, runs/signoff-mends.txt)
- place-delay.rst: placements of the RTL with the 141-stage packet delay (rows place-delay1 and place-delay2), and of the RTL with the 224-entry FIFO (row place-fifo) and with the packet delay's arrays packed, this checkout's RTL (row place-packed)
- route-delay.rst: the clock tree and route stage of place-delay2 (row route-delay, global-route estimates), stopped by GRT-0183 in the repair's incremental global route, and hand trials of the repair's order after it
- route-packed.rst: the clock tree, route stage and ECO rounds of place-packed, this checkout's RTL (rows cts-packed, route-packed with global-route estimates after the repair, and eco-packed1 with the ECO stage's own extraction), the second ECO round and its sign-off, which failed on one port register's clock arrival (row eco-packed2, runs/signoff-packed-eco2.txt), and the clock ECO that made the release and its sign-off (row eco-clock, runs/signoff-packed.txt)
- route-fifo.rst: the clock tree, route stage and ECO round of place-fifo, this checkout's RTL, with the tree's non-default rules taken off the clock nets before routing (row route-fifo, global-route estimates after the repair), and the sign-off of the release (row eco-fifo, SIGNOFF FAIL on rtl alone, runs/signoff-fifo.txt)
- handoff.rst: the hand-off views of that database
- scan-shift.rst, reset-x.rst, idle-power.rst, clock-figures.rst: the project's own checks
- rebuild-spread.rst: the base release of this RTL rebuilt from an empty build folder on the spread placement, the clock ECO change, and the release's sign-off (row rebuild-spread, ECO-stage extraction of the second round)
- signoff-clean.rst: ``make signoff`` from an empty build folder at commit ec23987, stopped in the route stage's detailed route (row signoff-clean, global-route estimates after the repair)
