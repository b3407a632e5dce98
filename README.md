# Cambrils-WME

Cambrils-WME is the A/B watermark splicer of a set-top descrambler chip. Each
lane takes a clear MPEG-2 transport stream with an H.264 program, keeps the A
or the B version of every watermark segment by one bit of a 128-bit session
mark, rewrites that slice to fit its place in the main video, and passes the
spliced stream to the recording DMA at one byte per cycle. It is built in
sky130 with the sky130_fd_sc_hd library at 75 MHz, with two SRAM macros a
lane, placed flat.

![routed layout](runs/route.png)

## Status

The base revision is **signed off**, with margin. It was rebuilt from a
clean checkout on a new machine, and its release (the ECO stage's
database, repaired to 0.1 ns setup and 0.06 ns hold margins) read
`SIGNOFF PASS wme: 28 passed` at commit f0dd16b (runs/signoff-margin.txt,
runs/route-hub.rst). Setup is +0.103 ns at ss and hold +0.062 ns at ff. The
lock check had no lock beside that checkout, and passed in the project's
folder. The project's checks (floorplan, scan shift, reset X, clock, idle
power) and the hand-off views passed on this release.

Release 1.0 is **not** declared, because the fallback revision has no
released database yet, so it has no sign-off, hand-off or checks. Its ECO
(runs/fallback.rst) now:

- reuses swept cells in place: a swept cell near a new cell takes the new
  cell's pins where it stands, so the edits count 1,074 instances (270
  added, 438 removed, 366 resized) against a 3% bound of 2,268, where they
  counted 2,200 (commits 63a1410 and 26e0389);
- no longer faults in the antenna repair. The repair names its diodes from
  a count, and the ECO sweeps 164 of the base's diodes, so the first new
  name was taken; placeholders now hold those names (commit 011258d);
- puts jumpers on nets over the antenna rule at global route, which add no
  instance, and takes the reset nets' wires off before each diode round, as
  the base's ECO route does (commits 26e0389 and 2c6950d).

A full reroute with the first reuse only (run A) was routed and got its
diodes: 712 of them took its count to 2,280, over the bound. Run B, with
both reuses and the jumpers (commit 26e0389), routed clean with 742 diodes
(count 1,816) but missed setup by 23.870 ns at ss, since the copied cones
carry no buffers. Run C (commit fb18c84) sized and buffered the edited nets
before the route and kept the swept diodes as spares; it routed clean with
count 2,063 but missed setup by 1.314 ns at ss with 1,935 slew pins.

