#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import subprocess
import sys
import threading
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPO, "tb", "scan_shift_tb.sv")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf|probe_p)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)\w*_\d+$")
PLAIN_STORAGE_CELL = re.compile(r"^sky130_fd_sc_hd__(e?df\w*|dl[xr]\w*)_\d+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")

MARKER_BITS = 64
RUN_BITS = 24
MARGIN_CYCLES = 64
SIM_TIMEOUT_S = 1800

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("scan: FAIL the check could not run", flush=True)
    sys.exit(1)


# netlist

def read_netlist(path):
    """Return the top module's ports and its instances as (cell, pins)."""
    text = open(path).read()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        stop(f"{path}: no module in the netlist")
    if text.find("module ", end) >= 0:
        stop(f"{path}: more than one module, a flat netlist is expected")

    ports = {}
    instances = {}
    header_end = text.find(");", start)
    for statement in text[header_end + 2:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            match = PORT.match(statement)
            if not match:
                stop(f"cannot read port declaration '{statement[:80]}'")
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
            ports[match.group(4)] = (match.group(1), width)
            continue
        if word in ("wire", "inout", "supply0", "supply1"):
            continue
        if word == "assign":
            match = ASSIGN.match(statement)
            if not match:
                stop(f"cannot read statement '{statement[:80]}'")
            instances[statement] = ("assign", {"A": match.group(2), "X": match.group(1)})
            continue
        match = STATEMENT.match(statement)
        if not match:
            stop(f"cannot read statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    return ports, instances


def net_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    stop(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def trace_chain(chain, instances, drivers):
    """Walk from scan_out back to scan_in. Return (flops in shift order, buffers, inversions) or an error."""
    net = f"scan_out[{chain}]"
    flops = []
    buffers = 0
    inversions = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, buffers, inversions, None
        if net.startswith("scan_in["):
            return flops, buffers, inversions, f"reaches {net}"
        if net not in drivers:
            return flops, buffers, inversions, f"net {net} has no cell driver"
        name, pin = drivers[net]
        if name in seen:
            return flops, buffers, inversions, f"loops back to {name}"
        seen.add(name)
        cell, pins = instances[name]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            flops.append(name)
            inversions += pin == "Q_N"
            net = pins["SCD"]
        elif cell == "assign" or BUFFER_CELL.match(cell):
            buffers += 1
            net = pins.get("A", "")
        elif INVERTER_CELL.match(cell):
            buffers += 1
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, buffers, inversions, f"passes through {cell} {name}"


def read_joined(path):
    """Flops that an ECO added, each with the flop ahead of it on its chain."""
    if not os.path.exists(path):
        stop(f"no list of joined flops {path}")
    pairs = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            stop(f"{path}:{number}: unparsed line: {line}")
        pairs.append(tuple(words))
    if not pairs:
        stop(f"{path}: no joined flop")
    return pairs


def plain_name(name):
    """An instance name without the escapes of Verilog or of the database."""
    return name.lstrip("\\").replace("\\", "")


def read_stitch_log(path):
    if not os.path.exists(path):
        stop(f"no stitch log {path}")
    lengths = {}
    for line in open(path):
        match = re.match(r"^stitch: chain (\d+)\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        stop(f"{path}: no 'stitch: chain K N flops' lines")
    return lengths


# patterns

def prbs23(count):
    """x^23 + x^18 + 1, seeded with all ones."""
    state = (1 << 23) - 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & ((1 << 23) - 1)
        bits.append("1" if bit else "0")
    return "".join(bits)


def make_patterns(chains, cycles):
    """A marker, a run of ones and one of zeros, then PRBS, each chain from its own part of the sequence."""
    stream = prbs23(chains * cycles)
    patterns = []
    for chain in range(chains):
        part = stream[chain * cycles:(chain + 1) * cycles]
        body = part[:MARKER_BITS] + "1" * RUN_BITS + "0" * RUN_BITS + part[MARKER_BITS:]
        patterns.append(body[:cycles])
    return patterns


# simulation

def write_sram_stubs(path, cells, pdk_root):
    """Port-only SRAM modules: no chain passes through a macro."""
    lines = ["// SRAM stubs with ports only", "// Generated by scripts/check_scan.py from the PDK's SRAM models", ""]
    for cell in sorted(cells):
        model = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "verilog", cell + ".v")
        if not os.path.exists(model):
            stop(f"no PDK model {model} for {cell}")
        text = re.sub(r"`ifdef USE_POWER_PINS.*?`endif", "", open(model).read(), flags=re.S)
        parameters = {name: value for name, value in re.findall(r"parameter\s+(\w+)\s*=\s*([^;]+);", text)}
        values = {}
        for name, expression in parameters.items():
            values[name] = eval(expression, {"__builtins__": {}}, dict(values))
        lines.append(f"module {cell} (")
        declarations = []
        names = []
        for direction, high, low, name in re.findall(
                r"^\s*(input|output)\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*;", text, flags=re.M):
            if high:
                top = eval(high, {"__builtins__": {}}, dict(values))
                bottom = eval(low, {"__builtins__": {}}, dict(values))
                declarations.append(f"  {direction} [{top}:{bottom}] {name};")
            else:
                declarations.append(f"  {direction} {name};")
            names.append(name)
        if not names:
            stop(f"{model}: no ports found")
        lines.append("  " + ", ".join(names))
        lines.append(");")
        lines.extend(declarations)
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, timeout, prefix):
    """Run a tool, echo its progress lines and keep its log. Return the exit status."""
    print("scan: " + " ".join(command), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            stop(f"cannot start {command[0]}: {error}")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if prefix and line.startswith(prefix):
                print(line.rstrip(), flush=True)
        status = process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        stop(f"{command[0]} ran past {timeout} s and was stopped")
    print(f"scan: {command[0]} finished in {time.time() - start:.0f} s with status {status}", flush=True)
    return status


# checks

def find_lag(samples, pattern):
    """First cycle at which the marker leaves the chain."""
    marker = pattern[:MARKER_BITS]
    position = samples.find(marker)
    return position if position >= 0 else None


def compare(samples, pattern, lag):
    """Cycles at which scan_out differs from the bit shifted in lag cycles earlier."""
    misses = []
    for cycle in range(lag, len(samples)):
        if samples[cycle] != pattern[cycle - lag]:
            misses.append(cycle)
    return misses


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level wme netlist.")
    parser.add_argument("--netlist", default="build/release/wme.v")
    parser.add_argument("--out", default="build/check_scan")
    parser.add_argument("--stitch-log", help="also compare chain lengths with this stitch log")
    parser.add_argument("--joined", help="flops that an ECO added to the chains, each with the flop ahead of it "
                        "(eco/cones.py); each adds one to its chain's length in the stitch log")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--timeout", type=int, default=SIM_TIMEOUT_S)
    arguments = parser.parse_args()

    # read the netlist
    if not os.path.exists(arguments.netlist):
        stop(f"no netlist {arguments.netlist}")
    print(f"scan: reading {arguments.netlist}", flush=True)
    ports, instances = read_netlist(arguments.netlist)
    if "scan_in" not in ports or "scan_out" not in ports:
        stop("the netlist has no scan_in or scan_out port")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains or chains < 4 or chains % 2:
        stop(f"scan_in has {chains} bits and scan_out {ports['scan_out'][1]}, which fits no lane count")
    lanes = (chains - 2) // 2
    ring_chain = chains - 1
    print(f"scan: {len(instances)} instances, {lanes} lanes, {chains} chains", flush=True)

    # count scan and plain storage cells
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins or SCAN_FLOP_CELL.match(cell)}
    plain = sorted(name for name, (cell, pins) in instances.items() if PLAIN_STORAGE_CELL.match(cell))
    print(f"scan: {len(scan_flops)} scan flops, {len(plain)} flops or latches without scan", flush=True)
    if plain:
        fail(f"{len(plain)} flops or latches have no scan input, first {plain[0]}")

    # trace every chain from scan_out to scan_in
    drivers = net_drivers(instances)
    traced = {}
    owner = {}
    for chain in range(chains):
        flops, buffers, inversions, error = trace_chain(chain, instances, drivers)
        for name in flops:
            if name in owner:
                fail(f"chain {chain} trace: {name} is also on chain {owner[name]}")
            owner[name] = chain
        if error:
            fail(f"chain {chain} trace: {error} after {len(flops)} flops from scan_out")
            continue
        if inversions % 2:
            fail(f"chain {chain} trace: {inversions} inversions, so scan_out is inverted")
        traced[chain] = len(flops)
        print(f"scan: chain {chain}  traced {len(flops):5d} flops  {buffers} buffers", flush=True)
    missing = scan_flops - set(owner)
    if missing:
        fail(f"{len(missing)} scan flops are on no traced chain, first {sorted(missing)[0]}")
    print(f"scan: {len(owner)} of {len(scan_flops)} scan flops reached from scan_out", flush=True)

    stitched = read_stitch_log(arguments.stitch_log) if arguments.stitch_log else {}
    if arguments.joined:
        if not stitched:
            stop("--joined needs --stitch-log")
        chain_of = {plain_name(name): chain for name, chain in owner.items()}
        for new, ahead in read_joined(arguments.joined):
            chain = chain_of.get(plain_name(ahead))
            if chain is None:
                fail(f"joined flop {new}: the flop ahead of it, {ahead}, is on no traced chain")
                continue
            if chain_of.get(plain_name(new)) != chain:
                fail(f"joined flop {new}: on chain {chain_of.get(plain_name(new))}, not on chain {chain} with {ahead}")
                continue
            stitched[chain] = stitched.get(chain, 0) + 1
            print(f"scan: {new} joins chain {chain} after {ahead}", flush=True)
    for chain, length in sorted(stitched.items()):
        if traced.get(chain) != length:
            fail(f"chain {chain}: stitch log gives {length} flops, trace gives {traced.get(chain)}")

    # size the shift of each clock from the longest traced chain
    fallback = len(scan_flops) // chains + 1
    clk_longest = max([traced.get(chain, fallback) for chain in range(ring_chain)])
    ring_longest = traced.get(ring_chain, fallback)
    ring_cycles = 3 * ring_longest + MARGIN_CYCLES
    clk_cycles = 3 * clk_longest + MARGIN_CYCLES
    patterns = make_patterns(chains, ring_cycles + clk_cycles)
    ring_pattern = patterns[ring_chain][:ring_cycles]
    clk_patterns = [patterns[chain][:clk_cycles] for chain in range(ring_chain)]
    everything = "|".join(clk_patterns + [ring_pattern])
    for pattern in clk_patterns + [ring_pattern]:
        if everything.count(pattern[:MARKER_BITS]) != 1:
            stop("a marker is not unique across the patterns")

    # write the stimulus: ring chain on ring_clk, then the clk chains on clk
    os.makedirs(arguments.out, exist_ok=True)
    stimulus_path = os.path.join(arguments.out, "stimulus.txt")
    response_path = os.path.join(arguments.out, "response.txt")
    with open(stimulus_path, "w") as handle:
        handle.write("// Generated by scripts/check_scan.py: clock (0 clk, 1 ring_clk) and scan_in, one cycle a line\n")
        for cycle in range(ring_cycles):
            bits = ["0"] * chains
            bits[ring_chain] = ring_pattern[cycle]
            handle.write("1 " + "".join(reversed(bits)) + "\n")
        for cycle in range(clk_cycles):
            bits = [clk_patterns[chain][cycle] for chain in range(ring_chain)] + ["0"]
            handle.write("0 " + "".join(reversed(bits)) + "\n")
    print(f"scan: {ring_cycles} ring_clk cycles for chain {ring_chain}, then {clk_cycles} clk cycles for chains 0 to {ring_chain - 1}", flush=True)

    # compile and run the bench
    srams = {cell for cell, pins in instances.values() if cell.startswith("sky130_sram_")}
    stub_path = os.path.join(arguments.out, "sram_stubs.v")
    write_sram_stubs(stub_path, srams, arguments.pdk_root)
    models = os.path.join(arguments.pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    if os.path.exists(response_path):
        os.remove(response_path)
    # Give flop outputs a unit delay, so that every flop sees its clock edge
    # through the zero-delay tree before any scan data moves. Without it the
    # result would rest on the simulator's event order.
    program = os.path.join(arguments.out, "scan_shift.vvp")
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                  f"-Pscan_shift_tb.LANES={lanes}", "-o", program, arguments.bench, stub_path,
                  arguments.netlist, os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")],
                 os.path.join(arguments.out, "compile.log"), arguments.timeout, "")
    if status != 0:
        stop(f"iverilog failed, see {arguments.out}/compile.log")
    simulation_log = os.path.join(arguments.out, "simulation.log")
    status = run(["vvp", "-n", program, f"+stimulus={stimulus_path}", f"+response={response_path}"],
                 simulation_log, arguments.timeout, "scan_shift_tb:")
    if status != 0 or "scan_shift_tb: DONE" not in open(simulation_log).read():
        stop(f"the simulation did not finish, see {simulation_log}")

    # read the response
    lines = [line.strip() for line in open(response_path) if not line.startswith("//")]
    if len(lines) != ring_cycles + clk_cycles + 1:
        stop(f"{response_path} has {len(lines)} lines, {ring_cycles + clk_cycles + 1} expected")
    for number, line in enumerate(lines):
        if len(line) != chains or not re.fullmatch(r"[01xz]+", line):
            stop(f"{response_path} line {number + 1} cannot be read: '{line}'")
    columns = ["".join(line[chains - 1 - chain] for line in lines) for chain in range(chains)]

    # check each chain
    passed = 0
    lags = {}
    for chain in range(chains):
        if chain == ring_chain:
            clock, start, pattern = "ring_clk", 0, ring_pattern
            held = columns[chain][ring_cycles:]
        else:
            clock, start, pattern = "clk", ring_cycles, clk_patterns[chain]
            held = columns[chain][:ring_cycles + 1]
        samples = columns[chain][start:start + len(pattern) + 1]
        problems = []

        lag = find_lag(samples, pattern)
        if lag is None:
            problems.append("marker never seen at scan_out")
        else:
            lags[chain] = lag
            misses = compare(samples, pattern, lag)
            checked = len(samples) - lag
            if misses:
                shown = ", ".join(str(cycle) for cycle in misses[:5])
                problems.append(f"{len(misses)} of {checked} bits differ, first at cycles {shown}")
            if checked < 2 * lag:
                problems.append(f"only {checked} bits checked, fewer than two flushes")
            if chain in traced and traced[chain] != lag:
                problems.append(f"length {lag} differs from the traced {traced[chain]}")
            if chain not in traced:
                problems.append("no traced length to compare")
        if len(set(held)) > 1:
            problems.append("scan_out moved while its clock was stopped")

        length = "none" if lag is None else str(lag)
        detail = f"chain {chain}  {clock:8s}  length {length:>5s}  traced {traced.get(chain, 'none')}"
        if problems:
            fail(f"{detail}: " + "; ".join(problems))
        else:
            passed += 1
            print(f"PASS {detail}  {len(samples) - lag} bits back in order", flush=True)

    # add up the shifted lengths
    shifted = sum(lags.values())
    if len(lags) == chains and shifted != len(scan_flops):
        fail(f"the chains shift through {shifted} flops, the netlist has {len(scan_flops)} scan flops")

    # summary
    status = "PASS" if not failures else "FAIL"
    print(f"scan: {status} {passed} of {chains} chains shift, {shifted} of {len(scan_flops)} scan flops on them, "
          f"{len(failures)} failures", flush=True)
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
