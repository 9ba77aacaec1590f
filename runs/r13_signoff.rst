R13: release 1.1's first layout and sign-off run
================================================

R13 is the first layout of release 1.1's RTL: the 20-word FIFO, the DC removal with its update after
the edge, and the sample-rate setting. The flow was rebuilt on 1.0's floorplan and outline from
sources 3893f28 (RTL 95d1201) with ``make final THREADS=8`` in 5 minutes 47 seconds, and the bench of
2a1743a (the 25 MSPS runs and the longest stop) was judged on it. Then the whole sign-off run::

   signoff run signoff/guapore_qec.toml -j 8 --out build/signoff/guapore_qec

passed every check but ``record``, in 24 minutes:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1138 s
   fail synth_cells: 36602, recorded as 34060 (within 681)
   fail timed_endpoints: 39312, recorded as 37164 (within 743)
   SIGNOFF FAIL guapore_qec (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

``record`` compares the run's figures with runs/signoff.csv, which still held release 1.0's. The
larger FIFO and the fit's extra terms moved them, as they should, so the release run R14 records them
again. No other check needed a change.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (1.0)
     - R13
   * - cells synthesized
     - 34,060
     - 36,602
   * - utilization at placement and at the end (own scripts)
     - 49.4% and 50.9%
     - 52.6% and 54.5%
   * - worst setup and hold slack, both modes and three corners
     - +1.116 and +0.148 ns
     - +1.589 and +0.139 ns
   * - bench runs, coverage of lines and branches
     - 11; 97.4% and 96.2%
     - 12; 98.0% and 96.9%
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - fault patches caught
     - 4 of 4
     - 4 of 4
   * - power on the workload at ss, IR drop (estimates)
     - 87.5 mW, 0.077%
     - 88.5 mW, 0.077%

The layout took the two ECO rounds that F2 called for: the first rerouted 13 nets and left no pin
over a slew, load or fanout limit, and the second found nothing to repair. The own checks on the same
build passed: clock report (clk_dsp insertion 2.618 ns against the plan's 3.1 ns, skew 0.309 ns),
utilization, floorplan and scan targets, scan shift through all ten chains, exceptions, the four-state
runs on the RTL and the placed and final netlists (five runs each, ``stoprestart`` at both rates), the
hand-off views (18 and 29 checks) and every bad input.
