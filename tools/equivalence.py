#!/usr/bin/env python3
"""Proves the placed netlist equal to the RTL with eqcheck, scan held off."""

import os
import re
import shutil
import subprocess
import sys


def run(command, log):
    print("equivalence: " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as handle:
        return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)


def netlist_without_scan_outputs(source, target, tap_cell):
    # The scan outputs are added in the layout, so the copy keeps them as plain wires, and the
    # tap cells, which have no function, are left out.
    text = open(source).read()
    text = re.sub(r"\n\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out;", r"\n wire \1scan_out;", text)
    header, body = text.split(");", 1)
    header = re.sub(r"\s*scan_out,", "", header)
    header = re.sub(r",\s*scan_out\s*$", "", header)
    body = re.sub(r"\n\s*" + re.escape(tap_cell) + r"\s+\S+\s*\([^;]*\);", "", body)
    open(target, "w").write(header + ");" + body)


def main():
    build = os.path.realpath(os.environ["BUILD_DIR"])
    top = os.environ["TOP"]
    netlist = os.path.realpath(sys.argv[1])
    work = os.path.join(build, "eqcheck")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = [os.environ["LIB_SLOW"]] + [os.path.realpath(lib) for lib in os.environ["MACRO_LIBS"].split()]

    command = ["gatesyn", "ref", "--top", top]
    for lib in libraries:
        command += ["--lib", lib]
    command += ["--remove-port", "scan_out", "--findings", os.path.join(inputs, "ref.findings"),
                "-o", os.path.join(inputs, "ref.v")]
    command += [os.path.realpath(path) for path in os.environ["RTL_FILES"].split()]
    if run(command, os.path.join(work, "ref.log")) != 0:
        sys.exit("equivalence: the reference could not be written, see " + os.path.join(work, "ref.log"))

    netlist_without_scan_outputs(netlist, os.path.join(inputs, "netlist.v"), os.environ["TAP_CELL"])
    shutil.copytree(os.path.join(build, "synth_stages"), os.path.join(inputs, "stages"))

    clocks = ["clk_dsp", "clk_adc", "clk_ramp", "clk_ring"]
    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(clocks) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('THREADS', '8')}",
        "budget_wall_s: 1200",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "",
    ])
    open(os.path.join(work, "job.yaml"), "w").write(job)

    os.chdir(work)
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"))
    print(open(os.path.join(work, "run.log")).read()[-2000:])
    if status != 0:
        sys.exit(f"equivalence: eqcheck ended with {status}; only 0 is a pass")
    print("equivalence: the placed netlist equals the RTL with scan_en at 0")


if __name__ == "__main__":
    main()