Run D (`make fallback` at commit 13a386a, in a clean checkout) adds the
repair of the edited nets at global route and the diode pool. It routed
clean in detail (0 violations); its antenna repair asked for 1,094 diodes
in four rounds, of which 925 were met by unused diodes within 50 um; and it
counts 1,959 instances (2.59%) before
its timing repair, with setup at -0.835 ns at ss (two paths, both into a
lane clock gate's enable) and hold at +0.033 ns at ff. Its timing ECO, at
0.03 ns margins (commit 45b204a), brings setup to +0.057 ns on the
extracted wires with 41 cells added and 214 resized, but its route leaves
20 to 28 shorts against lane 0's context RAM: its incremental global
route guides 13 nets on detours across the macro, one of them about
3,200 um long for a net with pins 232 um apart in the strip north of that
RAM. Freeing that strip's nets, or more congestion rounds, left the same
guides, so the cause is not found yet (runs/fallback.rst, Run D). So the
fallback has no released database, and no sign-off, hand-off views or
checks. Two stage fixes came from run D and are committed: the finish
stage keeps its database when a net is still over the antenna rule, which
the timing ECO's antenna rounds then repair (commit 68244dc), and the
timing ECO's incremental global route is bounded to five congestion
rounds with overflow allowed, which end in about a minute, where the
default settings were still running after more than ten minutes (commit
d0491f3).

`make signoff` as one command has not been run: its base stages, sign-off, checks and hand-off
ran one by one in the clean checkout, and its fallback part cannot pass
yet.

The figures below come from the sign-off run on the release (run
eco-margin: the fifth build rebuilt at commit 3d552f3, ECO stage of commit
f0dd16b), at commit f0dd16b, unless a row names another run.

| Item | State |
|---|---|
| RTL, LANES = 3 | every bench run passes on RTL and on both netlists (sign-off bench 16 of 16, gatesim 24 of 24) |
| Coverage, mutants | pass; six mutants survive (see Known weaknesses); the fallback's patched RTL also passes both (run by hand with --only coverage,mutants) |
| Scan | 12,083 flops on 8 chains; `make check-scan` shifts all 8 on the released netlist |
| Clock tree | pass: clock-pin slew at most 124.23 ps at tt; port registers within 0.341 ns of the mean at ss |
| Routing, GDS | routed clean, DRC and LVS pass, antenna clean |
| ECO stage | a round on the routed database with 0.1 ns setup and 0.06 ns hold margins: 5 cells added, 3 resized, 0 router violations; it made the release |
| Hand-off views | `make handoff` wrote and read back 11 of 11 views of the release |
| Fallback revision | patch, specification, cases and bench pass on the patched RTL, and its synthesized netlist passes gatesim; its ECO's edits are proved equal and routed in detail on this release; run D (commits 13a386a to d0491f3) is routed clean with its diodes (count 1,959, 2.59%) and misses setup by 0.835 ns at ss before timing repair; its timing ECO's route leaves shorts, so there is no released database, sign-off or hand-off yet |

## Targets and results

| Target | Specification | Base revision | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | +0.103 ns | eco-margin, sign-off, f0dd16b |
| Hold at every corner | WNS >= 0 | +0.062 ns at ff (worst) | eco-margin, sign-off, f0dd16b |
| Ring clock, scan shift | 20 MHz | met in both modes | eco-margin, sign-off, f0dd16b |
| Port registers, clock window | within 0.5 ns of the mean | 0.341 ns at ss | eco-margin, sign-off, f0dd16b |
| Clock-pin slew | at most 150 ps | 124.23 ps at tt, 0 pins over | eco-margin, sign-off, f0dd16b |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner | eco-margin, sign-off, f0dd16b |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600.0 | eco-margin, sign-off, f0dd16b |
| Cells | about 37,000 (limit 74,000) | 60,190 after synthesis | eco-margin, sign-off size, f0dd16b |
| Outline | die_area_um2 4,775,000 to 4,775,697 | 2676.48 x 1784.32 um, 4,775,697 | eco-margin, sign-off, f0dd16b |
| Static IR drop | at most 3% per rail | 0.280% VPWR, 0.271% VGND | eco-margin, sign-off, f0dd16b |
| Power, workload | recorded | 88.76 mW at tt, SRAMs at 5 mW each | eco-margin, sign-off, f0dd16b |
| Idle power | at most 15% of full load | 11.3% (7.79 of 68.78 mW) | eco-margin, `make check-idle-power`, f0dd16b |
| Scan shift | every chain shifts | 8 of 8 chains, 12,083 flops | eco-margin, `make check-scan`, f0dd16b |
| DRC, LVS, antenna | clean | pass | eco-margin, sign-off, f0dd16b |
| Fallback revision, every target | as the base | not signed off, no release; run D's routed database, before timing repair: setup -0.835 ns at ss, hold +0.033 ns at ff (finish stage's own extraction), 0 router violations, one net over the antenna rule, 1,959 instances changed (2.59%, bound 3%); its timing ECO's route left shorts | run D, make fallback from 13a386a to d0491f3, runs/fallback.rst |

## Known weaknesses

- The selected variant's decoder results must reach the selector 97 cycles
  before the lane accepts byte 0 of the second SPLICE packet, not at that
  byte, because the rewriter takes up to 101 cycles from the results to the
  output length (specification, Latest result time). The segment contract
  now says so and limits the zero bytes at the start of slice data to eight.
  Later results are spliced only when the rewriter is done by that byte, and
  otherwise the segment is counted as spliced and late with no slice
  inserted. The splice test's deadline case gives the results 98 cycles
  ahead of that byte.
- The selector takes a variant's PES start at byte 4 of its first packet and
  ignores every NAL unit after the first one of that PES (the params test's
  trailer case). A variant PES with a PES_packet_length of 0, which the
  contract forbids, ends only at the next PES start, so a NAL unit of one or
  two bytes at its end reaches the selector after that point and would be
  stored in place of the next variant. This follows from the RTL and has not
  been simulated.
