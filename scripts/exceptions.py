#!/usr/bin/env python3
"""Endpoints that each timing exception covers, per mode."""

import argparse
import sys

COLUMNS = ["mode", "line", "command", "calls", "empty", "endpoints", "text"]


def read_table(path):
    """Return the rows of one table written by scripts/exceptions.tcl."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} has no header line '{' '.join(COLUMNS)}'")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(field.isdigit() for field in fields[3:6]):
            raise ValueError(f"{path}: cannot read line '{line}'")
        rows.append(dict(zip(COLUMNS, fields), calls=int(fields[3]), empty=int(fields[4]), endpoints=int(fields[5])))
    if not rows:
        raise ValueError(f"{path} lists no exception")
    return rows


# The exit code is 1 if an exception line, or one call of it, covers no endpoint, and 2 if an input
# can't be read.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="one table for each mode")
    args = parser.parse_args()

    try:
        rows = [row for path in args.tables for row in read_table(path)]
    except (OSError, ValueError) as error:
        print(f"exceptions: {error}")
        return 2

    print(f"{'mode':<11} {'line':<20} {'command':<20} {'calls':>5} {'empty':>5} {'endpoints':>9}")
    failed = []
    for row in rows:
        print(f"{row['mode']:<11} {row['line']:<20} {row['command']:<20} {row['calls']:>5} {row['empty']:>5} "
              f"{row['endpoints']:>9}")
        if row["endpoints"] == 0 or row["empty"]:
            failed.append(f"{row['mode']} {row['line']}: {row['empty']} of {row['calls']} calls cover no endpoint: {row['text']}")
    for line in failed:
        print(f"exceptions: FAIL {line}")
    print(f"exceptions: {'FAIL' if failed else 'PASS'}, {len(rows)} exception lines")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
