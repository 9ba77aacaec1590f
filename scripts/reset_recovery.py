#!/usr/bin/env python3
"""Recovery and removal of the clk_dsp reset, source by source, from a sign-off timing run."""

import argparse
import collections
import fnmatch
import os
import re
import sys


def read_slacks(path, delay, check):
    """Return [(slack, endpoint, startpoint)] of one check from a sign-off timing table."""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != [delay, check]:
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: cannot read line '{line.strip()}'")
            rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path} has no {check} slacks")
    return rows


def read_registers(path):
    """Return the instances whose clock pins a sign-off timing table lists as registers."""
    with open(path) as handle:
        registers = {line.split("\t")[1].rsplit("/", 1)[0] for line in handle if line.startswith("register\t")}
    if not registers:
        raise ValueError(f"{path} lists no register")
    return registers


def read_places(path, pattern):
    """Return {instance: (x, y)} in microns for the components of a DEF that match a pattern."""
    places = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if fnmatch.fnmatchcase(name, pattern):
                    places[name] = (int(match.group(2)), int(match.group(3)))
            if line.startswith("END COMPONENTS"):
                break
    if scale is None:
        raise ValueError(f"{path} has no UNITS DISTANCE line")
    if not places:
        raise ValueError(f"{path} places no instance like {pattern}")
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}


def unit_of(endpoint):
    """Return the top-level instance that an endpoint pin lies in."""
    return re.split(r"\.|\$|/", endpoint, maxsplit=1)[0]


# The exit code is 1 if a slack is under its target, and 2 if a report or one of its sections is missing.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="output folder of a sign-off run of the timing group")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="ss_100C_1v60", help="corner for recovery")
    parser.add_argument("--fast", default="ff_n40C_1v95", help="corner for removal")
    parser.add_argument("--registers", default="u_clock_reset.region_q[[]*[]]$*",
                        help="instances of the regional reset registers")
    parser.add_argument("--synchronizer", action="append",
                        help="LABEL=PATTERN, instances of a synchronizer output that launches resets; "
                             "the clk_dsp domain and power-on outputs unless given")
    parser.add_argument("--recovery-target", type=float, default=4.0, help="least recovery slack in ns")
    parser.add_argument("--removal-target", type=float, default=0.1, help="least removal slack in ns")
    args = parser.parse_args()
    synchronizers = [entry.split("=", 1) for entry in args.synchronizer or [
        "rst_dsp_n=u_clock_reset.u_dsp_reset.u_domain_sync.*",
        "rst_dsp_aon_n=u_clock_reset.u_dsp_reset.u_por_sync.*"]]

    timing = os.path.join(args.signoff, "timing", args.mode)
    try:
        recovery = read_slacks(os.path.join(timing, args.slow, "sta.tsv"), "max", "recovery")
        removal = read_slacks(os.path.join(timing, args.fast, "sta.tsv"), "min", "removal")
        registers = read_registers(os.path.join(timing, args.slow, "sta.tsv"))
        places = read_places(os.path.join(args.signoff, "layout", "final.def"), args.registers)
        places = {name: place for name, place in places.items() if name in registers}
        if not places:
            raise ValueError(f"no register is like {args.registers}")
    except (OSError, ValueError) as error:
        print(f"reset_recovery: {error}")
        return 2

    def region(name):
        match = re.search(r"\[(\d+)\]", name)
        return int(match.group(1)) if match else -1

    sources = [(name, lambda instance, name=name: instance == name) for name in sorted(places, key=region)]
    for label, pattern in synchronizers:
        sources.append((label, lambda instance, pattern=pattern: fnmatch.fnmatchcase(instance, pattern)))
    print(f"reset_recovery: {args.signoff}, mode {args.mode}, recovery at {args.slow}, removal at {args.fast}, "
          f"targets {args.recovery_target:+.3f} and {args.removal_target:+.3f} ns")
    print(f"{'source':<36} {'x um':>8} {'y um':>8} {'endpoints':>9} {'recovery':>9} {'removal':>9}  units")
    failed = []
    for label, launches in sources:
        late = [row for row in recovery if launches(row[2].rsplit("/", 1)[0])]
        early = [row for row in removal if launches(row[2].rsplit("/", 1)[0])]
        if not late or not early:
            print(f"reset_recovery: {label} launches no recovery or no removal check")
            return 2
        endpoints = {row[1] for row in late}
        units = collections.Counter(unit_of(endpoint) for endpoint in endpoints).most_common(4)
        x, y = places.get(label, (None, None))
        place = f"{x:>8.1f} {y:>8.1f}" if x is not None else f"{'-':>8} {'-':>8}"
        worst_late = min(late)
        worst_early = min(early)
        print(f"{label:<36} {place} {len(endpoints):>9} {worst_late[0]:>9.3f} {worst_early[0]:>9.3f}  "
              + ", ".join(f"{unit} {count}" for unit, count in units))
        for kind, worst, target in (("recovery", worst_late, args.recovery_target),
                                    ("removal", worst_early, args.removal_target)):
            if worst[0] < target:
                failed.append(f"{label} {kind} {worst[0]:.3f} ns under {target:+.3f} ns at {worst[1]}")
    for line in failed:
        print(f"reset_recovery: FAIL {line}")
    print(f"reset_recovery: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
