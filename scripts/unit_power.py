#!/usr/bin/env python3
"""Power per unit and register-bank enable activity"""

import argparse
import collections
import json
import os
import re
import sys
import time
import tomllib

CLASSES = ("clock", "sequential", "combinational", "macro")
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CANDIDATE_FLOPS = 8
CANDIDATE_LOAD = 0.25
TOLERANCE = 0.01
STARTED = time.monotonic()


class InputError(Exception):
    pass


def progress(message):
    print(f"unit_power: {time.monotonic() - STARTED:6.1f} s  {message}", file=sys.stderr, flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    with open(path, errors="strict") as handle:
        return handle.read()


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    /\*.*?\*/
  | (?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;
  | \w+\s*\([^)]*\)\s*;
""", re.S | re.X)

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    """Return (inputs, evaluate) for a Liberty function; evaluate takes {pin: 0 or 1}."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0
    inputs = []

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            return f"(1^{primary()})"
        if kind == "op" and value == "(":
            inner = either()
            if take() != ("op", ")"):
                raise InputError(f"unbalanced Liberty function '{text}'")
            result = inner
        elif kind == "name":
            if value not in inputs:
                inputs.append(value)
            result = f"v[{value!r}]"
        elif kind == "const":
            result = value
        else:
            raise InputError(f"cannot read Liberty function '{text}'")
        while peek() == ("op", "'"):
            take()
            result = f"(1^{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek()[0] in ("name", "const") or peek() in (("op", "&"), ("op", "*"), ("op", "!"), ("op", "(")):
            if peek() in (("op", "&"), ("op", "*")):
                take()
            terms.append(primary())
        return "(" + "&".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == ("op", "^"):
            take()
            terms.append(conjunction())
        return "(" + "^".join(terms) + ")" if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(exclusive())
        return "(" + "|".join(terms) + ")" if len(terms) > 1 else terms[0]

    code = either()
    if position != len(tokens):
        raise InputError(f"cannot read Liberty function '{text}'")
    return inputs, eval(f"lambda v: {code}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "logic"
        self.clocked_on = None
        self.gate_clock = self.gate_output = self.gate_enable = None
        self.output_state = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("input", "inout")]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty")
        stack = []
        cell = pin = None
        skip = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("group")
                name = match.group("name").strip().strip('"')
                stack.append(group)
                if skip:
                    skip += 1
                elif group == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name)
                elif cell and len(stack) == 3:
                    if group in ("pin", "bus"):
                        pin = name
                    elif group == "test_cell":
                        skip = 1
                    elif group in ("ff", "latch"):
                        cell.kind = "flop" if group == "ff" else "latch"
                        states = [part.strip().strip('"') for part in name.split(",")]
                        cell.output_state = {state: index for index, state in enumerate(states)}
                    elif group == "memory":
                        cell.kind = "macro"
                continue
            if match.group("close"):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
                if skip:
                    skip -= 1
                if len(stack) == 2:
                    pin = None
                if len(stack) == 1:
                    cell = None
                continue
            key = match.group("key")
            if not key or skip or not cell:
                continue
            value = match.group("value").strip().strip('"')
            if len(stack) == 3 and pin is not None:
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif key == "clock_gate_enable_pin" and value == "true":
                    cell.gate_enable = pin
                elif key == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
            elif len(stack) == 3 and key == "clocked_on" and cell.kind == "flop":
                cell.clocked_on = value
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.kind = "gate"
        if stack:
            raise InputError(f"{path}: unbalanced braces")

    # sort the cells by what they do
    for cell in cells.values():
        compiled = {}
        for pin, function in cell.functions.items():
            compiled[pin] = compile_function(function)
        cell.functions = compiled
        if cell.kind == "flop" and cell.clocked_on:
            cell.clock_pins.add(compile_function(cell.clocked_on)[0][0])
        if cell.kind != "logic":
            continue
        outputs = cell.outputs()
        if not outputs:
            cell.kind = "physical"
        elif len(outputs) == 1 and len(cell.inputs()) == 1 and outputs[0] in cell.functions:
            inputs, evaluate = cell.functions[outputs[0]]
            pin = cell.inputs()[0]
            if inputs == [pin]:
                values = (evaluate({pin: 0}), evaluate({pin: 1}))
                cell.kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(values, "logic")
    return cells


# netlist

CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*(?:\[\d+\])?|[^(){}\s]*)\s*\)\s*(,|$)")
NET_TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_?]+))\s*(\[\d+\])?\s*$")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def net_names(text, where):
    """Return the bits of one connection, most significant first; None stands for a constant."""
    text = text.strip()
    if not text:
        return []
    parts = text[1:-1].split(",") if text.startswith("{") else [text]
    bits = []
    for part in parts:
        match = NET_TOKEN.match(part)
        if not match:
            raise InputError(f"{where}: cannot read connection '{part.strip()}'")
        escaped, plain, constant, index = match.groups()
        if constant:
            width = re.match(r"(\d*)'", constant).group(1)
            bits.extend([None] * int(width or 1))
        else:
            bits.append((escaped or plain) + (index or ""))
    return bits


