# Guapore-QEC

Guapore-QEC is the LO quadrature-phase error calibrator of a four-receiver 77 GHz FMCW radar
transceiver. It bins every receiver's loopback chirp in 16-sample segments with a pipelined FFT, takes
the image against the tone in each segment as the phase and gain error at that point of the sweep,
averages the errors over 8 to 16 chirps per chirp profile, fits a quadratic in time, and drives a
10-bit trim code to each receiver on every `clk_ramp` cycle of every later chirp of that profile. It is
one flat block, `guapore_qec`, on sky130hd with seven SRAM macros and four asynchronous clocks that may
stop at any phase. The die is 2,194.20 um x 1,376.32 um. Release 1.1 adds a sample-rate setting for
the transceiver's 25 MSPS speed grade (`clk_dsp` at 100 MHz) and is signed off at the 20 MSPS grade,
with `clk_dsp` at 80 MHz; closing the layout at 100 MHz is the next step.

![Routed layout](doc/guapore_qec_routed.png)

The picture is the routed block of run R12: the four frame buffers stand rotated over their
receivers' pins on the south edge, the two estimator macros and the coefficient table lie along the
north edge, and the standard cells (red) fill the channels and the band between.

Every figure below comes from run R12, one `make signoff` from a clean checkout of commit cafd330
with an empty build folder (see [runs/index.rst](runs/index.rst) and the run's record). Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, `chirp_cycles` | 1,024 clk_dsp cycles | 1,024 | bench, workload |
| Chirp start to corrected code, `trim_latency` | 1 to 4 clk_ramp cycles | 3 | bench, workload |
| Bench on RTL, synthesized and final netlists | pass | 11 of 11 runs, gate-level from three random starts and all ones | sign-off |
| Coverage, lines / branches | 90% / 90% | 97.4% / 96.2% | sign-off |
| Mutants, all / control | 85% / 70% | 96.7% (29 of 30) / 100% (20 of 20) | sign-off |
| Clock-stop and reset faults planted in the RTL | each caught | 4 of 4 caught | sign-off |
| Cells, synthesized | about 36,000 (limit 72,000) | 34,060 | sign-off |
| Die area | at most 3,020,000 um2 | 3,019,889 um2 | sign-off |
| Setup and hold, both modes, ss / tt / ff | slack >= 0 | setup +1.116 ns, hold +0.148 ns (worst of all) | sign-off |
| clk_dsp reset recovery at ss, removal at ff | slack >= 0 | recovery +6.865 ns, removal +0.203 ns | own table from sign-off's reports |
| Clock skew, slow corner | 0.6 ns clk_dsp, 0.8 ns others | 0.327 / 0.081 / 0.078 / 0.041 ns (dsp, adc, ramp, ring) | own clock report |
| Insertion delay, slow corner | 3.5 ns clk_dsp (planned 3.1 ns), 4.0 ns others | 2.726 / 1.677 / 1.762 / 1.548 ns | own clock report |
| Static IR drop, slow corner | 3% per rail | 0.077%, 1.23 mV (estimate) | sign-off |
| Power, workload, slow corner | none | 87.5 mW, of which 61.0 mW macros (estimate) | sign-off |
| Standard-cell utilization | 45% at the floorplan | 45% sized, 50.9% final | own script |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Stop/restart, 100 stops of each clock, four states | no lost sample, stale set or unknown output | 0 samples lost, 0 stale sets, 0 unknown outputs, on the RTL and the placed and final netlists | own four-state runs |
| Scan shift through every chain | every chain shifts | 10 of 10 chains and the reset check | own scan simulation |
| Hand-off views | GDS, LEF, netlists, SPEF, SDC, Liberty, pin order | 47 checks pass; SDC read back equal to sign-off, models within 13.6 ps of the layout | own view checks |

The block is a single level, so there is no flat timing across a hierarchy to run: sign-off times the
whole layout flat.

## Status

Signed off, release 1.0. One `make signoff` from a clean checkout of commit cafd330 with an empty
build folder (run R12, 35 minutes) rebuilt every result, the hand-off views included, and gave SIGNOFF
PASS: 30 checks passed, none failed, and the own checks passed on the same build. The release bars
(`signoff run signoff/guapore_qec.toml --release`) on that build then gave SIGNOFF PASS with 31 checks
passed and nothing open, so no pending row is needed. The RTL is frozen at 78a6e5e (see the plan,
`RTL freeze`). How to place, clock, reset, time and power the block is in
[doc/integration.rst](doc/integration.rst).

## What is open

These are known weaknesses and checks that were not made. None of them fails a check.

- One of the 30 drawn mutants survives: a commit crossing that starts a handshake on every cycle. It
  only sends the same word again, which no port shows. The bars are met.
- The fault patch for a held word captured without its request is caught through the `clk_dsp` wake
  that it leaves stuck, not through a wrong word: in zero-delay simulation the word taken early is the
  same word. Likewise the binary FIFO pointer is planted on the read side only, since a pointer that is
  binary on both sides behaves the same in simulation. No check of the project catches either literal
  form: sign-off's crossings check judges structure and leaves Gray coding to the bench.
- Four-state runs find unknowns only where the simulator's X propagation reaches them: they are run on
  the RTL and the placed netlist without timing, so a glitch on a crossing is not modelled.
- The SRAMs have typical views only. Their timing at ss and ff, their power at every corner and so the
  IR drop are estimates; their leakage at the slow corner is not characterised, and scaled as the kit's
  cells leak it would raise the drop to about 0.22% (runs/c4_slow_corner_power.rst).
- The four `clk_dsp` regional reset registers are placed together near the middle of the die, not in
  their regions; recovery still holds with over 6 ns to spare.
- The planned `clk_dsp` tree was shown on three placements; one of them came within 0.18 ns of the
  3.1 ns plan.
- Scan is checked by shifting only: there is no capture-cycle test or ATPG.
- The timing models are held to the layout's own timing within 40 ps. On this layout the largest
  difference is 13.6 ps (a hold arc of `ring_in_data`), but an earlier layout used 32.5 ps of it.
- Two address pins of an unused SRAM port are tied low against the core's north edge and are held to
  the constraints' slew limit in place of the macro's (`[[timing.macro_pin]]`, with the reason).
- Left alone: the four frame-buffer instances and the two SRAM wrappers repeat each other; editing any
  back-end script reruns the flow from the floorplan.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `guapore_qec.sv` is the top, `qec_pkg.sv` the constants |
| `tb/` | the self-checking top-level bench (`guapore_qec_tb.sv`), simulation models of the SRAMs and the clock-gate cell (`tb/models/`), unit benches (`tb/unit/`) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors written by the model (`tests/cases/`), the checkers' bad inputs, fault patches (`tests/faults/`), the scan shift bench (`tests/scan/`) |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock trees, routing, repair, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew and insertion, utilization, exceptions, reset recovery, power per corner, views |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | the plan (the specification), interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something; `signoff.csv` holds the recorded figures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
OpenSTA, KLayout, Verilator, the sky130A kit with its SRAM macros in `$PDK_ROOT`, the flow scripts'
platform in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS signs the block off. Python 3.11 or later (`python3` on the path) runs the model, the
vector generator and the project's scripts. It needs pytest for the model test, numpy for the view
checks and the klayout module for the GDS merge. Install what is missing before the first `make`:

```sh
python3 -m pip install pytest numpy klayout
python3 -c 'import pytest, numpy, klayout.db'
```

The second line must print nothing. Without pytest, `make signoff` stops at its first step, the model
test.

| Command | What it does |
|---|---|
| `make` | synthesis to the final layout, GDS and every hand-off view into `build/guapore_qec/handoff/` |
| `make model-test`, `make cases` | check the reference model; write the vectors again |
| `make unit` | the unit benches of the fabric, ingress, framer, estimator, fit, ramp and ring |
| `make bench`, `make function-ci` | the sign-off command's bench checks, and with coverage and mutants |
| `make place`, `make flow-ci` | placement; placement with equivalence, early sign-off and the floorplan checker |
| `make final` | clock trees, routing, repair on the routed design, fill, DEF, netlist and GDS |
| `make views` | the hand-off views and their checks (doc/integration.rst) |
| `make trial-100` | synthesis and placement with `clk_dsp` at 10 ns in `build/guapore_qec_100`, and its worst paths at ss (runs/t1_trial_100.rst) |
| `make own-checks` | model, unit benches, clock report, utilization, scan shift, four-state runs, views, exceptions, each with its bad input |
| `make signoff` | everything above, then one whole sign-off run, the reset-recovery table and the power per corner |
| `bash .ci/run` | what CI runs (about 10 minutes) |

`CLK_DSP_PERIOD` sets the period of `clk_dsp` in ns for synthesis and layout, with `clk_adc` at four
times it; it is 12.5 unless given, and sign-off reads that default. A stage is redone when the content
of its inputs changes. Build results go to `build/`, which is best
made a link to a folder outside the work tree. `THREADS` (default 8) sets the thread count of every
layout and sign-off step; the layout repeats exactly at a fixed count.

## Releases

| Release | Commit of its figures | Signed off by |
|---|---|---|
| 1.0 | cafd330 (RTL 78a6e5e) | R12: `make signoff` from a clean checkout, SIGNOFF PASS, and the release bars passed on its build |
