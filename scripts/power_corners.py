#!/usr/bin/env python3
"""Workload power per corner, held to the sign-off run's figure at its own corner."""

import argparse
import json
import re
import sys
import tomllib

VOLTS = {"ss_100C_1v60": 1.60, "tt_025C_1v80": 1.80, "ff_n40C_1v95": 1.95}
LINE = re.compile(r"^power_corners: (\S+) internal (\S+) switching (\S+) leakage (\S+) mW$")


def fail(message):
    print(f"power_corners: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with power")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="relative, at the sign-off corner")
    parser.add_argument("logs", nargs="+", help="one log of power_corners.tcl per corner")
    args = parser.parse_args()

    # sign-off's own figure and corner
    with open(f"{args.signoff}/report.json") as handle:
        report = json.load(handle)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    power = limits.get("power", {})
    signoff_corner = power.get("corner")
    figures = report.get("figures", {})
    if "power_mw" not in figures or signoff_corner is None:
        fail("the sign-off run has no power figure or the limits no power corner")
    signoff_mw = figures["power_mw"]
    signoff_mw = signoff_mw["value"] if isinstance(signoff_mw, dict) else signoff_mw

    # macros placed, with the specification's power added to each
    added_mw = 0.0
    with open(f"{args.signoff}/layout/final.def") as handle:
        for line in handle:
            for macro, milliwatts in power.get("macro_mw", {}).items():
                if re.search(rf"^\s*-\s+\S+\s+{re.escape(macro)}\s", line):
                    added_mw += milliwatts
    if added_mw == 0.0:
        fail("no macro of the limits' macro_mw found in the layout")

    # one line per corner
    rows = {}
    for path in args.logs:
        with open(path) as handle:
            found = [LINE.match(line.strip()) for line in handle]
        found = [match for match in found if match]
        if len(found) != 1:
            fail(f"{path} holds {len(found)} result lines, expected 1")
        corner, internal, switching, leakage = found[0].groups()
        if corner not in VOLTS:
            fail(f"unknown corner {corner} in {path}")
        total = float(internal) + float(switching) + float(leakage) + added_mw
        rows[corner] = (float(internal), float(switching), float(leakage), total)

    # report
    print(f"power_corners: {'corner':14} {'internal':>9} {'switching':>9} {'leakage':>8} "
          f"{'macro add':>9} {'total':>8} {'per rail':>9}")
    for corner in VOLTS:
        if corner not in rows:
            fail(f"no log for {corner}")
        internal, switching, leakage, total = rows[corner]
        print(f"power_corners: {corner:14} {internal:9.2f} {switching:9.2f} {leakage:8.3f} "
              f"{added_mw:9.2f} {total:8.2f} {total / VOLTS[corner]:6.1f} mA")

    # the sign-off corner must agree
    ours = rows[signoff_corner][3]
    difference = abs(ours - signoff_mw) / signoff_mw
    print(f"power_corners: {signoff_corner} {ours:.2f} mW here, {signoff_mw:.2f} mW in sign-off "
          f"({difference * 100:.2f}%, at most {args.tolerance * 100:.1f}%)")
    if difference > args.tolerance:
        fail("the sign-off corner disagrees with the sign-off run")
    print("power_corners: PASS")


if __name__ == "__main__":
    main()
