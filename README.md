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

The base revision is **signed off**: sign-off of the fifth build's release
(the ECO stage's database) read `SIGNOFF PASS wme: 29 passed` at commit
e7b784a, with signoff/pending empty (runs/signoff-hub.txt,
runs/route-hub.rst). Its margins are thin: setup +0.024 ns at ss and hold
+0.032 ns at ff. Release 1.0 is **not** declared, because the fallback
revision has no database: its ECO proved its edits but stopped in the
incremental global route with GRT-0183 (runs/fallback.rst). The project's
own checks and the hand-off views were not run on this release, and
`make signoff` has not been run from a clean checkout.

The figures below come from the sign-off run on the release (build/eco of
the fifth build, RTL of commit 36cbb01, flow of commit 5066b32 with the ECO
stage of dc7b80c), at commit e7b784a, unless a row names another run.

| Item | State |
|---|---|
| RTL, LANES = 3 | every bench run passes on RTL and on both netlists (sign-off bench 16 of 16, gatesim 24 of 24) |
| Coverage, mutants | pass; six mutants survive (see Known weaknesses); the fallback's patched RTL also passes both (run by hand with --only coverage,mutants) |
| Scan | 12,083 flops on 8 chains (stitch stage); the shift check has not run on this release |
| Clock tree | pass: clock-pin slew at most 124.23 ps at tt; port registers within 0.341 ns of the mean at ss |
| Routing, GDS | routed clean, DRC and LVS pass, antenna clean |
| ECO stage | a round on this build's routed database routes clean (1 buffer, 1 resize, 0 router violations) and made the release |
| Hand-off views | `make handoff` writes both revisions' views; not run on this release |
| Fallback revision | patch, specification, cases and bench pass on the patched RTL, and its synthesized netlist passes gatesim; the ECO's edits are proved equal on the release, but its global route stopped with GRT-0183, so it has no database |

## Targets and results

| Target | Specification | Base revision | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | +0.024 ns | eco-hub, sign-off, e7b784a |
| Hold at every corner | WNS >= 0 | +0.032 ns at ff (worst) | eco-hub, sign-off, e7b784a |
| Ring clock, scan shift | 20 MHz | met in both modes | eco-hub, sign-off, e7b784a |
| Port registers, clock window | within 0.5 ns of the mean | 0.341 ns at ss | eco-hub, sign-off, e7b784a |
| Clock-pin slew | at most 150 ps | 124.23 ps at tt, 0 pins over | eco-hub, sign-off, e7b784a |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner | eco-hub, sign-off, e7b784a |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600.0 | eco-hub, sign-off, e7b784a |
| Cells | about 37,000 (limit 74,000) | 60,190 after synthesis | eco-hub, sign-off size, e7b784a |
| Outline | die_area_um2 4,775,000 to 4,775,697 | 2676.48 x 1784.32 um, 4,775,697 | eco-hub, sign-off, e7b784a |
| Static IR drop | at most 3% per rail | 0.280% VPWR, 0.271% VGND | eco-hub, sign-off, e7b784a |
| Power, workload | recorded | 88.76 mW at tt, SRAMs at 5 mW each | eco-hub, sign-off, e7b784a |
| Idle power | at most 15% of full load | not measured on this release (10.5% on the third build) | `make check-idle-power`, not run |
| DRC, LVS, antenna | clean | pass | eco-hub, sign-off, e7b784a |
| Fallback revision, every target | as the base | no database (GRT-0183 in its ECO) | runs/fallback.rst |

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
- The base's timing margin is thin (+0.024 ns setup at ss, +0.032 ns hold
  at ff), which leaves little for the fallback's edits on the frozen tree.
- The route stage's own last timing uses global-route parasitics and read
  +0.418 ns of setup where sign-off read +0.023; the ECO stage's extraction
  agrees with sign-off within 1 ps.
- The ECO stage's rounds so far were small (15 buffers on the third build,
  1 buffer and 1 resize on the fifth).
- The global-route repair takes 80 to 105 minutes on one thread, and with
  the 700 um wire limit it did not end its first pass in an hour, so the
  limit is applied at placement only.
- The fallback ECO's incremental global route reroutes far more nets than
  its edits touch (about 7,000 more on its rehearsal), for a cause not
  found; setting the route stage's layers and capacity did not change it.
  On the release it ran 1 h 40 min and stopped with GRT-0183 (heap
  underflow on net26186). Its edits are 2,200 instances before diodes,
  close to the 3% bound (runs/fallback.rst).
- CI now places without timing (PLACE_TIMING_DRIVEN=0) to save about nine
  minutes; its time with that setting has not been measured.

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
| `make fallback-src`, `make fallback`, `make fallback-handoff`, `make fallback-checks` | The fallback revision's patched sources and design file in `build/fallback`; its ECO on the released database (stopped with GRT-0183 on its first run); its hand-off views and the project's checks on it |
| `make checks`, `make signoff` | The project's own checks on the release; both revisions from a clean checkout to their releases and hand-off views, then `signoff` and the checks on each |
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
| scripts/eco_count.py | An ECO database changes at most 3% of the base's instances (added, removed, resized, moved) | a copy with 2,895 moved cells (3.86%) |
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
