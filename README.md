# Cambrils-WME

Cambrils-WME is the A/B watermark splicer of a set-top descrambler chip. Each
lane takes a clear MPEG-2 transport stream with an H.264 program, keeps the A
or the B version of every watermark segment by one bit of a 128-bit session
mark, rewrites that slice to fit its place in the main video, and passes the
spliced stream to the recording DMA at one byte per cycle. It is built in
sky130 with the sky130_fd_sc_hd library at 75 MHz, with two SRAM macros a
lane, placed flat.

![routed layout of the base release of this RTL (run rebuild-spread)](runs/release_spread.png)

## Status

**Neither revision of this checkout's RTL is signed off.** The base
release of this RTL (run rebuild-spread, runs/rebuild-spread.rst: RTL and
flow of commit dd758ba, with the clock ECO of commit 6a87def) reads
`SIGNOFF FAIL wme (not signed off): 28 passed; failed: clocks`
(runs/signoff-spread.txt). The fallback ECO on that release passed its
edit and global-route stages; its detailed route was stopped unfinished
for want of time, so `make signoff` has not yet run to its end on this
RTL. From an empty build folder on 14 threads it reaches the route stage's
detailed route with the figures of run rebuild-spread (run signoff-clean,
runs/signoff-clean.rst, commit ec23987, stopped there); the whole target,
both revisions and both sign-offs, takes about ten hours on this 15-core
machine, longer than one working session, and has not been run whole.

- Placement: global placement is timing- and routability-driven at a
  target density of 0.47 (runs/place-spread.rst). At the density of 0.55
  that placed the RTL of commit a93ed79, this RTL's placement overflowed
  by 1,181 at the place stage's global route, on nets taken across lane 0's
  and lane 1's RAMs, and the route stage stopped at its first global route
  (GRT-0116), so `make release` and `make signoff` ended without a routed
  database. At 0.47 the place stage's global route has no overflow, and
  setup misses by 0.074 ns at ideal clocks on one endpoint (run
  place-spread). The flow now stops before the scan stitch when the place
  stage's global route overflows, and CI places as the release does and
  runs that check (9 of 9 CI steps passed, 4,071 s).
- Route and ECO stages (run rebuild-spread, 14 threads): both global
  routes end without overflow, setup at ss reads -1.959 ns on the first
  global routes and +0.076 ns after the stage's repair, and the detailed
  route and its three diode rounds end with 0 violations in 2 hours 32
  minutes for the stage. The ECO stage's extraction reads -0.111 ns at ss
  before its rounds and +0.113 ns after the second; hold +0.070 ns at ff.
- The clock ECO now names each register that it cannot move and goes on
  (it stopped the release on a register on a clock-delay net). On this
  database it moved none and left 43 port registers outside the window by
  its own measure.
- Sign-off of the base release: setup +0.113 ns at ss, hold +0.070 ns at
  ff; slack, electrical, DRC, LVS, antenna, grid, IR drop (0.333% VPWR,
  0.324% VGND), power (137.49 mW at tt), equivalence, gate-level
  simulation (24 of 24), bench, coverage and mutants pass. The misses, both
  in the clocks check:
  - **port_skew** of clk at ss: **0.680 ns** from the mean (at most 0.5),
    44 of 207 port registers over, the worst u_hub.u_regs.events[24]_reg,
    early; at tt 0.383 ns and at ff 0.181 ns pass. By the clock ECO's
    measure the others are lane ingress registers on the clock-tree
    stage's delay nets (-0.500 to -0.565 ns).
  - **clock-pin slew** at tt: **151.13 ps** (at most 150) on one pin,
    u_hub.u_ring_node.ring_out_data[7]_reg/CLK, in both modes.
  Neither was attempted: both need the clock-tree stage changed and the
  design routed again.
- runs/signoff.csv, written with `--record`, holds this release's figures
  (rows wme) and those of the fallback's run E (rows wme_fallback, commit
  dfc9396, RTL before the mends), not of this RTL's fallback.

