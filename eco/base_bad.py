#!/usr/bin/env python3
"""Changed copies of the base"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--output", required=True, help="folder for final.def and final.gds")
args = parser.parse_args()

# move the first placed standard cell by one site
moved = None
with open(args.def_path) as source, open(f"{args.output}/final.def", "w") as target:
    for line in source:
        if moved is None:
            match = re.match(r"(\s*- \S+ sky130_fd_sc_hd__\S+ .*\+ PLACED \( )(\d+) (\d+ \) \S+ ;.*)", line)
            if match and "spare" not in line:
                line = f"{match.group(1)}{int(match.group(2)) + 460} {match.group(3)}\n"
                moved = line.split()[1]
        target.write(line)
if moved is None:
    sys.exit("base_bad: no placed cell found in the DEF")
print(f"base_bad: {moved} moved by one site in {args.output}/final.def")

# add one met2 rectangle to the top cell
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
met2 = layout.layer(69, 20)
top.shapes(met2).insert(db.Box(0, 0, 1000, 140))
layout.write(f"{args.output}/final.gds")
print(f"base_bad: one met2 rectangle added in {args.output}/final.gds")
