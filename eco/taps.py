#!/usr/bin/env python3
"""Find the release 1.2 nets that the 1.3 patch taps, and prove each against the 1.3 RTL."""

import argparse
import itertools
import json
import os
import re
import subprocess
import tempfile
from pathlib import Path

FLOP_PREFIXES = ("$_DFF", "$_ALDFF", "$_ADFF", "$_SDFF", "$_DLATCH", "$_SR", "$mem")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}


# Each input port of the patch, with the RTL signal it must equal and where the query looks for
# it. A port of form "inverse" carries the complement. A signal that exists only inside a complex
# gate is taken from that gate's inputs: form "or" gives the inputs whose OR is the signal, "nand"
# the inputs whose AND is its complement.
def read_select(rtl):
    return ["and", rtl.bit("u_ring.u_node.access_valid"),
            ["not", ["and", rtl.bit("u_ring.u_node.header_valid"), rtl.bit("u_ring.u_node.header_ours")]],
            ["not", rtl.bit("u_ring.u_registers.write_accepted")]]


def address_is(rtl, value):
    bits = rtl.bus("u_ring.u_registers.access_address")
    return ["and"] + [bit if value >> index & 1 else ["not", bit] for index, bit in enumerate(bits)]


def pending(crossing):
    return lambda rtl: rtl.bit(f"{crossing}.src_pending")


PORTS = [
    {"port": "status_read", "form": "net", "search": "read",
     "reference": lambda rtl: ["and", read_select(rtl), address_is(rtl, 5)],
     "text": "access_valid & !(header_valid & header_ours) & !write_accepted & access_address == STATUS"},
    {"port": "read_select", "form": "net", "search": "read", "reference": read_select,
     "text": "access_valid & !(header_valid & header_ours) & !write_accepted"},
    {"port": "id_address", "form": "net", "search": "read", "reference": lambda rtl: address_is(rtl, 0),
     "text": "access_address == ID"},
    {"port": "dsp_pending_n_part", "form": "nand", "parts": 3, "search": "u_xfer_dsp_config",
     "reference": pending("u_xfer_dsp_config"), "text": "u_xfer_dsp_config.src_pending"},
    {"port": "adc_pending_part", "form": "or", "parts": 2, "search": "u_xfer_adc_config",
     "reference": pending("u_xfer_adc_config"), "text": "u_xfer_adc_config.src_pending"},
    {"port": "ramp_pending_part", "form": "or", "parts": 2, "search": "u_xfer_ramp_config",
     "reference": pending("u_xfer_ramp_config"), "text": "u_xfer_ramp_config.src_pending"},
]
PATCHED_BITS = [0, 1, 16, 17, 18]
TERM_BITS = [16, 17]
OUTPUT_REGISTER = "u_ring.u_node.out_data_q"


def log(text):
    print(f"taps: {text}", flush=True)


# liberty functions
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Output slew tables, output load limits and input capacitances of each cell
def read_drive(path):
    cells = {}
    cell = pin = table = None
    rows = []
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"tables": {}, "limit": {}, "capacitance": {}}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_transition\s*\(", line)
        if match and cell:
            table = {}
            continue
        match = re.match(r'\s*(index_1|index_2)\s*\(\s*"([^"]*)"', line)
        if match and table is not None:
            table[match.group(1)] = [float(value) for value in match.group(2).split(",")]
            continue
        if table is not None and ("values" in line or rows):
            rows += re.findall(r'"([^"]*)"', line)
            if not line.rstrip().endswith("\\"):
                table["values"] = [[float(value) for value in row.split(",")] for row in rows]
                cells[cell]["tables"].setdefault(pin, []).append(table)
                table = None
                rows = []
            continue
        match = re.match(r"\s*(max_capacitance|capacitance)\s*:\s*([\d.]+)", line)
        if match and cell and pin:
            key = "limit" if match.group(1) == "max_capacitance" else "capacitance"
            cells[cell][key][pin] = float(match.group(2))
    return cells


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            share = (x - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])


