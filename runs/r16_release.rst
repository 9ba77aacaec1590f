R16: release 1.2, one make signoff from a clean checkout
========================================================

R16 is the release run of 1.2. Commit 10ddf3e was cloned into a new folder whose ``build`` was a link
to an empty folder, and one command rebuilt every result and judged it::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ran in 2,251 s (37.5 minutes): synthesis to GDS at 10 ns, the hand-off views and their checks, the
own checks with their bad inputs, the whole sign-off run at 100 MHz, the reset-recovery table, the
power per corner, and ``make signoff-80``, which times the 20 MSPS grade on the same layout. Every
figure equals R15's, since the sources of the layout are the same and the flow repeats exactly at
eight threads.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 702 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38986 die_area_um2=3.0199e+06
            power_mw=77.521 period_ns=10 setup_slack_ns=0.53576 hold_slack_ns=0.13091
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

   (make signoff-80)
   figures: power_mw=90.265 period_ns=12.5 setup_slack_ns=1.7858 hold_slack_ns=0.13091
   SIGNOFF PARTIAL guapore_qec (not signed off): 9 passed; not run: lock, design, bench, ...

The 20 MSPS run is partial by design: it runs the timing group and the power check alone, and all
nine passed. The own tables of the run:

.. code-block:: text

   clock       sinks macros  earliest    latest    skew  limit insertion  limit  verdict
   clk_adc      2459      0     1.740     1.855   0.115  0.800     1.855  4.000  pass
   clk_dsp      4038     11     2.427     2.753   0.327  0.600     2.753  3.100  pass
   clk_ramp     1501      1     2.167     2.244   0.077  0.800     2.244  4.000  pass
   clk_ring      876      0     1.282     1.325   0.043  0.800     1.325  4.000  pass

   power_corners: corner          internal switching  leakage macro add    total  per rail
   power_corners: ss_100C_1v60       28.13      8.97    0.422     40.00    77.52   48.5 mA
   power_corners: tt_025C_1v80       31.85     11.06    0.116     40.00    83.03   46.1 mA
   power_corners: ff_n40C_1v95       34.52     12.52    0.116     40.00    87.15   44.7 mA
   (20 MSPS workload at 80 MHz)
   power_corners: ss_100C_1v60       38.06     11.79    0.421     40.00    90.27   56.4 mA
   power_corners: tt_025C_1v80       42.68     14.52    0.116     40.00    97.31   54.1 mA
   power_corners: ff_n40C_1v95       45.95     16.40    0.116     40.00   102.47   52.5 mA

The worst paths of each clock, the tree's stages against their plan, the reset recovery table and the
comparison with R14 are those of R15 (runs/r15_signoff.rst), which this run repeats figure for figure.
CI (``.ci/run``) passed on another clean clone of the same commit with an empty ``HOME`` in 10.2
minutes.

The release bars were then run on the same build with the new runs/signoff.csv in place::

   signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 8 --out build/signoff_release

.. code-block:: text

   PASS  faults       4 of 4 items passed, 177 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec: 31 passed; not applicable: frozen, rebuilt, levels

It took 893 s and reported nothing open, so no pending row is needed.

Not run: ATPG or a capture-cycle test of scan, flat timing against another level (the block is one
level), and the slow-corner SRAM leakage (no view exists).
