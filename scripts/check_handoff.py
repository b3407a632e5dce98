#!/usr/bin/env python3
# Hand-off view check

import argparse
import filecmp
import os
import re
import sys

SUPPLY_PINS = {"VPWR": "POWER", "VGND": "GROUND"}
GDS_HEADER = b"\x00\x06\x00\x02"

# clocks and scan_en by mode
MODES = {
    "func": {"clk": 13.333, "ring_clk": 50.0, "scan_en": 0},
    "shift": {"clk": 50.0, "ring_clk": 50.0, "scan_en": 1},
}

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)
CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]")
CASE_ANALYSIS = re.compile(r"^set_case_analysis (\d) \[get_ports \{scan_en\}\]")
PORT_DELAY = re.compile(r"^set_(input|output)_delay .*\[get_ports \{([^}]*)\}\]\s*$")
NETLIST_PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def expected_ports(lanes):
    chains = 2 * lanes + 2
    table = [
        ("clk", "input", 1), ("rst_n", "input", 1), ("ring_clk", "input", 1), ("ring_rst_n", "input", 1),
        ("ts_in_data", "input", 8 * lanes), ("ts_in_valid", "input", lanes), ("ts_in_start", "input", lanes),
        ("ts_in_ready", "output", lanes),
        ("ts_out_data", "output", 8 * lanes), ("ts_out_valid", "output", lanes), ("ts_out_start", "output", lanes),
        ("ts_out_ready", "input", lanes),
        ("mark_data", "input", 32), ("mark_valid", "input", 1), ("mark_first", "input", 1), ("mark_ready", "output", 1),
        ("ring_in_data", "input", 8), ("ring_in_frame", "input", 1),
        ("ring_out_data", "output", 8), ("ring_out_frame", "output", 1),
        ("scan_en", "input", 1), ("scan_in", "input", chains), ("scan_out", "output", chains),
    ]
    ports = {}
    for name, direction, width in table:
        for bit in range(width):
            label = f"{name}[{bit}]" if width > 1 else name
            ports[label] = {"base": name, "direction": direction, "clock": port_clock(name, bit, chains)}
    return ports


def port_clock(name, bit, chains):
    if name == "scan_en":
        return None
    if name.startswith("ring_") or (name.startswith("scan_") and bit == chains - 1):
        return "ring_clk"
    return "clk"


# arcs each port must have
def required_arcs(label, port):
    if label in ("clk", "ring_clk"):
        return {"min_clock_tree_path", "max_clock_tree_path"}
    if port["clock"] is None:
        return set()
    if label in ("rst_n", "ring_rst_n"):
        return {"setup_rising"}
    if port["direction"] == "output":
        return {"rising_edge"}
    return {"setup_rising", "hold_rising"}


def corner_conditions(corner):
    match = re.fullmatch(r"\w\w_(n?)(\d+)C_(\d)v(\d\d)", corner)
    if not match:
        raise ValueError(f"corner name {corner} gives no temperature and voltage")
    sign, degrees, volts, hundredths = match.groups()
    temperature = -float(degrees) if sign else float(degrees)
    return temperature, float(f"{volts}.{hundredths}")


def check_file(path):
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"
    return None


def last_line(path):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        lines = [line.strip() for line in handle.read().splitlines() if line.strip()]
    return lines[-1].decode(errors="replace") if lines else ""


def die_from_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{path} has no DIEAREA before its components")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    stack = [Group("file", [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("\n", ";"):
            continue
        if token == "}":
            if len(stack) == 1:
                raise ValueError("a } closes no group")
            stack.pop()
            continue
        if index < len(tokens) and tokens[index] == ":":
            value = []
            index += 1
            while index < len(tokens) and tokens[index] not in (";", "\n", "}"):
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1].attributes[token] = " ".join(value)
            continue
        if index < len(tokens) and tokens[index] == "(":
            args = []
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    args.append(tokens[index].strip('"'))
                index += 1
            if index >= len(tokens):
                raise ValueError(f"the file ends inside {token}(")
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            continue
        raise ValueError(f"unexpected {token!r}")
    if len(stack) > 1:
        open_group = stack[-1]
        raise ValueError(f"the file ends inside {open_group.kind}({','.join(open_group.args)})")
    return stack[0]


