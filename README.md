# Cambrils-WME

Cambrils-WME is the A/B watermark splicer of a set-top descrambler chip. Each
lane takes a clear MPEG-2 transport stream with an H.264 program, keeps the A
or the B version of every watermark segment by one bit of a 128-bit session
mark, rewrites that slice to fit its place in the main video, and passes the
spliced stream to the recording DMA at one byte per cycle. It is built in
sky130 with the sky130_fd_sc_hd library at 75 MHz, with two SRAM macros a
lane, placed flat.

![placed layout](runs/place_lanes3.png)

## Status

The design is **not signed off**. The RTL is complete at full size and
passes every bench run, and the mutant and coverage checks pass. The flow
reaches detailed placement with setup met at the slow corner before the
clock tree. Routing, GDS and a whole sign-off run are not done yet. RTL
freeze has not been declared.

Placement figures come from the flow run on the RTL of commit 47956ac
(runs/place-pins.rst). Bench, coverage and mutant figures come from the
sign-off runs on the same RTL and bench. runs/ records each run.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model and test cases | model/, tests/cases/; the model's own decode check passes on every case |
| RTL, all units, LANES = 3 | complete; every bench run passes |
| Bench | lock, design and bench pass (12 runs, about 2.7 s of simulation) |
| Coverage | passed (90% of lines and branches) |
| Mutants | passed: 26 of 30 caught over all modules and 14 of 20 in control logic, exactly at the bars |
| Flow through detailed placement | runs in about 15 minutes on 8 threads; placed WNS +0.828 ns before the clock tree; the floorplan and placed-design checks pass |
| Scan stitching, clock tree, routing, GDS | `make stitch` and `make cts` ran on an earlier placement (runs/cts-route.rst); global routing leaves 19 overflows at the SRAM pin edges, so no detailed routing or GDS yet |
| Whole sign-off run, idle power, IR drop, DRC, LVS | not run |
| Fallback revision (ECO) | not started |


## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 13.333 ns, WNS >= 0 | +0.828 ns after placement, ideal clocks, no routing | place-pins |
| Hold at ff | WNS >= 0 | +0.051 ns after placement, before the clock tree | place-pins |
| Lane throughput (bench_lane_mbps) | at least 600 Mbit/s | 600.0 | bench, workload run |
| Cells | about 37,000 (limit 74,000, synthesis up to 1.5 times) | 60,101 at LANES = 3 after synthesis | place-pins |
| Outline | 3:2 at 45% starting utilization | 2700.96 x 1800.64 um die; 44.8% of cells (as scan twins), taps and macros over the core at the floorplan | place-pins |
| Ring clock, scan shift | 20 MHz | constrained, not yet timed after placement | |
| Uncertainty | 0.4 ns setup, 50 ps hold | in the SDC | |
| Port budgets | TS in 4.7, TS out 6.0, mark 6.7, ring 20 ns | in the SDC; early sign-off passes | |
| Signal layers | met1 to met4 | flow setting | |
| Static IR drop | at most 3% per rail | not measured | |
| Idle power | at most 15% of full load | not measured | |


## Using the repository

You need the tools of a sky130 chip machine on PATH: `signoff` (the sign-off
command, which the project needs and does not include), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `signoff run signoff/wme.toml --only lock,design,bench,coverage,mutants` | The test command: the locked limits, design.json, every bench run on the RTL, coverage and mutants |
| `make synth`, `make floorplan`, `make scan`, `make place` | The flow stages through placement, each saved under `build/`, redone only when the content of its inputs changes |
| `make stitch`, `make cts`, `make route` | Scan stitching, clock tree, and routing with streaming to GDS (routing not yet closed) |
| `python3 model/gen_cases.py` | Writes the test cases in `tests/cases/` from the reference model |
| `python3 model/check_model.py` | Decodes the model's outputs and checks every inserted slice against its variant |
| `bash .ci/run` | What CI runs on every landing |

`build/` is a link to a folder outside the checkout, made by hand
(`ln -s /var/cache/wme/build build`), so a clean checkout starts empty.

## Checks of the project's own

| Script | What it holds | Seen to fail on |
|---|---|---|
| scripts/check_floorplan.py | Outline, utilization, pin sides, macro orientation and spacing, keep-outs, routing layers, scan chains, power sources | a database with ts_in_data[0] moved to the east edge; a mirrored context RAM |
| scripts/check_place.tcl | No unmatched constraint, no unconstrained endpoint, legal macros and placement, every supply pin connected | an SDC with a name that matches nothing and an unconstrained endpoint |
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
