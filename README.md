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

The design is **not signed off**. The RTL is frozen (doc/specification.rst,
RTL freeze). The release is the third build's route stage database. `make
signoff` ran synthesis through routing from an empty build folder with the
flow scripts of commit 766b657, whose stages up to routing are unchanged here
(runs/route-branch.rst), and `make release` copied that database to the
release folder. The whole sign-off run on it at commit a6de788 reads
`SIGNOFF OPEN wme (not signed off): 27 passed; open: clocks, electrical` (runs/signoff.csv). Both open items are in signoff/pending:
71 slew pins at ss on 14 long nets and one SRAM output 0.10 fF over its
capacitance limit, and 25 register clock pins over 150 ps at tt. Two
generated cases that fail on the RTL are listed there as well (see Known
weaknesses).

A fourth build gave the slow register clock pins buffers of their own at
the clock tree (runs/cts-sinks.rst). No clock pin was then over 150 ps,
but the port window, setup, hold and the antenna check failed, so those
flow changes were taken back out.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/); RTL freeze declared with the outline |
| RTL, LANES = 3 | frozen; every bench run passes on RTL, the synthesized and the final netlist (gatesim); two generated cases outside the bench runs fail on the RTL (deadline and trailer, open) |
| Coverage, mutants | pass; coverage runs in CI. Of ten mutants that survived, two are now killed by bench cases (the backlog and spans cases); five are judged unobservable at the ports, mutant 98 shows at no port, and two have no test (see Known weaknesses) |
| Scan | 12,065 flops on 8 chains, stitched by placement; the shift simulation passes all 8 chains on the released netlist of the third build (`make check-scan`) |
| Clock tree | built at its branch points (runs/cts-branch-points.rst): skew 0.791 ns at ss on placement parasitics, port registers within the sign-off window after routing; 25 register clock pins over 150 ps at tt, open. Buffering those pins at the tree cleared them but broke the port window (runs/cts-sinks.rst) |
| Routing, GDS | no overflow, no router violation, diodes on the final wires, DRC and antenna clean in sign-off on the route stage's database |
| ECO stage | open: it buffers the long signal nets on extracted wires and routes them clean, but leaves 88 short nets of moved cells without wires, which its own check now catches. The incremental global route gives those nets no guide; guides made by hand and a run without the general repair did not route clean (runs/eco-attempts.rst). Nothing from it is released |
| Whole sign-off run | see the line above and signoff/pending |
| Hand-off views | written from the released database, without the input driving cells in the timing models; not read back at chip level |
| Fallback revision | not started |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | +0.064 ns | route-branch, sign-off |
| Hold at ff and tt | WNS >= 0 | +0.025 ns at ff (worst corner) | route-branch, sign-off |
| Ring clock, scan shift | 20 MHz | met in both modes | route-branch, sign-off |
| Port registers, clock window | within 0.5 ns of the mean | pass | route-branch, sign-off |
| Clock-pin slew | at most 150 ps | 25 of 12,065 register clock pins over at tt, up to 413.67 ps (open) | route-branch, sign-off |
| Slew and capacitance | Liberty and SDC limits | 71 pins over the slew limit at ss on 14 long nets (worst 1.807 ns), 19 at tt, 8 at ff; 1 SRAM data output at 27.66 fF against 27.56 (open) | route-branch, sign-off |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600.0 | sign-off, workload run |
| Cells | about 37,000 (limit 74,000) | 60,095 after synthesis | sign-off size |
| Outline | 3:2 at 45% starting utilization | 2676.48 x 1784.32 um, die_area_um2 4,775,697; 44.8% at the floorplan | route-grid |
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
- The ECO stage's runs depend on the router. One variant routed clean but
  left 88 short nets without wires, and every other variant ended with
  shorts or did not converge (runs/eco-attempts.rst).
- The clock stage balances the port registers on placement parasitics with
  no margin for routing. The hub's port registers came out 0.25 ns later
  than that estimate on the third build and 0.57 ns later on the fourth
  (runs/cts-sinks.rst).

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
| `make eco`, `make release`, `make handoff` | Slew, hold and antenna ECO on the routed database (open, see Status); the released database, GDS and netlist in `build/release`, from the route stage unless `RELEASE_FROM=build/eco`; hand-off views of the release (GDS, LEF, Liberty and SPEF by corner, netlist, SDC) |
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

A miss of check_floorplan.py that is listed in signoff/pending (key
`floorplan_ITEM`) prints as OPEN, and a listed item that passes fails until
its row is removed.

## Documents

- doc/specification.rst: the design, the segment contract, sizes and margins
- doc/interface.rst: ports, registers, ring frames, resets and concurrency
- doc/design_review.rst: the review table
- doc/integration.rst: notes for chip integration
- runs/: the table of runs and a record of each deciding run
