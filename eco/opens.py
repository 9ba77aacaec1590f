#!/usr/bin/env python3
"""Check that the wiring of each patch net joins all of its pins."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layers import by_name, sections  # noqa: E402

METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_lef(paths):
    """Return each via's metal layers, and each macro's size and pin rectangles by layer"""
    vias = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            vias[name] = [layer for layer in re.findall(r"LAYER (\S+) ;", body) if layer in METALS]
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                shapes = []
                layer = None
                for line in pin_body.split("\n"):
                    match = re.match(r"\s*LAYER (\S+)", line)
                    if match:
                        layer = match.group(1)
                    match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if match and layer in METALS:
                        shapes.append((layer, *(float(value) for value in match.groups())))
                pins[pin] = shapes
            macros[name] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins
    return vias, macros


def place(rect, origin, orient, size, dbu):
    """Return a macro's rectangle in the design's units, at its place and orientation"""
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    ox, oy = origin
    return layer, ox + round(x0 * dbu), oy + round(y0 * dbu), ox + round(x1 * dbu), oy + round(y1 * dbu)


def net_graph(statement, vias, def_vias):
    """Return the net's wire points by layer, and the edges between them"""
    points = set()
    edges = []
    segments = []
    match = re.search(r"\+ ROUTED (.*?)(?: \+ (?:USE|SOURCE|WEIGHT|PROPERTY)| ;$)", statement)
    if not match:
        return points, edges
    for path in re.split(r"\bNEW\b", match.group(1)):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = previous[0] if previous and values[0] == "*" else int(values[0])
                y = previous[1] if previous and values[1] == "*" else int(values[1])
                point = (x, y)
                points.add((layer, point))
                if previous is not None:
                    edges.append(((layer, previous), (layer, point)))
                    segments.append((layer, previous, point))
                previous = point
            elif token in ("RECT", "VIRTUAL", "TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif token in vias or token in def_vias:
                metals = vias.get(token) or def_vias[token]
                for upper in metals[1:]:
                    edges.append(((metals[0], previous), (upper, previous)))
                    points.add((upper, previous))
                points.add((metals[0], previous))
            elif token != "TAPER":
                sys.exit(f"opens: unknown word {token} in {statement.split()[1]}")
            index += 1
    # a point that lies on a segment of its layer joins it
    for layer, first, second in segments:
        for point_layer, point in points:
            if point_layer == layer and min(first[0], second[0]) <= point[0] <= max(first[0], second[0]) \
                    and min(first[1], second[1]) <= point[1] <= max(first[1], second[1]):
                edges.append(((layer, first), (layer, point)))
    return points, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="names of the patch nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    vias, macros = read_lef(args.lef)
    header, content = sections(args.def_file)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(header)).group(1))
    def_vias = {}
    for statement in content.get("VIAS", []):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            def_vias[statement.split()[1]] = [layers.group(1), layers.group(2)]
    components = {}
    for statement in content["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    nets = by_name(content["NETS"])
    names = [line.strip() for line in open(args.nets) if line.strip()]
    opens = 0
    for name in names:
        statement = nets.get(name) or nets.get(name.replace("[", "\\[").replace("]", "\\]"))
        if statement is None:
            sys.exit(f"opens: net {name} is not in {args.def_file}")
        points, edges = net_graph(statement, vias, def_vias)
        parent = {point: point for point in points}

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in edges:
            parent[find(first)] = find(second)
        groups = set()
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        for inst, pin in pins:
            master, origin, orient = components[inst.replace("\\", "")]
            size, pin_shapes = macros[master]
            rects = [place(rect, origin, orient, size, dbu) for rect in pin_shapes[pin]]
            touching = {find(point) for point in points
                        for layer, x0, y0, x1, y1 in rects
                        if point[0] == layer and x0 <= point[1][0] <= x1 and y0 <= point[1][1] <= y1}
            if not touching:
                print(f"opens: {name}: pin {inst}/{pin} is not reached")
                opens += 1
                continue
            groups.add(min(touching))
            for root in touching:
                parent[find(root)] = find(min(touching))
        roots = {find(root) for root in groups}
        if len(roots) > 1:
            print(f"opens: {name}: the wiring falls into {len(roots)} parts between its {len(pins)} pins")
            opens += 1
        else:
            print(f"opens: {name}: {len(pins)} pins joined")
    if opens:
        sys.exit(f"opens: {opens} faults on {len(names)} patch nets")
    print(f"opens: all {len(names)} patch nets join their pins")


if __name__ == "__main__":
    main()
