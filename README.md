# Guapore-QEC

Guapore-QEC is the LO quadrature-phase error calibrator of a four-receiver 77 GHz FMCW radar
transceiver. It bins every receiver's loopback chirp in 16-sample segments with a pipelined FFT, takes
the image against the tone in each segment as the phase and gain error at that point of the sweep,
averages the errors over 8 to 16 chirps per chirp profile, fits a quadratic in time, and drives a
10-bit trim code to each receiver on every `clk_ramp` cycle of every later chirp of that profile. It is
one flat block, `guapore_qec`, on sky130hd with seven SRAM macros and four asynchronous clocks that may
stop at any phase.

![Routed layout](doc/guapore_qec_routed.png)

The picture is the routed block of run R10: the four frame buffers stand rotated over their receivers'
pins on the south edge, the two estimator macros and the coefficient table lie along the north edge,
and the standard cells (red) fill the channels and the band between. The block is 2,193.74 um x
1,376.32 um.

## Status

Signed off. One whole run of the machine's `signoff` command on the routed GDS of commit 0ffa30b
gave SIGNOFF PASS (run R10, 29 checks passed, none failed), and the project's own checks pass on the
same layout. Figures that rest on the SRAMs' typical-only views are estimates.

The RTL is frozen at commit 837cdd7 and the outline at 2,184.08 um x 1,365.44 um of core (2,194.20 um x
1,376.32 um of die), from 418,874 um2 of scan-ready cells at 45% (see the plan, `RTL freeze`). The
figures below come from the runs in [runs/index.rst](runs/index.rst); each names its run, and the runs
name their commits. Figures of run R10 come from commit 0ffa30b.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `chirp_cycles` | 1,024 clk_dsp cycles | 1,024 | R10 (bench, workload) |
| Chirp start to corrected code, `trim_latency` | 1 to 4 clk_ramp cycles | 3 | R10 (bench, workload) |
| Bench on RTL, synthesized and final netlists | pass | 11 of 11 runs, gate-level from three random starts and all ones | R10 |
| Coverage, lines / branches | 90% / 90% | 97.4% / 95.5% | R10 |
| Mutants, all / control | 85% / 70% | 86.7% / 85% | R10 |
| Cells, synthesized | about 36,000 (limit 72,000) | 34,165 | R10 |
| Setup and hold, both modes, ss / tt / ff | slack >= 0 | setup +1.130 ns, hold +0.146 ns (worst of all) | R10 |
| Recovery and removal | slack >= 0 | passed in the slack check | R10 |
| Clock skew, slow corner | 0.6 ns clk_dsp, 0.8 ns others | 0.181 / 0.075 / 0.058 / 0.066 ns (dsp, ramp, adc, ring) | R10, own clock report |
| Insertion delay, slow corner | 3.5 ns clk_dsp (planned 3.1 ns), 4.0 ns others | 2.793 / 1.732 / 1.655 / 1.314 ns | R10, own clock report |
| Static IR drop, slow corner | 3% per rail | 0.077% (estimate: SRAM power typical-only, 6 and 4 mW added) | C4, on R10's layout |
| Power, workload, slow corner | none | 88.1 mW, of which 61.1 mW macros (estimate) | C4, on R10's layout |
| Standard-cell utilization | 45% at the floorplan | 45% sized, 50.9% final | R10, own script |
| North band density | below about 55% | 52.0% placed (P1), 53.2% final | R10 |
| DRC, LVS, antennas, routing | clean | clean | R10 |
| Scan shift through every chain | every chain shifts | 10 of 10 chains and the reset check | own scan simulation, R10 netlist |
| No unknown output after reset (four states) | none | 3 bench runs pass on RTL and placed netlist | own four-state runs, R10 |
| Hand-off views | LEF, Liberty at three corners, pin order | 17 checks pass | own view check, R10 |

After R10 the bench gained one check (strobes during a running chirp); the sign-off command's bench,
coverage and mutants groups were run again with it at commit 060b1c4 (run F3) and pass with the
figures above. The layout and the RTL did not change.

