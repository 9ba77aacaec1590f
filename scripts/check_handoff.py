#!/usr/bin/env python3
"""Check of the block's hand-off folder beside the LEF, Liberty and pin checks.

Each check prints one PASS or FAIL line; the exit code is 1 if any check fails and 2 if an input
can't be read.
"""

import argparse
import hashlib
import json
import math
import os
import re
import sys

from check_views import Report, Unreadable, read_model, read_rtl_ports

SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}

# sky130 drawing layers that only a real cell layout has: diffusion and poly
DEVICE_LAYERS = {"diff": (65, 20), "poly": (66, 20)}
SIZE_TOLERANCE = 0.005

# A net's total capacitance may differ from sign-off's extraction by this share.
SPEF_TOLERANCE = 0.001

# Read-back slack may differ from sign-off's and the project constraints' by this much (ns).
SLACK_TOLERANCE = 0.005

# The model's arcs may differ from the layout's own timing by this much (ns).
ARC_TOLERANCE = 0.040

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_disable_timing", "set_driving_cell", "set_drive", "set_load",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_timing_derate",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_ideal_network", "group_path", "set_min_pulse_width", "set_max_time_borrow", "set_data_check", "set_units",
    "current_design",
}
SDC_FINDERS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "current_design",
               "all_inputs", "all_outputs", "all_clocks", "list"}
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc"}


def plain(name):
    """Return a name without the escapes of DEF and Verilog."""
    return name.lstrip("\\").replace("\\", "").strip()


# LEF and DEF

def read_lef_masters(paths):
    """Return {macro: (class, (width, height), {pin: use})} of LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\n\s*MACRO\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
            kind = re.search(r"\n\s*CLASS (\w+)", body)
            size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
                use = re.search(r"\bUSE (\w+)", pin_body)
                pins[plain(pin)] = use.group(1) if use else "SIGNAL"
            masters[name] = (kind.group(1) if kind else None,
                             (float(size.group(1)), float(size.group(2))) if size else None, pins)
    if not masters:
        raise Unreadable(f"no macro in {' '.join(paths)}")
    return masters


def read_def_components(path):
    """Return the design name and {instance: master} of a DEF."""
    text = open(path).read()
    design = re.search(r"\nDESIGN (\S+) ;", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (design and section):
        raise Unreadable(f"no design or components in {path}")
    components = {plain(name): master for name, master in re.findall(r"\n\s*- (\S+) (\S+)", section.group(2))}
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return design.group(1), components


# GDS

def check_gds(report, path, top, components, macros):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    problems = [] if tops == [top] else [f"top cells {' '.join(tops)}, not {top}"]
    top_cell = layout.cell(top)
    used = {}
    for master in components.values():
        if master in macros and macros[master][0] == "BLOCK":
            used[master] = used.get(master, 0) + 1
    if not used:
        problems.append("the DEF places no macro")
    layers = {name: layout.find_layer(*pair) for name, pair in DEVICE_LAYERS.items()}
    summary = []
    for master, count in sorted(used.items()):
        cell = layout.cell(master)
        if cell is None:
            problems.append(f"{master} has no cell")
            continue
        missing = [name for name, index in layers.items()
                   if index is None or layout.begin_shapes(cell.cell_index(), index).at_end()]
        if missing:
            problems.append(f"{master} holds no {' or '.join(missing)} shapes, so no layout of its own")
        width, height = macros[master][1]
        box = cell.dbbox()
        if box.empty():
            problems.append(f"{master} has an empty outline")
        elif abs(box.width() - width) > SIZE_TOLERANCE or abs(box.height() - height) > SIZE_TOLERANCE:
            problems.append(f"{master} is {box.width():.3f} x {box.height():.3f} um, its LEF {width} x {height}")
        placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell.name == master) if top_cell else 0
        if placed != count:
            problems.append(f"{master} is placed {placed} times, the DEF {count}")
        summary.append(f"{count} {master}")
    report.check("gds-macros", problems, f"top {top}; {', '.join(summary)}, each placed as in the DEF with its own diffusion and poly and its LEF size")


# netlists

def read_netlist(path):
    """Return the module name, {port bit: direction} and {instance: (master, {pin: net})} of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unreadable(f"no module in {path}")
    name, header, body = module.groups()
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for port in names.split(","):
                port = plain(port)
                if high is None:
                    ports[port] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{port}[{index}]"] = direction
            continue
        if re.match(r"(wire|assign|reg|supply0|supply1)\b", statement):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Unreadable(f"{path}: statement '{statement[:80]}' is not understood")
        master, instance_name, connections = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S*\s)*)\)", connections)}
        instances[plain(instance_name)] = (master, pins)
    return name, ports, instances


