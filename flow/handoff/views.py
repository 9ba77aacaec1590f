#!/usr/bin/env python3
"""Hand-off views of the block: abstract LEF, Liberty corners, the timing model's constraints and
the pin order."""

import argparse
import re
import sys

EDGES = ("south", "west", "north", "east")


def fail(message):
    sys.exit(f"views: {message}")


# abstract LEF

def lef(source, target, layers):
    """Keep the obstructions of the named layers and drop the rest."""
    text = open(source).read()
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        fail(f"no obstructions in {source}")
    groups = {}
    layer = None
    for line in match.group(1).splitlines():
        word = line.split()[0] if line.split() else ""
        if word == "LAYER":
            layer = line.split()[1]
            groups.setdefault(layer, [])
        elif word == "RECT" and layer:
            groups[layer].append(line)
        else:
            fail(f"{source}: obstruction line '{line.strip()}' is not understood")
    missing = [layer for layer in layers if layer not in groups]
    if missing:
        fail(f"no obstruction on {' '.join(missing)} in {source}")
    kept = ["\n".join([f"    LAYER {layer} ;"] + groups[layer]) for layer in groups if layer in layers]
    dropped = [layer for layer in groups if layer not in layers]
    obstructions = "\n  OBS\n" + "\n".join(kept) + "\n  END\n"
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + obstructions + text[match.end():])
    print(f"views: {target}: obstructions on {' '.join(layers)}, dropped {' '.join(dropped) or 'none'}")


# Liberty corner

def library_conditions(path):
    """Return the name and values of a cell library's operating conditions."""
    text = open(path).read()
    match = re.search(r'operating_conditions\s*\(\s*"?([\w.]+)"?\s*\)\s*\{(.*?)\}', text, re.S)
    if not match:
        fail(f"no operating conditions in {path}")
    name, body = match.groups()
    values = dict(re.findall(r"(\w+)\s*:\s*\"?([\w.+-]+)\"?\s*;", body))
    for key in ("process", "temperature", "voltage"):
        if key not in values:
            fail(f"no {key} in the operating conditions of {path}")
    return name, values


def liberty(source, target, cells):
    """Give the model the operating conditions of the cell library that it was timed with."""
    name, values = library_conditions(cells)
    text = open(source).read()
    for key in ("process", "temperature", "voltage"):
        nominal = re.search(rf"\n\s*nom_{key}\s*:\s*([-\d.]+)\s*;", text)
        if not nominal:
            fail(f"no nom_{key} in {source}")
        if abs(float(nominal.group(1)) - float(values[key])) > 1e-6:
            fail(f"{source}: nom_{key} {nominal.group(1)} differs from {values[key]} of {name} in {cells}")
    if "operating_conditions" in text:
        fail(f"{source} already has operating conditions")
    anchor = re.search(r"\n(\s*)nom_voltage\s*:.*\n", text)
    indent = anchor.group(1)
    group = (f"{indent}operating_conditions (\"{name}\") {{\n"
             f"{indent}  process : {float(values['process'])};\n"
             f"{indent}  temperature : {float(values['temperature'])};\n"
             f"{indent}  voltage : {float(values['voltage'])};\n"
             f"{indent}  tree_type : {values.get('tree_type', 'balanced_tree')};\n"
             f"{indent}}}\n"
             f"{indent}default_operating_conditions : \"{name}\";\n")
    with open(target, "w") as handle:
        handle.write(text[:anchor.end()] + group + text[anchor.end():])
    print(f"views: {target}: operating conditions {name}")


# constraints of the timing model

def model_constraints(source, target, dropped):
    """Copy stand-alone constraints without the named commands, and without a comment whose
    commands are all dropped."""
    groups = open(source).read().split("\n\n")
    kept = []
    count = 0
    for group in groups:
        lines = group.splitlines()
        commands = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
        left = [line for line in commands if line.split()[0] not in dropped]
        count += len(commands) - len(left)
        if commands and not left:
            continue
        kept.append("\n".join(line for line in lines if line in left or line.lstrip().startswith("#") or not line.strip()))
    with open(target, "w") as handle:
        handle.write("\n\n".join(kept).rstrip("\n") + "\n")
    print(f"views: {target}: {count} commands of {' '.join(dropped)} left out")


# pin order

def read_def_pins(path):
    """Return the die box and the signal pins of a DEF as (name, layer, x, y) in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        fail(f"no units, die area or pins in {path}")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    entries = re.split(r"\n\s*- ", section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: {len(entries)} pins read, {section.group(1)} declared")
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            fail(f"{path}: pin {name} has {len(shapes)} shapes or no place")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y, orientation = place.groups()
        if orientation != "N":
            fail(f"{path}: pin {name} is turned {orientation}")
        centre_x = (int(x) + (int(x0) + int(x1)) / 2) / scale
        centre_y = (int(y) + (int(y0) + int(y1)) / 2) / scale
        pins.append((name, layer, centre_x, centre_y))
    return box, pins


def edge_of(box, x, y):
    distances = {"south": y - box[1], "west": x - box[0], "north": box[3] - y, "east": box[2] - x}
    return min(distances, key=distances.get)


def pin_order(source, target):
    box, pins = read_def_pins(source)
    rows = {edge: [] for edge in EDGES}
    for name, layer, x, y in pins:
        edge = edge_of(box, x, y)
        along = x if edge in ("south", "north") else y
        rows[edge].append((along, name, layer, x, y))
    with open(target, "w") as handle:
        handle.write(f"# Pin order of the block, written by flow/handoff/views.py from {source}\n")
        handle.write("# edge order name layer x_um y_um\n")
        for edge in EDGES:
            for order, (along, name, layer, x, y) in enumerate(sorted(rows[edge])):
                handle.write(f"{edge} {order} {name} {layer} {x:.3f} {y:.3f}\n")
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES)
    print(f"views: {target}: {len(pins)} pins, {counts}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lef")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--layers", nargs="+", required=True)
    command = commands.add_parser("liberty")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--cells", required=True)
    command = commands.add_parser("model-constraints")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--drop", nargs="+", required=True)
    command = commands.add_parser("pins")
    command.add_argument("source")
    command.add_argument("target")
    args = parser.parse_args()
    if args.command == "lef":
        lef(args.source, args.target, args.layers)
    elif args.command == "liberty":
        liberty(args.source, args.target, args.cells)
    elif args.command == "model-constraints":
        model_constraints(args.source, args.target, args.drop)
    else:
        pin_order(args.source, args.target)


if __name__ == "__main__":
    main()
