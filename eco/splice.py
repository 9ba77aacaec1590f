#!/usr/bin/env python3
"""Take the routed patch nets into the patched DEF."""

import argparse
import re
import sys


def net_blocks(lines):
    """Return the NETS section's bounds and each net's first and last line index, by name"""
    start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    blocks = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice: unexpected line {index + 1} in NETS: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks[match.group(1)] = (first, index)
        index += 1
    return start, end, blocks


def pins(text):
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the patch connected and its nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="names of the nets to take, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    _, _, patched_blocks = net_blocks(patched)
    _, _, routed_blocks = net_blocks(routed)

    # replace each patch net, whose pins must agree
    replacements = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in patched_blocks and name in patched_blocks:
            key = name
        if key not in patched_blocks or key not in routed_blocks:
            sys.exit(f"splice: net {name} is missing from {'the patched' if key not in patched_blocks else 'the routed'} DEF")
        first, last = patched_blocks[key]
        old = "\n".join(patched[first:last + 1])
        routed_first, routed_last = routed_blocks[key]
        new = "\n".join(routed[routed_first:routed_last + 1])
        if pins(old) != pins(new):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if "ROUTED" not in new:
            sys.exit(f"splice: net {name} has no wiring in the routed DEF")
        replacements[first] = (last, routed[routed_first:routed_last + 1])

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, block = replacements[index]
            output += block
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replacements)} routed nets taken into {args.output}")


if __name__ == "__main__":
    main()