def check_netlists(report, ports, top, components, masters, plain_netlist, supply_netlist):
    name, netlist_ports, instances = plain_netlist
    supply_name, supply_ports, supply_instances = supply_netlist

    problems = [] if name == top else [f"module {name}, not {top}"]
    problems += [f"{port} missing" for port in ports if port not in netlist_ports]
    problems += [f"{port} is {netlist_ports[port]}, not {ports[port]}" for port in ports
                 if port in netlist_ports and netlist_ports[port] != ports[port]]
    problems += [f"{port} is no port of the RTL" for port in netlist_ports if port not in ports]
    report.check("netlist-ports", problems, f"{len(ports)} ports of the RTL, each with its direction, and no supply port")

    problems = [] if supply_name == top else [f"module {supply_name}, not {top}"]
    expected = dict(ports, **{supply: "inout" for supply in SUPPLIES})
    problems += [f"{port} missing from the supply netlist" for port in expected if port not in supply_ports]
    problems += [f"{port} of the supply netlist is no port of the RTL or supply" for port in supply_ports if port not in expected]
    problems += [f"{port} of the supply netlist is {supply_ports[port]}, not {expected[port]}" for port in expected
                 if port in supply_ports and supply_ports[port] != expected[port]]
    unknown = sorted({master for master, pins in supply_instances.values() if master not in masters})
    problems += [f"{master} has no LEF" for master in unknown]
    connected = 0
    for instance, (master, pins) in supply_instances.items():
        if master not in masters:
            continue
        for pin, use in masters[master][2].items():
            if use not in ("POWER", "GROUND"):
                continue
            wanted = [supply for supply, kind in SUPPLIES.items() if kind == use][0]
            if pins.get(pin) != wanted:
                problems.append(f"{instance}/{pin} is on {pins.get(pin) or 'nothing'}, not {wanted}")
            else:
                connected += 1
    for instance, (master, pins) in instances.items():
        used = masters.get(master, (None, None, {}))[2]
        problems += [f"{instance}/{pin} is a supply pin in the netlist without supplies" for pin in pins
                     if used.get(pin) in ("POWER", "GROUND")]
        problems += [f"{instance}/{pin} is on {net} in the netlist without supplies" for pin, net in pins.items()
                     if plain(net) in SUPPLIES]
    report.check("netlist-supplies", problems, f"the supply netlist adds {' and '.join(SUPPLIES)} and ties {connected} cell supply pins to them; the other has none")

    problems = []
    logic = {instance: master for instance, master in components.items()
             if any(use not in ("POWER", "GROUND") for use in masters.get(master, (None, None, {"": "SIGNAL"}))[2].values())}
    left = len(components) - len(logic)
    problems += [f"{instance} ({master}) of the DEF is missing" for instance, master in logic.items() if instance not in instances]
    problems += [f"{instance} is no component of the DEF" for instance in instances if instance not in components]
    problems += [f"{instance} is {instances[instance][0]}, the DEF {logic[instance]}" for instance in instances
                 if instance in logic and instances[instance][0] != logic[instance]]
    if set(instances) != set(supply_instances):
        problems.append(f"the two netlists differ in {len(set(instances) ^ set(supply_instances))} instances")
    else:
        problems += [f"{instance} differs between the netlists" for instance, (master, pins) in instances.items()
                     if supply_instances[instance][0] != master
                     or {pin: net for pin, net in supply_instances[instance][1].items() if pin in pins} != pins]
    report.check("netlist-cells", problems, f"{len(instances)} instances in both, every component of the DEF but {left} fill and tap cells")


