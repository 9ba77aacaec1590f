#!/usr/bin/env python3
"""Broken netlists for the scan shift testbench"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)


def fail(message):
    print(f"scan_faults: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.changes = []
        self.statements = {}
        for match in STATEMENT.finditer(self.text):
            end = self.text.find(";", match.end())
            self.statements[match.group(2).strip().lstrip("\\")] = (match.group(1), match.start(), end)

    def pins(self, name):
        """Return {pin: net} of an instance."""
        if name not in self.statements:
            fail(f"no instance {name} in the netlist")
        _, start, end = self.statements[name]
        return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", self.text[start:end])}

    def connect(self, name, pin, net):
        """Queue a new net for one pin of an instance."""
        # an escaped name ends at white space
        self.changes.append((name, pin, f"{net} " if net.startswith("\\") else net))

    def write(self, path):
        # apply the changes from the end of the file, so earlier offsets stay valid
        text = self.text
        for name, pin, net in sorted(self.changes, key=lambda change: -self.statements[change[0]][1]):
            cell, start, end = self.statements[name]
            body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
            if count != 1:
                fail(f"{name} has {count} pins {pin}")
            text = text[:start] + body + text[end:]
        with open(path, "w") as handle:
            handle.write(text)


def read_chains(path):
    """Return the chains of the chain list as (header fields, flops)."""
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("  ") and chains:
                chains[-1][1].append(line.strip().replace("\\", ""))
            elif line.strip():
                chains.append((line.split(), []))
    return chains


def skip_flop(netlist, args):
    """Take one flop out of a chain: its successor's scan input takes the flop's own scan input."""
    chains = read_chains(args.chains)
    if args.chain >= len(chains) or len(chains[args.chain][1]) < 3:
        fail(f"{args.chains} has no chain {args.chain} of three flops or more")
    header, flops = chains[args.chain]
    position = len(flops) // 2
    skipped, successor = flops[position], flops[position + 1]
    net = netlist.pins(skipped).get("SCD")
    if net is None or "SCD" not in netlist.pins(successor):
        fail(f"{skipped} or {successor} has no scan input")
    netlist.connect(successor, "SCD", net)
    port, clock, length = header[0], header[1], int(header[2])
    print(f"scan_faults: {port} skips flop {position} of {length}, {skipped}")

    # every other chain and the reset check pass
    return [
        f"scan: chain {args.chain} {port} {clock} {length} flops: FAIL",
        f"the output follows a delay of {length - 1}",
        f"scan: {len(chains)} passed, 1 failed",
    ]


def remove_bypass(netlist, args):
    """Feed a reset register straight to its region: both data inputs of its scan bypass take it."""
    registers = [name for name in netlist.statements
                 if name.split("$")[0] == args.register and "SCD" in netlist.pins(name)]
    if len(registers) != 1:
        fail(f"{len(registers)} instances of the register {args.register}")
    output = netlist.pins(registers[0]).get("Q")
    if output is None:
        fail(f"{registers[0]} has no output Q")

    # the register's net and the buffers right after it
    nets = {output}
    for name, (cell, start, end) in netlist.statements.items():
        pins = netlist.pins(name)
        if re.search(r"__(clk)?buf_\d+$", cell) and pins.get("A") == output:
            nets.add(pins["X"])

    bypasses = 0
    for name, (cell, start, end) in netlist.statements.items():
        if not re.search(r"__mux2i?_\d+$", cell):
            continue
        pins = netlist.pins(name)
        for pin, other in (("A0", "A1"), ("A1", "A0")):
            if pins.get(pin) in nets:
                netlist.connect(name, other, pins[pin])
                bypasses += 1
                print(f"scan_faults: {name} ({cell}) takes {pins[pin]} on both inputs")
                break
    if bypasses == 0:
        fail(f"no scan bypass multiplexer after {args.register}")
    return ["scan: resets: FAIL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("skip", "bypass"))
    parser.add_argument("--netlist", required=True, help="good netlist with the stitched chains")
    parser.add_argument("--chains", help="chain list, for skip")
    parser.add_argument("--chain", type=int, default=3, help="chain that loses a flop, for skip")
    parser.add_argument("--register", default="u_clock_reset.region_q[0]", help="reset register, for bypass")
    parser.add_argument("--output", required=True, help="broken netlist to write")
    parser.add_argument("--expect", required=True, help="lines that the testbench must print on it")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.fault == "skip":
        if not args.chains:
            fail("skip needs --chains")
        expected = skip_flop(netlist, args)
    else:
        expected = remove_bypass(netlist, args)

    netlist.write(args.output)
    with open(args.expect, "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print(f"scan_faults: wrote {args.output} and {args.expect}")


if __name__ == "__main__":
    main()
