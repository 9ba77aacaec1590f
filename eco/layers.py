#!/usr/bin/env python3
"""Compare the revision's DEF with the base's, layer by layer."""

import argparse
import re
import sys
from collections import Counter

FROZEN_LAYERS = ["via3", "met4", "via4", "met5"]
LAYER_ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def sections(path):
    """Return the DEF's sections by keyword, each a list of statements, and the header lines"""
    text = open(path).read()
    result = {}
    header = []
    current = None
    statement = []
    for line in text.split("\n"):
        match = re.match(r"(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES|REGIONS|GROUPS|NONDEFAULTRULES|FILLS) \d+ ;", line)
        if match:
            current = match.group(1)
            result[current] = []
            continue
        if current and line.startswith("END " + current):
            current = None
            continue
        if current is None:
            header.append(line)
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            result[current].append(" ".join(statement))
            statement = []
    if current is not None:
        sys.exit(f"layers: {path} ends inside its {current} section")
    return header, result


def by_name(statements):
    named = {}
    for statement in statements:
        match = re.match(r"- (\S+)", statement)
        if not match:
            sys.exit(f"layers: unparsed statement {statement[:80]}")
        named[match.group(1)] = statement
    return named


def via_layers(lef_paths, def_vias):
    """Return the cut layer of each via, from the technology LEF and the DEF's own vias"""
    cuts = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            layers = re.findall(r"LAYER (\S+) ;", body)
            cut = [layer for layer in layers if not layer.startswith(("li", "met"))]
            if cut:
                cuts[name] = cut[0]
    for statement in def_vias:
        name = statement.split()[1]
        match = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        if match:
            cuts[name] = match.group(1)
        else:
            layers = [layer for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)
                      if not layer.startswith(("li", "met"))]
            if layers:
                cuts[name] = layers[0]
    return cuts


def wiring(statement, cuts):
    """Return the net's wiring as a counter of (layer, shape) elements"""
    elements = Counter()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?: \+ (?:USE|SOURCE|WEIGHT|PROPERTY)| ;$)", statement)
    if not match:
        return elements
    body = match.group(2)
    for path in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if previous is None:
                    x, y = values[0], values[1]
                else:
                    x = previous[0] if values[0] == "*" else values[0]
                    y = previous[1] if values[1] == "*" else values[1]
                point = (int(x), int(y))
                if previous is not None:
                    elements[(layer, "wire", min(previous, point), max(previous, point))] += 1
                previous = point
            elif token in ("RECT",):
                elements[(layer, "rect", previous, tokens[index + 1])] += 1
                index += 1
            elif token in ("VIRTUAL",):
                previous = tuple(int(value) for value in tokens[index + 1].strip("()").split()[:2])
                index += 1
            elif token in ("TAPER",):
                pass
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif token in cuts:
                elements[(cuts[token], "via", token, previous)] += 1
            else:
                sys.exit(f"layers: unknown word {token} in the wiring of {statement.split()[1]}")
            index += 1
        if previous is not None and index == 2:
            elements[(layer, "point", previous)] += 1
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--revision", required=True, help="the revision's DEF")
    parser.add_argument("--nets", required=True, help="names of the patch nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    listed = {line.strip() for line in open(args.nets) if line.strip()}
    patch_nets = listed | {name.replace("[", "\\[").replace("]", "\\]") for name in listed}
    print(f"layers: reading {args.base}", flush=True)
    base_header, base = sections(args.base)
    print(f"layers: reading {args.revision}", flush=True)
    revision_header, revision = sections(args.revision)
    faults = []
    lines = []

    # everything but the nets stays as it was
    if [line for line in base_header if not line.startswith("#")] != \
       [line for line in revision_header if not line.startswith("#")]:
        faults.append("the header differs")
    for section in sorted(set(base) | set(revision)):
        if section in ("NETS", "VIAS"):
            continue
        if base.get(section) != revision.get(section):
            old = set(base.get(section, []))
            new = set(revision.get(section, []))
            faults.append(f"{section}: {len(old - new)} statements gone and {len(new - old)} new, "
                          f"first {sorted(new - old)[:1] or sorted(old - new)[:1]}")
    base_vias = set(base.get("VIAS", []))
    new_vias = [statement for statement in revision.get("VIAS", []) if statement not in base_vias]
    if set(base.get("VIAS", [])) - set(revision.get("VIAS", [])):
        faults.append("VIAS: a via of the base is gone")
    cuts = via_layers(args.lef, revision.get("VIAS", []) + base.get("VIAS", []))

    # nets
    base_nets = by_name(base["NETS"])
    revision_nets = by_name(revision["NETS"])
    for name in sorted(set(base_nets) - set(revision_nets)):
        faults.append(f"net {name} is gone")
    added = Counter()
    removed = Counter()
    changed_nets = {}
    for name, statement in revision_nets.items():
        old = base_nets.get(name)
        if old == statement:
            continue
        if name not in patch_nets:
            faults.append(f"net {name} changed and is no patch net")
        old_wiring = wiring(old, cuts) if old else Counter()
        new_wiring = wiring(statement, cuts)
        changed_nets[name] = set()
        for element in new_wiring - old_wiring:
            added[element[0]] += 1
            changed_nets[name].add(element[0])
        for element in old_wiring - new_wiring:
            removed[element[0]] += 1
            changed_nets[name].add(element[0])
    for statement in new_vias:
        layer = cuts.get(statement.split()[1], "?")
        if layer in FROZEN_LAYERS:
            faults.append(f"new via {statement.split()[1]} on {layer}")

    # table by layer
    lines.append(f"{'layer':8} {'added':>8} {'removed':>8}  nets")
    for layer in LAYER_ORDER + sorted((set(added) | set(removed)) - set(LAYER_ORDER)):
        nets = sorted(name for name, layers in changed_nets.items() if layer in layers)
        lines.append(f"{layer:8} {added[layer]:8d} {removed[layer]:8d}  {len(nets)}")
        if layer in FROZEN_LAYERS and (added[layer] or removed[layer]):
            faults.append(f"{layer}: {added[layer]} shapes added and {removed[layer]} removed, on {' '.join(nets)}")
    lines.append("")
    lines.append(f"{len(changed_nets)} nets changed, {len(listed)} patch nets listed, "
                 f"{len(revision_nets) - len(changed_nets)} nets as in the base, {len(new_vias)} new vias")
    for name in sorted(changed_nets):
        lines.append(f"  {name}: {' '.join(layer for layer in LAYER_ORDER if layer in changed_nets[name])}")
    for fault in faults:
        lines.append(f"fault: {fault}")
    report = "\n".join(lines) + "\n"
    open(args.report, "w").write(report)
    print(report, end="")
    if faults:
        sys.exit(f"layers: {len(faults)} faults, see {args.report}")
    print("layers: only patch nets changed, nothing on via3 and above")


if __name__ == "__main__":
    main()