# parasitics

def read_spef(path):
    """Return the design name and {net: (total capacitance, total resistance)} of a SPEF file."""
    names = {}
    nets = {}
    design = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if keyword == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif keyword == "*D_NET":
                    fields = line.split()
                    net = plain(names.get(fields[1], fields[1]))
                    nets[net] = [float(fields[2]), 0.0]
                    section = None
                elif section == "map" and keyword[1:].isdigit():
                    names[keyword] = line.split(None, 1)[1].strip()
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*PORTS", "*CONN", "*CAP", "*END"):
                    section = None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
    if design is None or not nets:
        raise Unreadable(f"no design or nets in {path}")
    return design, nets


def check_spefs(report, top, corners, spefs, signoff):
    problems = []
    first = spefs[corners[0]][1]
    totals = {}
    for corner in corners:
        design, nets = spefs[corner]
        if design != top:
            problems.append(f"{corner} is of {design}, not {top}")
        if set(nets) != set(first):
            problems.append(f"{corner} has {len(set(nets) - set(first))} nets that {corners[0]} lacks and lacks {len(set(first) - set(nets))}")
        totals[corner] = sum(value[0] for value in nets.values())
    for slower, faster in zip(corners, corners[1:]):
        if totals[faster] >= totals[slower]:
            problems.append(f"{faster} has {totals[faster]:.4f} pF, not less than {totals[slower]:.4f} pF at {slower}")
    report.check("spef-corners", problems, f"{len(first)} nets in every corner, total capacitance "
                 + " > ".join(f"{totals[corner]:.2f} pF" for corner in corners))

    for corner in corners:
        path = os.path.join(signoff, "parasitics", f"{corner}.spef")
        problems = []
        if not os.path.exists(path):
            report.check(f"spef-signoff {corner}", [f"sign-off's extraction {path} is missing"], "")
            continue
        design, reference = read_spef(path)
        nets = spefs[corner][1]
        problems += [f"{net} missing" for net in reference if net not in nets]
        problems += [f"{net} is not in sign-off's extraction" for net in nets if net not in reference]
        worst = (0.0, None)
        for net, (capacitance, resistance) in nets.items():
            if net not in reference:
                continue
            for value, other, kind in ((capacitance, reference[net][0], "capacitance"), (resistance, reference[net][1], "resistance")):
                share = abs(value - other) / max(abs(other), 1e-9)
                if share > SPEF_TOLERANCE and abs(value - other) > 1e-6:
                    problems.append(f"{net} {kind} {value:.6g}, sign-off {other:.6g}")
                if share > worst[0]:
                    worst = (share, net)
        report.check(f"spef-signoff {corner}", problems, f"{len(nets)} nets, each capacitance and resistance within "
                     f"{SPEF_TOLERANCE:.1%} of sign-off's extraction (largest difference {worst[0]:.2%})")


# constraints

def sdc_statements(path):
    """Return (line number, text, comment block above) of each command of an SDC file, and its header."""
    lines = open(path).read().split("\n")
    statements = []
    header = []
    block = []
    seen_blank = False
    index = 0
    while index < len(lines):
        number = index + 1
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index]
        index += 1
        stripped = text.strip()
        if not stripped:
            seen_blank = True
            block = []
            continue
        if stripped.startswith("#"):
            if not seen_blank:
                header.append(stripped)
            else:
                block.append(stripped)
            continue
        seen_blank = True
        statements.append((number, stripped, list(block)))
    return statements, header


def unbraced(text):
    """Return Tcl text without its braced words, in which nothing is substituted."""
    kept = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}" and depth:
            depth -= 1
        elif not depth:
            kept.append(character)
    return "".join(kept)


