#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.5
FROZEN_DIE = (2676.48, 1784.32)
ASPECT_TOLERANCE = 0.01
MACRO_SPACING_UM = 60.0
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
NORTH_PORTS = ("clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en")
NORTH_PREFIXES = ("mark_", "ring_in_", "ring_out_")

LANE_PATTERN = re.compile(r"g_lane\\?\[(\d+)\\?\]")
BIT_PATTERN = re.compile(r"^(\w+)\[(\d+)\]$")
FLOP_PATTERN = re.compile(r"^sky130_fd_sc_hd__(s|e|se)?df")
BUFFER_PATTERN = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)_")
SYNC_FIRST_STAGE = re.compile(r"(_sync|_reset)\.stage1(\\?\[\d+\\?\])?_reg$")

# exit status of the inner run when a check fails, apart from a crash
FAILED = 3

failures = []
pending = {}


def read_pending(path):
    """Open items of this script in signoff/pending: rows whose key is floorplan_ITEM."""
    if not os.path.exists(path):
        return {}
    rows = {}
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith("floorplan_"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def report(name, passed, detail):
    key = "floorplan_" + name.replace("/", "_")
    if key in pending:
        # A listed miss stays visible; a listed item that now passes must lose its row.
        if passed:
            failures.append(name)
            print(f"FAIL {name}: passes, so remove {key} from signoff/pending ({detail})", flush=True)
        else:
            print(f"OPEN {name}: {detail} (listed in signoff/pending: {pending[key]})", flush=True)
        return
    status = "PASS" if passed else "FAIL"
    if not passed:
        failures.append(name)
    print(f"{status} {name}: {detail}", flush=True)


def lane_of(name):
    match = LANE_PATTERN.search(name)
    return int(match.group(1)) if match else -1


def split_bit(name):
    match = BIT_PATTERN.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


# flow settings

def read_settings(floorplan, settings):
    values = {}
    if os.path.exists(floorplan):
        for line in open(floorplan):
            match = re.match(r"^set\s+(die_width|die_height)\s+(\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    layers = None
    if os.path.exists(settings):
        for line in open(settings):
            match = re.search(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", line)
            if match:
                layers = (match.group(1), match.group(2))
    return values, layers


def check_settings(floorplan, settings):
    values, layers = read_settings(floorplan, settings)
    width = values.get("die_width")
    height = values.get("die_height")
    passed = width == FROZEN_DIE[0] and height == FROZEN_DIE[1]
    report("settings/outline", passed,
           f"{floorplan} sets the die to {width} x {height} um, frozen at {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    expected = "met1-met4"
    passed = layers == (expected, expected)
    report("settings/layers", passed, f"set_routing_layers in {settings} gives signal and clock {layers}, target {expected}")


# database helpers

def open_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def is_macro(inst):
    return inst.getMaster().isBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# utilization, outline and supply feeds

def check_utilization(path):
    database, block = open_block(path)
    core = box(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    passed = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    report("floorplan/utilization", passed,
           f"{100 * utilization:.2f}% of the core in cells with scan flops, taps and macros, "
           f"target {100 * TARGET_UTILIZATION:.0f}% within one point")


def strap_sources(block, unit):
    die = box(block.getDieArea())
    sources = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        points = []
        for special in net.getSWires():
            for wire in special.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "met5":
                    continue
                if wire.xMin() > die[0] or wire.xMax() < die[2]:
                    continue
                half = (wire.yMax() - wire.yMin()) / 2
                y = round((wire.yMin() + half) / unit, 3)
                points.append(["met5", round((wire.xMin() + half) / unit, 3), y])
                points.append(["met5", round((wire.xMax() - half) / unit, 3), y])
        if points:
            sources[net.getName()] = sorted(points, key=lambda point: (point[2], point[1]))
    return sources


def sources_toml(sources):
    lines = ["[power.sources]"]
    for net, points in sorted(sources.items()):
        lines.append(f"{net} = [")
        for first in range(0, len(points), 2):
            pair = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[first:first + 2])
            lines.append(f"  {pair},")
        lines.append("]")
    return "\n".join(lines)


def check_floorplan_db(path, config):
    database, block = open_block(path)
    unit = database.getTech().getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    die = box(block.getDieArea())
    for label, area in (("die", die), ("core", core)):
        width = (area[2] - area[0]) / unit
        height = (area[3] - area[1]) / unit
        aspect = width / height
        passed = abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE * TARGET_ASPECT
        report(f"floorplan/outline_{label}", passed,
               f"{width:.2f} um by {height:.2f} um, width to height {aspect:.3f}, target 3:2")
    built = strap_sources(block, unit)
    try:
        import tomllib
        with open(config, "rb") as handle:
            listed = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, ValueError) as error:
        report("power/sources", False, f"{config} cannot be read: {error}")
        return built
    mismatched = []
    for net in sorted(set(built) | set(listed)):
        have = {(point[0], round(point[1], 2), round(point[2], 2)) for point in listed.get(net, [])}
        want = {(point[0], round(point[1], 2), round(point[2], 2)) for point in built.get(net, [])}
        if have != want:
            mismatched.append(f"{net} lists {len(have)} points, the grid has {len(want)} strap ends, {len(have ^ want)} differ")
    report("power/sources", not mismatched and bool(built),
           "; ".join(mismatched) + " (run with --print-sources)" if mismatched else
           f"{config} feeds both ends of all {sum(len(points) for points in built.values()) // 2} met5 straps")
    return built


# placed design

def check_macros(block, unit, bands):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    report("macros/count", len(macros) == 2 * len(bands), f"{len(macros)} macros for {len(bands)} lanes")
    core = box(block.getCoreArea())
    rows = block.getRows()
    row_height = rows[0].getSite().getHeight() if rows else 1
    site_width = rows[0].getSite().getWidth() if rows else 1
    wrong = []
    facing = []
    off_grid = []
    outside = []
    # Lanes that share a macro row take MX (even lane, pins north) and R0 (odd lane, pins south).
    # A lane with a row of its own is held only to facing its band.
    spans = {}
    for inst in macros:
        bbox = box(inst.getBBox())
        spans.setdefault(lane_of(inst.getName()), []).append((bbox[1], bbox[3]))
    def shares_row(lane):
        partner = lane ^ 1
        return any(low < other_high and other_low < high
                   for low, high in spans.get(lane, []) for other_low, other_high in spans.get(partner, []))
    for inst in macros:
        name = inst.getName()
        lane = lane_of(name)
        orient = inst.getOrient()
        if 0 <= lane < 4 and shares_row(lane):
            expected = "MX" if lane % 2 == 0 else "R0"
            if orient != expected:
                wrong.append(f"{name} is {orient}, not {expected}")
        bbox = box(inst.getBBox())
        if lane in bands:
            centre = bands[lane][2]
            if orient == "MX" and centre <= bbox[3]:
                facing.append(f"{name} faces north, but lane {lane}'s band is not above it")
            if orient == "R0" and centre >= bbox[1]:
                facing.append(f"{name} faces south, but lane {lane}'s band is not below it")
        if (bbox[1] - core[1]) % row_height or (bbox[0] - core[0]) % site_width:
            off_grid.append(name)
        if bbox[0] < core[0] or bbox[1] < core[1] or bbox[2] > core[2] or bbox[3] > core[3]:
            outside.append(name)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    report("macros/orientation", not wrong, "; ".join(wrong) or "lanes 0 and 2 in MX, lanes 1 and 3 in R0 where they share a row, all fixed")
    report("macros/facing", not facing, "; ".join(facing) or "every macro's port-0 edge faces its own lane's band")
    report("macros/row_grid", not off_grid, ", ".join(off_grid) or "every macro stands on the row and site grid")
    report("macros/inside_core", not outside, ", ".join(outside) or "every macro lies inside the core")
    close = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = box(macros[first].getBBox())
            b = box(macros[second].getBBox())
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y) / unit
            if gap < MACRO_SPACING_UM:
                close.append(f"{macros[first].getName()} and {macros[second].getName()} {gap:.1f} um")
    report("macros/spacing", not close, "; ".join(close) or f"every pair at least {MACRO_SPACING_UM:.0f} um apart")
    return macros


def check_keepouts(block, macros):
    regions = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is not None:
            bbox = box(inst.getBBox())
            regions.append((f"halo of {inst.getName()}",
                            (bbox[0] - halo.xMin(), bbox[1] - halo.yMin(), bbox[2] + halo.xMax(), bbox[3] + halo.yMax())))
    # Soft blockages keep the placer out of the channels but let repair and clock buffers in, so they are no keep-out.
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    for blockage in hard:
        regions.append(("placement blockage", box(blockage.getBBox())))
    for inst in macros:
        regions.append((f"macro {inst.getName()}", box(inst.getBBox())))
    halos = sum(1 for inst in macros if inst.getHalo() is not None)
    soft = len(block.getBlockages()) - len(hard)
    report("keepouts/defined", halos == len(macros) or len(hard) >= len(macros),
           f"{halos} of {len(macros)} macros have a halo, {len(hard)} hard and {soft} soft placement blockages")
    intruders = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        cell = box(inst.getBBox())
        for label, region in regions:
            if overlaps(cell, region):
                intruders.append(f"{inst.getName()} in {label}")
                break
    report("keepouts/cells", not intruders,
           f"{len(intruders)} standard cells inside a halo, blockage or macro" + (": " + "; ".join(intruders[:5]) if intruders else ""))


def edge_of(bbox, die):
    distances = {
        "west": bbox[0] - die[0],
        "east": die[2] - bbox[2],
        "south": bbox[1] - die[1],
        "north": die[3] - bbox[3],
    }
    return min(distances, key=distances.get)


def expected_edge(name, direction, lanes):
    base, index = split_bit(name)
    if base in NORTH_PORTS or base.startswith(NORTH_PREFIXES):
        return "north", -1
    if base.startswith("ts_in_"):
        return "west", index // 8 if base == "ts_in_data" else index
    if base.startswith("ts_out_"):
        return "east", index // 8 if base == "ts_out_data" else index
    if base in ("scan_in", "scan_out"):
        if index < 2 * lanes:
            return ("west" if base == "scan_in" else "east"), index // 2
        return "north", -1
    return None, -1


def check_pins(block, lanes):
    die = box(block.getDieArea())
    misplaced = []
    bad_layers = []
    unplaced = []
    band_pins = {}
    lane_scan = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    bad_layers.append(f"{name} on {layer}")
        bbox = box(bterm.getBBox())
        edge = edge_of(bbox, die)
        wanted, lane = expected_edge(name, bterm.getIoType(), lanes)
        if wanted is None:
            misplaced.append(f"{name} has no rule")
        elif edge != wanted:
            misplaced.append(f"{name} on the {edge} edge, not {wanted}")
        centre = (bbox[1] + bbox[3]) // 2
        if lane >= 0 and name.startswith(("ts_in_", "ts_out_")):
            band_pins.setdefault(lane, []).append(centre)
        elif lane >= 0:
            lane_scan.append((name, lane, centre))
    report("pins/placed", not unplaced, ", ".join(unplaced) or "every port has a pin shape")
    report("pins/sides", not misplaced, "; ".join(misplaced[:8]) or
           "ts_in west, ts_out east, clocks, resets, scan_en, mark, ring and hub scan north, lane scan with its lane")
    report("pins/layers", not bad_layers, "; ".join(bad_layers[:8]) or "every pin on met1 to met4")
    bands = {lane: (min(ys), max(ys), sum(ys) / len(ys)) for lane, ys in band_pins.items()}
    interleaved = []
    order = sorted(bands, key=lambda lane: -bands[lane][2])
    for upper, lower in zip(order, order[1:]):
        if bands[upper][0] < bands[lower][1]:
            interleaved.append(f"lanes {upper} and {lower}")
    report("pins/lane_bands", not interleaved and len(bands) == lanes,
           ("overlapping TS pins of " + ", ".join(interleaved)) if interleaved else
           f"{len(bands)} lane bands from north to south: {order}")
    strays = []
    for name, lane, centre in lane_scan:
        if bands:
            nearest = min(bands, key=lambda other: abs(bands[other][2] - centre))
            if nearest != lane:
                strays.append(f"{name} beside lane {nearest}, not lane {lane}")
    report("pins/lane_scan", not strays, "; ".join(strays) or "each lane's scan ports lie in its own band")
    return bands


# scan chains

def source_of(net):
    for _ in range(64):
        if net is None:
            return None
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not BUFFER_PATTERN.match(inst.getMaster().getName()):
            return inst
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


def scan_loads(net, port_name):
    """Flops whose scan input the net reaches through buffers alone, and whether it reaches the port."""
    loads = []
    reaches_out = False
    pending_nets = [net]
    seen = set()
    while pending_nets:
        current = pending_nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(bterm.getName() == port_name for bterm in current.getBTerms()):
            reaches_out = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if FLOP_PATTERN.match(master) and iterm.getMTerm().getName() == "SCD":
                loads.append(inst)
            elif BUFFER_PATTERN.match(master) and not master.startswith(("sky130_fd_sc_hd__inv", "sky130_fd_sc_hd__clkinv")):
                pending_nets.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return loads, reaches_out


def clock_domain(inst):
    """Chain domain of a flop from its clock: a lane gate, the free clk, or ring_clk."""
    clock = next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"), None)
    net = clock.getNet() if clock is not None else None
    for _ in range(64):
        if net is None:
            return "unclocked"
        for bterm in net.getBTerms():
            if bterm.getName() == "ring_clk":
                return "ring"
            if bterm.getName() == "clk":
                lane = lane_of(inst.getName())
                return f"lane {lane}" if lane >= 0 else "hub"
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return "undriven clock"
        cell = driver.getInst()
        if cell.getMaster().findMTerm("GCLK") is not None:
            return f"lane {lane_of(cell.getName())}"
        net = next((iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()), None)
    return "clock too deep"


def trace_chains(block, lanes):
    flops = [inst for inst in block.getInsts() if FLOP_PATTERN.match(inst.getMaster().getName())]
    scan_inputs = {}
    scan_outputs = {}
    for bterm in block.getBTerms():
        base, index = split_bit(bterm.getName())
        if base == "scan_in":
            scan_inputs[index] = bterm
        elif base == "scan_out":
            scan_outputs[index] = bterm
    chains = 2 * lanes + 2
    report("scan/ports", len(scan_inputs) == chains and len(scan_outputs) == chains,
           f"{len(scan_inputs)} scan_in and {len(scan_outputs)} scan_out ports for {chains} chains")

    unstitched = []
    for index, bterm in sorted(scan_outputs.items()):
        source = source_of(bterm.getNet())
        if source is None or not FLOP_PATTERN.match(source.getMaster().getName()):
            unstitched.append(f"scan_out[{index}]")
    if unstitched:
        report("scan/stitched", False, f"chains are not stitched yet: {', '.join(unstitched[:4])}"
               f"{' and more' if len(unstitched) > 4 else ''} driven by no flop")
        return
    report("scan/stitched", True, "every scan_out is driven by a flop")

    on_chain = {}
    problems = []
    for index in range(chains):
        net = scan_inputs[index].getNet()
        members = []
        while net is not None:
            loads, reaches_out = scan_loads(net, f"scan_out[{index}]")
            if reaches_out and members and not loads:
                break
            if len(loads) != 1:
                problems.append(f"chain {index} has {len(loads)} next flops after {len(members)} flops"
                                f" ({', '.join(inst.getName() for inst in loads[:3])})")
                break
            following = loads[0]
            members.append(following)
            if following.getName() in on_chain:
                problems.append(f"{following.getName()} is on chains {on_chain[following.getName()]} and {index}")
                break
            on_chain[following.getName()] = index
            net = next((iterm.getNet() for iterm in following.getITerms()
                        if iterm.isOutputSignal() and iterm.getMTerm().getName() == "Q"), None)
        domains = set(clock_domain(inst) for inst in members)
        expected = f"lane {index // 2}" if index < 2 * lanes else ("hub" if index == 2 * lanes else "ring")
        if domains != {expected}:
            problems.append(f"chain {index} holds {sorted(domains)}, not {expected} alone")
        print(f"  chain {index}: {len(members)} flops, {expected}", flush=True)
    report("scan/chains", not problems, "; ".join(problems[:6]) or f"{chains} chains from scan_in to scan_out")

    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    report("scan/every_flop", not missing,
           f"{len(missing)} of {len(flops)} flops on no chain" + (": " + ", ".join(missing[:5]) if missing else ""))

    leaks = []
    for inst in flops:
        if not SYNC_FIRST_STAGE.search(inst.getName()):
            continue
        output = next((iterm.getNet() for iterm in inst.getITerms()
                       if iterm.isOutputSignal() and iterm.getMTerm().getName() == "Q"), None)
        if output is None:
            continue
        stage = inst.getName().replace("stage1", "q")
        loads = [iterm.getInst().getName() for iterm in output.getITerms() if iterm.isInputSignal()]
        if len(list(output.getBTerms())):
            leaks.append(f"{inst.getName()} drives a port")
        leaks.extend(f"{inst.getName()} feeds {load}" for load in loads if not load.startswith(stage.rsplit(".", 1)[0]))
    report("scan/synchronizers", not leaks, "; ".join(leaks[:5]) or "no chain leaves a synchronizer's first stage")


def check_place_db(path):
    database, block = open_block(path)
    unit = database.getTech().getDbUnitsPerMicron()
    lanes = sum(1 for bterm in block.getBTerms() if split_bit(bterm.getName())[0] == "ts_in_valid")
    print(f"  {path}: {lanes} lanes, {len(block.getInsts())} instances", flush=True)
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report("place/placed", not unplaced, f"{len(unplaced)} instances unplaced" + (": " + ", ".join(unplaced[:5]) if unplaced else ""))
    bands = check_pins(block, lanes)
    macros = check_macros(block, unit, bands)
    check_keepouts(block, macros)


def check_chains_db(path):
    database, block = open_block(path)
    lanes = sum(1 for bterm in block.getBTerms() if split_bit(bterm.getName())[0] == "ts_in_valid")
    print(f"  {path}: {lanes} lanes, {len(block.getInsts())} instances", flush=True)
    trace_chains(block, lanes)


# entry

def inner(arguments):
    pending.update(read_pending(arguments["pending"]))
    if arguments["print_sources"]:
        database, block = open_block(arguments["floorplan"])
        print(sources_toml(strap_sources(block, database.getTech().getDbUnitsPerMicron())))
        return 0
    stages = (
        ("floorplan", arguments["floorplan"], lambda path: check_floorplan_db(path, arguments["config"])),
        ("scan", arguments["scan"], check_utilization),
        ("place", arguments["place"], check_place_db),
        ("stitch", arguments["stitch"], check_chains_db),
    )
    for label, path, runner in stages:
        if not os.path.exists(path):
            report(f"{label}/input", False, f"{path} is missing")
            continue
        print(f"reading {path}", flush=True)
        runner(path)
    check_settings(arguments["floorplan_script"], arguments["settings"])
    print(f"{len(failures)} checks failed" if failures else "every check passed", flush=True)
    return FAILED if failures else 0


def main():
    if "CHECK_FLOORPLAN_ARGS" in os.environ:
        sys.exit(inner(json.loads(os.environ["CHECK_FLOORPLAN_ARGS"])))
    parser = argparse.ArgumentParser(description="Hold the floorplan and placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", default="build/floorplan/wme.odb")
    parser.add_argument("--scan", default="build/scan/wme.odb")
    parser.add_argument("--place", default="build/place/wme.odb")
    parser.add_argument("--stitch", default="build/stitch/wme.odb", help="database with stitched chains")
    parser.add_argument("--floorplan-script", default="flow/floorplan.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--config", default="signoff/wme.toml")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--print-sources", action="store_true", help="print the [power.sources] table of the floorplan's grid")
    arguments = vars(parser.parse_args())
    environment = dict(os.environ, CHECK_FLOORPLAN_ARGS=json.dumps(arguments))
    # OpenROAD's Python reads the databases; it takes no script arguments, so they pass in the environment.
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)]
    result = subprocess.run(command, env=environment)
    if result.returncode not in (0, FAILED):
        print(f"FAIL check_floorplan: openroad exited with {result.returncode} before the checks ended", flush=True)
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
