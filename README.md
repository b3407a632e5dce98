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

The design is **not signed off**, and release 1.0 is not declared. The
released database is still the third build's route-stage database, and it
was built from the RTL before commit 36cbb01, which changed the selector
(see below). Sign-off on it at commit a6de788 read `SIGNOFF OPEN wme (not
signed off): 27 passed; open: clocks, electrical` (runs/signoff.csv,
runs/route-branch.rst). Those figures are of that older RTL. No whole
sign-off run was made at this commit, and one on that database would not
match the current RTL.

Since then the RTL took two fixes after freeze, each for a generated case
that failed on it. The selector now stores only the first NAL unit of a
variant's PES (trailer case), and the segment contract gives the latest
result time that the rewriter can serve, 97 cycles before byte 0 of the
second SPLICE packet (deadline case, specification, Latest result time).
Every bench run passes on the RTL, mutants 26 and 29 are now killed, and
the fallback revision's bench passes on its patched sources.

A fifth build with the new RTL and the flow changes for the open items (a
hub region at the north centre, timing-driven placement, a 700 um wire
limit in the placement repair, buffers at the SRAM outputs and at slow
clock pins, and the tree balanced a second time on global routes) ran
through global routing with no overflow and +0.178 ns setup and +0.067 ns
hold after the diodes. Its route stage then stopped in a second hold repair
with a tool error before detailed routing, so it has no routed database
(runs/route-hub.rst). That repair is taken out, and the route stage as
committed has not run since.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/); RTL freeze declared with the outline; two changes after freeze, each with its case |
| RTL, LANES = 3 | every bench run passes on RTL (sign-off's bench, 16 of 16, local CI run on a clean clone of commit 5066b32); the netlists of the current RTL have not been simulated at gate level |
| Coverage, mutants | pass; coverage 98.7% of lines and 95.8% of branches; six mutants survive, each judged unobservable at the ports (see Known weaknesses) |
| Scan | 12,083 flops on 8 chains on the fifth build's stitched database (check_floorplan.py); the shift simulation last passed on the third build's released netlist |
| Clock tree | fifth build: 0 register clock pins over 0.18 ns at ss on placement parasitics, port registers -0.203 to +0.268 ns on global routes (runs/route-hub.rst); not yet routed |
| Routing, GDS | released: the third build's; fifth build stopped before detailed routing |
| ECO stage | a round on the third build's route database routes clean: 0 router violations, no open net, antenna clean, 68 slew pins to 0 (runs/eco-attempts.rst); not yet run on a database of the current RTL |
| Whole sign-off run | not run at this commit; see above and signoff/pending |
| Hand-off views | `make handoff` writes and checks them (11 of 11 on the third build's release, runs/handoff.rst); not read back at chip level |
| Fallback revision | patch, specification (doc/fallback.rst), cases and bench pass on the patched RTL; the ECO stage's edits are proved equal to the patched netlist on a rehearsal, but it has not routed a database (runs/fallback.rst) |

## Targets and results

Unless a row names the fifth build, each figure is of the third build's
released database (RTL before commit 36cbb01) in the sign-off run at commit
a6de788, as the Run column gives.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | +0.064 ns | route-branch, sign-off |
| Hold at ff and tt | WNS >= 0 | +0.025 ns at ff (worst corner) | route-branch, sign-off |
| Ring clock, scan shift | 20 MHz | met in both modes | route-branch, sign-off |
| Port registers, clock window | within 0.5 ns of the mean | pass | route-branch, sign-off |
| Clock-pin slew | at most 150 ps | 25 of 12,065 register clock pins over at tt, up to 413.67 ps (open) | route-branch, sign-off |
| Slew and capacitance | Liberty and SDC limits | 71 pins over the slew limit at ss on 14 long nets (worst 1.807 ns), 19 at tt, 8 at ff; 1 SRAM data output at 27.66 fF against 27.56 (open) | route-branch, sign-off |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600.0 | sign-off, workload run |
| Cells | about 37,000 (limit 74,000) | 60,095 after synthesis; 60,196 on the fifth build's RTL (synthesis log, not sign-off) | sign-off size; route-hub |
| Outline | 3:2 at 45% starting utilization; die_area_um2 4,775,000 to 4,775,697 | 2676.48 x 1784.32 um, die_area_um2 4,775,697, taken as fixed figures by the floorplan; 44.9% at the fifth build's floorplan | route-hub |
| Pin edges, layers | TS in west, out east, mark and ring north; signals met1 to met4 | pass (check_floorplan.py, sign-off routing) | route-first |
| Static IR drop | at most 3% per rail | 0.28% on VPWR and on VGND (pass) | route-branch, sign-off |
| Power, workload | recorded | 89.6 mW with SRAMs at 5 mW each | route-branch, sign-off power |
| Idle power | at most 15% of full load | 10.5% (7.36 of 70.03 mW, standard cells, tt) | `make check-idle-power` on the release |
| DRC, LVS | clean | DRC clean, LVS passes | route-branch, sign-off |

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
- The ECO stage routes a change clean on the third build's database, but
  that round was small (15 buffers, one resize, 5 diodes), and the stage
  has not run on a database of the current RTL (runs/eco-attempts.rst).
- The port registers' arrivals on detailed routes drifted up to 0.44 ns
  later than on global routes on the fourth build, for a cause not found
  (the detailed routes of two upper nets of the ungated tree ran three
  times their global routes). The clock stage now leaves 0.35 ns of the
  window for it (runs/route-hub.rst); whether that holds is not known until
  a routed run.
- The global-route repair takes about 80 minutes on one thread, and with
  the 700 um wire limit it did not end its first pass in an hour, so the
  limit is applied at placement only.
- The fallback ECO's incremental global route rerouted about 7,000 nets
  that the edit did not touch on its rehearsal, for a cause not found
  (runs/fallback.rst).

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
| `make eco`, `make release`, `make handoff` | Slew, hold and antenna ECO on the routed database, with unchanged cells locked; the released database, GDS and netlist in `build/release`, from the route stage unless `RELEASE_FROM=build/eco`; hand-off views of the release (GDS, LEF, Liberty and SPEF by corner, netlist, SDC for each mode), checked by check_handoff.py |
| `make fallback-src`, `make fallback` | The fallback revision's patched sources and design file in `build/fallback`; its ECO on the released database (not yet run on a routed database of the current RTL) |
| `make checks`, `make signoff` | The project's own checks on the release; everything from a clean checkout to the release and the hand-off views, then `signoff` and the checks |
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
| scripts/check_scan.py | Every chain shifts a PRBS pattern twice through, at its traced length, on its own clock alone | netlists with one scan input tied low, and with a chain moved to the other clock |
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