def check_liberty(path, corner, ports):
    problems = []
    with open(path, errors="replace") as handle:
        root = parse_liberty(handle.read())
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        return [f"{len(libraries)} library groups, 1 expected"], ""
    library = libraries[0]
    if library.args != [f"wme_{corner}"]:
        problems.append(f"library {library.args}, wme_{corner} expected")
    temperature, voltage = corner_conditions(corner)
    for attribute, value in (("nom_temperature", temperature), ("nom_voltage", voltage)):
        found = library.attributes.get(attribute)
        if found is None or abs(float(found) - value) > 1e-6:
            problems.append(f"{attribute} {found}, {value} expected for {corner}")
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.args for cell in cells] != [["wme"]]:
        return problems + [f"cells {[cell.args for cell in cells]}, only wme expected"], ""
    pins = {}
    for group in cells[0].groups:
        members = group.groups if group.kind == "bus" else [group]
        for pin in members:
            if pin.kind == "pin":
                pins[pin.args[0]] = pin
    arc_count = 0
    for label, port in ports.items():
        pin = pins.get(label)
        if pin is None:
            problems.append(f"no pin {label}")
            continue
        if pin.attributes.get("direction") != port["direction"]:
            problems.append(f"pin {label} is {pin.attributes.get('direction')}, {port['direction']} expected")
        arcs = [group for group in pin.groups if group.kind == "timing"]
        arc_count += len(arcs)
        if label in ("clk", "ring_clk") and pin.attributes.get("clock") != "true":
            problems.append(f"pin {label} is not marked as a clock")
        found = {arc.attributes.get("timing_type") for arc in arcs
                 if arc.attributes.get("related_pin", port["clock"]) == port["clock"]}
        missing = required_arcs(label, port) - found
        if missing:
            problems.append(f"pin {label} has no {' or '.join(sorted(missing))} arc to {port['clock']}")
    for label in sorted(set(pins) - set(ports) - set(SUPPLY_PINS)):
        problems.append(f"pin {label} is no port of wme")
    for label in SUPPLY_PINS:
        if label not in pins:
            problems.append(f"no supply pin {label}")
    summary = (f"cell wme, {len(pins) - len(SUPPLY_PINS)} signal pins, {arc_count} timing arcs, "
               f"{temperature:g} C {voltage:.2f} V")
    return problems, summary


def check_lef(path, ports, die):
    problems = []
    macros = []
    size = None
    pins = {}
    pin = None
    ended = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macros.append(words[1])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": 0}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"] += 1
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                else:
                    ended.add(words[1])
    if macros != ["wme"]:
        return [f"macros {macros}, only wme expected"], ""
    if "wme" not in ended or "LIBRARY" not in ended:
        problems.append("the macro or the library is not closed (END wme, END LIBRARY)")
    if size is None:
        problems.append("no SIZE")
    elif abs(size[0] - die[0]) > 0.005 or abs(size[1] - die[1]) > 0.005:
        problems.append(f"size {size[0]} x {size[1]} um, the released die is {die[0]:.2f} x {die[1]:.2f} um")
    for label, port in ports.items():
        found = pins.get(label)
        if found is None:
            problems.append(f"no pin {label}")
        elif found["direction"] != port["direction"].upper() or found["shapes"] == 0:
            problems.append(f"pin {label}: direction {found['direction']}, {found['shapes']} shapes")
    for label, use in SUPPLY_PINS.items():
        if label not in pins or pins[label]["use"] != use or pins[label]["shapes"] == 0:
            problems.append(f"no {use.lower()} pin {label} with shapes")
    for label in sorted(set(pins) - set(ports) - set(SUPPLY_PINS)):
        problems.append(f"pin {label} is no port of wme")
    summary = ""
    if size:
        summary = f"macro wme {size[0]:.2f} x {size[1]:.2f} um, {len(pins) - len(SUPPLY_PINS)} signal pins"
    return problems, summary


