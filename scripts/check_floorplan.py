#!/usr/bin/env python3
"""Floorplan and scan check of the placed Guapore-QEC block.

Reads the placed DEF, the flow's settings and the LEF views, and holds them to the floorplan of
the specification: outline, utilization, halos, macro places and orientations, the met5 straps
over the rotated frame buffers, pin sides and order, routing layers, the scan chains and the
spare cells. Every
finding is printed; the exit code is 1 if any check fails, 2 if an input can't be read.
"""

import argparse
import math
import os
import re
import sys

ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")
ROTATED = ("W", "E", "FW", "FE")
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE = re.compile(r"__conb_\d+$")


class Failed(Exception):
    pass


# views

def read_settings(path):
    """Return the scalar and list values of the 'set NAME VALUE' lines of a Tcl settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef(paths):
    """Return the macros of LEF files: size, class, pins with direction and shapes by layer."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND\s+\1", text, re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z]+(?: [A-Z]+)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                shapes = []
                layer = None
                for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        shapes.append((layer, *map(float, token.groups()[1:])))
                pins[pin_name] = {"direction": direction.group(1) if direction else "", "shapes": shapes}
            macros[name] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def read_def(path):
    """Return the die, rows, components, pins, nets and special wires of a DEF file, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None}
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
                      "direction": direction.group(1) if direction else "",
                      "special": "+ SPECIAL" in block}
    nets = {}
    routed_layers = set()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        nets[name] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", block))
    special = []
    match = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    for block in re.split(r"\n\s*- ", "\n" + (match.group(1) if match else ""))[1:]:
        net = block.split()[0]
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            special.append((net, layer, float(width) / units, float(x0) / units, float(y0) / units,
                            float(x1) / units, float(y1) / units))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special": special}


# geometry

def transform(orient, origin, size, x, y):
    """Return a LEF point of a macro placed at origin with the DEF orientation."""
    width, height = size
    left, bottom = origin
    return {
        "N": (left + x, bottom + y),
        "S": (left + width - x, bottom + height - y),
        "W": (left + height - y, bottom + x),
        "E": (left + y, bottom + width - x),
        "FN": (left + width - x, bottom + y),
        "FS": (left + x, bottom + height - y),
        "FW": (left + y, bottom + x),
        "FE": (left + height - y, bottom + width - x),
    }[orient]


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    left, bottom = component["place"]
    return (left, bottom, left + width, bottom + height)


def port_side(component, macros, port):
    """Return the side (N, S, E or W) that the pins of one SRAM port face."""
    master = macros[component["master"]]
    box = placed_box(component, macros)
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    sum_x = sum_y = 0.0
    count = 0
    for name, pin in master["pins"].items():
        if not re.match(r"^[a-z]+%d(\[\d+\])?$" % port, name):
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = transform(component["orient"], component["place"], master["size"], (x0 + x1) / 2, (y0 + y1) / 2)
        sum_x += (x - centre_x) / ((box[2] - box[0]) / 2)
        sum_y += (y - centre_y) / ((box[3] - box[1]) / 2)
        count += 1
    x, y = sum_x / count, sum_y / count
    if abs(x) > abs(y):
        return "E" if x > 0 else "W"
    return "N" if y > 0 else "S"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# checks

class Checker:
    def __init__(self, design, settings, macros):
        self.design = design
        self.settings = settings
        self.macros = macros
        self.failures = 0

    def report(self, name, problems, detail=""):
        if problems:
            self.failures += 1
            print(f"check_floorplan: FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:10]:
                print(f"check_floorplan:      {problem}")
        else:
            print(f"check_floorplan: PASS {name}" + (f": {detail}" if detail else ""))

    def sram(self, wrapper):
        for name, component in self.design["components"].items():
            if name.endswith(wrapper + ".u_sram") and self.macros.get(component["master"], {}).get("class") == "BLOCK":
                return component
        raise Failed(f"no SRAM inside {wrapper}")

    def core(self):
        rows = self.design["rows"]
        height = min(row[1] for row in rows[1:] if row[1] > rows[0][1]) - rows[0][1] if len(rows) > 1 else 0
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + height), height

    def macro_boxes(self):
        boxes = {}
        for name, component in self.design["components"].items():
            if self.macros.get(component["master"], {}).get("class") == "BLOCK":
                boxes[name] = placed_box(component, self.macros)
        return boxes

    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = x1 - x0, y1 - y0
        ratio = width / height
        problems = []
        if abs(ratio - self.settings["aspect_ratio"]) > 0.1:
            problems.append(f"the outline is {ratio:.2f}:1, not {self.settings['aspect_ratio']}:1")
        if width <= height:
            problems.append("the long edge is not south")
        self.report("outline", problems, f"{width:.1f} x {height:.1f} um, {ratio:.2f}:1")

    def check_utilization(self):
        (core, row_height) = self.core()
        site_area = sum(row[2] * row_height for row in self.design["rows"])
        cell_area = 0.0
        for component in self.design["components"].values():
            master = self.macros.get(component["master"])
            if master is None:
                raise Failed(f"no LEF for {component['master']}")
            if master["class"] == "BLOCK" or re.search(r"__(fill|decap)", component["master"]):
                continue
            cell_area += master["size"][0] * master["size"][1]
        utilization = cell_area / site_area
        target = self.settings.get("netlist_utilization", self.settings["core_utilization"])
        problems = []
        if abs(utilization - target) > 0.05:
            problems.append(f"{100 * utilization:.1f}% of the rows is cells, not {100 * target:.0f}% within 5 points")
        self.report("utilization", problems, f"{100 * utilization:.1f}% of {site_area:.0f} um2 of rows")

    def check_halos(self):
        halo = self.settings["macro_halo"]
        keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo, name) for name, b in self.macro_boxes().items()]
        problems = []
        for name, component in self.design["components"].items():
            master = self.macros[component["master"]]
            if master["class"] == "BLOCK" or component["place"] is None:
                continue
            box = (*component["place"], component["place"][0] + master["size"][0], component["place"][1] + master["size"][1])
            for keep_out in keep_outs:
                if overlaps(box, keep_out):
                    problems.append(f"{name} lies within {halo:g} um of {keep_out[4]}")
        self.report("halos", problems, f"no cell within {halo:g} um of a macro")

    def check_macros(self):
        settings = self.settings
        core, row_height = self.core()
        problems = []
        frame_buffers = [self.sram(wrapper) for wrapper in settings["frame_buffers"]]
        lefts = []
        for wrapper, component, side in zip(settings["frame_buffers"], frame_buffers, settings["frame_buffer_write_side"]):
            if component["orient"] not in ROTATED:
                problems.append(f"{wrapper} stands {component['orient']}, not turned on its side")
                continue
            if port_side(component, self.macros, 0) != side:
                problems.append(f"{wrapper} turns its write port {port_side(component, self.macros, 0)}, not {side}")
            box = placed_box(component, self.macros)
            lefts.append(box[0])
            if abs(box[1] - core[1] - settings["south_strip"]) > row_height:
                problems.append(f"{wrapper} stands {box[1] - core[1]:.1f} um above the south edge of the core, not {settings['south_strip']:g}")
        if lefts != sorted(lefts):
            problems.append("the frame buffers are not in order from west to east")
        if len({placed_box(c, self.macros)[1] for c in frame_buffers}) > 1:
            problems.append("the frame buffers do not stand in one row")
        for first, second in zip(frame_buffers[0::2], frame_buffers[1::2]):
            if first["orient"] in ROTATED and second["orient"] in ROTATED and first["orient"][-1] == second["orient"][-1] and first["orient"] == second["orient"]:
                problems.append("a pair of frame buffers is not mirrored")
        for wrapper in settings["estimators"]:
            component = self.sram(wrapper)
            box = placed_box(component, self.macros)
            if port_side(component, self.macros, 0) != "S":
                problems.append(f"{wrapper} turns port 0 {port_side(component, self.macros, 0)}, not south")
            if core[3] - box[3] > row_height:
                problems.append(f"{wrapper} stands {core[3] - box[3]:.1f} um from the north edge")
        table = self.sram(settings["table_memory"])
        if port_side(table, self.macros, 1) != settings["table_read_side"]:
            problems.append(f"{settings['table_memory']} turns its read port {port_side(table, self.macros, 1)}, not {settings['table_read_side']}")
        box = placed_box(table, self.macros)
        if box[0] - core[0] > (core[2] - core[0]) / 4:
            problems.append(f"{settings['table_memory']} stands {box[0] - core[0]:.1f} um from the west edge")
        for name, box in self.macro_boxes().items():
            die = self.design["die"]
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                problems.append(f"{name} is not inside the core")
            for other, other_box in self.macro_boxes().items():
                if other < name and overlaps(box, other_box):
                    problems.append(f"{name} overlaps {other}")
        self.report("macros", problems, f"{len(self.macro_boxes())} macros")

    def check_straps(self):
        problems = []
        straps = [wire for wire in self.design["special"] if wire[1] == "met5" and wire[4] == wire[6]]
        count = 0
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master["class"] != "BLOCK" or component["orient"] not in ROTATED:
                continue
            for net in ("vccd1", "vssd1"):
                for layer, x0, y0, x1, y1 in master["pins"].get(net, {"shapes": []})["shapes"]:
                    if layer != "met4":
                        continue
                    ax, ay = transform(component["orient"], component["place"], master["size"], x0, y0)
                    bx, by = transform(component["orient"], component["place"], master["size"], x1, y1)
                    if abs(ax - bx) < abs(ay - by):
                        continue
                    bottom, top = min(ay, by), max(ay, by)
                    count += 1
                    covered = [s for s in straps if s[0] == net
                               and abs(s[4] - s[2] / 2 - bottom) < 0.006 and abs(s[4] + s[2] / 2 - top) < 0.006
                               and min(s[3], s[5]) <= min(ax, bx) and max(s[3], s[5]) >= max(ax, bx)]
                    if not covered:
                        problems.append(f"no {net} met5 strap lies exactly over the stripe of {name} at {bottom:.2f} to {top:.2f} um")
        signal_straps = [wire for wire in self.design["special"] if wire[1] == "met5" and wire[0] not in ("vccd1", "vssd1")]
        if signal_straps:
            problems.append(f"met5 carries the net {signal_straps[0][0]}")
        self.report("met5 straps", problems, f"{count} rotated supply stripes covered exactly")

    def check_pins(self):
        settings = self.settings
        pins = self.design["pins"]
        x0, y0, x1, y1 = self.design["die"]
        problems = []
        missing = []

        def bits(port):
            found = [(int(m.group(1)), name) for name in pins for m in [re.match(re.escape(port) + r"\[(\d+)\]$", name)] if m]
            if port in pins:
                return [port]
            if not found and f"no port {port}" not in missing:
                missing.append(f"no port {port}")
            return [name for index, name in sorted(found, reverse=True)]

        def side(name):
            x, y = pins[name]["place"]
            distances = {"S": y - y0, "N": y1 - y, "W": x - x0, "E": x1 - x}
            return min(distances, key=distances.get)

        rows = {"S": [], "W": [], "N": [], "E": []}
        for receiver in range(4):
            rows["S"] += [bit for port in settings["receiver_pins"] for bit in bits(f"{port}{receiver}")]
            if receiver == 1:
                rows["S"] += [bit for port in settings["centre_pins"] for bit in bits(port)]
        rows["W"] = [bit for port in settings["west_pins"] for bit in bits(port)]
        rows["N"] = [bit for port in settings["north_pins"] for bit in bits(port)]
        rows["E"] = [bit for port in settings["east_pins"] for bit in bits(port)]
        listed = {bit for row in rows.values() for bit in row}
        for name, pin in pins.items():
            if pin["special"]:
                if pin["layer"] != "met5":
                    problems.append(f"the supply pin {name} is on {pin['layer']}, not met5")
                continue
            if pin["place"] is None:
                problems.append(f"{name} has no place")
            elif name not in listed:
                problems.append(f"{name} belongs to no edge")
            if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("met4"):
                problems.append(f"{name} is on {pin['layer']}, above met4")
        for edge, row in rows.items():
            placed = [bit for bit in row if bit in pins and pins[bit]["place"]]
            for bit in placed:
                if side(bit) != edge:
                    problems.append(f"{bit} is on the {side(bit)} edge, not {edge}")
            along = [pins[bit]["place"][0] if edge in "SN" else -pins[bit]["place"][1] for bit in placed]
            for (first, a), (second, b) in zip(zip(placed, along), zip(placed[1:], along[1:])):
                if b <= a:
                    problems.append(f"{second} comes before {first} on the {edge} edge")
        for wrapper, receiver in zip(settings["frame_buffers"], range(4)):
            box = placed_box(self.sram(wrapper), self.macros)
            for port in settings["receiver_pins"]:
                for bit in bits(f"{port}{receiver}"):
                    if bit in pins and pins[bit]["place"] and not box[0] <= pins[bit]["place"][0] <= box[2]:
                        problems.append(f"{bit} is not under {wrapper}")
        self.report("pins", problems + missing, f"{len(pins)} pins on their edges in order")

    def check_layers(self):
        settings = self.settings
        problems = []
        for name in ("signal_layers", "clock_layers"):
            low, high = settings[name].split("-")
            if LAYER_ORDER.index(high) > LAYER_ORDER.index("met4"):
                problems.append(f"{name} reaches {high}, above met4")
        for layer in self.design["routed_layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index("met4"):
                problems.append(f"a signal net is routed on {layer}")
        self.report("routing layers", problems, f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")

    def check_scan(self):
        settings = self.settings
        components = self.design["components"]
        nets = self.design["nets"]
        pin_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net
        problems = []
        # Spare flops are left out of scan by name: they have no function and every input is tied,
        # so a chain through them would test nothing. The spare check holds their ties.
        flops = {name for name, c in components.items()
                 if "SCD" in self.macros[c["master"]]["pins"] and not SPARE.match(name)}
        plain = [name for name, c in components.items()
                 if re.match(r"sky130_fd_sc_hd__df", c["master"]) and not SPARE.match(name)]
        if plain:
            problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

        def clock_root(net, depth=0):
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    return pin
                master = self.macros[components[inst]["master"]]
                if master["pins"][pin]["direction"] == "OUTPUT" and depth < 20:
                    source = "CLK" if "CLK" in master["pins"] else "A"
                    return clock_root(pin_net.get((inst, source)), depth + 1)
            return None

        def next_flops(net):
            """Return the flops whose scan input the net reaches, through buffers and inverters."""
            found = []
            seen = set()
            stack = [net]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in nets.get(net, []):
                    if inst == "PIN":
                        continue
                    master = components[inst]["master"]
                    if pin == "SCD":
                        found.append(inst)
                    elif re.search(r"__(and2|buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$", master):
                        output = "X" if "X" in self.macros[master]["pins"] else "Y"
                        stack.append(pin_net.get((inst, output)))
            return found, seen

        chained = set()
        ports = sorted((int(m.group(1)), name) for name in self.design["pins"] for m in [re.match(r"scan_in\[(\d+)\]$", name)] if m)
        for index, port in ports:
            net = pin_net.get(("PIN", port))
            order = []
            reached = set()
            while net is not None:
                following, reached = next_flops(net)
                if not following and any(("PIN", f"scan_out[{index}]") in nets.get(n, []) for n in reached):
                    break
                if len(following) != 1 or following[0] in chained or len(order) > len(flops):
                    problems.append(f"chain {index} breaks after {len(order)} flops")
                    order = None
                    break
                order.append(following[0])
                chained.add(following[0])
                net = pin_net.get((following[0], "Q"))
            if not order:
                if order is not None:
                    problems.append(f"chain {index} holds no flop")
                continue
            if not any(("PIN", f"scan_out[{index}]") in nets.get(n, []) for n in reached):
                problems.append(f"chain {index} does not end at scan_out[{index}]")
            clocks = {clock_root(pin_net.get((inst, "CLK"))) for inst in order}
            if len(clocks) != 1:
                problems.append(f"chain {index} crosses the clocks {sorted(str(c) for c in clocks)}")
            if len(order) > settings["scan_chain_limit"]:
                problems.append(f"chain {index} holds {len(order)} flops, over {settings['scan_chain_limit']:g}")
            if "stage0" in order[-1]:
                problems.append(f"chain {index} ends on the synchronizer stage {order[-1]}")
            print(f"check_floorplan:      chain {index}: {len(order)} flops on {'/'.join(str(c) for c in clocks)}")
        missing = flops - chained
        if missing:
            problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        if not ports:
            problems.append("the design has no scan_in port")
        self.report("scan chains", problems, f"{len(ports)} chains hold all {len(flops)} scan flops")


    def check_spares(self):
        settings = self.settings
        components = self.design["components"]
        problems = []
        pin_net = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net
        tied = {net for net, connections in self.design["nets"].items()
                if any(inst != "PIN" and TIE.search(components[inst]["master"]) for inst, pin in connections)}

        # groups, mix and ties
        groups = {}
        for name, component in components.items():
            match = SPARE.match(name)
            if not match:
                continue
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
            if component["place"] is None:
                problems.append(f"{name} is not placed")
            if TIE.search(component["master"]):
                continue
            master = self.macros[component["master"]]
            for pin, view in master["pins"].items():
                if view["direction"] == "INPUT" and pin_net.get((name, pin)) not in tied:
                    problems.append(f"{name}/{pin} is not tied")
        cells = [name for group in groups.values() for kind, name in group.items() if kind != "tie"]
        low, high = (float(value) for value in settings["spare_count_window"])
        if not low <= len(cells) <= high:
            problems.append(f"{len(cells)} spare cells, not {low:.0f} to {high:.0f}")
        for index, group in sorted(groups.items()):
            masters = sorted(components[name]["master"] for kind, name in group.items() if kind != "tie")
            if masters != sorted(settings["spare_cells"]) or "tie" not in group:
                problems.append(f"spare group {index} holds {', '.join(masters) or 'no cell'}, "
                                f"{'with' if 'tie' in group else 'without'} a tie cell, not the mix of the settings")

        # spread
        # Every point of the rows, taken every 10 um, must lie within the stated distance of the
        # centre of a group.
        centres = []
        for group in groups.values():
            boxes = [(*components[n]["place"], *self.macros[components[n]["master"]]["size"])
                     for n in group.values() if components[n]["place"]]
            if boxes:
                centres.append((sum(x + w / 2 for x, y, w, h in boxes) / len(boxes),
                                sum(y + h / 2 for x, y, w, h in boxes) / len(boxes)))
        limit = settings["spare_spread"]
        core, row_height = self.core()
        worst = (0.0, None)
        far = 0
        for x, y, width in self.design["rows"]:
            for step in range(int(width // 10) + 1):
                point = (x + min(width, 10.0 * step), y + row_height / 2)
                distance = min((math.hypot(point[0] - cx, point[1] - cy) for cx, cy in centres), default=math.inf)
                worst = max(worst, (distance, point))
                far += distance > limit
        if far:
            problems.append(f"{far} points of the rows lie over {limit:g} um from every spare group, the farthest "
                            f"{worst[0]:.0f} um at ({worst[1][0]:.0f}, {worst[1][1]:.0f}) um")
        self.report("spares", problems, f"{len(cells)} cells in {len(groups)} groups, every row within "
                    f"{worst[0]:.0f} um of one (limit {limit:g} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--lef", nargs="*", help="LEF files; default: the kit's technology, cells and SRAMs")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = arguments.lef or [os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                             os.path.join(srams, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
                             os.path.join(srams, "sky130_sram_1kbyte_1rw1r_32x256_8.lef")]
    try:
        print(f"check_floorplan: reading {arguments.def_file}, {arguments.settings} and {len(lefs)} LEF files")
        checker = Checker(read_def(arguments.def_file), read_settings(arguments.settings), read_lef(lefs))
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_floorplan: ERROR the inputs could not be read: {error}")
        return 2
    steps = [checker.check_outline, checker.check_utilization, checker.check_halos, checker.check_macros,
             checker.check_straps, checker.check_pins, checker.check_layers, checker.check_scan,
             checker.check_spares]
    for step in steps:
        try:
            step()
        except (Failed, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            checker.failures += 1
            print(f"check_floorplan: FAIL {step.__name__[6:]}: the check could not run: {error!r}")
    print(f"check_floorplan: {len(steps) - checker.failures} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