def project_comments(folder):
    comments = set()
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sdc"):
            comments |= {line.strip() for line in open(os.path.join(folder, name)) if line.strip().startswith("#")}
    if not comments:
        raise Unreadable(f"no comment in the constraints of {folder}")
    return comments


def check_sdc(report, label, path, comments):
    statements, header = sdc_statements(path)
    problems = []
    delays = 0
    for number, text, block in statements:
        words = text.split()
        command = words[0]
        if command not in SDC_COMMANDS:
            problems.append(f"line {number}: {command} is no SDC command")
        if "$" in unbraced(text) or "{*}" in text:
            problems.append(f"line {number}: a variable or expansion")
        for finder in re.findall(r"(?:^|(?<=[\s\[]))\[\s*([A-Za-z_]\w*)", text):
            if finder not in SDC_FINDERS:
                problems.append(f"line {number}: [{finder} ...] is no SDC object query")
        if command in ("set_input_delay", "set_output_delay"):
            delays += 1
            value = re.sub(r"\[[^\]]*\]", "", text).split()
            if "-reference_pin" in value:
                problems.append(f"line {number}: the delay counts from a reference pin")
            numbers = [word for index, word in enumerate(value[1:], 1) if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)
                       and value[index - 1] not in ("-clock",)]
            if len(numbers) != 1:
                problems.append(f"line {number}: no single number for the delay")
    report.check(f"sdc-standalone {label}", problems, f"{len(statements)} SDC commands, no variable, source or procedure; {delays} port delays as numbers")

    problems = []
    exceptions = 0
    for number, text, block in statements:
        if text.split()[0] in EXCEPTIONS:
            exceptions += 1
            if not block:
                problems.append(f"line {number}: {text.split()[0]} has no reason above it")
        problems += [f"line {number}: comment '{line}' is not in the project's constraints" for line in block if line not in comments]
    report.check(f"sdc-reasons {label}", problems, f"{exceptions} exceptions, each with its reason from the project's constraints above it")


# slack

def read_slacks(path):
    """Return {('worst', 'setup' or 'hold') or ('port', name): [figures]} of a slack table."""
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            raise Unreadable(f"{path}:{number}: '{line.strip()}' has too few fields")
        table[(fields[0], fields[1])] = [math.inf if value == "INF" else float(value) for value in fields[2:]]
    return table


