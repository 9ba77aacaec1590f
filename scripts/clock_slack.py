#!/usr/bin/env python3
"""Worst slack per capture clock, read from a sign-off run's timing reports.

The sign-off command writes, for each mode and corner, a setup and a hold report that holds the
worst paths of every path group. This reads the func mode's reports of the slow corner (setup and
recovery) and the fast corner (hold and removal) and prints, for each clock, the worst slack among
the paths that it captures, data and reset (recovery, removal) checks apart. A clock with no path
of a kind in the report prints "none". It is a reading of the reports for the run records, not a check: the
sign-off command judges the slack.
"""

import argparse
import re
import sys
from pathlib import Path


def worst_by_clock(report):
    """Return {(clock, kind): slack} over the paths of one report, kind "data" or "reset"."""
    text = report.read_text()
    paths = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not paths:
        sys.exit(f"clock_slack: no path in {report}")
    worst = {}
    for path in paths:
        endpoint = re.search(r"^Endpoint: .*\n\s*\((.*)\)", path, re.M)
        clock = endpoint and re.search(r"(?:clocked by|clock) (\w+)$", endpoint.group(1))
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path, re.M)
        if not clock or not slack:
            sys.exit(f"clock_slack: unparsed path in {report}: {path.splitlines()[0]}")
        kind = "reset" if re.search(r"recovery|removal", endpoint.group(1)) else "data"
        key = (clock.group(1), kind)
        value = float(slack.group(1))
        worst[key] = min(value, worst.get(key, value))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run's output")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()

    print("run\tclock\tsetup_ns\thold_ns\trecovery_ns\tremoval_ns")
    for run in args.runs:
        name, folder = run.split("=", 1)
        timing = Path(folder) / "timing" / args.mode
        setup = worst_by_clock(timing / args.slow / "setup.rpt")
        hold = worst_by_clock(timing / args.fast / "hold.rpt")
        for clock in sorted({key[0] for key in setup} | {key[0] for key in hold}):
            cells = [f"{table[(clock, kind)]:+.3f}" if (clock, kind) in table else "none"
                     for kind in ("data", "reset") for table in (setup, hold)]
            print("\t".join([name, clock, cells[0], cells[1], cells[2], cells[3]]))


if __name__ == "__main__":
    main()