def load_limit(drive, master, pin, input_slew, slew):
    """Return the largest load in pF at which every output slew table stays within the slew"""
    tables = drive[master]["tables"].get(pin)
    if not tables:
        raise SystemExit(f"taps: no slew table for {master}/{pin}")
    best = drive[master]["limit"].get(pin, 1.0)
    for table in tables:
        loads = table["index_2"]
        column = [interpolate(table["index_1"], [row[index] for row in table["values"]], input_slew)
                  for index in range(len(loads))]
        if column[0] > slew:
            return 0.0
        for index in range(len(loads) - 1):
            if column[index + 1] > slew:
                best = min(best, interpolate(column[index:index + 2], loads[index:index + 2], slew))
                break
    return best


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!&|^*+']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ["not", primary()]
        if token == "(":
            term = either()
            take()
        elif token in ("0", "1"):
            term = ["const", token == "1"]
        else:
            term = ["pin", token]
        while peek() == "'":
            take()
            term = ["not", term]
        return term

    def product():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() not in (None, ")", "|", "+", "^")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ["and"] + terms

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ["xor"] + terms

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ["or"] + terms

    return either()


# netlist of the base layout
class Netlist:
    def __init__(self, path, functions):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            pins = {pin: net.strip().lstrip("\\") for pin, net in
                    re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = functions

    def is_register(self, name):
        master = self.cells[name][0]
        return "__df" in master or "__sdf" in master or "__dl" in master or "sram" in master

    def register_name(self, name):
        return re.sub(r"\$_\w+$", "", name)

    def leaf(self, net):
        """Name of the register or port behind a net, or None for a gate output"""
        if net not in self.driver:
            return net
        name, pin = self.driver[net]
        if self.is_register(name):
            return self.register_name(name) if pin == "Q" else f"{name}/{pin}"
        return None

    def gate_term(self, net):
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"taps: no function for {master}/{pin}")
        return parse_function(function), pins

    def fanin(self, nets, depth):
        found = set()
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in found or self.leaf(net) is not None:
                    continue
                found.add(net)
                name, pin = self.driver[net]
                following += [n for p, n in self.cells[name][1].items() if p not in OUTPUT_PINS]
            frontier = following
        return found

    def fanout(self, nets, depth):
        found = set()
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                for name, pin in self.loads.get(net, []):
                    if self.is_register(name):
                        continue
                    for output in (n for p, n in self.cells[name][1].items() if p in OUTPUT_PINS):
                        if output not in found:
                            found.add(output)
                            following.append(output)
            frontier = following
        return found


# RTL after synthesis to simple gates
class Rtl:
    def __init__(self, path):
        design = json.load(open(path))
        module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
        self.driver = {}
        for cell in module["cells"].values():
            outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
            for port in outputs:
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        self.driver[bit] = (cell, port)
        self.names = {}
        self.bit_names = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            self.names[name] = bits
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                self.bit_names.setdefault(bit, set()).add(label)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.bit_names.setdefault(bit, set()).add(label)

    def bus(self, name):
        if name not in self.names:
            raise SystemExit(f"taps: the RTL has no signal {name}")
        return [["rtl", bit] for bit in self.names[name]]

    def bit(self, name):
        bits = self.bus(name)
        if len(bits) != 1:
            raise SystemExit(f"taps: {name} is {len(bits)} bits wide")
        return bits[0]

    def is_leaf(self, bit):
        if isinstance(bit, str):
            return True
        if bit not in self.driver:
            return True
        cell, port = self.driver[bit]
        return cell["type"].startswith(FLOP_PREFIXES) or not cell["type"].startswith("$_")


class Unmatched(Exception):
    pass


