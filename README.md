# Guapore-QEC

Guapore-QEC is the LO quadrature-phase error calibrator of a four-receiver 77 GHz FMCW radar
transceiver. It bins every receiver's loopback chirp in 16-sample segments with a pipelined FFT, takes
the image against the tone in each segment as the phase and gain error at that point of the sweep,
averages the errors over 8 to 16 chirps per chirp profile, fits a quadratic in time, and drives a
10-bit trim code to each receiver on every `clk_ramp` cycle of every later chirp of that profile. It is
one flat block, `guapore_qec`, on sky130hd with seven SRAM macros and four asynchronous clocks that may
stop at any phase.

![Placed layout](doc/guapore_qec_placed.png)

The picture is the placed design of run P1 (commit fee7ba8): the four frame buffers stand rotated over
their receivers' pins on the south edge, the two estimator macros and the coefficient table lie along
the north edge, and the logic (red) fills the channels and the band between.

## Status

Not signed off. The RTL, the bench, the reference model and the flow through placement pass in CI;
the flow reaches a routed GDS, and a whole sign-off run has been made on an earlier RTL snapshot. What
is open is listed below and, with its figure, in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `chirp_cycles` | 1,024 clk_dsp cycles | 1,024 | F1 (bench, workload) |
| Chirp start to corrected code, `trim_latency` | 1 to 4 clk_ramp cycles | 3 | F1 (bench, workload) |
| Bench runs on the RTL | pass | 10 of 10 | F1 |
| Coverage, lines and branches | 90% | passed | F1 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 22 of 30 / passed | F1 (open) |
| Cells, synthesized | about 36,000 (limit 72,000) | 34,386 | S1 |
| Setup at placement, slow corner | slack >= 0 | +0.308 ns (clk_ramp), +0.715 ns (clk_dsp) | P1 |
| Regional density at placement | within 10 points, north band < 55% | 43.9% to 52.0%, core 49.5% | P1 |
| Equivalence, placed netlist to RTL | equivalent | equivalent | P1 |
| Skew, insertion delay | 0.6 / 3.5 ns clk_dsp, 0.8 / 4.0 ns others | see runs/ | open |
| Static IR drop | 3% per rail | not yet measured | open |

The figures come from the runs in [runs/index.rst](runs/index.rst); each row names its run, and each
run names its commit.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `guapore_qec.sv` is the top, `qec_pkg.sv` the constants |
| `tb/` | the self-checking top-level bench (`guapore_qec_tb.sv`), simulation models of the SRAMs and the clock-gate cell (`tb/models/`), unit benches (`tb/unit/`) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/cases/` | vectors written by the model, and the checkers' bad inputs |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock trees, routing and GDS scripts |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew and insertion, utilization |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | plan (the specification), interface, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, Python 3 with numpy and pytest, the sky130A kit with its SRAM macros in `$PDK_ROOT`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make model-test` | checks the reference model |
| `make bench` | lock, design and bench checks of the sign-off command on the RTL |
| `make function-ci` | the same with coverage and mutants |
| `make place` | synthesis, floorplan, scan swap and placement |
| `make flow-ci` | placement, equivalence, early sign-off and the floorplan checker |
| `make final` | clock trees, routing, fill, DEF, netlist and GDS |
| `make signoff` | one whole sign-off run on the final views |
| `bash .ci/run` | what CI runs |

Build results go to `build/`, which is best made a link to a folder outside the work tree.
