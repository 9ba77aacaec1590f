# Guapore-QEC

Guapore-QEC is the LO quadrature-phase error calibrator of a four-receiver 77 GHz FMCW radar
transceiver. It bins every receiver's loopback chirp in 16-sample segments with a pipelined FFT, takes
the image against the tone in each segment as the phase and gain error at that point of the sweep,
averages the errors over 8 to 16 chirps per chirp profile, fits a quadratic in time, and drives a
10-bit trim code to each receiver on every `clk_ramp` cycle of every later chirp of that profile. It is
one flat block, `guapore_qec`, on sky130hd with seven SRAM macros and four asynchronous clocks that may
stop at any phase. The die is 2,194.20 um x 1,376.32 um. Release 1.2 is signed off at the
transceiver's 25 MSPS speed grade, with `clk_dsp` at 100 MHz and `clk_adc` at 25 MHz, and the same
layout is timed at the 20 MSPS grade (80 and 20 MHz). Release 1.3 is a metal-only revision of that
layout: `STATUS[18:16]` show whether each clock domain's newest configuration is still to be sent,
so that software can tell when `clk_ring` may stop, and `ID` reads 0x51EC0103. Its 17 new gates are
spare cells of release 1.2, joined by new wiring on met3 and below; every cell, the fill and the
upper metal stay as release 1.2 has them. Both are signed off. Release 1.3.1 changes no design,
layout or check: it rebuilds and signs off release 1.3 from its own checkout, with release 1.2's
layout held in the repository as a DEF checksum and a digest of each GDS layer.