The block is a single level, so there is no flat timing across a hierarchy to run: sign-off times the
whole layout flat.

## What is open

Nothing fails; these are known weaknesses and checks that were not made.

- Four of the 30 drawn mutants survive (an SRAM select left on while idle, a one-cycle commit block at
  every strobe, an inverted ready synchronizer in a crossing that only resends, a wake hold of 6
  cycles instead of 8). No specified behaviour shows them at the ports; the bar (26 of 30) is met.
- The clk_dsp insertion delay (2.79 ns against 3.5 ns in R10) moved by 0.5 ns between earlier layouts
  with small placement changes; it reached 3.37 ns in R7.
- After a clk_ramp reset the fit's skip check sees the ramp's state before the dsp's commit has been
  sent again, so a neutral round that ends in that window could write the bank that the ramp is
  about to load. A round needs eight chirps and the commit returns within a few cycles, so normal
  traffic cannot reach it; no test covers it.
- Two clk_adc soft resets a few hundred nanoseconds apart can let the FIFO's write half act on the
  read half's older answer; the only effect seen in the unit bench is a false full that loses
  samples of the next chirp.
- While clk_ramp is stopped, the commit handshake stays open and keeps the clk_dsp gate open.
- Scan is checked by shifting only: there is no capture-cycle test or ATPG.
- The second review of the plan (doc/design_review.rst, N1 to N14) led to three RTL changes after
  the first freeze: the ADC port waits for a low `adc_valid` after a reset (N2), a word waiting for
  another clock no longer holds off a clk_dsp stop (N5), and chirp sequence numbers survive a clk_ramp
  soft reset (N8). Still open from it: ring framing after a reset inside a packet (N4, the interface
  asks for `rst_n` only while the ring is idle), a superseded but complete coefficient set used for one
  chirp after a clk_ramp reset (N6), one old FIFO word that can enter a chirp which is then dropped
  (N7), the IR drop at the slow corner (N14, not measured), and two ambiguities (a strobe and a chirp start on one edge, a round across a
  toggle of `measure_enable`).
- The Liberty views carry no derate or uncertainty (doc/integration.rst).
- Two address pins of an unused SRAM port are tied low against the core's north edge and are held to
  the constraints' slew limit in place of the macro's (`[[timing.macro_pin]]`, with the reason).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `guapore_qec.sv` is the top, `qec_pkg.sv` the constants |
| `tb/` | the self-checking top-level bench (`guapore_qec_tb.sv`), simulation models of the SRAMs and the clock-gate cell (`tb/models/`), unit benches (`tb/unit/`) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors written by the model (`tests/cases/`), the checkers' bad inputs, the scan shift bench (`tests/scan/`) |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock trees, routing, repair, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew and insertion, utilization, views |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | the plan (the specification), interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something; `signoff.csv` holds the recorded figures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with numpy and pytest, the sky130A kit with its SRAM macros in
`$PDK_ROOT`, the flow scripts' platform in `$FLOW_HOME`, and the machine's `signoff` command, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make` | synthesis to the final layout, GDS and the hand-off views (LEF, Liberty per corner, pin order) |
| `make model-test`, `make cases` | check the reference model; write the vectors again |
| `make unit` | the unit benches of the fabric, ingress, framer, estimator, fit, ramp and ring |
| `make bench`, `make function-ci` | the sign-off command's bench checks, and with coverage and mutants |
| `make place`, `make flow-ci` | placement; placement with equivalence, early sign-off and the floorplan checker |
| `make final` | clock trees, routing, repair on the routed design, fill, DEF, netlist and GDS |
| `make own-checks` | clock report, utilization, scan shift, four-state runs, views, each with its bad input |
| `make signoff` | everything above from a clean checkout, then one whole sign-off run |
| `bash .ci/run` | what CI runs (about 8 minutes) |

A stage is redone when the content of its inputs changes. Build results go to `build/`, which is best
made a link to a folder outside the work tree.