def check_netlist(path, ports):
    problems = []
    declared = {}
    header = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not header:
                if line.startswith("module "):
                    if not line.startswith("module wme "):
                        return [f"the first module is {line.split()[1]}, wme expected"], ""
                    header = True
                continue
            match = NETLIST_PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    declared[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        declared[f"{name}[{bit}]"] = direction
            elif declared and line.strip() and not line.lstrip().startswith(("input", "output")):
                break
    if not header:
        return ["no module wme"], ""
    for label, port in ports.items():
        if declared.get(label) != port["direction"]:
            problems.append(f"port {label} is {declared.get(label, 'not declared')}, {port['direction']} expected")
    for label in sorted(set(declared) - set(ports)):
        problems.append(f"port {label} is not in the interface")
    if last_line(path) != "endmodule":
        problems.append("the file does not end with endmodule")
    return problems, f"module wme, {len(declared)} port bits"


def count_spef(path):
    patterns = [b"\n*D_NET ", b"\n*END"]
    counts = [0, 0]
    tail = b""
    with open(path, "rb") as handle:
        head = handle.read(4096)
        handle.seek(0)
        while True:
            chunk = handle.read(1 << 24)
            if not chunk:
                break
            data = tail + chunk
            for index, pattern in enumerate(patterns):
                counts[index] += data.count(pattern) - tail.count(pattern)
            tail = data[-16:]
    return head.decode(errors="replace"), counts[0], counts[1]


def check_spef(path):
    problems = []
    head, nets, ends = count_spef(path)
    if not head.startswith("*SPEF"):
        problems.append("no *SPEF header")
    if '*DESIGN "wme"' not in head:
        problems.append('no *DESIGN "wme"')
    if nets == 0 or nets != ends:
        problems.append(f"{nets} nets and {ends} *END lines")
    if last_line(path) != "*END":
        problems.append("the last net is not closed")
    return problems, nets


def check_sdc(path, mode, ports):
    problems = []
    clocks = {}
    case = None
    delayed = set()
    drivers = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("set_driving_cell"):
                drivers += 1
            match = CREATE_CLOCK.match(line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), match.group(3))
            match = CASE_ANALYSIS.match(line)
            if match:
                case = int(match.group(1))
            match = PORT_DELAY.match(line)
            if match:
                delayed.update(match.group(2).split())
    expected = MODES[mode]
    for clock in ("clk", "ring_clk"):
        if clock not in clocks:
            problems.append(f"no clock {clock}")
        elif abs(clocks[clock][0] - expected[clock]) > 1e-3 or clocks[clock][1] != clock:
            problems.append(f"clock {clock} of {clocks[clock][0]} ns on {clocks[clock][1]}, "
                            f"{expected[clock]} ns on {clock} expected")
    if case != expected["scan_en"]:
        problems.append(f"scan_en held at {case}, {expected['scan_en']} expected in {mode} mode")
    if drivers:
        problems.append(f"{drivers} set_driving_cell lines")
    undelayed = [label for label, port in ports.items()
                 if port["clock"] and label not in ("clk", "ring_clk", "rst_n", "ring_rst_n") and label not in delayed]
    if undelayed:
        problems.append(f"{len(undelayed)} ports without a port delay, first {undelayed[0]}")
    summary = ", ".join(f"{clock} {clocks[clock][0]:g} ns" for clock in sorted(clocks))
    return problems, f"{summary}, scan_en {case}, {len(delayed)} ports with delays"


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of wme.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--release", required=True, help="released folder with wme.def and wme.gds")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--corners", default="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95")
    args = parser.parse_args()

    ports = expected_ports(args.lanes)
    corners = args.corners.split()
    print(f"handoff_check: {args.views}, {len(ports)} port bits for LANES={args.lanes}, corners {' '.join(corners)}",
          flush=True)
    try:
        die = die_from_def(os.path.join(args.release, "wme.def"))
    except (OSError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        print(f"handoff_check: FAIL the released die can't be read: {error}", flush=True)
        return 1

    views = [("wme.gds", "gds", None), ("wme.lef", "lef", None), ("wme.v", "netlist", None)]
    views += [(f"wme_{mode}.sdc", "sdc", mode) for mode in MODES]
    views += [(f"wme_{corner}.lib", "liberty", corner) for corner in corners]
    views += [(f"wme_{corner}.spef", "spef", corner) for corner in corners]

    failed = 0
    net_counts = {}
    for name, kind, key in views:
        path = os.path.join(args.views, name)
        problems = []
        summary = ""
        state = check_file(path)
        if state:
            problems = [state]
        else:
            try:
                if kind == "gds":
                    with open(path, "rb") as handle:
                        if handle.read(4) != GDS_HEADER:
                            problems.append("no GDS header record")
                    if not filecmp.cmp(path, os.path.join(args.release, "wme.gds"), shallow=False):
                        problems.append("differs from the released GDS")
                    summary = f"{os.path.getsize(path):,} bytes, equal to the released GDS"
                elif kind == "lef":
                    problems, summary = check_lef(path, ports, die)
                elif kind == "netlist":
                    problems, summary = check_netlist(path, ports)
                elif kind == "sdc":
                    problems, summary = check_sdc(path, key, ports)
                elif kind == "liberty":
                    problems, summary = check_liberty(path, key, ports)
                else:
                    problems, nets = check_spef(path)
                    net_counts[name] = nets
                    summary = f"{nets} nets"
            except (OSError, ValueError, IndexError) as error:
                problems.append(f"can't be read: {error}")
        if problems:
            failed += 1
            for problem in problems[:10]:
                print(f"handoff_check: FAIL {name}: {problem}", flush=True)
            if len(problems) > 10:
                print(f"handoff_check: FAIL {name}: and {len(problems) - 10} more", flush=True)
        else:
            print(f"handoff_check: PASS {name}: {summary}", flush=True)

    if len(set(net_counts.values())) > 1:
        failed += 1
        counts = ", ".join(f"{name} {count}" for name, count in net_counts.items())
        print(f"handoff_check: FAIL the corners' parasitics hold different nets: {counts}", flush=True)

    if failed:
        print(f"handoff_check: FAIL {failed} of {len(views)} views", flush=True)
        return 1
    print(f"handoff_check: PASS {len(views)} of {len(views)} views", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