Release 1.4 is under way at this commit and not signed off: a full mask set with release 1.3's
function, which gates the SRAM port clocks and the register banks that seldom load for power, plans
a buffer tree for every reset, and places the macros' read capture registers at their data pins, in
the same outline, pins, macro places and power grid (see [Release 1.4](#release-14-under-way)). Its
RTL also mends chirp pairing across clock stops and resets, the commit window of a profile strobed on
every chirp-start edge or one edge after it, the `clk_dsp` stop acknowledge after a chirp cut short,
and the reporting of a chirp whose codes a `clk_ramp` reset sent to 512 (doc/interface.rst, Chirps
and profiles), and it keeps the FIFO's whole room for a `clk_dsp` stop whatever the chirp-start
crossing carries at the restart. Chirp starts reach `clk_dsp` through a newest-word crossing that never waits for
`clk_dsp`, so a `clk_ramp` stop right after a chirp start can't hold it back (doc/plan.rst,
Crossings).

![Routed layout](doc/guapore_qec_routed.png)

The picture is the routed block of release 1.2: the four frame buffers stand rotated over their
receivers' pins on the south edge, the two estimator macros and the coefficient table lie along the
north edge, and the standard cells (red) fill the channels and the band between.

Every figure below is release 1.2's, from run R17, one `make signoff` from a clean checkout of commit
9f285db (release 1.2.1) with an empty build folder, at the 25 MSPS grade unless the row says otherwise
(see [runs/index.rst](runs/index.rst) and the records of R17, R16 and R15). Runs R18 (commit e66c23e)
and R19 (commit e68df66, release 1.3.1) rebuilt release 1.2 and gave the same figures; release 1.3's
own figures follow in the next table.
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, `chirp_cycles` | 1,024 clk_dsp cycles | 1,024 | bench, workload |
| Chirp start to corrected code, `trim_latency` | 1 to 4 clk_ramp cycles | 3 | bench, workload |
| Bench on RTL, synthesized and final netlists | pass | 12 of 12 runs (8 at 20 MSPS, 4 at 25 MSPS), gate-level from three random starts and all ones | sign-off |
| Coverage, lines / branches | 90% / 90% | 98.1% / 96.8% | sign-off |
| Mutants, all / control | 85% / 70% | 96.7% (29 of 30) / 100% (20 of 20); the survivor is caught by the FFT unit bench | sign-off, own unit bench |
| Clock-stop and reset faults planted in the RTL | each caught | 4 of 4 caught | sign-off |
| Cells, synthesized | about 36,000 (limit 72,000) | 38,986 | sign-off |
| Die area | at most 3,020,000 um2 | 3,019,921 um2 | sign-off |
| Setup and hold at 100 MHz, both modes, ss / tt / ff | slack >= 0 | setup +0.536 ns, hold +0.131 ns (worst of all) | sign-off |
| Setup and hold at 80 MHz, same layout | slack >= 0 | setup +1.786 ns, hold +0.131 ns | sign-off, timing group |
| clk_dsp reset recovery at ss, removal at ff | slack >= 0 | recovery +1.880 ns, removal +0.131 ns | own table from sign-off's reports |
| Clock skew, slow corner | 0.6 ns clk_dsp, 0.8 ns others | 0.327 / 0.115 / 0.077 / 0.043 ns (dsp, adc, ramp, ring) | own clock report |
| Insertion delay, slow corner | 3.5 ns clk_dsp (planned 3.1 ns), 4.0 ns others | 2.753 / 1.855 / 2.244 / 1.325 ns | own clock report |
| Static IR drop, slow corner, 100 MHz activity | 3% per rail | 0.071%, 1.14 mV on sign-off's run; 0.086%, 1.37 mV on the 25 MSPS workload alone (estimates) | sign-off |
| Power, slow corner | none | 98.9 mW on the 25 MSPS workload at 100 MHz, 90.3 mW on the 20 MSPS workload at 80 MHz; 77.5 mW on sign-off's 25 MSPS run, which adds the delay test (estimates) | sign-off, power check on each run |
| Standard-cell utilization | 45% at the first freeze; this netlist 49.1% in that outline, spares counted | 53.9% placed, 56.4% final | own scripts |
| Spare cells | about 1% of the cells, spread, left out of every repair | 396 cells in 66 groups, every row within 133 um of one; unchanged after placement, clock trees, routing, both ECO rounds and fill | own floorplan check, each layout stage's spare check |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Stop/restart, 100 stops of each clock, four states, both rates | no lost sample, stale set or unknown output, under 50,000 cycles | 0 samples lost, 0 stale sets, 0 unknown outputs, on the RTL and the placed and final netlists; 44,169 and 46,587 clk_dsp cycles | own four-state runs |
| Longest clk_dsp stop while samples arrive | 500 ns at both rates | 850 ns (20 MSPS) and 680 ns (25 MSPS) lose nothing at 8 phases, one ADC period more loses a sample | bench, stops |
| Scan shift through every chain | every chain shifts | 10 of 10 chains and the reset check | own scan simulation |
| Hand-off views | GDS, LEF, netlists, SPEF, SDC, Liberty, pin order | 47 checks pass; SDC read back equal to sign-off | own view checks |

The block is a single level, so there is no flat timing across a hierarchy to run: sign-off times the
whole layout flat.

### Release 1.3

The ECO's scripts, patches, configuration and planted fault stay in `eco/` and `signoff/`, outside
the build and CI of this commit; they run at the release's own commit, e68df66 (see
[Releases](#releases) and eco/README.rst), which also holds the picture of the patch.

Figures of run R19 (commit e68df66, release 1.3.1: one uninterrupted `make signoff` from a new clone),
from the release 1.3 configuration `signoff/guapore_qec_eco.toml` of that commit on the ECO's final layout, beside
release 1.2 rebuilt in the same run (equal to R17). Every figure equals run R18's (commit e66c23e).

| Target | Specification | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Whole sign-off run at 100 MHz | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks | sign-off |
| Base equal to release 1.2 | DEF checksum and every GDS layer | 29717d35314f1b5ecefe0cbdee4652f9; 51 of 51 layer digests equal to the committed reference, written from a 9f285db build | | own base-equality step |
| ECO stage's final DEF | repeats | d57e960ad9d9d1350612cff9bb24a10b, as in R18 | | ECO stage |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0; `[frozen]` 11 of 11 (base layers, placement, clock tree, ports, pins, pin order, outline, via3, met4, via4, met5) | | sign-off |
| Nets rerouted | the patch's | 59: tapped, new, tie and 19 neighbour nets, all listed by the ECO stage (named in runs/r18_release.rst) | | sign-off, own layer comparison |
| Masks changed | met3 and below | mcon, met1, via, met2, via2, met3; 45 GDS layers equal | | own mask comparison |
| Spare cells used | spare types only | 17 of 396 (2 BUF, 4 INV, 4 NAND2, 3 NOR2, 4 MUX2) | | ECO record |
| Setup / hold at 100 MHz, worst | slack >= 0 | +0.536 / +0.132 ns | +0.536 / +0.131 ns | sign-off |
| Setup / hold at 80 MHz, worst | slack >= 0 | +1.786 / +0.132 ns | +1.786 / +0.131 ns | sign-off, timing group |
| Setup at 100 MHz by clock (dsp, adc, ramp, ring) | slack >= 0 | +0.536 / +8.539 / +2.369 / +8.488 ns | +0.536 / +8.539 / +2.369 / +9.843 ns | sign-off's reports |
| Power at ss, sign-off's run | none | 77.53 mW (80 MHz: 90.27 mW) | 77.52 mW (80 MHz: 90.27 mW) | sign-off |
| Static IR drop | 3% per rail | 0.071%, 1.14 mV | 0.071%, 1.14 mV | sign-off |
| Bench, coverage, mutants, faults | pass, 90% / 90%, 85% / 70%, each caught | 18 of 18; pass; 100% (30 of 30) / 100% (20 of 20); 5 of 5 | 18 of 18; pass; 96.7% (29 of 30) / 100%; 4 of 4 | sign-off |
| Equivalence of the final netlist and the 1.3 RTL | proved | 6 of 6 | | sign-off |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off |
| Hand-off views | LEF and pin order as release 1.2 | LEF equal byte for byte, pin order equal but for its first line, which names the DEF it was read from; 29 view checks passed | | own view checks |

### Release 1.4 (under way)

Release 1.4 is not signed off. Its figures come from run R22, one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a new clone of commit d5eb9ca with an empty build folder
(runs/r22_signoff.rst). Sign-off gave SIGNOFF PASS, but two own checks failed on their rows of the
pending list and the hold target is missed (see [What is open](#what-is-open)), so the release bars
were not run. Run R21 (runs/r21_signoff.rst) is the layout before the framer's late pairing, R20 the
one before the newest-word chirp-start crossing; earlier runs M1 and L1 are release 1.4's measurement
before gating and its first gated layout.

| Target | Figure | R17 (release 1.2) | Release 1.4, R22 |
|---|---|---|---|
| Whole sign-off run at 100 MHz | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, no pending row; two own checks fail on their pending rows |
| Power, 25 MSPS workload alone, ss, 100 MHz | at most 85 mW; breakdown (SRAM allowance, SRAM views, clock, sequential, combinational) before and after | 98.88 mW | 71.01 mW = 40.00 + 6.13 + 8.65 + 11.77 + 4.46; before gating 97.39 mW = 40.00 + 25.01 + 9.83 + 17.67 + 4.89 (M1) |
| Power, 20 MSPS workload, ss, 80 MHz | reported | 90.27 mW | 66.71 mW (before gating 88.97 mW, M1) |
| `clk_dsp` recovery at ss, 100 MHz, every source / removal at ff | at least +4.0 / +0.1 ns | +1.880 / +0.131 ns | +5.655 / +0.184 ns |
| Setup / hold at 100 MHz, both modes, ss/tt/ff | at least +0.5 / +0.1 ns | +0.536 / +0.131 ns | +0.681 / +0.049 ns; hold misses the target by 51 ps (a scan path between two FIFO words at ff) |
| Setup / hold at 80 MHz, same layout | at least 0 | +1.786 / +0.131 ns | +2.140 / +0.049 ns (9 of 9 checks of the timing group and power passed) |
| Skew / insertion, slow corner, every gate in | 0.6 / 3.5 ns `clk_dsp` (planned 3.1 ns or a derived figure), 0.8 / 4.0 ns others | 0.327 / 2.753 ns | `clk_dsp` 0.349 / 3.018 ns; `clk_adc` 0.547 / 3.157 ns; `clk_ramp` 0.278 / 2.011 ns; `clk_ring` 0.185 / 2.149 ns |
| `clk_dsp` reset trees, insertion and skew at ss | reported at placement and final | not planned | placed: every tree within the report's bounds; final: the regional trees within them, the `clk_dsp` power-on tree at 3.025 ns of insertion, the `clk_adc` tree at 0.543 / 3.099 ns and the `clk_adc` power-on tree at 0.488 ns of skew over them (pending) |
| Capture registers to their macro's data pins | about 50 um | up to 1,432 um | at most 22.4 um on every read port, held at placement |
| Clock gates | instantiated, none inferred | 1 | 108 in the synthesized netlist (R20: 101): the root gate, 10 macro port gates and the bank gates, which now include one on each of the chirp-start crossing's eight slots and one on its copy |
| Throughput, trim latency | 1,024 cycles, 1 to 4 | 1,024, 3 | 1,024, 3 |
| Bench, coverage, mutants, faults | pass, 90% / 90%, 85% / 70%, each caught | 12 of 12 runs, 98.1% / 96.8%, 96.7% / 100%, 4 of 4 | 18 of 18 items (12 runs, eleven tests added in release 1.4), 24 of 24 gate-level; 97.7% / 96.4%; 100% / 90% (18 of 20); 5 of 5 |
| Stop/restart, longest stop | as in release 1.2 | 44,169 / 46,587 cycles; 850 / 680 ns | 43,434 / 45,921 cycles (20 / 25 MSPS), 0 lost; the longest `clk_dsp` stop while samples arrive 850 / 680 ns, also with a chirp-start word crossing at the restart (test `stopcross`); four-state runs pass on the RTL and the placed and final netlists |
| IR, DRC, LVS, antennas, routing | as in release 1.2 | clean, 0.071% | clean; 0.060%, 0.96 mV |
| Cells, synthesized / placed | about 36,000 | 38,986 | 33,803 / 42,552 |

## Status

Signed off: release 1.3.1, which repeats release 1.3, and release 1.2.1, at the 25 MSPS grade
(`clk_dsp` 100 MHz), from run R19: one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a new clone
of commit e68df66 with an empty build folder, which ran to its end without a stop and read nothing
outside the checkout, then the release bars of both configurations on that build
(runs/r19_release.rst).

- Release 1.2.1 was rebuilt from the unchanged `rtl/`, `tb/`, `constraints/` and `flow/`: its final
  DEF has release 1.2's checksum (29717d35314f1b5ecefe0cbdee4652f9) and each of its 51 GDS layers the
  digest that `eco/base_reference.txt` holds for a build of 9f285db. Its whole sign-off run gave
  SIGNOFF PASS (30 checks) and its release bars SIGNOFF PASS (31 checks), with every figure of R17.
- Release 1.3: the ECO stage on that base wrote the same final DEF as R18
  (d57e960ad9d9d1350612cff9bb24a10b). The whole sign-off run of `signoff/guapore_qec_eco.toml` gave
  SIGNOFF PASS (31 checks), with the 80 MHz grade's timing and power passed on the same layout; its
  `[frozen]` check held the base layers, placement, clock trees, ports, pins, pin order, outline and
  via3 to met5 to release 1.2 with 0 changes, its goals of no cell added, removed, resized or moved
  passed, and 59 nets were rerouted, all listed by the ECO stage (runs/r18_release.rst names them).
  The own checks on its layout passed, and its release bars gave SIGNOFF PASS (32 checks).
- Every item and figure of the four sign-off reports (both configurations at 100 and 80 MHz) equals
  R18's, but for the simulator's run time, and the own checks' reports equal R18's but for run
  times and the base-equality report's new form (runs/r19_release.rst). R18 had stopped at release 1.3's first own check on a make-file fault and
  was completed in the same build after three fixes; R19 is one run.

Release 1.4 is under way at this commit and not signed off. Run R22 (runs/r22_signoff.rst), one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a new clone of commit d5eb9ca with an empty
build folder, ran to its end without a stop and gave SIGNOFF PASS: 30 checks passed, with no pending
row for sign-off. Two own checks failed on their pending rows (the hand-off views' timing-model
check and the reset trees on the final layout); every other own check passed. The pending list,
`tb/pending`, holds the two misses with their figures, so the release bars were not run. The RTL
mends of runs F3, F4 and F5 (runs/f3_pairing_faults.rst, runs/f4_newest_word_crossing.rst,
runs/f5_fifo_room.rst) are in this layout, with their eleven bench tests, each of which fails on the
RTL before its mend. The commits after d5eb9ca change only documents and run records.

How to place, clock, reset, time and power the block is in [doc/integration.rst](doc/integration.rst).

## What is open

These are known weaknesses and checks that were not made. Those in the pending list fail their own
checks; the rest fail none.

Release 1.4, at this commit:

- The pending list (`tb/pending`) holds two misses of run R22's layout, each with its figure, which
  a whole `make signoff` lets through and prints: the own hand-off views check (the ss timing model
  gives `ring_out_data[30]` a clock-to-output delay 45.4 ps from the layout's, against a 40 ps
  tolerance) and the reset tree report on the final layout (the `clk_adc` tree at 3.099 ns of
  insertion against 3.0 ns and 0.543 ns of skew against 0.4 ns, the `clk_adc` power-on tree at
  0.488 ns of skew, and the `clk_dsp` power-on tree at 3.025 ns of insertion). Each needs a fix in
  the flow and a new layout. The worst hold, +0.049 ns at ff on a scan path between two FIFO words,
  is under the +0.1 ns target; setup, +0.681 ns, meets its +0.5 ns target.
- The clock-tree builder stopped on one of its three cell lists on this placement (CTS-0900, the tree
  does not reach its root); the stage now leaves such a list out, and the cause in the builder is not
  known.
- A chirp measured while `clk_ramp` is stopped is measured under the codes that `trim*` holds and is
  binned as announced (doc/interface.rst, Chirps and profiles); no test runs one with trimmed codes.
- A chirp that a `clk_ramp` reset cuts is kept out of its round only if the cut reaches `clk_dsp`
  before its binning begins.
- A chirp start sampled less than 30 ns before or 40 ns after a chirp's first sample may pair either
  way, and while a first sample waits in the FIFO after a `clk_dsp` stop, for up to 35 `clk_dsp`
  cycles after the restart, a later chirp start may pair with it (doc/interface.rst, Chirps and
  profiles). No test places a chirp start in that window.
- The bank-commit crossing and the configuration crossings are still held-word crossings: a newer
  value waits behind the word in flight and needs both clocks to run. The interface says so for the
  configuration; a second commit made while `clk_ramp` is stopped reaches the ramp once both
  `clk_dsp` and `clk_ramp` run again.
- Sign-off's mutants leave two survivors of the 1.4 RTL in runs R21 and R22. One drops the newest-word
  crossing's compare of the named pair's slot number, so a word written to the pair being read in the
  three edges before the source sees the name waits for the next write; no top-level test writes twice
  within those edges, and the crossing's unit bench fails that copy in 217 of 1000 episodes. The other
  holds the estimator's `entering_q` at 1, which the cut-chirp skip made equivalent: the skip flag is
  loaded again at every chirp's binning start, before the only place that reads it, so no test can
  tell it apart. The fetch crossing's copy-gate mutant of run R20 is caught by the crossing unit bench.
- On a layout with only the macro port gates, the router detoured two of receiver 3's ADC inputs
  (`adc_i3[9]`, `adc_q3[2]`) by 3.6 to 3.9 mm along the south strip, and sign-off's electrical check
  failed on their slew; L1 did not show it, but nothing in the flow prevents it.
- Run C5's final layout also had the `clk_ring` reset tree over the report's skew bound (0.474 ns),
  and one tree net that repair may not touch, `reset_tree_dsp_3_0_out`, was reported as exposed to
  crosstalk.
- Region 0 (the framer, 229 reset pins) spans 1.03 mm and is not split, because 221 of its pins
  belong to the framer's single reset input; region 4 (estimator and its sum macros) reaches pins up
  to 1,012 um from its register.
- Two kinds of bank gate break the plan's rule of an enable a few gates from flops: the FIFO slots'
  enable decodes `full` (a Gray decode, a subtraction and a compare, 15 to 17 cells, +29 ns of slack
  at 40 ns at placement), and the crossings' held-word enable holds the word-wide compare of
  `start` (4 to 8 cells, +3.6 ns). The ring's configuration strobes start at the ring input pins.
- Every gated bank with an asynchronous reset keeps its gate open through that reset (its domain's
  power-on reset where one exists), because the simulator applies such a reset only at a clock edge
  or a falling reset edge; the silicon's function is the same either way.
- The proof of the new RTL against release 1.3's RTL was tried and not reached (inconclusive after
  about 24 minutes); the gated RTL is held to the held bench and to equivalence with its own netlist.
- The netlist utilization of the floorplan check (49.1%) is release 1.2's; the 1.4 placement stands
  at 50.4%, inside the window, and the figure is not restated.

Release 1.2 and 1.3 (unchanged):

- Release 1.2's top-level bench keeps the loopback tone on bin 1, so it never reads the FFT's stage 1
  sum path, which feeds only the even bins, and its sign-off mutants leave one term of that adder
  alive (29 of 30); the FFT unit bench, which sweeps bins 1 to 7, catches it, and release 1.2's bench
  stays frozen. Release 1.3's patched bench adds a fit round with the tone on bin 2, and its
  configuration's mutants catch 30 of 30 (R18).
- Release 1.3's ECO: three tapped nets carry more wire than the ECO stage's own allowance, which
  assumes a 1.2 ns slew; their slews are 1.23, 1.28 and 1.31 ns against the 1.5 ns limit (the dsp
  crossing's `nor4_2` and `nor4_1` outputs and the adc crossing's `o221ai_1` output). The worst
  `clk_ring` setup slack falls from +9.843 to +8.488 ns, on the new paths through the patch, and the
  `clk_dsp` recovery slack from +1.880 to +1.875 ns, through the coupling of the new wires; nothing
  else moved (runs/r18_release.rst).
- The ECO stage chooses spares one gate at a time, nearest first within the weak drivers' wire
  budgets, and reaches the patch nets' far ends through estimates; it took eight attempts to find a
  patch that the router could join within the limits (runs/e1_eco_layout.rst). After release 1.3,
  7 of the 66 spare MUX2 and 10 of the 66 spare flops cannot be reached, because a held met1 wire of a
  net wired above met3 covers an input pin; a later metal ECO has 62 INV, 62 NAND2, 63 NOR2, 64 BUF,
  55 MUX2 and 56 flops to draw on.
- The base-equality step's layer digests rest on the GDS reader and the merge of the KLayout module
  (0.30.12 wrote the reference). A version that read or merged differently would make layers differ
  and the step fail, not pass; the reference would then be written again from a 9f285db build with
  `eco/base_reference.py`. Text labels enter the digest by string and position; their orientation and
  size do not.
- Placement stands 4.8 points above the restated netlist utilization (49.1%), inside the floorplan
  check's window of 5 points with 0.2 point to spare.
- The spare flops are not marked dont_touch, because a dont_touch flop stops the tree builder; they
  are fixed and tied. Placement and every later layout stage (clock trees, routing, each ECO round,
  fill) stop before writing their database if a spare cell was resized, unfixed or untied, and
  `make check-spares-bad` shows that check stop on each of those faults.
- The 25 MSPS `stops` run leaves out the gating checks of the 20 MSPS run (root gate, wake hold,
  commit windows), which do not depend on the rate.
- Only the stop/restart test is held to 50,000 `clk_dsp` cycles; other runs, some of which hold two
  tests, run longer.
- The fault patch for a held word captured without its request is caught through the `clk_dsp` wake
  that it leaves stuck, not through a wrong word: in zero-delay simulation the word taken early is the
  same word. Likewise the binary FIFO pointer is planted on the read side only, since a pointer that is
  binary on both sides behaves the same in simulation. No check of the project catches either literal
  form: sign-off's crossings check judges structure and leaves the pointer code to the benches.
- Four-state runs find unknowns only where the simulator's X propagation reaches them: they are run on
  the RTL and the netlists without timing, so a glitch on a crossing is not modelled.
- The FIFO unit bench's gap test runs without wire delay; where a `clk_adc` and a `clk_dsp` edge
  coincide, its outcome rests on the simulator's event order.
- The SRAMs have typical views only. Their timing at ss and ff, their power at every corner and so the
  IR drop are estimates; their leakage at the slow corner is not characterised, and scaled as the kit's
  cells leak it would raise the drop to about 0.22% (runs/c4_slow_corner_power.rst).
- Sign-off's power figure at 25 MSPS (77.5 mW at ss) is the average of its configured bench run, the
  workload and the delay test together, and so lies below both workloads: the 25 MSPS workload alone
  takes 98.9 mW at 100 MHz, the 20 MSPS workload 90.3 mW at 80 MHz (runs/r17_rebuild.rst). The power
  check and the IR drop that sign-off judges rest on that run; the workload-alone figures come from
  sign-off's power and IR checks run again on the workload alone (IR drop 0.086% there, 0.071% on
  sign-off's run). Without the SRAM allowance and leakage the two
  workloads differ by a factor of 1.17, not the clocks' 1.25; that was not analysed further.
- The port's wire into the `clk_dsp` root gate takes 0.158 ns against its 0.15 ns share of the tree's
  plan; the insertion, 2.753 ns, stays inside the planned 3.1 ns.
- Scan is checked by shifting only: there is no capture-cycle test or ATPG.
- The timing models are held to the layout's own timing within 40 ps; on this layout the largest
  difference is 35.3 ps, an early clock-to-output of `trim3[8]` at the slow corner.
- Two address pins of an unused SRAM port are tied low against the core's north edge and are held to
  the constraints' slew limit in place of the macro's (`[[timing.macro_pin]]`, with the reason).
- At release 1.3's commit, `make eco-src` deletes and rewrites `build/eco/src` on every call, so two
  make runs that use the patched copy must not run side by side in one build folder.
- Left alone: the four frame-buffer instances and the two SRAM wrappers repeat each other; editing any
  back-end script reruns the flow from the floorplan; one tools-only commit (f40619d) names the router
  by its tool's name in its message.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `guapore_qec.sv` is the top, `qec_pkg.sv` the constants |
| `tb/` | the self-checking top-level bench (`guapore_qec_tb.sv`), simulation models of the SRAMs and the clock-gate cell (`tb/models/`), unit benches (`tb/unit/`), and the pending list of open sign-off items and own checks (`tb/pending`) |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors written by the model (`tests/cases/`), the checkers' bad inputs, fault patches (`tests/faults/`), the scan shift bench (`tests/scan/`) |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock trees, routing, repair, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan targets, clock skew and insertion, utilization, exceptions, reset recovery and reset trees, power per corner and per unit with the banks' enable activity, views; helpers for the run records (worst slack per clock, two sign-off reports compared) |
| `signoff/` | the sign-off configuration (`guapore_qec.toml`) and the specification's limits; release 1.3's own configuration (`guapore_qec_eco.toml`), which runs at e68df66 |
| `eco/` | release 1.3's metal-only ECO scripts and patches, outside the build (eco/README.rst) |
| `doc/` | the plan (the specification), interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something; `signoff.csv` holds the recorded figures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
OpenSTA, KLayout, Verilator, the sky130A kit with its SRAM macros in `$PDK_ROOT`, the flow scripts'
platform in `$FLOW_HOME` (make stops with a plain message when either folder is missing), and the
machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the block
off. Python 3.11 or later (`python3` on the path) runs the model, the vector generator and the
project's scripts. It needs pytest for the model test, numpy for the view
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
| `make trial-100` | synthesis and placement with `clk_dsp` at 10 ns in `build/guapore_qec_100`, and its worst paths and every `clk_dsp` endpoint within 0.5 ns at ss (runs/t1_trial_100.rst) |
| `make signoff-80` | the timing group and the power check of sign-off at the 20 MSPS grade on the same layout, and the power per corner |
| `make own-checks` | model, unit benches, clock report, utilization, scan shift, four-state runs, views, exceptions, each with its bad input, run in turn; a failure passes only with an `own:CHECK` row in `tb/pending`, and a listed check that passes fails |
| `make signoff` | everything above, then one whole sign-off run at 100 MHz, the reset-recovery table, the power per corner, `make power-w25` and `make signoff-80`. A line with the time marks each phase |
| `make reset-trees`, `make reset-trees-final` | each reset tree's insertion delay and skew at the slow corner, at placement and on the final layout, against the report's bounds |
| `make power-w25`, `make unit-power` | sign-off's power check on the 25 MSPS workload alone, and the power per unit and enable activity of every register bank of a sign-off run with power |
| `bash .ci/run` | what CI runs |

`CLK_DSP_PERIOD` sets the period of `clk_dsp` in ns for synthesis and layout, with `clk_adc` at four
times it. It is 10.0, the 25 MSPS grade, whatever the environment holds; only the command line
(`make CLK_DSP_PERIOD=12.5`) builds another grade. The sign-off configuration times `func` at 10 ns
through its own variable, `dsp_period`, which `make signoff-80` sets to 12.5. A stage is redone when the content
of its inputs changes. Build results go to `build/`, which is best
made a link to a folder outside the work tree. `THREADS` (default 8) sets the thread count of every
layout and sign-off step; the layout repeats exactly at a fixed count.

## Releases

| Release | Commit of its figures | Signed off by | What changed |
|---|---|---|---|
| 1.3.1 | e68df66 | R19: one uninterrupted `make signoff` from a new clone, with nothing outside the checkout, SIGNOFF PASS of both configurations at 100 MHz with the 80 MHz grade timed on the same layouts; release bars on its build (runs/r19_release.rst) | no design, layout or check changed: the base-equality step compares with release 1.2's DEF checksum and GDS layer digests held in `eco/base_reference.txt`, so release 1.3 rebuilds from its own checkout; `make signoff` prints the time of each phase; every figure as in R18 |
| 1.3 | e66c23e (own checks on the ECO's layout completed at 9c84e5b) | R18: `make signoff` from a clean checkout, SIGNOFF PASS of both configurations at 100 MHz with the 80 MHz grade timed on the same layouts; release bars on its build (runs/r18_release.rst) | a metal-only revision of 1.2, built from 1.2.1 and `eco/`: `STATUS[18:16]` read each configuration crossing's pending state, `ID` reads 0x51EC0103; 17 spare cells, mcon to met3 changed, every cell, the fill and via3 to met5 as in 1.2 |
| 1.2.1 | 9f285db | R17: `make signoff` from a clean checkout, SIGNOFF PASS at 100 MHz with the 80 MHz grade timed on the same layout, and the release bars passed on its build | the spare cells' check at the end of every layout stage, with its bad input; a plain message for a missing kit or flow folder; R16's figures repeated |
| 1.2 | 10ddf3e | R16: `make signoff` from a clean checkout, SIGNOFF PASS at 100 MHz with the 80 MHz grade timed on the same layout, and the release bars passed on its build | signed off at 25 MSPS (`clk_dsp` 100 MHz): one-hot FIFO read slot, prefix adders in the FFT loops, FFT output and twiddle product registers, the fit's scaling over its steps, spare cells, regional reset registers in their regions |
| 1.1 | 13d143e (RTL 95d1201) | R14: `make signoff` from a clean checkout, SIGNOFF PASS, and the release bars passed on its build | the 25 MSPS setting, a 20-word FIFO, the ADC path's DC removal; signed off at 80 MHz |
| 1.0 | cafd330 (RTL 78a6e5e) | R12: `make signoff` from a clean checkout, SIGNOFF PASS, and the release bars passed on its build | first release |

To rebuild release 1.3.1, or 1.3, whose design, layout and checks it repeats, check out 1.3.1's
commit into a new folder whose `build` is empty and run `make signoff THREADS=8`: it rebuilds and
signs off release 1.2 with `signoff/guapore_qec.toml`, shows the base equal to release 1.2 against the
checksum and layer digests that `eco/base_reference.txt` holds, puts the ECO on it and signs off
release 1.3 with `signoff/guapore_qec_eco.toml`. With `SIGNOFF_FLAGS=--record` it writes both
configurations' figures to `runs/signoff.csv`, which the release bars then compare on the same build:

```sh
signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 6 --out build/signoff_release
signoff run signoff/guapore_qec_eco.toml --release -D build=build/guapore_qec_eco -D base=build/guapore_qec \
  -j 6 --out build/signoff_release_eco
```

Nothing outside the checkout is read.
To rebuild an older release, check out its commit into a new
folder whose `build` is empty and run `make signoff THREADS=8`; with `SIGNOFF_FLAGS=--record` it writes the run's figures to
`runs/signoff.csv`, which `signoff run signoff/guapore_qec.toml --release` then compares on the same
build. At commits 13d143e (1.1) and cafd330 (1.0) the flow and sign-off take `clk_dsp` at 12.5 ns
unless `CLK_DSP_PERIOD` is given, so the same commands rebuild them at 80 MHz, as they were signed
off; leave `CLK_DSP_PERIOD` unset in the environment for them.
