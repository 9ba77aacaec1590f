#!/usr/bin/env python3
"""Compare two sign-off runs' reports item by item, for the run records

Reads the report.json of two runs of the same configuration and prints every check status, check
figure, check note and item (name, status and text) that differs, and every run figure that differs.
The build folders' paths are taken out of the texts first, so that two builds in different folders
compare equal when their results are. Durations are left out. Exit status: 0 when nothing differs
beyond the figures named with --ignore, 1 otherwise, 2 when a report cannot be read.

  python3 scripts/compare_reports.py <run A>/report.json <run B>/report.json --ignore rtl_simulation_s
"""

import argparse
import json
import re
import sys


def load(path, folder):
    try:
        with open(path) as handle:
            text = handle.read()
        report = json.loads(folder.sub("BUILD/", text))
    except (OSError, ValueError) as error:
        print(f"compare_reports: {path}: {error}")
        sys.exit(2)
    if "checks" not in report or "figures" not in report:
        print(f"compare_reports: {path} has no checks or figures")
        sys.exit(2)
    items = {}
    for check, body in report["checks"].items():
        items[(check, "status")] = body.get("status")
        items[(check, "notes")] = body.get("notes")
        for name, figure in (body.get("figures") or {}).items():
            items[(check, "figure " + name)] = figure.get("value") if isinstance(figure, dict) else figure
        for item in body.get("items", []):
            items[(check, "item " + str(item.get("name")))] = (item.get("status"), item.get("text"))
    for name, value in report["figures"].items():
        items[("run", "figure " + name)] = value
    items[("run", "verdict")] = report.get("verdict")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--ignore", action="append", default=[], help="a figure that may differ (a duration)")
    args = parser.parse_args()
    # a build folder is the part of a path up to the folder that holds the configuration's output
    folder = re.compile(r"/[^\s\"']*?/(?=(signoff|signoff_80|signoff_80_eco|eco|guapore_qec|guapore_qec_eco)/)")
    first = load(args.first, folder)
    second = load(args.second, folder)
    differ = []
    ignored = []
    for key in sorted(set(first) | set(second)):
        if first.get(key) == second.get(key):
            continue
        if key[1].startswith("figure ") and key[1][len("figure "):] in args.ignore:
            ignored.append(key)
        else:
            differ.append(key)
    print(f"compare_reports: {len(first)} entries in the first report, {len(second)} in the second, "
          f"{len(differ)} differ" + (f", {len(ignored)} ignored ({', '.join(args.ignore)})" if ignored else ""))
    for key in differ:
        print(f"  {key[0]}: {key[1]}: {str(first.get(key))[:200]} | {str(second.get(key))[:200]}")
    for key in ignored:
        print(f"  ignored {key[0]}: {key[1]}: {first.get(key)} | {second.get(key)}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
