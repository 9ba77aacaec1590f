#!/usr/bin/env python3
"""Check of the block's hand-off views.

Holds the abstract LEF, the pin-order file and the Liberty model of each corner to the RTL's ports
and the final DEF. Each check prints one PASS or FAIL line; the exit code is 1 if any check fails
and 2 if an input can't be read.
"""

import argparse
import fnmatch
import re
import sys

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}

# Figures of the corner table are read at this clock and data transition (ns) and output load (pF).
TRANSITION = 0.1
LOAD = 0.010

# Each corner's clock-to-output must be at most this share of the slower corner's before it.
CORNER_STEP = 0.95

TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


# RTL ports

def evaluate(expression, parameters, depth=0):
    """Return the integer value of a constant expression of the RTL, with the parameters it names."""
    def value(match):
        name = match.group(1)
        if name not in parameters or depth > 20:
            raise Unreadable(f"'{name}' in '{expression}' is no parameter that can be evaluated")
        return str(evaluate(parameters[name], parameters, depth + 1))

    text = re.sub(r"\b([A-Za-z_]\w*)\b", value, expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise Unreadable(f"constant expression '{expression}' can't be evaluated")
    return int(eval(text.replace("/", "//")))


def read_parameters(paths):
    parameters = {}
    for path in paths:
        for name, expression in re.findall(r"\b(?:localparam|parameter)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;]+);", open(path).read()):
            parameters[name] = expression.strip()
    return parameters


def read_rtl_ports(path, top, packages):
    """Return {bit name: direction} of the ports of a module with an ANSI header."""
    parameters = read_parameters(packages)
    text = re.sub(r"\b\w+::", "", re.sub(r"//[^\n]*", "", open(path).read()))
    header = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise Unreadable(f"no module {top} in {path}")
    ports = {}
    direction = None
    width = None
    for item in [part.strip() for part in header.group(1).split(",")]:
        if not item:
            continue
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", item)
        if not match:
            raise Unreadable(f"port declaration '{item}' of {path} is not understood")
        if match.group(1):
            direction = match.group(1)
            width = (evaluate(match.group(2), parameters), evaluate(match.group(3), parameters)) if match.group(2) else None
        if direction is None:
            raise Unreadable(f"port {match.group(4)} of {path} has no direction")
        name = match.group(4)
        if width is None:
            ports[name] = direction
        else:
            for index in range(min(width), max(width) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


# DEF

def read_def(path):
    """Return the die box, the pins {name: (direction, use, [(layer, box)])}, the met5 stripes of
    the supply nets and the count of signal wires on met5, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        raise Unreadable(f"no units, die area or pins in {path}")
    scale = float(units.group(1))
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (direction and place) or place.group(3) != "N":
            raise Unreadable(f"{path}: pin {name} has no direction or no upright place")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, tuple(round(value / scale, 3) for value in (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))))
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, {section.group(1)} declared")
    stripes = []
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if special:
        for entry in re.split(r"\n\s*- ", special.group(1))[1:]:
            net = entry.split()[0]
            for width, x0, y0, x1, y1 in re.findall(rf"{SUPPLY_LAYER} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                if y0 == y1:
                    box = (min(int(x0), int(x1)), int(y0) - half, max(int(x0), int(x1)), int(y0) + half)
                else:
                    box = (int(x0) - half, min(int(y0), int(y1)), int(x0) + half, max(int(y0), int(y1)))
                stripes.append((net, tuple(round(value / scale, 3) for value in box)))
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    signal_met5 = len(re.findall(rf"\b{SUPPLY_LAYER}\b", nets.group(1))) if nets else 0
    box = tuple(int(value) / scale for value in die.groups())
    return box, pins, stripes, signal_met5


# LEF

def read_lef(path):
    """Return the size, the pins {name: (direction, use, [(layer, box)])} and the obstruction
    layers of the one macro of an abstract LEF."""
    text = open(path).read()
    macros = re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no size")
    pins = {}
    for pin, pin_body in re.findall(r"\n  PIN (\S+)(.*?)\n  END \1", body, re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin_body):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, tuple(round(float(value), 3) for value in token.groups()[1:])))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstructions.group(1)) if obstructions else []
    return name, (float(size.group(1)), float(size.group(2))), pins, layers


# pin order

def read_pin_order(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: '{line.strip()}' is not edge, order, name, layer, x, y")
        edge, order, name, layer, x, y = fields
        rows.append((edge, int(order), name, layer, float(x), float(y)))
    return rows


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """Return the library group of a Liberty file."""
    stream = list(tokens(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unreadable(f"{path}: ends early")
        token = stream[position]
        if expected and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def statements(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = take()
                while stream[position] != ";":
                    value += take()
                take(";")
                group.attributes[name] = value.strip('"')
                continue
            take("(")
            arguments = []
            while stream[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token.strip('"'))
            take(")")
            if stream[position] == "{":
                take("{")
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if stream[position] == ";":
                    take(";")
                group.complex.setdefault(name, []).append(arguments)

    kind = take()
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = Group(kind, [name])
    statements(library)
    take("}")
    if kind != "library":
        raise Unreadable(f"{path}: no library group")
    return library


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indices.append(numbers(index[0]))
        rows = group.complex.get("values", [[]])[0]
        self.values = [numbers([row]) for row in rows]

    def empty(self):
        return not any(self.values)

    def at(self, point):
        """Return the table's value at a point, interpolated and held inside the table's range."""
        if len(self.indices) == 0:
            return self.values[0][0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            value = min(max(point[variable], index[0]), index[-1])
            upper = next((i for i in range(1, len(index)) if index[i] >= value), len(index) - 1) if len(index) > 1 else 0
            lower = max(upper - 1, 0)
            share = 0.0 if upper == lower else (value - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1 - share), (upper, share)])
        if len(weights) == 1:
            row = self.values[0] if len(self.values) == 1 else [line[0] for line in self.values]
            return sum(row[i] * w for i, w in weights[0])
        return sum(self.values[i][j] * wi * wj for i, wi in weights[0] for j, wj in weights[1])


POINT = {"input_net_transition": TRANSITION, "related_pin_transition": TRANSITION,
         "constrained_pin_transition": TRANSITION, "total_output_net_capacitance": LOAD}


def read_model(path):
    """Return the cell name, library attributes and pins {name: (direction, clock, [arcs])} of a
    timing model, each arc {related, type, tables: {name: Table}, early}; the early group of an arc
    carries an sdf_cond, as the model's header says."""
    library = parse_liberty(path)
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}

    def add(group, direction):
        arcs = []
        for timing in group.find("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.append({"related": timing.attributes.get("related_pin"), "type": timing.attributes.get("timing_type", "combinational"),
                         "tables": tables, "early": "sdf_cond" in timing.attributes})
        pins[group.arguments[0]] = (group.attributes.get("direction", direction), group.attributes.get("clock") == "true", arcs)

    for pin in cell.find("pin"):
        add(pin, None)
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            add(pin, bus.attributes.get("direction"))
    supplies = {group.arguments[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    return library, cell.arguments[0], pins, supplies


# checks

class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def check(self, name, problems, summary):
        self.count += 1
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else "")
            print(f"FAIL {name}: {shown}", flush=True)
        else:
            print(f"PASS {name}: {summary}", flush=True)


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def covered(box, boxes):
    return any(b[0] - TOLERANCE <= box[0] and b[1] - TOLERANCE <= box[1] and box[2] <= b[2] + TOLERANCE and box[3] <= b[3] + TOLERANCE for b in boxes)


def check_lef(report, ports, die, def_pins, stripes, signal_met5, lef):
    name, size, pins, obstruction_layers = lef
    signal = {pin: value for pin, value in pins.items() if value[1] == "SIGNAL"}
    problems = [f"{port} missing" for port in ports if port not in signal]
    problems += [f"{port} is {signal[port][0]}, not {ports[port].upper()}" for port in ports if port in signal and signal[port][0] != ports[port].upper()]
    problems += [f"{pin} is no port of the RTL" for pin in signal if pin not in ports]
    report.check("lef-ports", problems, f"{len(ports)} ports of the RTL, each with its direction")

    width, height = die[2] - die[0], die[3] - die[1]
    problems = [] if abs(size[0] - width) <= TOLERANCE and abs(size[1] - height) <= TOLERANCE and die[:2] == (0, 0) else \
        [f"SIZE {size[0]} BY {size[1]}, die of the DEF {die}"]
    report.check("lef-size", problems, f"{size[0]} x {size[1]} um, as the DEF's die")

    problems = []
    for pin, (direction, use, shapes) in signal.items():
        problems += [f"{pin} has a shape on {layer}" for layer, box in shapes if layer not in SIGNAL_LAYERS]
        expected = sorted(def_pins.get(pin, (None, None, []))[2])
        if len(shapes) != len(expected) or not all(layer == other_layer and same_box(box, other_box)
                                                   for (layer, box), (other_layer, other_box) in zip(sorted(shapes), expected)):
            problems.append(f"{pin} shapes differ from the DEF's")
    report.check("lef-pin-shapes", problems, f"{len(signal)} signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, as placed in the DEF")

    problems = []
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            problems.append(f"{supply} missing")
            continue
        direction, lef_use, shapes = pins[supply]
        if lef_use != use:
            problems.append(f"{supply} is USE {lef_use}, not {use}")
        problems += [f"{supply} has a shape on {layer}" for layer, box in shapes if layer != SUPPLY_LAYER]
        expected = [box for layer, box in def_pins.get(supply, (None, None, []))[2] if layer == SUPPLY_LAYER]
        boxes = [box for layer, box in shapes if layer == SUPPLY_LAYER]
        if len(boxes) != len(expected) or not all(covered(box, expected) and covered(box, boxes) for box in expected + boxes):
            problems.append(f"{supply} has {len(boxes)} {SUPPLY_LAYER} shapes unlike the {len(expected)} of the DEF's pin")
        problems += [f"{supply} stripe {box} of the DEF lies outside its pins" for net, box in stripes if net == supply and not covered(box, boxes)]
    problems += [f"{pin} is {pins[pin][1]} without being a supply of the block" for pin in pins if pins[pin][1] != "SIGNAL" and pin not in SUPPLIES]
    if signal_met5:
        problems.append(f"{signal_met5} signal wires of the DEF use {SUPPLY_LAYER}")
    shapes = sum(len([1 for layer, box in pins[supply][2] if layer == SUPPLY_LAYER]) for supply in SUPPLIES if supply in pins)
    report.check("lef-supply-pins", problems, f"{', '.join(SUPPLIES)} on {SUPPLY_LAYER} alone, {shapes} shapes, every {SUPPLY_LAYER} stripe of the DEF inside them")

    problems = [f"no obstruction on {layer}" for layer in SIGNAL_LAYERS if layer not in obstruction_layers]
    if SUPPLY_LAYER in obstruction_layers:
        problems.append(f"an obstruction on {SUPPLY_LAYER} covers the supply pins")
    report.check("lef-obstructions", problems, f"obstructions on {' '.join(obstruction_layers)}")


def check_pin_order(report, die, def_pins, rows):
    signal = {pin: value for pin, value in def_pins.items() if value[1] not in ("POWER", "GROUND")}
    problems = []
    seen = {}
    for edge, order, name, layer, x, y in rows:
        if name in seen:
            problems.append(f"{name} listed twice")
        seen[name] = (edge, order)
        if name not in signal:
            problems.append(f"{name} is no signal pin of the DEF")
            continue
        shape_layer, box = signal[name][2][0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if layer != shape_layer or abs(x - centre[0]) > TOLERANCE or abs(y - centre[1]) > TOLERANCE:
            problems.append(f"{name} on {layer} at ({x}, {y}), the DEF has {shape_layer} at ({centre[0]:.3f}, {centre[1]:.3f})")
        outline = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
        if outline.get(edge, 1) > TOLERANCE:
            problems.append(f"{name} does not touch the {edge} edge")
    problems += [f"{name} missing" for name in signal if name not in seen]
    for edge in ("south", "west", "north", "east"):
        line = [row for row in rows if row[0] == edge]
        along = [row[4] if edge in ("south", "north") else row[5] for row in sorted(line, key=lambda row: row[1])]
        if [row[1] for row in sorted(line, key=lambda row: row[1])] != list(range(len(line))) or along != sorted(along):
            problems.append(f"{edge} edge is not numbered from 0 along the edge")
    counts = ", ".join(f"{len([row for row in rows if row[0] == edge])} {edge}" for edge in ("south", "west", "north", "east"))
    report.check("pin-order", problems, f"{len(rows)} pins ({counts}) on their edges, layers and centres as in the DEF")


def expand(names):
    """Return port bits in the order that names with ranges give, as in adc_i0[11:0]."""
    bits = []
    for name in names.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not match:
            bits.append(name)
            continue
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        bits += [f"{match.group(1)}[{index}]" for index in range(first, last + step, step)]
    return bits


def check_south_order(report, rows, order):
    expected = expand(order)
    listed = [row[2] for row in sorted((row for row in rows if row[0] == "south"), key=lambda row: row[1])]
    problems = []
    if len(listed) != len(expected):
        problems.append(f"{len(listed)} pins on the south edge, {len(expected)} in the order")
    for position, (name, wanted) in enumerate(zip(listed, expected)):
        if name != wanted:
            problems.append(f"position {position} holds {name}, the order gives {wanted}")
    report.check("pin-order-south", problems, f"{len(listed)} pins from west to east in the order {order.split()[0]} .. {order.split()[-1]}")


def corner_values(corner):
    """Return the temperature and voltage that a corner's name gives, as in ss_100C_1v60."""
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise Unreadable(f"corner name {corner} is not of the form ss_100C_1v60")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    voltage = float(f"{match.group(3)}.{match.group(4)}")
    return temperature, voltage


def check_model(report, corner, ports, top, model):
    library, cell, pins, supplies = model
    temperature, voltage = corner_values(corner)
    problems = [] if cell == top else [f"cell {cell}, not {top}"]
    problems += [f"{port} missing" for port in ports if port not in pins]
    problems += [f"{port} is {pins[port][0]}, not {ports[port]}" for port in ports if port in pins and pins[port][0] != ports[port]]
    problems += [f"{pin} is no port of the RTL" for pin in pins if pin not in ports]
    problems += [f"supply {supply} missing" for supply in SUPPLIES if supply not in supplies]
    report.check(f"liberty-ports {corner}", problems, f"{len(ports)} ports with their directions, supplies {' '.join(supplies)}")

    problems = []
    attributes = library.attributes
    expected = {"temperature": temperature, "voltage": voltage}
    for key, value in expected.items():
        nominal = attributes.get(f"nom_{key}")
        if nominal is None or abs(float(nominal) - value) > 1e-6:
            problems.append(f"nom_{key} {nominal}, corner {value}")
    conditions = {group.arguments[0]: group for group in library.find("operating_conditions")}
    if corner not in conditions:
        problems.append(f"no operating conditions {corner} (has {' '.join(conditions) or 'none'})")
    else:
        for key, value in expected.items():
            given = conditions[corner].attributes.get(key)
            if given is None or abs(float(given) - value) > 1e-6:
                problems.append(f"operating conditions {key} {given}, corner {value}")
    if attributes.get("default_operating_conditions") != corner:
        problems.append(f"default operating conditions {attributes.get('default_operating_conditions')}")
    maps = {arguments[0]: float(arguments[1]) for arguments in library.complex.get("voltage_map", [])}
    if "vccd1" in maps and abs(maps["vccd1"] - voltage) > 1e-6:
        problems.append(f"vccd1 mapped to {maps['vccd1']} V")
    report.check(f"liberty-conditions {corner}", problems, f"{temperature:g} C, {voltage:.2f} V in nom_*, operating conditions and voltage map")

    problems = []
    arcs = 0
    related = set()
    for pin, (direction, clock, pin_arcs) in pins.items():
        for arc in pin_arcs:
            arcs += 1
            if arc["related"]:
                related.add(arc["related"])
            if not arc["tables"] or any(table.empty() for table in arc["tables"].values()):
                problems.append(f"{pin}: {arc['type']} arc from {arc['related']} has an empty table")
    problems += [f"{clock} times arcs but is not marked as a clock" for clock in related if clock in pins and not pins[clock][1]]
    problems += [f"related pin {clock} is no port" for clock in related if clock not in pins]
    if not arcs:
        problems.append("no arcs")
    untimed = sorted(pin for pin, value in pins.items() if not value[2] and pin not in related)
    report.check(f"liberty-arcs {corner}", problems, f"{arcs} arcs, clocks {' '.join(sorted(related))}; " + (f"no arcs at {compress(untimed)}" if untimed else "arcs at every port"))


def compress(names):
    """Return bit names with their buses joined, as in scan_in[0:9]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        key, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(index)
    parts = []
    for key, indices in buses.items():
        parts.append(key if indices == [None] else f"{key}[{min(indices)}:{max(indices)}]")
    return " ".join(parts)


def arc_keys(model):
    return {(pin, arc["related"], arc["type"]) for pin, value in model[2].items() for arc in value[2]}


def figures(model, pattern):
    """Return {label: (clock to output, earliest, latest)} for the clock-to-output and input check
    arcs of the ports that match a pattern."""
    found = {}
    for pin, (direction, clock, arcs) in model[2].items():
        if not fnmatch.fnmatchcase(pin, pattern):
            continue
        for arc in arcs:
            if arc["type"] in ("rising_edge", "falling_edge"):
                tables = [arc["tables"][name] for name in ("cell_rise", "cell_fall") if name in arc["tables"]]
                label = f"{arc['related']} to {pattern}"
            elif arc["type"].startswith(("setup", "hold")):
                tables = [arc["tables"][name] for name in ("rise_constraint", "fall_constraint") if name in arc["tables"]]
                label = f"{pattern} {arc['type'].split('_')[0]} to {arc['related']}"
            else:
                continue
            values = [table.at(POINT) for table in tables if not table.empty()]
            if values:
                output, low, high = found.get(label, (arc["type"].endswith("edge"), float("inf"), float("-inf")))
                found[label] = (output, min(low, *values), max(high, *values))
    return found


def check_corners(report, corners, models, patterns):
    problems = []
    first = arc_keys(models[corners[0]])
    for corner in corners[1:]:
        keys = arc_keys(models[corner])
        if keys != first:
            problems.append(f"{corner} has {len(keys - first)} arcs that {corners[0]} lacks and lacks {len(first - keys)} of its arcs")
    report.check("arc-sets", problems, f"the same {len(first)} pin, clock and type triples in every corner")

    print(f"corner figures, ns, at {TRANSITION} ns transitions and {LOAD * 1000:g} fF load: earliest / latest over the ports")
    print(f"  {'arc':<34}" + "".join(f"{corner:>18}" for corner in corners))
    problems = []
    for pattern in patterns:
        tables = {corner: figures(models[corner], pattern) for corner in corners}
        labels = sorted(set().union(*[set(table) for table in tables.values()]))
        if not labels:
            problems.append(f"no arcs at {pattern}")
        for label in labels:
            cells = []
            for corner in corners:
                value = tables[corner].get(label)
                cells.append(f"{value[1]:8.3f} /{value[2]:7.3f}" if value else f"{'missing':>17}")
            print(f"  {label:<34}" + "".join(f"{cell:>18}" for cell in cells), flush=True)
            missing = [corner for corner in corners if label not in tables[corner]]
            if missing:
                problems.append(f"{label} missing at {' '.join(missing)}")
                continue
            if tables[corners[0]][label][0]:
                for slower, faster in zip(corners, corners[1:]):
                    for side, name in ((1, "earliest"), (2, "latest")):
                        if tables[faster][label][side] > CORNER_STEP * tables[slower][label][side]:
                            problems.append(f"{label} {name} {tables[faster][label][side]:.3f} ns at {faster}, "
                                            f"{tables[slower][label][side]:.3f} ns at {slower}")
    report.check("corner-order", problems, f"every clock-to-output figure of {' '.join(patterns)} at most {CORNER_STEP:g} of the slower corner's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--south", help="ports of the south edge from west to east, buses as name[high:low]")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE, slow to fast")
    parser.add_argument("--report", action="append", help="ports whose arcs go into the corner table")
    args = parser.parse_args()
    args.report = args.report or ["trim*", "ring_*"]

    report = Report()
    try:
        ports = read_rtl_ports(args.rtl, args.top, args.package)
        print(f"check_views: {len(ports)} port bits in {args.rtl}", flush=True)
        die, def_pins, stripes, signal_met5 = read_def(args.def_file)
        print(f"check_views: {len(def_pins)} pins and {len(stripes)} {SUPPLY_LAYER} supply stripes in {args.def_file}", flush=True)
        lef = read_lef(args.lef)
        check_lef(report, ports, die, def_pins, stripes, signal_met5, lef)
        rows = read_pin_order(args.pins)
        check_pin_order(report, die, def_pins, rows)
        if args.south:
            check_south_order(report, rows, args.south)
        models = {}
        corners = []
        for entry in args.liberty:
            corner, _, path = entry.partition("=")
            print(f"check_views: reading {path}", flush=True)
            models[corner] = read_model(path)
            corners.append(corner)
            check_model(report, corner, ports, args.top, models[corner])
        check_corners(report, corners, models, args.report)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_views: can't read the views: {error}")
        sys.exit(2)
    print(f"check_views: {report.count} checks, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