class Netlist:
    def __init__(self):
        self.names = []
        self.cells = []
        self.pins = []
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.inputs = []
        self.outputs = []
        self.sinks = {}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return index


def read_netlist(path, library):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)
    netlist = Netlist()
    modules = 0
    aliases = []
    directions = {}
    statements = text.split(";")
    for number, statement in enumerate(statements):
        body = statement.strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        first = body.split(None, 1)[0]
        where = f"{path}: statement {number + 1} ('{' '.join(body[:80].split())}')"
        if first == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path} holds more than one module; the netlist must be flat")
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if high is None:
                    directions[name] = kind
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        directions[f"{name}[{bit}]"] = kind
            continue
        if first == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", body, re.S)
            if not match:
                raise InputError(f"{where}: cannot read the assignment")
            left, right = net_names(match.group(1), where), net_names(match.group(2), where)
            if len(left) != 1 or len(right) != 1:
                raise InputError(f"{where}: only single-bit assignments are read")
            aliases.append((left[0], right[0]))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            raise InputError(f"{where}: cannot read the statement")
        cell_name, instance, connections = match.groups()
        cell = library.get(cell_name)
        if cell is None and connections.strip():
            raise InputError(f"{where}: cell {cell_name} is in no Liberty file that the run read")
        if cell is None:
            # fill and tap cells have no Liberty view and no signal pins
            cell = library[cell_name] = Cell(cell_name)
            cell.kind = "physical"
        pins = {}
        position = 0
        while position < len(connections) and connections[position:].strip():
            connection = CONNECTION.match(connections, position)
            if not connection:
                raise InputError(f"{where}: cannot read '{' '.join(connections[position:position + 60].split())}'")
            pin, value = connection.group(1), connection.group(2)
            bits = net_names(value, where)
            if pin not in cell.directions:
                raise InputError(f"{where}: {cell_name} has no pin {pin}")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = connection.end()
        netlist.names.append(instance.lstrip("\\"))
        netlist.cells.append(cell)
        netlist.pins.append(pins)
    if modules != 1:
        raise InputError(f"{path} holds no module")

    # join assigned nets, then number the nets
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)
    for name, direction in directions.items():
        index = netlist.net(root(name))
        if direction == "input":
            netlist.driver[index] = ("port", name)
            netlist.inputs.append(name)
        else:
            netlist.loads[index].append(("port", name))
            netlist.outputs.append(name)
    for instance, (cell, pins) in enumerate(zip(netlist.cells, netlist.pins)):
        numbered = {}
        for pin, name in pins.items():
            if name is None:
                continue
            net = netlist.net(root(name))
            numbered[pin] = net
            direction = cell.directions[pin.split("[")[0]]
            if direction in ("output", "inout"):
                if netlist.driver[net] is not None and direction == "output":
                    raise InputError(f"{path}: net {netlist.net_names[net]} has two drivers")
                netlist.driver[net] = (instance, pin)
            if direction in ("input", "inout"):
                netlist.loads[net].append((instance, pin))
        netlist.pins[instance] = numbered
    return netlist


# sign-off run

def read_report(folder):
    path = f"{folder}/report.json"
    try:
        report = json.loads(read_text(path, "report"))
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + list(FIGURES.values())
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    values = {name: (figures[name]["value"] if isinstance(figures[name], dict) else figures[name]) for name in wanted}
    workload = "?"
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = item.get("text", "?")
    return values, workload


def read_run_scripts(folder):
    text = read_text(f"{folder}/power/power.tcl", "power script")
    libraries = re.search(r'^set ::so::libs \[list ((?:"[^"]*"\s*)+)\]\s*$', text, re.M)
    annotate = re.search(r'^set ::so::annotate "([^"]*)"\s*$', text, re.M)
    if not libraries or not annotate:
        raise InputError(f"{folder}/power/power.tcl names no Liberty list or no activity file")
    # the power session runs in power/, so relative paths start there
    paths = [os.path.join(folder, "power", path) for path in re.findall(r'"([^"]*)"', libraries.group(1))]
    return paths, annotate.group(1)


def read_groups(folder):
    path = f"{folder}/power/clocks.log"
    clocks, groups, other = {}, {}, 0
    finished = False
    for number, line in enumerate(read_text(path, "clock log").splitlines(), 1):
        words = line.split()
        if words[:1] == ["GROUP"] and len(words) == 3:
            groups[words[2]] = words[1]
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            clocks[words[1]] = float(words[2])
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif words[:1] in (["GROUP"], ["CLOCK"]):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        else:
            other += 1
    if not finished or not clocks:
        raise InputError(f"{path} is incomplete: no clock sources or no end line")
    return clocks, groups, other


