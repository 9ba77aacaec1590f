#!/usr/bin/env python3
"""Layout with one cell added, removed, resized and moved"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

placed = re.compile(r"(\s*- )(\S+) (sky130_fd_sc_hd__\S+)( (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \S+ ;.*)")
done = {}
lines = []
with open(args.def_path) as source:
    for line in source:
        match = placed.match(line)
        # remove a spare inverter, and its input from its tie net below
        if match and "removed" not in done and re.fullmatch(r"spare_\d+_inv_2", match.group(2)):
            done["removed"] = match.group(2)
            continue
        if match and "spare" not in match.group(2):
            master = match.group(3)
            # resize a two-input NAND
            if "resized" not in done and master == "sky130_fd_sc_hd__nand2_1":
                done["resized"] = match.group(2)
                line = line.replace("sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nand2_2")
            # move an inverter by one site
            elif "moved" not in done and master == "sky130_fd_sc_hd__inv_1":
                done["moved"] = match.group(2)
                line = f"{match.group(1)}{match.group(2)} {master}{match.group(4)}{int(match.group(5)) + 460} {match.group(6)}{match.group(7)}\n"
            # add an unconnected buffer beside a placed cell
            elif "added" not in done and master == "sky130_fd_sc_hd__buf_1":
                done["added"] = "eco_bad_buffer"
                lines.append(line)
                line = f"{match.group(1)}eco_bad_buffer {master}{match.group(4)}{match.group(5)} {match.group(6)}{match.group(7)}\n"
        lines.append(line)

missing = {"added", "removed", "resized", "moved"} - set(done)
if missing:
    sys.exit(f"frozen_bad: no cell found to make {', '.join(sorted(missing))}")

# drive the added buffer from the first signal net, and drop the removed cell's pin
text = "".join(lines)
text = text.replace(f" ( {done['removed']} A )", "", 1)
text, count = re.subn(r"(\nNETS \d+ ;\n\s*- \S+ )", r"\1( eco_bad_buffer A ) ", text, count=1)
if count != 1 or f"( {done['removed']} A )" in text:
    sys.exit("frozen_bad: the nets could not be changed")
with open(f"{args.output}/final.def", "w") as target:
    target.write(text)
for kind, name in sorted(done.items()):
    print(f"frozen_bad: {kind} {name}")
