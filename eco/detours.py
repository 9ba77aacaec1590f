#!/usr/bin/env python3
"""Routed detours of the tapped nets."""

import argparse
import os
import re
import sys


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"detours: no {name} section")
    return match.group(1)


def path_length(path):
    """Return the length of one routed path, in database units"""
    length = 0
    last = None
    for group in re.findall(r"\(([^()]*)\)", re.sub(r"RECT \([^()]*\)", "", path)):
        values = group.split()
        if len(values) < 2:
            continue
        x = last[0] if values[0] == "*" and last else int(values[0]) if values[0] != "*" else None
        y = last[1] if values[1] == "*" and last else int(values[1]) if values[1] != "*" else None
        if last is not None and x is not None and y is not None:
            length += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the revision")
    parser.add_argument("--taps", required=True, help="tapped nets, taps.tsv")
    parser.add_argument("--budgets", required=True, help="wire budgets, budgets.tsv")
    parser.add_argument("--detour", type=float, default=1.3, help="detour allowed for in the budgets")
    parser.add_argument("--output", required=True, help="measured detours, kept from earlier passes")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS"), re.M):
        places[name] = (int(x), int(y))
    nets = {}
    for block in re.findall(r"^\s*- .*?;\s*$", section(text, "NETS"), re.M | re.S):
        nets[block.split()[1]] = block

    # measure each tapped net with one spare load
    budgets = {row["net"]: row for row in read_table(args.budgets)}
    measured = {}
    if os.path.exists(args.output):
        for row in read_table(args.output):
            measured[(row["net"], row["group"])] = row
    over = 0
    excess = 0.0
    for row in read_table(args.taps):
        name = row["net"]
        if name not in budgets or not row["layers"]:
            continue
        block = nets.get(name.replace("\\", ""), nets.get(name))
        if block is None:
            sys.exit(f"detours: net {name} is not in {args.def_path}")
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        spares = [inst for inst, pin in pins if re.match(r"spare_\d+_", inst)]
        staying = [inst for inst, pin in pins if not re.match(r"spare_\d+_", inst)]
        if len(spares) != 1 or not staying:
            continue
        spare = places[spares[0]]
        straight = min(abs(places[inst][0] - spare[0]) + abs(places[inst][1] - spare[1]) for inst in staying) / units
        routed = sum(path_length(path) for path in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]) / units
        kept = float(budgets[name]["kept_um"])
        allowance = float(budgets[name]["budget_um"]) * args.detour
        factor = max(routed - kept, 0.0) / max(straight, 1.0)
        group = re.match(r"spare_(\d+)_", spares[0]).group(1)
        state = "over" if routed - kept > allowance else "within"
        over += state == "over"
        excess += max(routed - kept - allowance, 0.0)
        measured[(name, group)] = {"net": name, "group": group, "spare": spares[0], "straight_um": f"{straight:.1f}",
                                   "routed_um": f"{routed - kept:.1f}", "allowance_um": f"{allowance:.1f}",
                                   "factor": f"{factor:.2f}", "state": state}
        print(f"detours: {name} to {spares[0]}: {routed - kept:.0f} um routed for {straight:.0f} um straight "
              f"(x{factor:.2f}), {state} its {allowance:.0f} um")

    # keep every measure for the next choice
    columns = ["net", "group", "spare", "straight_um", "routed_um", "allowance_um", "factor", "state"]
    with open(args.output, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in measured.values():
            handle.write("\t".join(row[column] for column in columns) + "\n")
    print(f"detours: {over} tapped nets over their routed allowance, by {excess:.0f} um in all")
    sys.exit(3 if over else 0)


if __name__ == "__main__":
    main()
