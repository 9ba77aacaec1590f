#!/usr/bin/env python3
"""Clock skew and insertion delay against their budgets."""

import argparse
import re
import sys


def read_limits(path, name):
    """Return the {clock: ns} pairs of a 'set NAME {clock value ...}' line of a Tcl settings file."""
    for line in open(path):
        match = re.match(rf"\s*set\s+{name}\s+\{{([^}}]*)\}}\s*$", line)
        if match:
            words = match.group(1).split()
            return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    raise ValueError(f"{path} sets no {name}")


def read_arrivals(path):
    """Return {clock: [(latency, pin, kind, gate)]} from the arrival table, latency None where the
    timer gave none; lines starting with # are notes."""
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines or lines[0].rstrip("\n").split("\t") != ["clock", "pin", "kind", "gate", "latency_ns"]:
        raise ValueError(f"{path} has no header line 'clock pin kind gate latency_ns'")
    arrivals = {}
    for line in lines[1:]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[2] not in ("register", "macro") or not fields[3]:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
        clock, pin, kind, gate, latency = fields
        arrivals.setdefault(clock, []).append((None if latency == "none" else float(latency), pin, kind, gate))
    return arrivals


# The exit code is 1 if a clock is over a budget, reaches no sink or has a pin behind a gate without
# an arrival, and 2 if an input can't be read.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table written by scripts/clock_report.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        skew_limits = read_limits(args.settings, "clock_skew_limits")
        insertion_limits = read_limits(args.settings, "clock_insertion_limits")
        arrivals = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"clock_report: {error}")
        return 2

    print(f"clock_report: {args.arrivals}, slow corner, arrivals midway between early and late")
    print(f"{'clock':<10} {'sinks':>6} {'macros':>6} {'gated':>6} {'gates':>5} {'earliest':>9} {'latest':>9} {'skew':>7} "
          f"{'limit':>6} {'insertion':>9} {'limit':>6}  verdict")
    failed = []
    for clock in sorted(set(skew_limits) | set(insertion_limits) | set(arrivals)):
        sinks = arrivals.get(clock, [])
        if clock not in skew_limits or clock not in insertion_limits:
            failed.append(f"{clock} has no budget in {args.settings}")
            continue
        untimed = [sink for sink in sinks if sink[0] is None]
        for sink in untimed:
            failed.append(f"{clock} reaches {sink[1]} behind {sink[3]}, which has no arrival")
        sinks = [sink for sink in sinks if sink[0] is not None]
        if not sinks:
            print(f"{clock:<10} {0:>6} {0:>6} {0:>6} {0:>5} {'-':>9} {'-':>9} {'-':>7} {skew_limits[clock]:>6.3f} "
                  f"{'-':>9} {insertion_limits[clock]:>6.3f}  FAIL")
            failed.append(f"{clock} reaches no register or SRAM clock pin")
            continue
        earliest = min(sinks)
        latest = max(sinks)
        skew = latest[0] - earliest[0]
        over = []
        if skew > skew_limits[clock]:
            over.append(f"{clock} skew {skew:.3f} ns over {skew_limits[clock]:.3f} ns, from {earliest[1]} to {latest[1]}")
        if latest[0] > insertion_limits[clock]:
            over.append(f"{clock} insertion delay {latest[0]:.3f} ns over {insertion_limits[clock]:.3f} ns at {latest[1]}")
        macros = sum(1 for sink in sinks if sink[2] == "macro")
        gated = [sink for sink in sinks if sink[3] != "-"]
        gates = len({sink[3] for sink in gated})
        print(f"{clock:<10} {len(sinks):>6} {macros:>6} {len(gated):>6} {gates:>5} {earliest[0]:>9.3f} {latest[0]:>9.3f} "
              f"{skew:>7.3f} {skew_limits[clock]:>6.3f} {latest[0]:>9.3f} {insertion_limits[clock]:>6.3f}  "
              f"{'FAIL' if over or untimed else 'pass'}")
        failed += over
    for line in failed:
        print(f"clock_report: FAIL {line}")
    print(f"clock_report: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