# formulas in SMT-LIB, with shared definitions
class Formula:
    def __init__(self, netlist, rtl):
        self.netlist = netlist
        self.rtl = rtl
        self.lines = []
        self.defined = {}
        self.variables = {}
        self.rtl_leaf_name = {}
        self.count = 0

    def new_name(self):
        self.count += 1
        return f"t{self.count}"

    def variable(self, label):
        if label not in self.variables:
            self.variables[label] = f"v{len(self.variables)}"
            self.lines.append(f"(declare-const {self.variables[label]} Bool)")
        return self.variables[label]

    def combine(self, term, pin_value):
        kind = term[0]
        if kind == "pin":
            return pin_value(term[1])
        if kind == "const":
            return "true" if term[1] else "false"
        if kind == "not":
            return f"(not {self.combine(term[1], pin_value)})"
        parts = " ".join(self.combine(part, pin_value) for part in term[1:])
        return f"({kind} {parts})"

    def net(self, net):
        key = ("net", net)
        if key in self.defined:
            return self.defined[key]
        leaf = self.netlist.leaf(net)
        if leaf is not None:
            if leaf not in self.rtl_leaf_name:
                raise Unmatched(leaf)
            result = self.rtl_bit(self.rtl_leaf_name[leaf])
        else:
            term, pins = self.netlist.gate_term(net)
            value = self.combine(term, lambda pin: self.net(pins[pin]))
            result = self.new_name()
            self.lines.append(f"(define-fun {result} () Bool {value})")
        self.defined[key] = result
        return result

    def rtl_bit(self, bit):
        key = ("rtl", bit)
        if key in self.defined:
            return self.defined[key]
        if bit in ("0", "1"):
            return "true" if bit == "1" else "false"
        if isinstance(bit, str):
            raise SystemExit(f"taps: undefined bit {bit} in the RTL")
        if self.rtl.is_leaf(bit):
            result = self.variable(min(self.rtl.bit_names.get(bit, {f"bit{bit}"})) + f"#{bit}")
        else:
            cell, port = self.rtl.driver[bit]
            kind = cell["type"]
            pins = {name: self.rtl_bit(bits[0]) for name, bits in cell["connections"].items() if name != port}
            if kind == "$_NOT_":
                value = f"(not {pins['A']})"
            elif kind == "$_BUF_":
                value = pins["A"]
            elif kind == "$_MUX_":
                value = f"(ite {pins['S']} {pins['B']} {pins['A']})"
            elif kind in ("$_AND_", "$_OR_", "$_XOR_"):
                value = f"({kind[2:-1].lower()} {pins['A']} {pins['B']})"
            elif kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
                operator = {"$_NAND_": "and", "$_NOR_": "or", "$_XNOR_": "xor"}[kind]
                value = f"(not ({operator} {pins['A']} {pins['B']}))"
            elif kind == "$_ANDNOT_":
                value = f"(and {pins['A']} (not {pins['B']}))"
            elif kind == "$_ORNOT_":
                value = f"(or {pins['A']} (not {pins['B']}))"
            else:
                raise SystemExit(f"taps: no rule for RTL cell {kind}")
            result = self.new_name()
            self.lines.append(f"(define-fun {result} () Bool {value})")
        self.defined[key] = result
        return result

    def reference(self, term):
        kind = term[0]
        if kind == "rtl":
            return self.rtl_bit(term[1])
        if kind == "not":
            return f"(not {self.reference(term[1])})"
        return f"({kind} {' '.join(self.reference(part) for part in term[1:])})"


def match_leaves(netlist, rtl, formula):
    # Netlist registers and ports go by the RTL signal of the same name
    by_label = {}
    for bit, labels in rtl.bit_names.items():
        if rtl.is_leaf(bit):
            for label in labels:
                by_label[label] = bit
    for net in set(netlist.driver) | set(netlist.loads):
        leaf = netlist.leaf(net)
        if leaf is not None and leaf in by_label:
            formula.rtl_leaf_name[leaf] = by_label[leaf]


def inside_terms(netlist, region, entry):
    """Yield each gate in the region with each set of its input nets of the wanted size"""
    for net in sorted(region):
        name, pin = netlist.driver[net]
        inputs = sorted({n for p, n in netlist.cells[name][1].items() if p not in OUTPUT_PINS})
        for nets in itertools.combinations(inputs, entry["parts"]):
            yield name, nets


def prove(formula, reference, candidates, solver):
    """Return the candidates whose term equals the reference term for every value of the leaves"""
    script = list(formula.lines)
    for index, term in enumerate(candidates):
        script += ["(push 1)", f"(assert (not (= {term} {reference})))", "(check-sat)", "(pop 1)"]
    answer = subprocess.run([solver, "-in", "-T:600"], input="\n".join(script) + "\n",
                            capture_output=True, text=True)
    results = answer.stdout.split()
    if len(results) != len(candidates) or any(result not in ("sat", "unsat") for result in results):
        raise SystemExit(f"taps: the solver gave {answer.stdout[:200]!r} {answer.stderr[:200]!r}")
    return [result == "unsat" for result in results]