This checkout's RTL mends three faults of the RTL of commit a93ed79, each
with a bench case that fails on that RTL and passes on this one:

- An inserted packet took the MAIN PID from the live register when its
  SPLICE packet left the packet delay, so a PID_MAIN write in those 141
  cycles moved it to the new PID. The TS parser's sample of byte 2 rides
  the delay in the spare bits of the SPLICE packet (case pidsample).
- After a run too short for its slice, a next run whose splice fields end
  at byte 187 got one packet of stale bytes from the cut slice, because
  the cut reached the repacketizer a cycle after byte 0 of the next
  packet. The cut holds that packet off (case cutslot).
- Three or more MAIN packets in a row, each with a slow SPS and a PPS,
  overflowed the 224-entry decoder FIFO. A loop engine takes the scaling
  matrix and the offset_for_ref_frame loop eight window bits a cycle, and
  the rest of a stored parameter set leaves the FIFO in one skip, so an SPS
  and a PPS take at most 180 cycles and the FIFO holds any number of such
  packets in a row (case threesps, three to six in a row). The review of
  this change (cases Q1 to Q9 of doc/design_review.rst) left two cases
  open, listed under Known weaknesses.

On this checkout's RTL, sign-off's lock, design, bench, coverage and
mutants checks pass: bench 16 of 16, lines 98.5%, branches 96.5%, mutants
26 of 30 (86.7%) and control 17 of 20 (85%); `check-reset-x` passes (4 of
4 runs), and the fallback's patched copy passes its bench (16 of 16). The
utilization item of `make check-floorplan` is OPEN: the outline is fixed
at RTL freeze and the stitched netlist fills 54.04% of the core against
45% within one point (listed in signoff/pending).

The last layouts that finished before this RTL's base release, of earlier RTL:

| Revision | Last layout | Sign-off | RTL lacks |
|---|---|---|---|
| Base | release eco-clock of the RTL of commit a93ed79 (flow of commit 763a075, runs/route-packed.rst) | `SIGNOFF PASS wme: 29 passed` (commit c5b03eb, runs/signoff-packed.txt) | the three mends above |
| Fallback | run E, of the RTL before the mends of commit a93ed79 (commits 9ef1293 to dfc9396) | `SIGNOFF FAIL` on slack, electrical, clocks and DRC (runs/signoff-fallback.txt) | the mends of a93ed79 and the three above |

Release 1.0 is **not** declared. Each column of the tables below names
the layout that its figures come from.

### Fallback revision: last layout, of the RTL before the mends

The fallback revision had a released database, GDS, hand-off views
and checks, but it is **not signed off**. Run E (`make fallback` at
commits 9ef1293 to dfc9396, resumed from run D's routed database; see
runs/fallback.rst) routed its timing ECO clean: nets that the incremental
global route had guided across a RAM get a guide of their pins' box
instead (13 nets), and the release is filled again in a session of its
own. It changes 2,230 instances against the base (2.95%, bound 2,268),
and ABC proves its netlist equal to the patched RTL's at all 29,064
endpoints. Sign-off on it (`signoff run signoff/wme_fallback.toml --record` in the clean checkout at commit dfc9396, runs/signoff-fallback.txt) reads `SIGNOFF FAIL wme_fallback (not signed off): 25 passed; failed: drc, slack, clocks, electrical`:

- slack (estimates): setup -0.655 ns at ss on 5 of 24,428 endpoints (worst
  in lane 1's selector, ending in an a21oi_2 that drives 0.160 pF), hold
  +0.043 ns;
- electrical (estimates): 279 pins over the slew limit and 10 drivers over
  their capacitance at ss, mostly on nets that the timing ECO routed again with
  detours through the packed strips round the selectors;
- clocks: 21 register clock pins over 150 ps at tt (worst 235.39 ps, the
  new flop ev_fallback_reg of lane 0, which stands 466 um from the driver
  of the clock leaf that it joined; that leaf has 21 sinks);
- DRC: one npc.2 marker, at a swept cell that the edits reused in place
  as an and2_0 against its left neighbour, where the flow pads that master
  by a site.

Its frozen table (603 excepted instances), LVS, equivalence, gate-level
simulation, bench, coverage, mutants, antenna, power and IR drop pass.
Sign-off counts 2,209 changed instances, leaving diodes out. A second timing round, tried
by hand, would take the count to 2,280 before any diode, over the bound.

The figures below come from the sign-off run on the base release (run
eco-clock, RTL of commit a93ed79, runs/signoff-packed.txt), unless a row
names another run.

| Item | State |
|---|---|
| RTL, LANES = 3 | on the release of a93ed79: every bench run passed (sign-off bench 16 of 16), gate-level simulation on the release's netlists 24 of 24, and sign-off's rtl check paired and compared the RTL's registers with the final netlist's (7 of 7); on this checkout's RTL: bench 16 of 16, no netlist simulated |
| Coverage, mutants | this checkout's RTL: lines 98.5%, branches 96.5%, mutants 86.7% (26 of 30) with survivors 16, 25, 29 and 34 (see Known weaknesses), control sample 85% (17 of 20) |
| Scan | 21,368 flops on 8 chains; `make check-scan` shifts all 8 on the released netlist |
| Clock tree | pass: clock-pin slew at most 139.57 ps at tt (at the register that the clock ECO moved); clk port registers within 0.396 ns of the mean at ss, ring_clk within 0.658 ns (window 1.5 ns) |
| Routing, GDS | routed clean, DRC and LVS pass, antenna clean |
| ECO stages | two rounds on the routed database with 0.1 ns setup and 0.06 ns hold margins (11 cells added and 16 resized, then 4 added and 8 resized), and a clock ECO that moved one register's clock pin to another leaf; 0 router violations in each; the clock ECO made the release |
| Hand-off views | `make handoff` wrote and read back 11 of 11 views of the release |
| Fallback revision | the patch applies to this checkout's RTL without fuzz, and the patched copy passes its bench; no layout of this RTL or of a93ed79 (run F4, on a93ed79, stopped in detailed route). Run E (commits 9ef1293 to dfc9396, RTL before the earlier mends): routed clean, count 2,230 (2.95%), proved equal to its patched RTL; sign-off failed on slack, electrical, clocks, and DRC (one npc.2 marker) |

## Targets and results

The first base column is this RTL's release (run rebuild-spread, sign-off
at commit 6a87def, runs/signoff-spread.txt); the project's checks and the
hand-off views were not run on it. The second comes from the release of
the RTL of commit a93ed79 (run eco-clock, sign-off at commit 763a075, and
the project's checks on it), which lacks this checkout's three mends. Fallback
figures come from run E, the layout of the RTL before the mends (sign-off
of its release at commit dfc9396, runs/signoff-fallback.txt; its project
checks from `make signoff` at commit 18cba6f, on the same cells and wires);
they are not figures of this checkout's RTL either.

The SRAM macros have a typical-corner Liberty only. The constraints derate
their arcs by 10% at every corner (late 1.10, early 0.90), while the kit's
cells are about twice as slow at ss as at tt, and sign-off takes 5 mW for
each active SRAM in power and IR drop. Setup, hold, slew and capacitance,
workload power and IR drop rest on these views and are estimates, marked
below and wherever else they appear on this page.

| Target | Specification | Base, this RTL (run rebuild-spread) | Base, RTL of a93ed79 (release eco-clock) | Fallback revision (run E, earlier RTL) |
|---|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | +0.113 ns (estimate) | +0.119 ns (estimate) | **-0.655 ns** (estimate), 5 of 24,428 endpoints |
| Hold at every corner | WNS >= 0 | +0.070 ns at ff (worst, estimate) | +0.062 ns at ff (worst, estimate) | +0.043 ns at ff (worst, estimate) |
| Ring clock, scan shift | 20 MHz | met in both modes (slack passed) | met in both modes | met in both modes |
| Port registers, clock window | within 0.5 ns of the mean | **0.680 ns** at ss for clk, 44 of 207 over; ring_clk 0.614 ns (window 1.5 ns) | 0.396 ns at ss | 0.396 ns at ss |
| Clock-pin slew | at most 150 ps | **151.13 ps** at tt, 1 pin over | 139.57 ps at tt, 0 pins over | **235.39 ps** at tt, 21 pins over |
| Slew and capacitance | Liberty and SDC limits | 0 pins over (electrical passed, estimate) | 0 pins over at every corner (estimate) | **279 slew pins, 10 capacitance** at ss (estimate) |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600 (bench_lane_mbps) | 600.0, the lowest lane rate over the workload and fullrate cases | 600.0 on the workload; the fullrate case was not run on that RTL |
| Cells | about 37,000 (limit 74,000) | **96,483** after synthesis (sign-off's count), over the 74,000 | **90,494** after synthesis (sign-off's count), over the 74,000 | 60,339 after synthesis |
| Outline | die_area_um2 4,775,000 to 4,775,697 | 2676.48 x 1784.32 um, 4,775,697 | the same | the same |
| Static IR drop | at most 3% per rail | 0.333% VPWR, 0.324% VGND (estimate) | 0.368% VPWR, 0.357% VGND (estimate) | 0.283% VPWR, 0.272% VGND (estimate) |
| Power, workload | recorded | 137.49 mW at tt, SRAMs at 5 mW each (estimate) | 134.98 mW at tt, SRAMs at 5 mW each (estimate) | 89.08 mW at tt, SRAMs at 5 mW each (estimate) |
| Idle power | at most 15% of full load | not run on this release | 7.1% (8.24 of 116.62 mW) | 11.3% (7.84 of 69.19 mW) |
| Scan shift | every chain shifts | not run on this release (21,614 flops stitched on 8 chains) | 8 of 8 chains, 21,368 flops | 8 of 8 chains, 12,086 flops |
| DRC, LVS, antenna | clean | pass | pass | **DRC: 1 marker (npc.2)**; LVS pass; antenna clean |
| ECO size | at most 3% of the base's instances | | | 2,230 (2.95%), bound 2,268 |

## Known weaknesses

- The fallback revision has no layout of this checkout's RTL and is not
  signed off. On this RTL's base release its ECO passed the edit stage
  (eco/cones.py proved the edits at its eighth attempt, all 49,062
  endpoints; repaired setup
  -2.164 ns at ss on placement estimates) and the global-route stage
  (overflow 0; setup -0.208 ns at ss, hold +0.105 ns at ff and 245 slew
  and 1 capacitance pins over on global routes after its repair); its
  detailed route of every net was stopped unfinished for want of time, and
  its finish, timing ECO, count and sign-off have not run.
- The clock tree stage and `make check-clock` measure the registers of the
  functional ports only (ts_*, mark_*, ring_*), while sign-off's clock
  window takes in the heads and tails of the scan chains too. On this
  release the head of chain 0 stood 0.542 ns after the mean at ss; the
  clock ECO moved it to a leaf of its gated tree whose driver stands
  334 um away, the nearest leaf that arrives inside the window.
- Lane 0's 2,688 FIFO flops are spread over 2.2 mm of the lane's band, and
  their write tree runs in the 160 um strip between the context RAM and
  the north edge, the most crowded part of the die; the first ECO round's
  buffer on that tree was routed round the RAM (runs/route-packed.rst).
- The route stage takes the tree's non-default rules off the clock nets,
  since with them its repair stopped with GRT-0183 (heap underflow) on the
  clock root net. The clock nets are therefore routed at the default width
  and spacing. Sign-off's clock and slew checks pass on the result, and
  why the router fails on a net with a rule was not read in its source.
- The packet delay adds 1,692 flops and 53,929 um2 of cells to each lane,
  and the FIFO's 64 added entries 3,488 cells each (synthesis at commit
  a81824d). The netlist is
  now over the 74,000 cells of the limits file (sign-off's size check
  allows half as much again), and the outline, fixed at RTL freeze, is
  filled further past its 45% starting utilization (53.19% stitched,
  58.89% on the release). A lane's output leaves
  149 cycles after its input, and its clock runs about 150 cycles after
  its last byte.