def read_instances(folder):
    path = f"{folder}/power/instances.tsv"
    lines = read_text(path, "instance power table").splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise InputError(f"{path} has no header line '{' '.join(TABLE_HEADER)}'")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^)\\]|\\.)*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    activity = {}
    lines = read_text(path, "activity file").splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
    return activity


# clock network

def trace_clocks(netlist, sources):
    """Return {net: set of clocks} for every net that a clock reaches through logic and clock gates."""
    reached = collections.defaultdict(set)
    pending = []
    for clock in sources:
        net = netlist.net_index.get(clock)
        if net is None or netlist.driver[net] != ("port", clock):
            raise InputError(f"clock source {clock} is no input port of the netlist")
        reached[net].add(clock)
        pending.append(net)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads[net]:
            if instance == "port":
                continue
            cell = netlist.cells[instance]
            if cell.kind == "gate":
                outputs = [cell.gate_output] if pin == cell.gate_clock else []
            elif cell.kind in ("logic", "buffer", "inverter"):
                outputs = cell.outputs()
            else:
                outputs = []
            for output in outputs:
                target = netlist.pins[instance].get(output)
                if target is not None and not reached[net] <= reached[target]:
                    reached[target] |= reached[net]
                    pending.append(target)
    return reached


def trace_back(netlist, net, through):
    """Follow a net back through cells of the given kinds; return (net, inversions, cells passed)."""
    inversions = 0
    passed = []
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver[net]
        if driver is None or driver[0] == "port":
            break
        instance = driver[0]
        cell = netlist.cells[instance]
        if cell.kind not in through:
            break
        if cell.kind == "gate":
            source = netlist.pins[instance].get(cell.gate_clock)
        else:
            source = netlist.pins[instance].get(cell.inputs()[0])
        if source is None:
            break
        inversions += cell.kind == "inverter"
        passed.append(instance)
        net = source
    return net, inversions, passed


# units

def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if "$_" in name:
        return "top"
    return None


def attribute(netlist, classes, clock_of):
    """Return the unit of every instance, by name, by the registers that it feeds, or by its drivers."""
    count = len(netlist.names)
    units = [None] * count
    for instance in range(count):
        if classes[instance] == "clock":
            units[instance] = "clock network " + clock_of[instance]
        else:
            units[instance] = unit_of(netlist.names[instance])

    # endpoints: registers, macros and clock cells that carry a unit
    endpoint_bits = {}
    unit_masks = collections.defaultdict(int)
    for instance in range(count):
        if classes[instance] != "combinational" and units[instance] and classes[instance] != "clock":
            bit = 1 << len(endpoint_bits)
            endpoint_bits[instance] = bit
            unit_masks[units[instance]] |= bit
    for instance in range(count):
        name_unit = unit_of(netlist.names[instance])
        if classes[instance] == "clock" and name_unit:
            bit = 1 << len(endpoint_bits)
            endpoint_bits[instance] = bit
            unit_masks[name_unit] |= bit

    # combinational fan-out graph, visited from the registers back
    walked = [instance for instance in range(count) if classes[instance] == "combinational"]
    walked_set = set(walked)
    successors = {}
    for instance in walked:
        following = set()
        for pin in netlist.cells[instance].outputs():
            net = netlist.pins[instance].get(pin)
            if net is None:
                continue
            for load, _ in netlist.loads[net]:
                if load != "port":
                    following.add(load)
        successors[instance] = following
    waiting = {instance: sum(1 for load in successors[instance] if load in walked_set) for instance in walked}
    predecessors = collections.defaultdict(list)
    for instance in walked:
        for load in successors[instance]:
            if load in walked_set:
                predecessors[load].append(instance)
    ready = [instance for instance in walked if waiting[instance] == 0]
    reach = {}
    while ready:
        instance = ready.pop()
        bits = 0
        for load in successors[instance]:
            bits |= reach.get(load, 0) if load in walked_set else endpoint_bits.get(load, 0)
        reach[instance] = bits
        for driver in predecessors[instance]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    looped = [instance for instance in walked if instance not in reach]
    for _ in range(len(looped) + 1):
        changed = False
        for instance in looped:
            bits = reach.get(instance, 0)
            for load in successors[instance]:
                bits |= reach.get(load, 0) if load in walked_set else endpoint_bits.get(load, 0)
            if bits != reach.get(instance, 0):
                reach[instance] = bits
                changed = True
        if not changed:
            break

    # forward first: the unit with most registers reached
    def forward(instance):
        if classes[instance] == "combinational":
            bits = reach.get(instance, 0)
        else:
            bits = 0
            for pin in netlist.cells[instance].outputs():
                net = netlist.pins[instance].get(pin)
                for load, _ in netlist.loads[net] if net is not None else []:
                    if load != "port":
                        bits |= reach.get(load, 0) if load in walked_set else endpoint_bits.get(load, 0)
        if not bits:
            return None
        counts = sorted(((mask & bits).bit_count(), unit) for unit, mask in unit_masks.items())
        if counts[-1][0] and (len(counts) == 1 or counts[-1][0] > counts[-2][0]):
            return counts[-1][1]
        return None

    how = {}
    unnamed = [instance for instance in range(count) if units[instance] is None]
    for instance in unnamed:
        unit = forward(instance)
        if unit:
            units[instance] = unit
            how[instance] = "fan-out"

    # then the drivers of the inputs, repeated while that settles more cells
    left = [instance for instance in unnamed if units[instance] is None]
    while left:
        settled = []
        for instance in left:
            votes = collections.Counter()
            for pin in netlist.cells[instance].inputs():
                net = netlist.pins[instance].get(pin)
                driver = netlist.driver[net] if net is not None else None
                if driver and driver[0] != "port" and units[driver[0]]:
                    votes[units[driver[0]]] += 1
            ranked = votes.most_common(2)
            if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
                settled.append((instance, ranked[0][0]))
        if not settled:
            break
        for instance, unit in settled:
            units[instance] = unit
            how[instance] = "fan-in"
        left = [instance for instance in left if units[instance] is None]
    return units, how