def read_signoff(folder, def_path):
    path = os.path.join(folder, "report.json")
    report = json.load(open(path))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    layouts = [key for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if not any(report["inputs"][key] == digest for key in layouts):
        raise Unreadable(f"{path} is of another layout than {def_path} ({' '.join(layouts) or 'no DEF'})")
    return report.get("figures", {})


def check_readback(report, label, figures, written, readback):
    mode, corner = label.split(":")
    problems = []
    rows = []
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            problems.append(f"sign-off's run has no figure {key}")
            continue
        value = readback.get(("worst", side), [None])[0]
        if value is None:
            problems.append(f"the read-back has no worst {side} slack")
            continue
        if abs(value - figures[key]) > SLACK_TOLERANCE:
            problems.append(f"{side} slack {value:.4f} ns, sign-off {figures[key]:.4f} ns")
        rows.append(f"{side} {value:.4f} ns (sign-off {figures[key]:.4f})")
    worst = 0.0
    ports = [key for key in written if key[0] == "port"]
    for key in ports:
        if key not in readback:
            problems.append(f"{key[1]} missing from the read-back")
            continue
        for side, (value, other) in zip(("setup", "hold"), zip(written[key], readback[key])):
            if math.isinf(value) or math.isinf(other):
                if value != other:
                    problems.append(f"{key[1]} {side} slack {other}, with the project's constraints {value}")
                continue
            worst = max(worst, abs(value - other))
            if abs(value - other) > SLACK_TOLERANCE:
                problems.append(f"{key[1]} {side} slack {other:.4f} ns, with the project's constraints {value:.4f} ns")
    problems += [f"{key[1]} of the read-back is no port of the layout" for key in readback if key[0] == "port" and key not in written]
    report.check(f"sdc-readback {label}", problems, f"{'; '.join(rows)}; {len(ports)} ports within {worst * 1000:.3f} ps of the "
                 f"project's constraints; tolerance {SLACK_TOLERANCE * 1000:g} ps")
    return rows


# timing model against the layout

def port_query(text):
    """Return the port names of the one [get_ports ...] of a command, and the text before it."""
    start = text.find("[get_ports ")
    if start < 0:
        return None, text
    rest = text[start + len("[get_ports "):].lstrip()
    if rest.startswith("{"):
        names = rest[1:rest.index("}")]
    else:
        names = rest[:rest.index("]")]
    return names.split(), text[:start]


def read_port_delays(path):
    """Return the clock periods, {(port, 'max' or 'min'): (clock, delay)} and the port loads of
    stand-alone constraints."""
    periods = {}
    delays = {}
    loads = {}
    for number, text, block in sdc_statements(path)[0]:
        words = text.split()
        if words[0] == "create_clock":
            periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay", "set_load"):
            ports, before = port_query(text)
            if ports is None:
                raise Unreadable(f"{path}:{number}: no ports in '{text[:60]}'")
            rest = before.split()
            if words[0] == "set_load":
                for port in ports:
                    loads[port] = float(rest[-1])
                continue
            clock = rest[rest.index("-clock") + 1]
            value = [word for index, word in enumerate(rest[1:], 1) if re.fullmatch(r"-?[\d.]+", word) and rest[index - 1] != "-clock"]
            sides = [side for side in ("max", "min") if f"-{side}" in rest] or ["max", "min"]
            for port in ports:
                for side in sides:
                    delays[(port, side)] = (clock, float(value[0]))
    return periods, delays, loads


def read_port_times(path):
    times = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: '{line.strip()}' is not derates, port and four slacks")
        times[(fields[0], fields[1])] = [math.inf if value == "INF" else float(value) for value in fields[2:]]
    return times


def check_model(report, corner, model, periods, delays, loads, times, transition):
    """Hold each arc of the model to the layout's timing of the same port, at one transition and the
    constraints' load: setup = period - input delay - setup slack, hold = input delay - hold slack,
    clock to output = period - output delay - setup slack (late) or hold slack - output delay (early)."""
    library, cell, pins, supplies = model
    problems = []
    worst = {}
    compared = 0
    skipped = set()
    others = set()
    for pin, (direction, clock, arcs) in sorted(pins.items()):
        for arc in arcs:
            kind = arc["type"]
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                others.add(kind)
                continue
            if (pin, "max") not in delays or (pin, "min") not in delays:
                skipped.add(pin)
                continue
            related, maximum = delays[(pin, "max")]
            minimum = delays[(pin, "min")][1]
            if related != arc["related"]:
                problems.append(f"{pin}: arc from {arc['related']}, delays from {related}")
                continue
            period = periods[related]
            point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                     "input_net_transition": transition, "total_output_net_capacitance": loads.get(pin, 0.0)}
            if kind == "rising_edge":
                slack = times.get(("underated", pin))
                tables = (("rise", "cell_rise", 0), ("fall", "cell_fall", 1))
                label = "clock to output, early" if arc["early"] else "clock to output, late"
            else:
                slack = times.get(("derated", pin))
                tables = (("rise", "rise_constraint", 0), ("fall", "fall_constraint", 1))
                label = kind.split("_")[0]
            if slack is None:
                problems.append(f"{pin} has no timing of the layout")
                continue
            for edge, table, index in tables:
                if table not in arc["tables"] or arc["tables"][table].empty():
                    continue
                modelled = arc["tables"][table].at(point)
                if kind == "setup_rising":
                    measured = period - maximum - slack[index]
                elif kind == "hold_rising":
                    measured = minimum - slack[2 + index]
                elif arc["early"]:
                    measured = slack[2 + index] - minimum
                else:
                    measured = period - maximum - slack[index]
                if math.isinf(measured):
                    problems.append(f"{pin} {label} {edge}: the layout has no path")
                    continue
                compared += 1
                difference = modelled - measured
                if abs(difference) > ARC_TOLERANCE:
                    problems.append(f"{pin} {label} {edge} {modelled:.3f} ns, the layout {measured:.3f} ns")
                if abs(difference) > abs(worst.get(label, (0.0,))[0]):
                    worst[label] = (difference, f"{pin} {edge}", modelled, measured)
    if not compared:
        problems.append("no arc compared")
    print(f"model arcs at {corner}, ns, model minus layout at {transition} ns transitions and the constraints' loads:")
    for label in sorted(worst):
        difference, where, modelled, measured = worst[label]
        print(f"  {label:<24} worst {difference * 1000:+7.1f} ps at {where} ({modelled:.3f} against {measured:.3f})", flush=True)
    note = f"; not compared: the arcs of {' '.join(sorted(skipped))}, which has no port delay" if skipped else ""
    note += f", and the {', '.join(sorted(others))} arcs" if others else ""
    report.check(f"model-arcs {corner}", problems, f"{compared} figures within {ARC_TOLERANCE * 1000:g} ps of the layout's timing{note}")
    return worst