def synthesize_rtl(files, libraries, top, output):
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_slang {' '.join(files)} --top {top}", f"hierarchy -top {top}", "proc", "flatten",
               "opt_clean", "techmap", "opt_clean", f"write_json {output}"]
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", handle.name], capture_output=True, text=True)
    Path(handle.name).unlink()
    if result.returncode:
        raise SystemExit(f"taps: RTL synthesis failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base layout's final.v")
    parser.add_argument("--design", required=True, help="design.json of the 1.3 RTL")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--blackbox", nargs="*", default=[], help="macro libraries")
    parser.add_argument("--work", required=True, help="folder for the RTL's gate-level copy")
    parser.add_argument("--output", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--slew", type=float, default=1.2, help="output slew margin of a tapped net's driver, ns")
    parser.add_argument("--input-slew", type=float, default=1.0, help="input slew assumed at that driver, ns")
    args = parser.parse_args()

    design = json.load(open(args.design))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log(f"reading the 1.3 RTL of {design['top']} ({len(design['files'])} files)")
    synthesize_rtl(design["files"], [args.liberty] + args.blackbox, design["top"], work / "rtl13.json")
    rtl = Rtl(work / "rtl13.json")
    log(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, read_functions(args.liberty))
    log(f"{len(netlist.cells)} cells in the netlist")

    rows = []

    # output register's D nets, by register name
    register_d = {}
    for name, (master, pins) in netlist.cells.items():
        match = re.fullmatch(re.escape(OUTPUT_REGISTER) + r"\[(\d+)\]\$\w+", name)
        if match:
            register_d[int(match.group(1))] = (name, pins["D"])
    for bit in PATCHED_BITS:
        if bit not in register_d:
            raise SystemExit(f"taps: no register {OUTPUT_REGISTER}[{bit}] in the netlist")
        name, net = register_d[bit]
        rows.append([f"out_data_d{bit}", net, "net", f"D of register {OUTPUT_REGISTER}[{bit}] ({name})",
                     "by register name"])
        rows.append([f"out_data_next{bit}", f"{name}/D", "pin", f"D pin of {name}", "by register name"])

    # For a bit whose D net's driver is a weak NAND, the patch forces one of the NAND's inputs to 0
    # instead, so that the weak D net keeps its wiring. The input taken is the one that arrives
    # through a buffer and has no other load, so that the buffer's net can be routed to a spare
    # and the NAND's pin given the patch's output.
    for bit in TERM_BITS:
        name, net = register_d[bit]
        gate, _ = netlist.driver[net]
        master, pins = netlist.cells[gate]
        if not re.search(r"__nand\d_\d+$", master):
            raise SystemExit(f"taps: D of {OUTPUT_REGISTER}[{bit}] is driven by {master}, no NAND")
        found = []
        for pin, term in sorted(pins.items()):
            if pin in OUTPUT_PINS or term not in netlist.driver:
                continue
            source, _ = netlist.driver[term]
            if "__buf_" in netlist.cells[source][0] and netlist.loads.get(term) == [(gate, pin)]:
                found.append((pin, term, source))
        if not found:
            raise SystemExit(f"taps: no input of {gate} arrives through a buffer alone")
        pin, term, source = found[0]
        signal = f"input {pin} of {gate}, the {master.split('__')[-1]} that drives D of {OUTPUT_REGISTER}[{bit}]"
        match = f"by netlist structure: its one input that comes from a buffer ({source}) and has no other load"
        rows.append([f"out_data_term{bit}", term, "net", signal, match])
        rows.append([f"out_data_term{bit}_gated", f"{gate}/{pin}", "pin", f"pin {pin} of {gate}", match])
        log(f"out_data_term{bit}: {term}, {signal}")

    # search regions
    regions = {"read": netlist.fanin([net for _, net in register_d.values()] +
                                     [pins["D"] for name, (master, pins) in netlist.cells.items()
                                      if name.startswith(OUTPUT_REGISTER + "[")], 12)}
    for crossing in ("u_xfer_dsp_config", "u_xfer_adc_config", "u_xfer_ramp_config"):
        sources = [net for net in netlist.driver if netlist.leaf(net) == f"{crossing}.resend_q"]
        if not sources:
            raise SystemExit(f"taps: no register {crossing}.resend_q in the netlist")
        regions[crossing] = netlist.fanout(sources, 5)

    for entry in PORTS:
        formula = Formula(netlist, rtl)
        match_leaves(netlist, rtl, formula)
        reference = formula.reference(entry["reference"](rtl))
        region = sorted(regions[entry["search"]])
        candidates = []
        terms = []
        for candidate in inside_terms(netlist, region, entry) if "parts" in entry else region:
            # skip a net whose cone reaches a register that the RTL does not name
            try:
                if "parts" in entry:
                    operator = {"or": "or", "nand": "and"}[entry["form"]]
                    term = f"({operator} {' '.join(formula.net(net) for net in candidate[1])})"
                else:
                    term = formula.net(candidate)
            except Unmatched:
                continue
            candidates.append(candidate)
            terms.append(f"(not {term})" if entry["form"] in ("inverse", "nand") else term)
        proven = [candidate for candidate, equal in
                  zip(candidates, prove(formula, reference, terms, args.solver)) if equal]
        log(f"{entry['port']}: {len(proven)} of {len(candidates)} candidates proved equal to {entry['text']}")
        if not proven:
            raise SystemExit(f"taps: no net of the 1.2 netlist carries {entry['text']}")
        method = f"proved equal to the 1.3 RTL's {entry['text']} ({len(proven)} of {len(candidates)} candidates)"
        for candidate in proven:
            if "parts" in entry:
                gate, nets = candidate
                signal = f"{entry['form']} of inputs {' '.join(nets)} of gate {gate}"
                for index, net in enumerate(nets):
                    rows.append([f"{entry['port']}{index + 1}", net, entry["form"], signal, method])
            else:
                rows.append([entry["port"], candidate, entry["form"], entry["text"], method])

    # What the patch's muxes rely on: on a status read, the old D of bit 18 is 0 and the forced
    # NAND inputs of bits 16 and 17 are 1, since the 1.2 RTL reads those STATUS bits as 0. Each is
    # proved on the 1.2 netlist for every value of its leaves.
    status = [row[1] for row in rows if row[0] == "status_read"]
    if not status:
        raise SystemExit("taps: no status_read net to prove the muxes' conditions with")
    formula = Formula(netlist, rtl)
    match_leaves(netlist, rtl, formula)
    claims = [(f"out_data_d{bit}", "0") for bit in PATCHED_BITS if bit >= 16 and bit not in TERM_BITS]
    claims += [(f"out_data_term{bit}", "1") for bit in TERM_BITS]
    if os.environ.get("ECO_TAPS_BAD_CLAIM"):
        # bad input for the proof: a D net claimed to read 1 on a status read
        claims.append((f"out_data_d{TERM_BITS[0]}", "1"))
    terms = []
    for port, value in claims:
        net = next(row[1] for row in rows if row[0] == port)
        term = formula.net(net)
        terms.append(f"(or (not {formula.net(status[0])}) {term if value == '1' else f'(not {term})'})")
    for (port, value), held in zip(claims, prove(formula, "true", terms, args.solver)):
        if not held:
            raise SystemExit(f"taps: {port} is not {value} on every status read")
        log(f"{port}: proved {value} on every status read")
        for row in rows:
            if row[0] == port:
                row[4] += f"; proved {value} on every status read"

    # drive of each tapped net
    # The largest load at which the driver's output slew stays within the margin goes with each
    # net, less the input pins that stay on it, for the spare choice to turn into a wire budget.
    drive = read_drive(args.liberty)
    for row in rows:
        if row[2] == "pin":
            row += ["", "", ""]
            continue
        name, pin = netlist.driver[row[1]]
        master = netlist.cells[name][0]
        limit = load_limit(drive, master, pin, args.input_slew, args.slew)
        pins = sum(drive.get(netlist.cells[load][0], {}).get("capacitance", {}).get(load_pin, 0.0)
                   for load, load_pin in netlist.loads.get(row[1], [])
                   if not load.startswith(OUTPUT_REGISTER + "[") and not row[0].startswith("out_data_term"))
        row += [f"{name}/{pin} {master.split('__')[-1]}", f"{limit:.4f}", f"{pins:.4f}"]
        log(f"{row[0]}: {row[1]} driven by {master.split('__')[-1]}, at most {limit:.4f} pF for "
            f"{args.slew} ns, {pins:.4f} pF of pins stay")

    with open(args.output, "w") as handle:
        handle.write("port\tnet\tform\tsignal\tmatch\tdriver\tlimit_pf\tpins_pf\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    log(f"wrote {len(rows)} candidate taps to {args.output}")


if __name__ == "__main__":
    main()