# register banks

def bank_of(name):
    if "$_" not in name and "." not in name:
        return None
    register = name.split("$_", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", register)


def sinks(netlist, net):
    """Count the loads of a net, looking through buffers and inverters to what they drive."""
    cache = netlist.sinks
    if net not in cache:
        cache[net] = 0
        total = 0
        for instance, _ in netlist.loads[net]:
            cell = netlist.cells[instance] if instance != "port" else None
            target = netlist.pins[instance].get(cell.outputs()[0]) if cell and cell.kind in ("buffer", "inverter") else None
            total += sinks(netlist, target) if target is not None else 1
        cache[net] = total
    return cache[net]


def cone(netlist, net, private, limit=8):
    """Return the logic that drives a net as a tree, its cells and its leaf nets.

    Only the driving cell is opened, or with private set every cell whose output has no other load.
    """
    cells, leaves = [], collections.Counter()

    def node(net, top):
        root, inversions, passed = trace_back(netlist, net, ("buffer", "inverter"))
        driver = netlist.driver[root]
        instance = driver[0] if driver and driver[0] != "port" else None
        cell = netlist.cells[instance] if instance is not None else None
        opened = (cell is not None and cell.kind == "logic" and len(cell.outputs()) == 1
                  and cell.outputs()[0] in cell.functions and len(cells) < limit
                  and (top or (private and sinks(netlist, root) == 1)))
        if not opened:
            leaves[root] += 1
            return ("leaf", root, inversions & 1)
        cells.append(instance)
        inputs, evaluate = cell.functions[cell.outputs()[0]]
        children = {}
        for pin in inputs:
            source = netlist.pins[instance].get(pin)
            if source is None:
                return None
            children[pin] = node(source, False)
            if children[pin] is None:
                return None
        return ("cell", evaluate, children, inversions & 1, instance, passed)

    return node(net, True), cells, leaves


def value_of(tree, level):
    if tree[0] == "leaf":
        return level[tree[1]] ^ tree[2]
    _, evaluate, children, flips = tree[:4]
    return evaluate({pin: value_of(child, level) for pin, child in children.items()}) ^ flips


def on_path(tree, net):
    """Return the cells of a tree, and the buffers after them, that lie between a leaf net and the root."""
    if tree[0] == "leaf":
        return None if tree[1] != net else []
    found = None
    for child in tree[2].values():
        below = on_path(child, net)
        if below is not None:
            found = (found or []) + below
    return None if found is None else [tree[4]] + tree[5] + found


def hold_structure(netlist, flop):
    """Return (kind, label, cells, select net, loading level) for one flop's D input."""
    pins = netlist.pins[flop]
    data_net, output_net = pins.get("D"), pins.get("Q")
    if data_net is None or output_net is None:
        return "none", "no D or Q", [], None, None
    label = ""
    for private in (False, True):
        tree, cells, leaves = cone(netlist, data_net, private)
        if tree is None or tree[0] == "leaf":
            return "none", "", [], None, None
        label = "+".join(netlist.cells[instance].name.replace("sky130_fd_sc_hd__", "")
                         for instance in cells if netlist.cells[instance].kind == "logic")
        variables = sorted(leaves)
        if output_net not in variables or len(variables) > 10:
            continue

        # a select level at which D is Q, while at the other D does not depend on Q
        table = []
        for code in range(1 << len(variables)):
            table.append(value_of(tree, {variable: (code >> index) & 1 for index, variable in enumerate(variables)}))
        held = variables.index(output_net)
        for select_index, select in enumerate(variables):
            if select == output_net:
                continue
            for hold_level in (0, 1):
                holds = loads = True
                for code, value in enumerate(table):
                    if (code >> select_index) & 1 == hold_level:
                        holds = holds and value == (code >> held) & 1
                    else:
                        loads = loads and value == table[code ^ (1 << held)]
                if holds and loads:
                    path = on_path(tree, output_net)
                    label = "+".join(netlist.cells[instance].name.replace("sky130_fd_sc_hd__", "")
                                     for instance in path if netlist.cells[instance].kind == "logic")
                    if leaves[select] > 1:
                        label += f" (select on {leaves[select]} pins)"
                    return "mux", label, path, select, 1 - hold_level
    first = netlist.driver[trace_back(netlist, data_net, ("buffer", "inverter"))[0]]
    kind = "merged" if first and first[0] != "port" and feeds_back(netlist, data_net, output_net) else "none"
    return kind, label, [], None, None


def feeds_back(netlist, start, output_net, depth=4):
    """Say whether a flop's own Q reaches its D through at most a few logic cells."""
    frontier = {start}
    seen = set()
    for _ in range(depth):
        following = set()
        for net in frontier:
            if net == output_net:
                return True
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver[net]
            if driver is None or driver[0] == "port":
                continue
            cell = netlist.cells[driver[0]]
            if cell.kind not in ("logic", "buffer", "inverter"):
                continue
            for pin in cell.inputs():
                source = netlist.pins[driver[0]].get(pin)
                if source is not None:
                    following.add(source)
        frontier = following
    return output_net in frontier


def net_activity(netlist, activity, net):
    driver = netlist.driver[net]
    names = []
    if driver is not None:
        names.append(driver[1] if driver[0] == "port" else f"{netlist.names[driver[0]]}.{driver[1]}")
    names += [name if instance == "port" else f"{netlist.names[instance]}.{name}" for instance, name in netlist.loads[net]]
    for name in names:
        if name in activity:
            return activity[name]
    return None


# report

def table(rows, header, aligns):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def classify(netlist, sources):
    """Sort instances as sign-off does: macros, registers, cells that drive a clock, and the rest."""
    reached = trace_clocks(netlist, sources)
    classes = []
    clock_of = {}
    for instance, cell in enumerate(netlist.cells):
        if cell.kind == "macro":
            classes.append("macro")
        elif cell.kind in ("flop", "latch"):
            classes.append("sequential")
        else:
            clocks = set()
            for pin in cell.outputs():
                net = netlist.pins[instance].get(pin)
                if net is not None:
                    clocks |= reached.get(net, set())
            classes.append("clock" if clocks else "combinational")
            if clocks:
                clock_of[instance] = "+".join(sorted(clocks))
    return classes, clock_of


def milliwatts(value, digits=3):
    return f"{round(value * 1e3, digits) + 0.0:.{digits}f}"


def unit_table(run, netlist, classes, units, how):
    """Return the lines of the unit table and the figures that disagree with the run's own."""
    count = len(netlist.names)
    index_of = {name: instance for instance, name in enumerate(netlist.names)}
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    columns = collections.defaultdict(float)
    unattributed = collections.defaultdict(lambda: [0, 0.0])

    # power by unit and class; rows of the run that the netlist lacks stay unattributed
    for name, (_, internal, switching, leakage, total) in run.power.items():
        columns["internal"] += internal
        columns["switching"] += switching
        columns["leakage"] += leakage
        instance = index_of.get(name)
        if instance is None:
            by_unit["unattributed"][run.groups.get(name, "combinational")] += total
            pattern = "not in the netlist"
        else:
            unit = units[instance] or "unattributed"
            by_unit[unit][classes[instance]] += total
            if unit != "unattributed":
                continue
            pattern = re.sub(r"\d+", "N", name)
        unattributed[pattern][0] += 1
        unattributed[pattern][1] += total
    unpowered = [name for name in netlist.names if name not in run.power]

    # the limits' fixed allowance, counted per macro
    macros = collections.Counter()
    for instance in range(count):
        if classes[instance] == "macro":
            name = netlist.cells[instance].name
            macros[name] += 1
            by_unit[units[instance] or "unattributed"]["allowance"] += run.allowance.get(name, 0.0) / 1e3

    # rows: units by power, then the clock networks and what is left
    lines = ["1. Power per unit, mW (ss corner of the run; 'macro' holds the SRAM views' own power and,",
             "   in brackets, the fixed allowance of the limits)", ""]
    members = collections.Counter(units[instance] or "unattributed" for instance in range(count))
    named = [unit for unit in by_unit if not unit.startswith("clock network") and unit != "unattributed"]
    order = sorted(named, key=lambda unit: -sum(by_unit[unit].values()))
    order += sorted(unit for unit in by_unit if unit.startswith("clock network"))
    order += ["unattributed"] if "unattributed" in by_unit else []
    totals = collections.defaultdict(float)
    rows = []
    for unit in order:
        values = by_unit[unit]
        for kind, value in values.items():
            totals[kind] += value
        macro = milliwatts(values["macro"], 2) + (f" [{milliwatts(values['allowance'], 2)}]" if values["allowance"] else "")
        rows.append([unit, members[unit], milliwatts(values["clock"]), milliwatts(values["sequential"]),
                     milliwatts(values["combinational"]), macro, milliwatts(sum(values.values()))])
    rows.append(["total", count, milliwatts(totals["clock"]), milliwatts(totals["sequential"]),
                 milliwatts(totals["combinational"]),
                 f"{milliwatts(totals['macro'], 2)} [{milliwatts(totals['allowance'], 2)}]",
                 milliwatts(sum(totals.values()))])
    figures = run.figures
    rows.append(["sign-off figures", "", f"{figures['clock_power_mw']:.3f}", f"{figures['sequential_power_mw']:.3f}",
                 f"{figures['combinational_power_mw']:.3f}", f"{figures['macro_power_mw']:.2f}",
                 f"{figures['power_mw']:.3f}"])
    lines.append(table(rows, ["unit", "cells", "clock", "sequential", "combinational", "macro", "total"], "lrrrrrr"))

    # totals against the run's own figures
    ours = {kind: totals[kind] * 1e3 for kind in CLASSES}
    ours["macro"] += totals["allowance"] * 1e3
    ours["power"] = sum(totals.values()) * 1e3
    ours.update({kind: columns[kind] * 1e3 for kind in ("internal", "switching", "leakage")})
    theirs = {kind: figures[FIGURES[kind]] for kind in CLASSES}
    theirs.update(power=figures["power_mw"], internal=figures["internal_power_mw"],
                  switching=figures["switching_power_mw"], leakage=figures["leakage_power_mw"])
    lines.append("")
    failed = []
    for kind in ("power",) + CLASSES + ("internal", "switching", "leakage"):
        difference = abs(ours[kind] - theirs[kind])
        relative = difference / abs(theirs[kind]) if theirs[kind] else (0.0 if difference < 1e-6 else 1.0)
        verdict = "ok" if relative <= TOLERANCE else "DISAGREES"
        if verdict != "ok":
            failed.append(kind)
        lines.append(f"check  {kind:13} {ours[kind]:9.3f} mW here, {theirs[kind]:9.3f} mW in sign-off "
                     f"({relative * 100:.3f}%, at most {TOLERANCE * 100:.0f}%)  {verdict}")

    # what could not be attributed
    lines.append("")
    lines.append(f"Unattributed: {sum(number for number, _ in unattributed.values())} instances, "
                 f"{sum(value for _, value in unattributed.values()) * 1e3:.4f} mW")
    for pattern, (number, value) in sorted(unattributed.items(), key=lambda item: -item[1][0]):
        lines.append(f"  {pattern:40} {number:7} cells {value * 1e3:9.4f} mW")
    if unpowered:
        lines.append(f"  {len(unpowered)} netlist instances have no row in the run's power table, "
                     f"for example {unpowered[0]}")
    settled = collections.Counter(how.values())
    lines.append(f"Cells without hierarchy attributed by the registers that they feed: {settled['fan-out']}, "
                 f"by their drivers: {settled['fan-in']}")
    return lines, failed, macros


def bank_records(run, netlist, classes):
    """Return one record per register bank and the flops that carry no register name."""
    rate = {}
    for clock in run.sources:
        entry = run.activity.get(clock)
        rate[clock] = entry[0] / 2 if entry and entry[0] > 0 else None
    banks = {}
    nameless = []
    for instance, kind in enumerate(classes):
        if kind == "sequential":
            bank = bank_of(netlist.names[instance])
            if bank is None:
                nameless.append(netlist.names[instance])
            else:
                banks.setdefault(bank, []).append(instance)

    def power_of(instance):
        return run.power.get(netlist.names[instance], (None, 0.0, 0.0, 0.0, 0.0))[4]

    leaf_share = {}
    records = []
    for bank, flops in banks.items():
        record = dict(bank=bank, flops=len(flops), clocks=collections.Counter(), kinds=collections.Counter(),
                      labels=collections.Counter(), selects=collections.Counter(), loads=[], changes=[],
                      running=[], power=0.0, leaf=0.0)
        for flop in flops:
            name = netlist.names[flop]
            cell = netlist.cells[flop]
            clock_pin = sorted(cell.clock_pins)[0] if cell.clock_pins else None
            clock_net = netlist.pins[flop].get(clock_pin)
            source = None

            # clock: back to a port through buffers, inverters and clock gates
            if clock_net is None:
                record["clocks"]["unconnected"] += 1
            else:
                root, inversions, _ = trace_back(netlist, clock_net, ("buffer", "inverter", "gate"))
                driver = netlist.driver[root]
                source = driver[1] if driver and driver[0] == "port" else None
                if source in run.sources:
                    label = source + (" inverted" if inversions % 2 else "")
                elif source:
                    label = f"port {source}"
                else:
                    label = f"through {netlist.cells[driver[0]].name}" if driver else "undriven"
                record["clocks"][label] += 1
                leaf = netlist.driver[clock_net]
                if leaf and leaf[0] != "port":
                    if leaf[0] not in leaf_share:
                        sinks = sum(1 for load, _ in netlist.loads[clock_net] if load != "port")
                        leaf_share[leaf[0]] = power_of(leaf[0]) / max(sinks, 1)
                    record["leaf"] += leaf_share[leaf[0]]
                pin = run.activity.get(f"{name}.{clock_pin}")
                if source in run.sources and pin and rate[source]:
                    record["running"].append(pin[0] / 2 / rate[source])

            # hold multiplexer and its select
            kind, label, cells, select, loading = hold_structure(netlist, flop)
            record["kinds"][kind] += 1
            if kind == "mux":
                record["labels"][label] += 1
                record["selects"][select] += 1
                entry = net_activity(netlist, run.activity, select)
                if entry is not None:
                    record["loads"].append(entry[1] if loading == 1 else 1 - entry[1])
            output = run.activity.get(f"{name}.Q")
            if output is not None and source in run.sources and rate[source]:
                record["changes"].append(output[0] / rate[source])
            record["power"] += power_of(flop) + sum(power_of(extra) for extra in cells)
        records.append(record)
    records.sort(key=lambda record: -record["power"])
    return records, nameless


def bank_tables(netlist, records, nameless):
    rows = []
    candidates = []
    for record in records:
        flops, kinds, labels = record["flops"], record["kinds"], record["labels"]
        clock = "+".join(name for name, _ in record["clocks"].most_common())
        if kinds["mux"] == flops:
            hold = ", ".join(f"{label} {number}" for label, number in labels.most_common(2))
            hold += f", {len(labels) - 2} more" if len(labels) > 2 else ""
        elif kinds["none"] == flops:
            hold = "none, loads every edge"
        elif kinds["merged"] == flops:
            hold = "merged into logic"
        else:
            names = {"mux": "mux", "merged": "merged into logic", "none": "none"}
            hold = ", ".join(f"{names[kind]} {kinds[kind]}" for kind in names if kinds[kind])
        selects = record["selects"]
        if len(selects) == 1:
            select = netlist.net_names[next(iter(selects))]
        else:
            select = f"{len(selects)} nets" if selects else "-"
        loads = record["loads"]
        load = sum(loads) / len(loads) if loads else None
        complete = kinds["mux"] == flops and len(loads) == flops
        if kinds["none"] == flops:
            load_text = "1"
        else:
            load_text = "?" if load is None else f"{load:.3f}" + ("" if complete else "*")
        change = f"{sum(record['changes']) / len(record['changes']):.3f}" if record["changes"] else "?"
        running = f"{sum(record['running']) / len(record['running']):.2f}" if record["running"] else "?"
        mark = ""
        if len(loads) >= CANDIDATE_FLOPS and load < CANDIDATE_LOAD:
            mark = "gate" if complete else "gate*"
            candidates.append([record["bank"], clock, flops if complete else f"{len(loads)} of {flops}",
                               f"{load:.3f}", milliwatts(record["power"], 4), milliwatts(record["leaf"], 4),
                               change, running, select])
        rows.append([record["bank"], clock, flops, hold, select, load_text, change, running,
                     milliwatts(record["power"], 4), milliwatts(record["leaf"], 4), mark])

    lines = ["2. Register banks, by power (flops and their hold multiplexers, mW)", "",
             "   hold: the cells that feed each flop's own Q back to its D, with the number of flops",
             "   select: their select net, traced back through buffers and inverters",
             "   load: fraction of time that the select is at its loading level; * where some flops' loading",
             "   condition is merged into other logic and only the plain multiplexers are counted",
             "   Q/edge: Q changes per rising edge of the clock at its port, mean over the bank's flops",
             "   clock on: fraction of the port's edges that reach the flops' clock pins (gates already in place)",
             "   leaf: share of the last clock buffers' power that drives the bank, not in its power",
             f"   gate: {CANDIDATE_FLOPS} or more flops with a plain hold multiplexer and load below {CANDIDATE_LOAD},",
             "   gate* where other flops of the bank have a loading condition merged into logic", ""]
    lines.append(table(rows, ["bank", "clock", "flops", "hold", "select", "load", "Q/edge", "clock on",
                              "power", "leaf", "gate"], "llrllrrrrrl"))
    total = sum(record["flops"] for record in records)
    plain = sum(record["kinds"]["mux"] for record in records)
    merged = sum(record["kinds"]["merged"] for record in records)
    lines.append("")
    lines.append(f"{len(records)} banks of {total} flops: {plain} with a plain hold multiplexer, {merged} with a "
                 f"loading condition merged into other logic, {total - plain - merged} that load at every edge")
    if nameless:
        lines.append(f"{len(nameless)} flops carry no register name and form no bank, for example {nameless[0]}")
    lines += ["", "Gating candidates", ""]
    lines.append(table(candidates, ["bank", "clock", "flops", "load", "power", "leaf", "Q/edge", "clock on",
                                    "select"], "llrrrrrrl") if candidates else "none")
    chosen = [record for record in records if record["bank"] in {row[0] for row in candidates}]
    lines.append(f"{len(candidates)} banks, {sum(record['kinds']['mux'] for record in chosen)} flops with a plain "
                 f"hold multiplexer, {sum(record['power'] for record in chosen) * 1e3:.3f} mW in the banks and "
                 f"{sum(record['leaf'] for record in chosen) * 1e3:.3f} mW in their clock leaves")
    return lines


class Run:
    def __init__(self, folder, limits):
        self.folder = folder
        self.figures, self.workload = read_report(folder)
        self.allowance = tomllib.loads(read_text(limits, "limits")).get("power", {}).get("macro_mw", {})
        self.liberty, self.annotated = read_run_scripts(folder)
        self.sources, self.groups, self.tool_lines = read_groups(folder)
        self.power = read_instances(folder)
        self.activity_path = f"{folder}/activity/activity.tcl"
        self.activity = read_activity(self.activity_path)


def report(args):
    progress(f"reading the sign-off run {args.signoff}")
    run = Run(args.signoff.rstrip("/"), args.limits)

    progress(f"reading {len(run.liberty)} Liberty files")
    library = read_liberty(run.liberty)
    for name in run.allowance:
        if name in library:
            library[name].kind = "macro"

    progress(f"reading the netlist {args.netlist}")
    netlist = read_netlist(args.netlist, library)
    progress(f"{len(netlist.names)} instances, {len(netlist.net_names)} nets")

    # classes, held against sign-off's own lists
    classes, clock_of = classify(netlist, run.sources)
    disagreements = []
    for instance, name in enumerate(netlist.names):
        theirs = run.groups.get(name, "combinational")
        if theirs == "sequential" and classes[instance] == "macro":
            theirs = "macro"
        if theirs != classes[instance]:
            disagreements.append(f"{name} (here {classes[instance]}, sign-off {theirs})")

    progress("attributing cells without hierarchy")
    units, how = attribute(netlist, classes, clock_of)
    unit_lines, failed, macros = unit_table(run, netlist, classes, units, how)

    progress("tracing register banks")
    records, nameless = bank_records(run, netlist, classes)

    # header
    out = ["Power per unit and register-bank enable activity", "",
           f"sign-off run  {run.folder} ({run.workload})",
           f"netlist       {args.netlist} ({len(netlist.names)} instances, {len(netlist.net_names)} nets)",
           f"activity      {run.activity_path} ({len(run.activity)} pins and ports)"]
    if os.path.realpath(os.path.join(run.folder, "power", run.annotated)) != os.path.realpath(run.activity_path):
        out.append(f"              note: the run's power session read {run.annotated}")
    out.append(f"liberty       {', '.join(run.liberty)}")
    allowances = ", ".join(f"{name} {run.allowance.get(name, 0.0):g} mW x {number}"
                           for name, number in sorted(macros.items()))
    out.append(f"limits        {args.limits} ({allowances or 'no macros'})")
    out.append("clocks        " + ", ".join(f"{name} {period * 1e9:g} ns" for name, period in run.sources.items()))
    if disagreements:
        out.append(f"classes       {len(disagreements)} instances differ from sign-off's clock log, for example "
                   + ", ".join(disagreements[:3]))
    else:
        out.append("classes       every instance in the class that sign-off's clock log gives it")
    if run.tool_lines:
        out.append(f"              the clock log holds {run.tool_lines} other lines (tool messages), not read")
    out.append("")
    out += unit_lines
    out.append("")
    out += bank_tables(netlist, records, nameless)
    print("\n".join(out))
    progress("done")
    if failed:
        print(f"unit_power: FAIL the totals disagree with the sign-off run: {', '.join(failed)}")
        return 1
    return 0


# The exit status is 1 where the totals disagree with the run's own figures, 2 where an input can't be read.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with power")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the same layout")
    parser.add_argument("--limits", default="signoff/guapore_qec.limits.toml")
    args = parser.parse_args()
    try:
        return report(args)
    except InputError as error:
        print(f"unit_power: ERROR {error}")
        print(f"unit_power: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