def pairs(values, name):
    result = {}
    for value in values or []:
        key, _, path = value.partition("=")
        if not path:
            raise Unreadable(f"--{name} {value} is not KEY=FILE")
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the project's constraints")
    parser.add_argument("--signoff", required=True, help="folder of sign-off's slack run of the same layout")
    parser.add_argument("--transition", type=float, required=True)
    parser.add_argument("--corner", action="append", required=True, help="slow to fast, each with the four files below")
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model-sdc", action="append", required=True)
    parser.add_argument("--port-times", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True, help="MODE:CORNER, each with the three files below")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--slacks", action="append", required=True)
    parser.add_argument("--readback", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        if not (len(args.corner) == len(args.spef) == len(args.liberty) == len(args.model_sdc) == len(args.port_times)):
            raise Unreadable("each --corner needs one --spef, --liberty, --model-sdc and --port-times")
        if not (len(args.mode) == len(args.sdc) == len(args.slacks) == len(args.readback)):
            raise Unreadable("each --mode needs one --sdc, --slacks and --readback")
        ports = read_rtl_ports(args.rtl, args.top, args.package)
        design, components = read_def_components(args.def_file)
        print(f"check_handoff: {len(ports)} port bits in {args.rtl}, {len(components)} components in {args.def_file}", flush=True)
        macros = read_lef_masters(args.macro_lef)
        masters = dict(read_lef_masters(args.cell_lef), **macros)

        check_gds(report, args.gds, args.top, components, macros)

        print(f"check_handoff: reading {args.netlist} and {args.supply_netlist}", flush=True)
        check_netlists(report, ports, args.top, components, masters, read_netlist(args.netlist), read_netlist(args.supply_netlist))

        spefs = {}
        for corner, path in zip(args.corner, args.spef):
            print(f"check_handoff: reading {path}", flush=True)
            spefs[corner] = read_spef(path)
        check_spefs(report, args.top, args.corner, spefs, args.signoff)

        comments = project_comments(args.constraints)
        for label, path in zip(args.mode, args.sdc):
            check_sdc(report, label, path, comments)

        figures = read_signoff(args.signoff, args.def_file)
        for label, written, readback in zip(args.mode, args.slacks, args.readback):
            check_readback(report, label, figures, read_slacks(written), read_slacks(readback))

        for corner, liberty, constraints, port_times in zip(args.corner, args.liberty, args.model_sdc, args.port_times):
            periods, delays, loads = read_port_delays(constraints)
            check_model(report, corner, read_model(liberty), periods, delays, loads, read_port_times(port_times), args.transition)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"check_handoff: can't read the views: {error}")
        sys.exit(2)
    print(f"check_handoff: {report.count} checks, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    # A crash must not pass for a failed check, which the bad inputs expect.
    try:
        main()
    except Exception as error:
        print(f"check_handoff: stopped by {type(error).__name__}: {error}")
        sys.exit(2)
