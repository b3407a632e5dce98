#!/usr/bin/env python3
# Fallback ECO cones

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

SCAN_PINS = {"SCD", "SCE"}
SYNCHRONIZER = re.compile(r"(_sync|_reset)\.stage")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


def say(text):
    print("cones: " + text, flush=True)


class Netlist:
    """Cells, ports and nets of one flat netlist, by canonical name (no escapes)."""

    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.places = {}
        self.db_names = {}

    def index(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = library.outputs.get(master, set())
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_verilog(path, label):
    say("reading %s netlist %s" % (label, path))
    netlist = Netlist(label)
    text = open(path).read()
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        name = match.group(5).lstrip("\\")
        if match.group(2):
            low, high = sorted((int(match.group(3)), int(match.group(4))))
            names = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
        else:
            names = [name]
        (netlist.inputs if match.group(1) == "input" else netlist.outputs).update(names)
    # A bus pin is a concatenation, most significant bit first.
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)\s*\)")
    bit_pattern = re.compile(r"\\\S+ |[^,\s{}]+")
    for match in re.finditer(r"^\s+(sky130\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for pin, net in pin_pattern.findall(match.group(3)):
            if net.startswith("{"):
                bits = bit_pattern.findall(net)
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit.strip().lstrip("\\")
            else:
                pins[pin] = net.strip().lstrip("\\")
        netlist.cells[name] = (match.group(1), pins)
    say("%s: %d cells, %d inputs, %d outputs" % (label, len(netlist.cells), len(netlist.inputs), len(netlist.outputs)))
    return netlist


def canonical(name):
    return name.replace("\\", "")


def read_dump(path, label):
    """Cells and ports as flow/fallback_eco.tcl writes them from the database."""
    say("reading %s database dump %s" % (label, path))
    netlist = Netlist(label)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            _, name, direction, net = words
            (netlist.inputs if direction == "INPUT" else netlist.outputs).add(canonical(name))
            netlist.db_names[canonical(name)] = name
            netlist.port_nets = getattr(netlist, "port_nets", {})
            netlist.port_nets[canonical(name)] = canonical(net)
            netlist.db_names[canonical(net)] = net
            continue
        name, master, x, y = words[1:5]
        pins = {}
        for pin, net in zip(words[6::2], words[7::2]):
            pins[pin] = canonical(net)
            netlist.db_names[canonical(net)] = net
        netlist.cells[canonical(name)] = (master, pins)
        netlist.db_names[canonical(name)] = name
        netlist.places[canonical(name)] = (int(x), int(y))
    say("%s: %d cells, %d ports" % (label, len(netlist.cells), len(netlist.inputs) + len(netlist.outputs)))
    return netlist


def rename_ports_to_nets(netlist):
    """In a database dump a port and its net can differ; refer to the net."""
    netlist.port_of_net = {}
    for port, net in getattr(netlist, "port_nets", {}).items():
        netlist.port_of_net[net] = port


class Library:
    def __init__(self, liberty, lefs):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.widths = {}
        for path in lefs:
            macro = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    self.widths[macro] = float(words[1])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        self.outputs[macro].add(pin)
                    elif words[1].startswith("INPUT"):
                        self.inputs[macro].add(pin)
        self.functions = {}
        self.sequential = set()
        cell = pin = None
        for line in open(liberty):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                self.sequential.add(cell)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                self.functions[(cell, pin)] = match.group(1)
        self.compiled = {}

    def is_sequential(self, master):
        return master in self.sequential or not master.startswith("sky130_fd_sc_hd__")

    def evaluator(self, master, pin, mask):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                raise SystemExit("cones: FAIL no function for %s/%s" % key)
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", expression))
            self.compiled[key] = eval("lambda v, mask: (%s) & mask" % expression)
        return self.compiled[key]


def leaf_value(key, width):
    """Random bits of one leaf. Each block of 256 has its own bias, from 1 in 32 to 31 in 32, so
    that conditions on many leaves at once are met in some blocks."""
    value = 0
    for block in range(0, width, 256):
        words = []
        for counter in range(6):
            digest = hashlib.blake2b(("%s#%d#%d" % (key, block, counter)).encode(), digest_size=32).digest()
            words.append(int.from_bytes(digest, "little"))
        depth = (words[5] & 7) % 5
        bits = words[0]
        for word in words[1:1 + depth]:
            bits &= word
        if words[5] & 8:
            bits = ~bits & ((1 << 256) - 1)
        value |= bits << block
    return value & ((1 << width) - 1)


def simulate(netlist, library, width, held, salt=""):
    """Random values of every net, with sequential outputs and inputs as leaves."""
    mask = (1 << width) - 1
    values = {}
    port_nets = getattr(netlist, "port_nets", {})
    for port in netlist.inputs:
        values[port_nets.get(port, port)] = 0 if port in held else leaf_value(salt + "port:" + port, width)
    for name, (master, pins) in netlist.cells.items():
        if library.is_sequential(master):
            for pin in library.outputs.get(master, ()):
                if pin in pins:
                    values[pins[pin]] = leaf_value(salt + "seq:%s/%s" % (name, pin), width)
    for net in list(netlist.driver):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = leaf_value(salt + "open:" + current, width)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            outputs = library.outputs.get(master, set())
            pending = [net_in for pin_in, net_in in pins.items() if pin_in not in outputs and net_in not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {pin_in: values[net_in] for pin_in, net_in in pins.items() if pin_in not in outputs}
            values[current] = library.evaluator(master, pin, mask)(inputs, mask)
            stack.pop()
    return values


def shapes(netlist, library):
    """A hash of each net's cone, with sequential outputs and ports as named leaves. Nets with
    the same hash in two netlists have the same function."""
    memo = {}
    for net in list(netlist.driver):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = hash(("port", current))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            if library.is_sequential(master):
                memo[current] = hash(("seq", name, pin))
                stack.pop()
                continue
            outputs = library.outputs.get(master, set())
            pending = [n for p, n in pins.items() if p not in outputs and n not in memo]
            if pending:
                stack.extend(pending)
                continue
            function = re.sub(r"_\d+$", "", master)
            memo[current] = hash((function, pin, tuple(sorted((p, memo[n]) for p, n in pins.items() if p not in outputs))))
            stack.pop()
    return memo


def endpoints(netlist, library):
    """Every input pin of a sequential cell or macro, and every output port, with its net."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if not library.is_sequential(master):
            continue
        scan_flop = "SCD" in pins
        for pin, net in pins.items():
            if pin in library.outputs.get(master, ()):
                continue
            if pin == "SCD" or (scan_flop and pin == "SCE"):
                continue
            ends[(name, pin)] = net
    port_nets = getattr(netlist, "port_nets", {})
    for port in netlist.outputs:
        ends[("port", port)] = port_nets.get(port, port)
    return ends


def match_unnamed(base, patched, library):
    """Flops that synthesis left without a register name, paired by master and clock in order."""
    def groups(netlist):
        found = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if re.fullmatch(r"_\d+_", name) and library.is_sequential(master):
                found[(master, pins.get("CLK"))].append(name)
        return found
    base_groups = groups(base)
    renames = {}
    for key, names in groups(patched).items():
        others = base_groups.get(key, [])
        for new, old in zip(sorted(names, key=lambda n: int(n.strip("_"))), sorted(others, key=lambda n: int(n.strip("_")))):
            renames[new] = old
    # Other cells of the patched netlist may carry a base flop's name, and
    # take another one.
    targets = set(renames.values())
    cells = {}
    for name, cell in patched.cells.items():
        if name in renames:
            cells[renames[name]] = cell
        elif name in targets:
            cells["patched" + name] = cell
        else:
            cells[name] = cell
    patched.cells = cells
    say("%d unnamed flops of the patched netlist paired with the base's" % len(renames))
    return renames


def scan_twin(master):
    match = re.fullmatch(r"sky130_fd_sc_hd__(df[a-z]+_\d+)", master)
    return "sky130_fd_sc_hd__s" + match.group(1) if match else None


def db_form(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# masters that the flow's set_flow_padding pads by a site
PADDED = {"sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__and2_0"}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    """Edits that turn the start database into the patched design."""

    def __init__(self, start, patched, library, values_start, values_patched):
        self.start = start
        self.patched = patched
        self.library = library
        self.values_start = values_start
        self.values_patched = values_patched
        self.new_cells = {}
        self.new_nets = set()
        self.resolved = {}
        self.counter = 0

    def same_shape(self, net):
        """The start net of a base net whose cone has the same shape, driven by the same cell."""
        base_net = self.base_by_shape.get(self.shape_patched.get(net))
        if base_net is None:
            return None
        name, pin = self.base.driver[base_net]
        if name not in self.start.cells or pin not in self.start.cells[name][1]:
            return None
        start_net = self.start.cells[name][1][pin]
        if self.values_start.get(start_net) != self.values_patched[net]:
            return None
        return start_net

    def leaf_net(self, net):
        """The start net of a patched register output or input port."""
        driver = self.patched.driver.get(net)
        if driver is None:
            return self.start.port_nets[net]
        name, pin = driver
        if name not in self.start.cells:
            raise SystemExit("cones: FAIL %s is not in the start database" % name)
        return self.start.cells[name][1][pin]

    def copies(self, net):
        """A net and the nets that buffers repeat it on."""
        found = [net]
        for current in found:
            for load, pin in self.start.loads.get(current, []):
                master = self.start.cells[load][0]
                if BUFFER.search(master):
                    output = self.start.cells[load][1].get("X")
                    if output and output not in found:
                        found.append(output)
        return found

    def net_place(self, net):
        driver = self.start.driver.get(net)
        if driver:
            return self.start.places.get(driver[0])
        return None

    def new_net(self):
        self.counter += 1
        name = "fallback_net%d" % self.counter
        self.new_nets.add(name)
        return name

    def resolve(self, net, anchor, signature=True):
        """A start net with the function of a patched net, or a new cell that drives it."""
        if (net, signature) in self.resolved:
            return self.resolved[(net, signature)]
        driver = self.patched.driver.get(net)
        leaf = driver is None or self.library.is_sequential(self.patched.cells[driver[0]][0])
        if leaf and driver is not None and driver[0] in self.new_registers:
            result = self.new_registers[driver[0]]["Q"]
        elif leaf:
            copies = self.copies(self.leaf_net(net))
            result = min(copies, key=lambda c: distance(self.net_place(c) or anchor, anchor))
        elif self.same_shape(net) is not None:
            result = self.same_shape(net)
        elif signature and self.values_patched[net] in self.old_cones:
            result = self.old_cones[self.values_patched[net]]
        else:
            # A start cell of the same function on the same nets serves as well.
            name, pin = driver
            master, pins = self.patched.cells[name]
            outputs = self.library.outputs[master]
            inputs = {pin_in: self.resolve(net_in, anchor, signature) for pin_in, net_in in sorted(pins.items()) if pin_in not in outputs}
            key = (re.sub(r"_\d+$", "", master), pin, tuple(sorted(inputs.items())))
            if key in self.start_gates:
                result = self.start_gates[key]
            else:
                self.counter += 1
                cell = "fallback_cell%d" % self.counter
                result = self.new_net()
                self.new_cells[cell] = {"master": master, "pins": dict(inputs, **{pin: result}), "anchor": anchor, "source": name}
                self.start_gates[key] = result
        self.resolved[(net, signature)] = result
        return result


def module_anchor(start, name):
    """Centre of the start registers that share the longest module path with a new register."""
    parts = name.split(".")
    for depth in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:depth]) + "."
        places = [start.places[cell] for cell in start.cells if cell.startswith(prefix) and cell in start.places]
        if places:
            return (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))
    raise SystemExit("cones: FAIL no start cell shares a module with %s" % name)


def family(end):
    return re.sub(r"\[\d+\]", "[*]", "%s %s" % end)


def build_patch(start, patched, library, values_start, values_patched, changed, new_registers, base, shape_base, shape_patched,
                exact):
    patch = Patch(start, patched, library, values_start, values_patched)
    patch.base = base

    # Nets of the changed endpoints' old cones, by value, for reuse where
    # the patched cone has a net of equal value. The proof catches a match
    # that holds on the patterns only, and that endpoint family is then
    # copied without it.
    patch.old_cones = {}
    for end in changed:
        if end[0] == "port" or end[0] not in start.cells:
            continue
        stack = [start.cells[end[0]][1].get(end[1])]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in start.driver:
                continue
            seen.add(net)
            name = start.driver[net][0]
            master, pins = start.cells[name]
            if library.is_sequential(master):
                continue
            value = values_start[net]
            ones = bin(value).count("1")
            if 64 <= ones <= len(bin(value)) - 66:
                patch.old_cones.setdefault(value, net)
            stack.extend(n for p, n in pins.items() if p not in library.outputs.get(master, ()))
    patch.start_gates = {}
    for name, (master, pins) in start.cells.items():
        outputs = library.outputs.get(master, set())
        if library.is_sequential(master) or len(outputs) != 1:
            continue
        pin = next(iter(outputs))
        if pin in pins:
            inputs = tuple(sorted((p, n) for p, n in pins.items() if p not in outputs))
            patch.start_gates[(re.sub(r"_\d+$", "", master), pin, inputs)] = pins[pin]
    patch.shape_patched = shape_patched
    patch.base_by_shape = {}
    for net, shape in shape_base.items():
        if net in base.driver and not library.is_sequential(base.cells[base.driver[net][0]][0]):
            patch.base_by_shape.setdefault(shape, net)

    # new registers first, so that cones can read their outputs
    patch.new_registers = {}
    for name in sorted(new_registers):
        master, pins = patched.cells[name]
        twin = scan_twin(master)
        if twin is None:
            raise SystemExit("cones: FAIL new register %s is a %s, which has no scan twin" % (name, master))
        anchor = module_anchor(start, name)
        q_net = name[:-4] if name.endswith("_reg") else name + "_q"
        if q_net in start.driver or q_net in start.loads:
            q_net = q_net + "_fallback"
        patch.new_nets.add(q_net)
        patch.new_registers[name] = {"master": twin, "anchor": anchor, "Q": q_net, "pins": {"Q": q_net}}

    # cones of the changed endpoints
    rewired = []
    for end in sorted(changed):
        name, pin = end
        if name in new_registers:
            continue
        if name == "port":
            raise SystemExit("cones: FAIL output port %s changed, which this script does not rewire" % pin)
        net = patched.cells[name][1][pin]
        anchor = start.places[name]
        target = patch.resolve(net, anchor, family(end) not in exact)
        rewired.append((name, pin, target))
    for name, entry in patch.new_registers.items():
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in library.outputs[master] or pin == "CLK":
                continue
            entry["pins"][pin] = patch.resolve(net, entry["anchor"], family((name, pin)) not in exact)
    patch.rewired = rewired
    return patch


def place_new_cells(patch, rounds=40):
    """Put each new cell at the mean place of the cells on its nets, starting from its anchor."""
    start = patch.start
    cells = dict(patch.new_cells)
    for name, entry in patch.new_registers.items():
        cells[name] = entry
    places = {name: entry["anchor"] for name, entry in cells.items()}
    net_cells = defaultdict(list)
    for name, entry in cells.items():
        for net in entry["pins"].values():
            net_cells[net].append(name)
    fixed = defaultdict(list)
    for name, pin, target in patch.rewired:
        fixed[target].append(start.places[name])
    for net in net_cells:
        if net in start.driver:
            place = start.places.get(start.driver[net][0])
            if place:
                fixed[net].append(place)
    for _ in range(rounds):
        moved = {}
        for name, entry in cells.items():
            points = []
            for net in entry["pins"].values():
                points.extend(fixed.get(net, []))
                points.extend(places[other] for other in net_cells[net] if other != name)
            if points:
                moved[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            else:
                moved[name] = places[name]
        places = moved
    return places


# Longest Manhattan distance (nm) from a new flop to the driver of the clock
# leaf that it joins. Run E's new flop stood 466 um from the driver of its
# 21-sink leaf, and 21 register clock pins broke the 150 ps slew limit at
# tt, the worst on that flop; in
# run F2 lane 2's stood 760 um from the nearest driver on its clock. A new
# flop further away is moved toward the driver, which lengthens its data
# nets instead of the leaf.
LEAF_REACH = 150000


def leaf_distance(start, clock_net, place):
    """Distance from a place to the driver of a clock leaf net."""
    driver = start.driver.get(clock_net)
    if driver is None or driver[0] not in start.places:
        raise SystemExit("cones: FAIL clock net %s has no placed driver" % clock_net)
    return distance(start.places[driver[0]], place)


def insert_scan(patch, places):
    """Join each new flop to the clock leaf whose driver is nearest, on the same clock, and to the
    scan chain of that leaf's flop nearest to it. A leaf chosen by its nearest flop alone can have
    its driver far away, and the long branch to the new flop then breaks the clock-pin slew limit."""
    start = patch.start
    scan_next = {}
    for name, (master, pins) in start.cells.items():
        if "SCD" in pins:
            driver = start.driver.get(pins["SCD"])
            if driver:
                scan_next.setdefault(driver[0], []).append(name)
    used = set()
    best_key = None
    for name, entry in sorted(patch.new_registers.items()):
        clock_value = patch.values_patched[patch.patched.cells[name][1]["CLK"]]
        best = None
        for other, (master, pins) in start.cells.items():
            if "SCD" not in pins or other in used or SYNCHRONIZER.search(other):
                continue
            if patch.values_start.get(pins.get("CLK")) != clock_value:
                continue
            following = scan_next.get(other, [])
            if len(following) != 1 or SYNCHRONIZER.search(following[0]):
                continue
            key = (leaf_distance(start, pins.get("CLK"), places[name]), distance(start.places[other], places[name]))
            if best is None or key < best_key:
                best = other
                best_key = key
        if best is None:
            raise SystemExit("cones: FAIL no flop on the clock of %s to join" % name)
        say("%s: leaf driver %.1f um away" % (name, best_key[0] / 1000.0))
        if best_key[0] > LEAF_REACH:
            # Move the flop toward the leaf's driver, so that the leaf's wire stays short.
            driver = start.places[start.driver[start.cells[best][1]["CLK"]][0]]
            scale = LEAF_REACH / best_key[0]
            places[name] = (int(driver[0] + (places[name][0] - driver[0]) * scale),
                            int(driver[1] + (places[name][1] - driver[1]) * scale))
            say("%s: moved to %.1f um from the leaf driver" % (name, leaf_distance(start, start.cells[best][1]["CLK"], places[name]) / 1000.0))
        used.add(best)
        following = scan_next[best][0]
        best_pins = start.cells[best][1]
        entry["pins"]["CLK"] = best_pins["CLK"]
        entry["pins"]["SCE"] = best_pins["SCE"]
        entry["pins"]["SCD"] = best_pins["Q"]
        entry["chain"] = (best, following)
        patch.rewired.append((following, "SCD", entry["Q"]))
        say("%s joins the clock leaf %s and the chain between %s and %s" % (name, best_pins["CLK"], best, following))


def apply_edits(patch, places, removed):
    """The edited netlist in memory, and the cells that the edits leave without a load."""
    start = patch.start
    edited = Netlist("edited")
    edited.inputs = set(start.inputs)
    edited.outputs = set(start.outputs)
    edited.port_nets = dict(start.port_nets)
    edited.port_of_net = dict(start.port_of_net)
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in start.cells.items()}
    for name, pin, target in patch.rewired:
        edited.cells[name][1][pin] = target
    for name, entry in patch.new_cells.items():
        edited.cells[name] = (entry["master"], dict(entry["pins"]))
    for name, entry in patch.new_registers.items():
        edited.cells[name] = (entry["master"], dict(entry["pins"]))

    # registers that the patched design no longer has leave their chain
    for name in sorted(removed):
        master, pins = edited.cells[name]
        for other, (other_master, other_pins) in edited.cells.items():
            if other_pins.get("SCD") == pins["Q"]:
                other_pins["SCD"] = pins["SCD"]
                patch.rewired.append((other, "SCD", pins["SCD"]))
    edited.index(patch.library)

    # sweep the cells that drive nothing
    dead = set(removed)
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in edited.cells.items():
            if name in dead or patch.library.is_sequential(master) and name not in removed:
                continue
            outputs = patch.library.outputs.get(master, set())
            if not outputs:
                continue
            live = False
            for pin in outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if net in edited.port_of_net:
                    live = True
                for load, _ in edited.loads.get(net, []):
                    if load not in dead and not edited.cells[load][0].startswith("sky130_fd_sc_hd__diode"):
                        live = True
            if not live:
                dead.add(name)
                changed = True
    # diodes on nets whose every other pin is gone
    for name, (master, pins) in edited.cells.items():
        if master.startswith("sky130_fd_sc_hd__diode"):
            net = pins.get("DIODE")
            others = [cell for cell, _ in edited.loads.get(net, []) if cell not in dead and cell != name]
            if net and edited.driver.get(net, (None,))[0] in dead and not [c for c in others if not edited.cells[c][0].startswith("sky130_fd_sc_hd__diode")]:
                dead.add(name)
    for name in dead:
        del edited.cells[name]
    edited.places = dict(start.places)
    edited.places.update(places)
    edited.index(patch.library)
    return edited, dead


def reuse_swept(patch, places, dead, radius, any_radius=0):
    """Pair new combinational cells with swept cells nearby.

    A swept cell of the same master, or of the same function and at least
    the new cell's width, that lies within radius (database units, Manhattan)
    of the new cell's place takes the new cell's pins where it stands: the
    base keeps one cell in place where the edit would remove one and add
    another. Nearest pairs first, the same master before a resize. Then a
    swept cell of any function that is at least as wide and within
    any_radius takes a new cell that is still unpaired, with the new cell's
    master, in its place: one resized instance where the edit would add one
    and remove one.
    A master that the flow pads by a site (PADDED) is never given to a swept
    cell of another master, because a cell reused in place is not legalised
    and may abut its neighbour where the padding keeps npc.2 clean.
    Returns {new cell: (swept cell, master)}.
    """
    start = patch.start
    library = patch.library

    def family(master):
        return master.rsplit("_", 1)[0]

    def pins(master):
        return (frozenset(library.inputs.get(master, ())), frozenset(library.outputs.get(master, ())))

    swept = defaultdict(list)
    for name in dead:
        master = start.cells[name][0]
        if library.is_sequential(master) or master.startswith("sky130_fd_sc_hd__diode") or name not in start.places:
            continue
        swept[family(master)].append(name)
    pairs = []
    for name, entry in patch.new_cells.items():
        master = entry["master"]
        for other in swept.get(family(master), ()):
            other_master = start.cells[other][0]
            if other_master != master:
                if master in PADDED:
                    continue
                if pins(other_master) != pins(master):
                    continue
                if library.widths.get(master, 1e9) > library.widths.get(other_master, 0.0):
                    continue
            gap = distance(places[name], start.places[other])
            if gap <= radius:
                pairs.append((gap, other_master != master, name, other))
    pairs.sort()
    taken = set()
    reused = {}
    for gap, resized, name, other in pairs:
        if name in reused or other in taken:
            continue
        reused[name] = (other, patch.new_cells[name]["master"])
        taken.add(other)
    pairs = []
    for name, entry in patch.new_cells.items():
        if name in reused or entry["master"] in PADDED:
            continue
        width = library.widths.get(entry["master"], 1e9)
        for cells in swept.values():
            for other in cells:
                if other in taken or width > library.widths.get(start.cells[other][0], 0.0):
                    continue
                gap = distance(places[name], start.places[other])
                if gap <= any_radius:
                    pairs.append((gap, name, other))
    pairs.sort()
    for gap, name, other in pairs:
        if name in reused or other in taken:
            continue
        reused[name] = (other, patch.new_cells[name]["master"])
        taken.add(other)
    return reused


def compare(gold, gate, library, width, label, salt):
    """Endpoints of gate whose values differ from gold's on patterns of their own."""
    held = {"scan_en"}
    values_gold = simulate(gold, library, width, held, salt)
    values_gate = simulate(gate, library, width, held, salt)
    # scan_out is tied low in synthesis and driven by the chains in layout
    ends_gold = {end: net for end, net in endpoints(gold, library).items() if not end[1].startswith("scan_out")}
    ends_gate = {end: net for end, net in endpoints(gate, library).items() if not end[1].startswith("scan_out")}
    unmatched = sorted(set(ends_gold) ^ set(ends_gate))
    differ = sorted(end for end in set(ends_gold) & set(ends_gate)
                    if values_gold[ends_gold[end]] != values_gate[ends_gate[end]])
    say("%s: %d endpoints compared on %d patterns, %d differ, %d in one netlist only"
        % (label, len(set(ends_gold) & set(ends_gate)), width, len(differ), len(unmatched)))
    for name, pin in differ[:5]:
        say("%s: %s %s differs" % (label, name, pin))
    for name, pin in unmatched[:5]:
        say("%s: %s %s is in %s only" % (label, name, pin, "the patched netlist" if (name, pin) in ends_gold else label))
    return differ, unmatched


def write_cut(netlist, library, module, path, inputs, outputs):
    """The netlist as one module cut at every sequential cell: their outputs and the ports are
    inputs, their inputs and the ports are outputs, named alike in every netlist."""
    def escaped(name):
        return "\\" + name + " "
    port_nets = getattr(netlist, "port_nets", {})
    drive = {}
    sample = {}
    for port in netlist.inputs:
        drive[port] = port_nets.get(port, port)
    for port in netlist.outputs:
        sample[port] = port_nets.get(port, port)
    body = []
    wires = set(drive.values()) | set(sample.values())
    for name, (master, pins) in sorted(netlist.cells.items()):
        cell_outputs = library.outputs.get(master, set())
        if library.is_sequential(master):
            for pin, net in pins.items():
                if pin in cell_outputs:
                    drive["seq.%s.%s" % (name, pin)] = net
                elif pin != "SCD" and not ("SCD" in pins and pin == "SCE"):
                    sample["in.%s.%s" % (name, pin)] = net
                wires.add(net)
            continue
        if not cell_outputs:
            continue
        wires.update(pins.values())
        connections = ", ".join(".%s(%s)" % (pin, escaped("n." + net)) for pin, net in sorted(pins.items()))
        body.append("  %s %s (%s);" % (master, escaped("c.%s" % name), connections))
    with open(path, "w") as handle:
        ports = ["input " + escaped(port) for port in sorted(inputs)] + ["output " + escaped(port) for port in sorted(outputs)]
        handle.write("module %s (\n  %s\n);\n" % (module, ",\n  ".join(ports)))
        for net in sorted(wires):
            handle.write("  wire %s;\n" % escaped("n." + net))
        for port in sorted(inputs):
            if port in drive:
                handle.write("  assign %s = %s;\n" % (escaped("n." + drive[port]), escaped(port)))
        for port in sorted(outputs):
            handle.write("  assign %s = %s;\n" % (escaped(port), escaped("n." + sample[port])))
        handle.write("\n".join(body) + "\nendmodule\n")
    return set(drive), set(sample)


def prove(gold, gate, library, liberty, work, label):
    """Prove gate equal to gold at every common endpoint with ABC's cec. Returns the outputs
    that ABC names as different, or None when the run itself failed."""
    os.makedirs(work, exist_ok=True)
    def ports(netlist):
        inputs, outputs = set(), set()
        for port in netlist.inputs:
            inputs.add(port)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                outputs.add(port)
        for name, (master, pins) in netlist.cells.items():
            if library.is_sequential(master):
                for pin in pins:
                    if pin in library.outputs.get(master, ()):
                        inputs.add("seq.%s.%s" % (name, pin))
                    elif pin != "SCD" and not ("SCD" in pins and pin == "SCE"):
                        outputs.add("in.%s.%s" % (name, pin))
        return inputs, outputs
    gold_in, gold_out = ports(gold)
    gate_in, gate_out = ports(gate)
    inputs = gold_in | gate_in
    outputs = gold_out & gate_out
    unmatched = sorted(gold_out ^ gate_out)
    write_cut(gold, library, "gold", os.path.join(work, "gold.v"), inputs, outputs)
    write_cut(gate, library, "gate", os.path.join(work, "gate.v"), inputs, outputs)
    with open(os.path.join(work, "blif.ys"), "w") as handle:
        for module in ("gold", "gate"):
            handle.write("design -reset\nread_liberty -ignore_miss_func %s\nread_verilog %s\n" % (liberty, os.path.join(work, module + ".v")))
            handle.write("hierarchy -top %s\nflatten\nopt_clean\nsetundef -zero\n" % module)
            handle.write("write_blif %s\n" % os.path.join(work, module + ".blif"))
    log = os.path.join(work, "prove.log")
    say("%s: writing both netlists for ABC, %d inputs and %d endpoints" % (label, len(inputs), len(outputs)))
    with open(log, "w") as handle:
        if subprocess.call(["yosys", "-q", "-s", os.path.join(work, "blif.ys")], stdout=handle, stderr=subprocess.STDOUT) != 0:
            say("%s: FAIL yosys could not write the netlists, see %s" % (label, log))
            return None
        say("%s: ABC cec" % label)
        handle.flush()
        command = "cec -n %s %s" % (os.path.join(work, "gold.blif"), os.path.join(work, "gate.blif"))
        if subprocess.call(["yosys-abc", "-c", command], stdout=handle, stderr=subprocess.STDOUT) != 0:
            say("%s: FAIL ABC stopped, see %s" % (label, log))
            return None
    text = open(log).read()
    if "Networks are equivalent" in text:
        say("%s: ABC proves every one of the %d endpoints equal" % (label, len(outputs)))
        return [(name[3:].rsplit(".", 1)[0], name.rsplit(".", 1)[1]) for name in unmatched]
    # ABC names the failing output by its place among the outputs in name order.
    match = re.search(r"Verification failed for at least \d+ outputs:\s+po(\d+)", text)
    if not match:
        say("%s: FAIL ABC neither proves nor refutes, see %s" % (label, log))
        return None
    name = sorted(outputs)[int(match.group(1))]
    say("%s: ABC finds %s different, see %s" % (label, name, log))
    if name.startswith("in."):
        return [tuple(name[3:].rsplit(".", 1))]
    return [("port", name)]


def main():
    parser = argparse.ArgumentParser(description="Find the registers that the patch changed and copy their cones into the start database.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--edits", help="edits for flow/fallback_eco.tcl")
    parser.add_argument("--work", required=True, help="folder for reports and the equivalence runs")
    parser.add_argument("--width", type=int, default=16384, help="random patterns a net")
    parser.add_argument("--check", help="netlist to prove against the patched netlist, in place of an edit")
    parser.add_argument("--reuse-radius", type=float, default=100.0,
                        help="largest distance in um from a new cell's place to a swept cell of its function that takes its pins (0: none)")
    parser.add_argument("--reuse-any-radius", type=float, default=200.0,
                        help="the same for a swept cell of any function that is at least as wide, after those (0: none)")
    args = parser.parse_args()

    library = Library(args.liberty, args.lef)
    base = read_verilog(args.base, "base")
    patched = read_verilog(args.patched, "patched")
    for netlist in (base, patched):
        netlist.index(library)
    renames = match_unnamed(base, patched, library)
    patched.index(library)
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "renamed.txt"), "w") as handle:
        for new, old in sorted(renames.items()):
            handle.write("%s %s\n" % (new, old))

    # Every net gets random values, with sequential outputs and ports as
    # leaves of the same value in each netlist. scan_en is held low.
    held = {"scan_en"}
    values_base = simulate(base, library, args.width, held)
    values_patched = simulate(patched, library, args.width, held)

    # registers and endpoints
    registers_base = {name for name, (master, _) in base.cells.items() if library.is_sequential(master)}
    registers_patched = {name for name, (master, _) in patched.cells.items() if library.is_sequential(master)}
    new_registers = registers_patched - registers_base
    removed = registers_base - registers_patched
    ends_base = endpoints(base, library)
    ends_patched = endpoints(patched, library)
    changed = {end for end, net in ends_patched.items()
               if end not in ends_base or values_base[ends_base[end]] != values_patched[net]}
    changed_registers = sorted({name for name, _ in changed if name != "port"})
    say("%d registers in the base, %d in the patched netlist: %d new, %d gone"
        % (len(registers_base), len(registers_patched), len(new_registers), len(removed)))
    say("%d of %d endpoints changed, on %d registers or macros" % (len(changed), len(ends_patched), len(changed_registers)))
    with open(os.path.join(args.work, "changed.txt"), "w") as handle:
        for name, pin in sorted(changed):
            handle.write("%s %s%s\n" % (name, pin, " new" if name in new_registers else ""))
        for name in sorted(removed):
            handle.write("%s gone\n" % name)
    for name in sorted(new_registers):
        say("new register %s" % name)
    for name in sorted(removed):
        say("register gone %s" % name)

    # The check compares a netlist of the ECO's database with the patched
    # netlist on patterns that the edits were not built from.
    if args.check:
        gate = read_verilog(args.check, "ECO") if args.check.endswith(".v") else read_dump(args.check, "ECO")
        rename_ports_to_nets(gate)
        gate.index(library)
        differ, unmatched = compare(patched, gate, library, args.width, "check", "final:")
        refuted = None if differ or unmatched else prove(patched, gate, library, args.liberty, os.path.join(args.work, "proof"), "check")
        if refuted is None or refuted:
            say("FAIL %s is not proved equal to %s" % (args.check, args.patched))
            return 1
        say("PASS %s is proved equal to %s at every endpoint" % (args.check, args.patched))
        return 0

    start = read_dump(args.start, "start")
    rename_ports_to_nets(start)
    start.index(library)
    values_start = simulate(start, library, args.width, held)
    missing = [name for name in registers_base if name not in start.cells]
    if missing:
        raise SystemExit("cones: FAIL %d base registers are not in the start database, such as %s" % (len(missing), missing[0]))

    # Copy the cones of the changed endpoints and prove the edited netlist.
    # An endpoint that the patterns missed shows as a difference, on patterns
    # of its own or in ABC's proof, and joins the changed ones with the
    # endpoints of its name in the other lanes and bits.
    shape_base = shapes(base, library)
    shape_patched = shapes(patched, library)
    exact = set()
    for attempt in range(1, 13):
        patch = build_patch(start, patched, library, values_start, values_patched, changed, new_registers,
                            base, shape_base, shape_patched, exact)
        places = place_new_cells(patch)
        insert_scan(patch, places)
        edited, dead = apply_edits(patch, places, removed)
        say("attempt %d: %d cells added for %d changed endpoints, %d start cells swept, %d pins rewired"
            % (attempt, len(patch.new_cells) + len(patch.new_registers), len(changed), len(dead), len(patch.rewired)))
        differ, unmatched = compare(patched, edited, library, args.width, "attempt %d" % attempt, "check:")
        if unmatched:
            raise SystemExit("cones: FAIL %d endpoints are in one netlist only" % len(unmatched))
        if not differ:
            differ = prove(patched, edited, library, args.liberty, os.path.join(args.work, "proof"), "attempt %d" % attempt)
            if differ is None:
                raise SystemExit("cones: FAIL the proof did not run")
            if not differ:
                break
        families = {family(end) for end in differ}
        found = {end for end in ends_patched if family(end) in families}
        if found - changed:
            say("attempt %d: %d more endpoints named like %s" % (attempt, len(found - changed), ", ".join(sorted(families)[:3])))
            changed |= found
        elif families - exact:
            say("attempt %d: %s copied without reuse by value" % (attempt, ", ".join(sorted(families - exact)[:3])))
            exact |= families
        else:
            raise SystemExit("cones: FAIL %d changed endpoints differ after their cones were copied, such as %s %s"
                             % (len(differ), differ[0][0], differ[0][1]))
    else:
        raise SystemExit("cones: FAIL endpoints still differ after twelve attempts")

    # Swept cells near a new cell of their function take its pins in place.
    # The edited netlist differs from the proved one only in those cells'
    # names; the database after the edits is proved again (--check).
    reused = reuse_swept(patch, places, dead, int(args.reuse_radius * 1000), int(args.reuse_any_radius * 1000))
    resized = sum(1 for name, (other, master) in reused.items() if start.cells[other][0] != master)
    say("%d swept cells take the pins of a new cell within %.0f um (%.0f um for another function), %d of them resized; "
        "%d cells added and %d swept remain"
        % (len(reused), args.reuse_radius, args.reuse_any_radius, resized, len(patch.new_cells) + len(patch.new_registers) - len(reused),
           len(dead) - len(reused)))
    taken = {other for other, _ in reused.values()}

    # cone sizes
    report = os.path.join(args.work, "cones.rpt")
    with open(report, "w") as handle:
        handle.write("changed endpoints %d\nnew registers %d\nnew cells %d\nswept cells %d\nrewired pins %d\n"
                     "reused swept cells %d\nreused and resized %d\n"
                     % (len(changed), len(patch.new_registers), len(patch.new_cells), len(dead), len(patch.rewired),
                        len(reused), resized))
        masters = defaultdict(int)
        for entry in patch.new_cells.values():
            masters[entry["master"]] += 1
        for master, count in sorted(masters.items()):
            handle.write("new %-32s %5d\n" % (master, count))
        for name in sorted(dead):
            handle.write("swept %s %s\n" % (name, start.cells[name][0]))
        for name, (other, master) in sorted(reused.items()):
            handle.write("reuse %s %s as %s %s, %.1f um from its place\n"
                         % (other, start.cells[other][0], name, master,
                            distance(places[name], start.places[other]) / 1000.0))
    say("report in %s" % report)

    # edits in the database's names
    def db(name):
        if name in reused:
            name = reused[name][0]
        return start.db_names.get(name, db_form(name))
    with open(args.edits, "w") as handle:
        for net in sorted(patch.new_nets):
            handle.write("net %s\n" % db(net))
        for name, entry in sorted(list(patch.new_cells.items()) + list(patch.new_registers.items())):
            if name in reused:
                handle.write("reuse %s %s\n" % (db(name), reused[name][1]))
                continue
            x, y = places[name]
            handle.write("cell %s %s %d %d\n" % (db(name), entry["master"], x, y))
        for name in sorted(dead - taken):
            handle.write("remove %s\n" % db(name))
        for name, entry in sorted(list(patch.new_cells.items()) + list(patch.new_registers.items())):
            for pin, net in sorted(entry["pins"].items()):
                handle.write("connect %s %s %s\n" % (db(name), pin, db(net)))
        for name, pin, net in patch.rewired:
            if name not in dead:
                handle.write("connect %s %s %s\n" % (db(name), pin, db(net)))
    say("wrote %s" % args.edits)

    # the new flops and the flop ahead of each on its chain, for scripts/check_scan.py --joined
    joined = os.path.join(os.path.dirname(os.path.abspath(args.edits)), "joined.txt")
    with open(joined, "w") as handle:
        handle.write("# Generated by eco/cones.py: each new flop and the flop ahead of it on its scan chain\n")
        for name, entry in sorted(patch.new_registers.items()):
            if "chain" not in entry:
                raise SystemExit("cones: FAIL the new flop %s joined no scan chain" % name)
            handle.write("%s %s\n" % (db(name), db(entry["chain"][0])))
    say("wrote %s" % joined)
    return 0


if __name__ == "__main__":
    sys.exit(main())