- The latest result time is r <= a + 8. The bench's deadline case puts the
  selected half's results 0 to 14 cycles before it. The bench's tightest slices
  are those of the tmax case, offered 17 cycles before the check at the
  second SPLICE packet (rewriter time 118, measured with a print in a
  scratch copy of the RTL). The largest time that the specification
  derives (135 cycles), which sets the delay's 141 stages, was not reached:
  no header was found with more than 19 emulation-prevention bytes in the
  rewritten region against the bound of 36, and 19 needs skipped fields
  outside their H.264 ranges (13 within them). The last 17 stages of the
  delay are therefore covered by the derivation alone.
- The placement spread to a density of 0.47 for routing costs timing:
  setup -0.074 ns at ideal clocks (0.55: +0.748 ns), -1.962 ns on the
  route stage's first global routes before repair (a93ed79: -1.226 ns),
  and -0.358 ns on the extracted routed database (a93ed79: -0.479 ns),
  before the ECO rounds. The global-route path runs through about a dozen
  buffers of long wires from a lane FIFO's ``head_valid_reg`` to the
  entries' flops. The netlist is about 6,000 cells larger than that of
  a93ed79.
- CI now places with the release's line (timing- and routability-driven
  at 0.47), since a placement without timing at the same density and
  routability overflowed by 29,164 (run place-notiming), and `make
  stitch` and every later target stop when the place stage's global
  route overflows at all (`PLACE_GR_OVERFLOW`, scripts/grt_overflow.py). The bound of 0 is taken
  at the place stage's own layer adjustments, which are tighter than the
  route stage's; whether a small overflow there would still route was not
  tried.
