#!/usr/bin/env python3
"""Insertion delay, skew and levels of each reset tree against their bounds."""

import argparse
import re
import sys


def read_bound(path, name):
    """Return the value of a 'set NAME value' line of a Tcl file."""
    for line in open(path):
        match = re.match(rf"\s*set\s+{name}\s+([-\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{path} sets no {name}")


def read_trees(path):
    """Return {label: (root, cells, [(delay, pin, kind, levels, others)])} from the arrival table."""
    trees = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tree" and len(fields) == 4:
                trees[fields[1]] = (fields[2], int(fields[3]), [])
            elif fields[0] == "pin" and len(fields) == 7 and fields[1] in trees and fields[3] in ("reset", "other"):
                trees[fields[1]][2].append((float(fields[6]), fields[2], fields[3], int(fields[4]), int(fields[5])))
            else:
                raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    if not trees:
        raise ValueError(f"{path} lists no tree")
    return trees


# The exit code is 1 if a tree is over a bound or uneven, and 2 if an input can't be read.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table written by scripts/reset_trees.tcl")
    parser.add_argument("--settings", default="flow/reset_trees.tcl")
    args = parser.parse_args()

    try:
        skew_limit = read_bound(args.settings, "reset_tree_skew_limit")
        insertion_limit = read_bound(args.settings, "reset_tree_insertion_limit")
        trees = read_trees(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"reset_trees: {error}")
        return 2

    print(f"reset_trees: {args.arrivals}, delays from each tree's root at the slow corner to its reset and set "
          f"pins, skew limit {skew_limit:.3f} ns, insertion limit {insertion_limit:.3f} ns")
    print("reset_trees: pins behind buffers that a repair added to the last level count in the padded columns alone")
    print(f"{'tree':<10} {'pins':>5} {'cells':>5} {'levels':>6} {'padded':>6} {'earliest':>9} {'latest':>9} "
          f"{'skew':>7} {'padded to':>9}  root, verdict")
    failed = []
    for label, (root, cells, pins) in trees.items():
        if not pins:
            print(f"{label:<10} {0:>5} {cells:>5} {'-':>6} {'-':>6} {'-':>9} {'-':>9} {'-':>7} {'-':>9}  {root}, FAIL")
            failed.append(f"{label} reaches no pin")
            continue
        resets = [pin for pin in pins if pin[2] == "reset"] or pins
        unpadded = [pin for pin in resets if not pin[4]] or resets
        earliest = min(unpadded)
        latest = max(unpadded)
        padded_latest = max([pin[0] for pin in resets if pin[4]], default=None)
        skew = latest[0] - earliest[0]
        levels = sorted({pin[3] for pin in pins})
        padded = sum(1 for pin in pins if pin[4])
        over = []
        if cells == 0 or levels[0] == 0:
            over.append(f"{label} has pins on no tree cell")
        if len(levels) > 1:
            over.append(f"{label} has pins under {' and '.join(map(str, levels))} levels")
        if skew > skew_limit:
            over.append(f"{label} skew {skew:.3f} ns over {skew_limit:.3f} ns, from {earliest[1]} to {latest[1]}")
        if latest[0] > insertion_limit:
            over.append(f"{label} insertion delay {latest[0]:.3f} ns over {insertion_limit:.3f} ns at {latest[1]}")
        level_text = "-".join(map(str, levels)) if len(levels) > 1 else str(levels[0])
        padded_text = f"{padded_latest:>9.3f}" if padded_latest is not None else f"{'-':>9}"
        print(f"{label:<10} {len(pins):>5} {cells:>5} {level_text:>6} {padded:>6} {earliest[0]:>9.3f} {latest[0]:>9.3f} "
              f"{skew:>7.3f} {padded_text}  {root}, {'FAIL' if over else 'pass'}")
        failed += over
    for line in failed:
        print(f"reset_trees: FAIL {line}")
    print(f"reset_trees: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