- Six mutants survive. Mutant 98 (nal_parser busy held at 1) only keeps
  lane 1's clock gate open, which no port or register shows, and only the
  idle power measurement would see it. Judged unobservable at the ports by
  reasoning, not by proof: 23 (SRAM chip select held active), 92 (rewriter
  last_byte before slice_ready), 96 (ring node position after byte 5), 103
  (segment counter saturation, 65,536 segments) and 110 (the settle
  counter's hold arm). Mutants 26 (a slice cut by a full FIFO while its PPS
  fetch is still running) and 29 (results arriving after byte 0 of the
  second SPLICE packet) are killed by the splice test's overflow and late
  cases. The reference model has no FIFO or decoder timing, so those cases
  were timed on the RTL, and the generator gives the outcome that the
  specification fixes (Selection, FIFO bound). The overflow case has two to
  four cycles of margin in lane 0, so a change in the decoder's timing needs
  it measured again.
- The base's margin, +0.103 ns setup at ss and +0.062 ns hold at ff, comes
  from the ECO round, not from the route stage, whose database reads +0.023
  and +0.031 ns at sign-off. The fallback is repaired by the same ECO
  script after its route, at 0.03 ns margins; run D's repair reached
  +0.057 ns of setup on its extracted wires, but its route did not close.
- The route stage's own last timing uses global-route parasitics and read
  +0.418 ns of setup where sign-off read +0.023; the ECO stage's extraction
  agrees with sign-off within 1 ps.
- The ECO stage's rounds so far were small (15 buffers on the third build,
  5 cells added and 3 resized on the fifth).
- The global-route repair takes 80 to 105 minutes on one thread, and with
  the 700 um wire limit it did not end its first pass in an hour, so the
  limit is applied at placement only.
- The fallback ECO routes every net again (the route of the touched nets
  alone did not converge before the new cells were spread, and an
  incremental global route of the edited nets after the spread was still
  in GRT-0273 rounds after 40 minutes). Its detailed route took 81 minutes
  on 12 threads in run D, and each diode round of its finish stage routes
  all 254 reset nets again. Its diode-name fix rests on trials, not on the
  tool's source.
- The fallback's timing ECO cannot yet route its changes on run D's
  database: its incremental global route guides 13 nets on detours across
  lane 0's context RAM, whose obstruction covers met1 to met4, and 20 to 28
  shorts remain. More congestion rounds (20 in place of 5), and taking the
  wires off 1,336 or 6,164 nearby nets, gave the same 52 guides, all by
  hand at global route; the cause is not found. Its antenna rounds also run at the base ECO's ratio margin of 10, and
  its first round put in 89 diodes, where the finish stage's last round at
  a margin of 0 put in 2 (on which nets was not examined), so its count
  may exceed the bound even once it routes.
- The fallback's gate-level bench and sign-off's equiv on a fallback
  netlist have not run.
- CI places without timing (PLACE_TIMING_DRIVEN=0) to save about nine
  minutes; with that setting it took 1,481 s on its last landing, against
  an aim of 20 minutes.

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
| `make eco`, `make release`, `make handoff` | Slew, hold and antenna ECO on the routed database, with unchanged cells locked; the released database, GDS and netlist in `build/release`, from the ECO stage unless `RELEASE_FROM=build/final`; hand-off views of the release (GDS, LEF, Liberty and SPEF by corner, netlist, SDC for each mode), checked by check_handoff.py |
| `make fallback-src`, `make fallback`, `make fallback-handoff`, `make fallback-checks` | The fallback revision's patched sources and design file in `build/fallback`; its ECO on the released database (swept cells reused in place, new cells spread, edited nets sized and buffered, every net routed again and the edited nets repaired at global route, jumpers, diodes drawn first from the base's and the swept ones, then the base's timing ECO); its hand-off views and the project's checks on it |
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
| scripts/eco_count.py | An ECO database changes at most 3% of the base's instances (added, removed, resized, moved); rewired instances, with master and place kept, are reported and not counted | a copy with 2,895 moved cells (3.86%) |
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
