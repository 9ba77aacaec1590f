R12: release 1.0, one make signoff from a clean checkout
========================================================

R12 is the release run. Commit cafd330 was cloned into a new folder whose ``build`` was a link to an
empty folder, and one command rebuilt every result and judged it::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ran in 2,108 s (35 minutes) on this machine: synthesis to GDS, the hand-off views and their checks,
the own checks with their bad inputs (model, unit benches, clock report, utilization, floorplan and
scan targets, scan shift through every chain, four-state runs on the RTL and on the placed and final
netlists, exceptions), the whole sign-off run, the reset-recovery table and the power per corner. The
layout is the same as R11's: the flow's inputs did not change, and the flow repeats exactly at eight
threads.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 715 s
   PASS  faults       4 of 4 items passed, 182 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=34060 die_area_um2=3.0199e+06
            power_mw=87.531 setup_slack_ns=1.1162 hold_slack_ns=0.14826 timed_endpoints=37164
            exceptions=12 excepted_endpoints=2384
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures that R11 found moved are now recorded in runs/signoff.csv. The release bars were then run
on the same build with that file in place::

   signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 8 --out build/signoff_release

.. code-block:: text

   PASS  faults       4 of 4 items passed, 189 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec: 31 passed; not applicable: frozen, rebuilt, levels

It took 1,064 s and reported nothing open, so no pending row is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
   * - bench runs on RTL, synthesized and final netlists
     - 11 of 11, gate-level from three random starts and all ones
   * - coverage, lines and branches
     - 97.4% and 96.2%
   * - mutants caught, all and control
     - 29 of 30 (96.7%) and 20 of 20
   * - fault patches caught
     - 4 of 4 (``stoprestart`` three, ``resets`` one)
   * - setup and hold slack, worst of both modes and three corners
     - +1.116 ns and +0.148 ns
   * - worst clk_dsp reset recovery at ss and removal at ff
     - +6.865 ns (``region_q[2]``) and +0.203 ns (``region_q[1]``)
   * - skew and insertion at the slow corner, own clock report
     - clk_dsp 0.327 and 2.726 ns, clk_adc 0.081 and 1.677, clk_ramp 0.078 and 1.762, clk_ring 0.041
       and 1.548
   * - power on the workload at ss, tt and ff (own table, ss equal to sign-off's)
     - 87.53, 94.01 and 98.70 mW (54.7, 52.2 and 50.6 mA per rail)
   * - static IR drop at ss, worst rail
     - 0.077% (1.23 mV)
   * - utilization at the end
     - 50.9%
   * - stop/restart in four states, final netlist
     - 400 stops, 45,224 clk_dsp cycles, 0 of 5,120 samples lost outside resets, 0 stale sets in 18
       chirps judged, 0 unknown outputs
   * - hand-off views
     - 18 and 29 checks pass; SDC read back equal to sign-off in every mode and corner; timing models
       within 13.6 ps of the layout's own timing

The one surviving mutant makes the commit crossing start a handshake on every cycle. It sends the same
word again, and the ramp takes nothing new from it, so no port shows it.

Not run: ATPG or a capture-cycle test of scan, flat timing against another level (the block is one
level), and the slow-corner SRAM leakage (no view exists).
