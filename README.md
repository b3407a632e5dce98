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
RTL freeze). The block is routed to a GDS with no router violation, and the
whole sign-off run on it (SIGNOFF OPEN) passes 24 checks and fails five,
each listed in signoff/pending with its figure: antenna (1 net), drc (7
npc.2 markers, traced to and2_0 cells abutting o21ai cells), slack (setup
-0.062 ns at ss on 1 endpoint, hold -0.050 ns at ff and -0.054 ns at tt on 4
endpoints), electrical (931 slew pins at ss, 6 capacitance pins) and clocks
(lane 0 port registers up to 0.928 ns from the mean at ss against 0.5, and
23 clock pins over 150 ps at tt, up to 462 ps).

Layout figures come from `make route` with the flow scripts of commit
6694479 (runs/route-centred.rst, which says how that run's stage ended and
what route.tcl changed after it), and sign-off figures from the whole
`signoff run signoff/wme.toml` on that database (runs/signoff.csv). Bench,
coverage and mutant figures come from the same run.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/); RTL freeze declared with the outline |
| RTL, LANES = 3 | frozen; every bench run passes on RTL, the synthesized and the final netlist (gatesim) |
| Coverage, mutants | pass; coverage runs in CI |
| Scan | 12,065 flops on 8 chains, stitched by placement; the shift simulation passes on the routed netlist (runs/scan-shift.rst) |
| Clock tree | buffered clock pins; delay buffers taken out of the ungated branch, which centred the port registers at +0.362 ns on placement parasitics; after routing, lane 0 is late (0.928 ns at ss), open |
| Routing, GDS | no overflow, no router violation, 4.20 m of wire on met1 to met4; diodes repaired on the final wires; 1 antenna net left in sign-off's check |
| Whole sign-off run | SIGNOFF OPEN: antenna, drc, slack, clocks, electrical failed and are pending; everything else passed |
| ECO stage | not completed: two runs on this database stopped at the start of detailed routing with DRT-1010 (non-orthogonal wires) on 80 nets that the script had not marked as touched, cause not found; a third run, which takes those wires off and routes again, was still in detailed routing when this was written (runs/eco-attempts.rst) |
| Hand-off views | written for the routed database (runs/handoff.rst); not read back at chip level |
| Fallback revision (ECO) | not started |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | -0.062 ns, 1 endpoint (open) | route-centred, sign-off |
| Hold at ff and tt | WNS >= 0 | -0.050 ns at ff, -0.054 ns at tt, 4 endpoints (open) | route-centred, sign-off |
| Ring clock, scan shift | 20 MHz | met in both modes | route-centred, sign-off |
| Port registers, clock window | within 0.5 ns of the mean | 0.928 ns at ss, 0.519 ns at tt (open) | route-centred, sign-off |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600.0 | sign-off, workload run |
| Cells | about 37,000 (limit 74,000) | 60,095 after synthesis | sign-off size |
| Outline | 3:2 at 45% starting utilization | 2676.48 x 1784.32 um, die_area_um2 4,775,697; 44.8% at the floorplan | route-grid |
| Pin edges, layers | TS in west, out east, mark and ring north; signals met1 to met4 | pass (check_floorplan.py, sign-off routing) | route-first |
| Static IR drop | at most 3% per rail | pass (sign-off ir) | route-centred, sign-off |
| Power, workload | recorded | 89.9 mW with SRAMs at 5 mW each | route-centred, sign-off power |
| Idle power | at most 15% of full load | 10.6% (7.44 of 70.36 mW, standard cells, tt) | idle-power, on route-centred |
| DRC, LVS | clean | DRC 7 npc.2 markers (open); LVS passes | route-centred, sign-off |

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
| `make eco`, `make handoff` | Timing, slew and antenna ECO on the routed database; hand-off views (GDS, LEF, Liberty and SPEF by corner, netlist, SDC) |
| `make checks`, `make signoff` | The project's own checks; everything from a clean checkout to GDS, then `signoff` and the checks |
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
