#!/usr/bin/env python3
"""Standard-cell utilization of a layout."""

import argparse
import os
import re
import sys

from check_floorplan import placed_box, read_def, read_lef, read_settings


def clipped(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        macros = read_lef(args.lef)
        halo = read_settings(args.settings)["macro_halo"]
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"utilization: the inputs could not be read: {error}")
        return 2

    # core
    # The rows span the core, less the macros and their halos, so their outline is the core.
    rows = design["rows"]
    row_height = min(row[1] for row in rows if row[1] > min(r[1] for r in rows)) - min(row[1] for row in rows)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)

    # macros with their halos, clipped to the core
    blocked = []
    counts = {"cells": 0, "fill": 0, "decap": 0}
    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            print(f"utilization: no LEF for {component['master']}")
            return 2
        if master["class"] == "BLOCK":
            x0, y0, x1, y1 = placed_box(component, macros)
            blocked.append(clipped((x0 - halo, y0 - halo, x1 + halo, y1 + halo), core))
            continue
        kind = re.search(r"__(fill|decap)_", component["master"])
        if kind:
            counts[kind.group(1)] += 1
            continue
        counts["cells"] += 1
        cell_area += master["size"][0] * master["size"][1]
    for index, box in enumerate(blocked):
        for other in blocked[index + 1:]:
            if area(clipped(box, other)) > 0:
                print("utilization: two macro halos overlap, which the sum below would count twice")
                return 2

    free = area(core) - sum(area(box) for box in blocked)
    row_area = sum(row[2] * row_height for row in rows)
    print(f"utilization: {args.def_file}")
    print(f"utilization: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area(core):.0f} um2; "
          f"{len(blocked)} macros with {halo:g} um halos take {area(core) - free:.0f} um2, {free:.0f} um2 are left "
          f"({row_area:.0f} um2 of rows)")
    print(f"utilization: {counts['cells']} cells of {cell_area:.0f} um2, without {counts['fill']} fill and "
          f"{counts['decap']} decap cells")
    print(f"utilization: {100 * cell_area / free:.1f}% of the core left after macros and halos")
    return 0


if __name__ == "__main__":
    sys.exit(main())