- Two cases of the review of the decoder change stay open (Q1 and Q6 of
  doc/design_review.rst): both variants with slow slice headers followed at
  once by two MAIN packets that each carry an SPS and a PPS overflow the
  FIFO, and the FIFO bound counts no class switch, so MAIN packets
  interleaved with variant packets are not bounded. The specification
  states both.
- The decoder takes codes of up to 31 bits in the scaling lists and the
  offset loop, as elsewhere, and ignores an SPS with a longer one (such as
  an offset_for_ref_frame beyond 32767 in magnitude), while the reference
  model accepts codes of 16 to 31 zeros. No bench case sends one.
- The faster decoder changed what the timed cases reach. deadline, late
  and overflow were timed again on this RTL, and their comments give the
  figures measured on the decoder of an earlier state of this work, before
  its last loop-engine edits and the FIFO skip's final form; their
  outcomes were checked on the final RTL. late holds its edge by 1 to 3
  cycles of the rewriter's time, and overflow's lane 0 by 4 cycles, and
  overflow now also sends slices behind B's own in its PES. backlog,
  restart (busy_decoder) and the FIFO-filling parts of corners, params,
  offsets and twosps were not timed again: they pass, but their comments
  describe the old decoder's timing, and parameter sets within the
  contract can no longer fill the FIFO, so they test less than their
  comments say.
- A variant of the next segment that restarts the selected half while its
  selection still waits for decoder results (a contract violation: it comes
  before the run's second SPLICE packet) discards the results owed to the
  waiting variant, so the selection can take the new variant's results
  (review case P4). A run that stops before its slice is sent keeps the
  slice held until the next run's fields, and the lane's clock running
  until then (P5). Both follow from the specification and were not
  simulated.
- The first packet of a class after reset or after a PID write sets the
  continuity counter even when it has no payload, where the specification
  says that only packets with a payload update it. This was found by reading
  the TS parser, is not mended, and no bench case sends such a packet.
- The reference model counts bytes that arrive before the first packet start
  after a reset as a sync error, where the RTL drops them without a count, as
  the specification says. No bench case sends such bytes.
- A PID_MAIN write in the middle of a PES packet starts MAIN fresh, so the
  parameter sets in the rest of that PES packet are not stored.
- The outcome of a variant whose first NAL unit is not a slice (no results
  are owed, so a selection of it is dropped and counted late) is read from
  the RTL and was not simulated.
- The selector takes a variant's PES start at byte 4 of its first packet and
  ignores every NAL unit after the first one of that PES (the params test's
  trailer case). A variant PES with a PES_packet_length of 0, which the
  contract forbids, ends only at the next PES start, so a NAL unit of one or
  two bytes at its end reaches the selector after that point and would be
  stored in place of the next variant. This follows from the RTL and has not
  been simulated.
- On this checkout's RTL four mutants of sign-off's main sample survive
  (26 of 30 caught, 86.7%). Mutant 29 (the decoder finishing while a PPS
  fetch is still running) is visible at the ports only when a full FIFO
  cuts the selected slice within about three bytes after its
  pic_parameter_set_id while the fetch runs, and no input found for it
  does that: it is a listed miss. Mutant 34 (bit 5 of the FIFO's oldest run
  start held at 0 where a skip loads it into the read pointer) would send a
  skip to an entry 32 addresses back, and no bench case skips to such a
  start while the entries there still matter: it is a listed miss, found
  in the last run and not yet answered by a case. Mutant 16 (a lane's PID_B
  link register without reset) loads the register's reset value at the
  clock edge that every main reset gives it, and mutant 25 (the context
  RAM's chip select held active) changes no read or write; both are judged
  unobservable by reasoning, not by proof. The control sample's survivors
  are 98 (ring node position after byte 5, which only a change to the ring
  test would reach), 102 (nal_parser busy held at 1, which only keeps lane
  1's clock gate open and only the idle power measurement would see) and
  107 (segment counter saturation, 65,536 segments).
- The base's margins are thin: setup +0.119 ns at ss, on lane 1's
  element decoder loop (``element[4]_reg`` to ``window[14]_reg``), and
  hold +0.062 ns at ff, from the input port ``ts_in_data[14]`` into lane
  1's ingress (``tail_data[6]_reg``), both about the ECO stage's aims (0.1
  and 0.06 ns).
  The decoder loop read -1.226 ns on the route stage's first global
  routes before repair. The fallback
  is repaired by the same ECO script after its route, at 0.03 ns margins;
  run E's repair reached +0.057 ns of setup on its extracted wires, and
  the route of its 781 nets took it to -0.655 ns.
- The route stage's own last timing uses global-route parasitics: on this
  RTL it read +0.176 ns of setup at ss and -0.079 ns of hold at ff where
  the ECO stage's extraction read -0.479 and +0.063 ns. The second ECO
  round's extraction read +0.119 and +0.064 ns, and sign-off +0.118 and
  +0.062 ns on its release.
- The route stage routes the whole design globally a second time after
  its repair, since the incremental route left congestion on nets that
  the repair had not touched; setup on global-route parasitics moved from
  +0.327 to -0.040 ns at ss through that route, and to +0.267 ns after the
  diodes. Why the estimate moves that much was not looked into.
- The ECO stage's rounds so far were small (15 buffers on the third build,
  5 cells added and 3 resized on the fifth, 2 added and 1 moved on the
  mended RTL, 3 added and 5 resized on release eco-fifo). Its repair is
  judged on estimates for the nets that it changes: on the RTL of a93ed79 the first
  round read +0.100 ns on them and -0.691 ns once they were routed, and
  a second round was needed; the flow now always runs two.
- The global-route repair takes 55 to 105 minutes on one thread, and with
  the 700 um wire limit it did not end its first pass in an hour, so the
  limit is applied at placement only.
- The fallback ECO routes every net again (the route of the touched nets
  alone did not converge before the new cells were spread, and an
  incremental global route of the edited nets after the spread was still
  in GRT-0273 rounds after 40 minutes). Its detailed route took 81 minutes
  on 12 threads in run D, and each diode round of its finish stage routes
  all 254 reset nets again. Its diode-name fix rests on trials, not on the
  tool's source.
- The fallback's full reroute packs the strips round the selectors past
  the global router's capacities, so its timing ECO's incremental global
  route finds no room there: it guided 13 nets across lane 0's context RAM
  (now given guides of their pins' box), and the detailed route of the
  781 repaired nets detours enough that 67 of them end over the slew
  limit. The cause is read from the router's overflow (931 at 0.9% of the
  resources) and from trials; the router's handling of existing wires was
  not read in its source.
- The fallback's new flops joined clock leaves without a check of the
  leaf's slew: 21 clock pins of those leaves are over 150 ps at tt. A
  swept cell reused in place as an and2_0 stands against its left
  neighbour, where the flow pads that master by a site, and DRC finds
  npc.2 there. Both come from the edit stage and need a rerun of the
  fallback from its edits (about four hours).
- The fallback's fill ran in the session that placed its diodes and left
  rows open where the diode-name placeholders had stood; the release now
  fills again in a session of its own and checks every row. The
  placeholders' part in it rests on the figure (911.72 um open, their
  width), not on the tool's source.
- The fallback's count has 38 instances left under the 3% bound, so a
  second timing round does not fit (2,280 before diodes). The 66 unused
  swept diodes that the finish stage removes count as removed.
- CI runs the release's placement, which costs about nine minutes more
  than one without timing. `bash .ci/run` took 4,071 s (9 steps passed)
  in a clean worktree of this checkout's flow with 12 threads, while a
  route stage ran beside it; its flow step, synthesis to stitched
  placement on 8 threads, took 3,816 s. The aim is 20 minutes.
- `make signoff` from an empty build folder is long: on 14 threads,
  synthesis to placement took 62 to 88 minutes, stitch and clock tree 32
  to 56 (runs rebuild-spread and signoff-clean), and the route stage 2
  hours 32 minutes (run rebuild-spread), before two ECO rounds (about 52
  minutes), the clock ECO (about 25), the fallback ECO (about four hours
  on run E's base) and the two sign-offs (about 45 minutes side by side).
  No single run of it on this RTL has ended.
- The fallback's [frozen] except list, signoff/wme_fallback_except.toml,
  was written from run E's release, of the RTL before the mends. The
  last step of `make fallback` compares the list that the ECO writes with
  that committed copy and fails when they differ, so on this RTL it fails
  there until a finished fallback of this RTL writes the list and it is
  committed; `make signoff` then goes on to both sign-offs and reports
  that step as failed.

## Using the repository

You need the tools of a sky130 chip machine on PATH: `signoff` (the sign-off
command, which the project needs and does not include), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `signoff run signoff/wme.toml --only lock,design,bench,coverage,mutants` | The test command: the locked limits, design.json, every bench run on the RTL, coverage and mutants |
| `make synth`, `make floorplan`, `make scan`, `make place` | The flow stages through placement, each saved under `build/`, redone only when the content of its inputs changes |
| `make stitch`, `make cts`, `make route` | Scan stitching, clock tree, and routing with streaming to GDS and the layout picture |
| `make eco`, `make release`, `make handoff` | Slew, hold and antenna ECO on the routed database, with unchanged cells locked, in two rounds (`build/eco`, `build/eco2`), then a clock ECO that moves port-path registers outside the clock window to another leaf of their tree (`build/eco_clock`); the released database, GDS and netlist in `build/release`, from the clock ECO unless `RELEASE_FROM` names an earlier stage's folder; hand-off views of the release (GDS, LEF, Liberty and SPEF by corner, netlist, SDC for each mode), checked by check_handoff.py |
| `make fallback-src`, `make fallback`, `make fallback-handoff`, `make fallback-checks` | The fallback revision's patched sources and design file in `build/fallback`; its ECO on the released database (swept cells reused in place, new cells spread, edited nets sized and buffered, every net routed again and the edited nets repaired at global route, jumpers, diodes drawn first from the base's and the swept ones, then the base's timing ECO, with nets guided across a RAM given guides of their pins' box, and a fill in a session of its own); its hand-off views and the project's checks on it |
| `make checks`, `make signoff` | The project's own checks on the release; both revisions from a clean checkout to their releases, then `signoff` on each side by side (SIGNOFF_JOBS cores each) with the hand-off views and the checks on each |
| `python3 model/gen_cases.py` | Writes the test cases in `tests/cases/` from the reference model |
| `python3 model/check_model.py` | Decodes the model's outputs and checks every inserted slice against its variant |
| `bash .ci/run` | What CI runs on every landing |

`build/` is a link to a folder outside the checkout, made by hand
(`ln -s /var/cache/wme/build build`), so a clean checkout starts empty.

## Checks of the project's own

| Script | What it holds | Seen to fail on |
|---|---|---|
| scripts/check_floorplan.py | Outline, utilization, pin sides, macro orientation and spacing, keep-outs, routing layers, scan chains traced by clock through buffers, power sources | a database with ts_in_data[0] moved to the east edge; a mirrored context RAM; a stitched database with one scan input disconnected |
| scripts/check_place.tcl | No unmatched constraint, no unconstrained endpoint, legal macros and placement, every supply pin connected | an SDC with a name that matches nothing and an unconstrained endpoint |
| scripts/check_scan.py | Every chain shifts a PRBS pattern twice through, at its traced length, on its own clock alone; with --joined, each chain at its stitched length plus the flops that an ECO joined to it | netlists with one scan input tied low, and with a chain moved to the other clock; a joined list that names a flop after itself |
| scripts/check_reset_x.py | No control output unknown after reset in Icarus, with both resets and each alone | an RTL copy without the reset of ts_out_valid |
| scripts/check_idle_power.py | Idle standard-cell power at most 15% of the workload's | full-load activity given as the idle window; a scope that annotates nothing |
| scripts/check_clock.tcl | Insertion delay, skew and port-register spread of both clocks at every corner, one corner a session, and utilization | the placed database, which has no tree |
| scripts/report_clock_geometry.tcl | A report, not a check: each clock net's driver distance to its farthest load and to the centre of its loads | (a report; it stops without a database or clock nets) |
| model/check_model.py | Every inserted slice decoded back and compared with its variant | an output file with one slice byte changed |
| scripts/check_handoff.py | Every hand-off view present and whole: Liberty arcs per port and corner, LEF size, SPEF net counts, SDC clocks and case values | truncated views, a swapped corner, a driving-cell line, a wrong LEF size |
| scripts/eco_count.py | An ECO database changes at most 3% of the base's instances (added, removed, resized, moved); rewired instances, with master and place kept, are reported and not counted. Its except list names only what the [frozen] table keeps and the ECO changed (base cells removed or placed elsewhere, new cells on clock nets) | a copy with 2,895 moved cells (3.86%) |
| flow/fallback_fill.tcl (check_rows_filled) | Every row of the fallback's release is covered from end to end by cells, taps and fill | run E's database before the fresh fill: 26 of 1,587 rows open, 911.72 um (FILL_CHECK_ONLY=1) |
| scripts/grt_overflow.py | The last global route in an OpenROAD log overflows by no more than a bound: the place stage's (0, checked before the scan stitch) and the fallback's global-route stage's (10) | a copy of the place log of this RTL with its total row set to 29,164 tiles; that place log with a bound of -1 (`make build/place/overflow.rpt PLACE_GR_OVERFLOW=-1`); a log with no final congestion report |
| eco/cones.py | The fallback ECO's edits are proved equal to the patched netlist, register by register, before they are written | an unproved edit set (rw_address[13]) |

A miss of check_floorplan.py that is listed in signoff/pending (key
`floorplan_ITEM`) prints as OPEN, and a listed item that passes fails until
its row is removed.

## Documents

- doc/specification.rst: the design, the segment contract, sizes and margins
- doc/interface.rst: ports, registers, ring frames, resets and concurrency
- doc/design_review.rst: the review table
- doc/integration.rst: notes for chip integration
- doc/fallback.rst: the fallback revision, where it differs from the base
- runs/: the table of runs and a record of each deciding run
