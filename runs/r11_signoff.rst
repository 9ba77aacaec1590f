R11: whole sign-off run after the clock-stop and reset fixes
===========================================================

R11 is the first whole sign-off run on a layout of the changed RTL (78a6e5e: review findings N4, N6
and N7, the root gate left open with a commit pending, and the two ambiguities) with the planned
``clk_dsp`` tree (C1). The layout was built from commit 1834403 with ``make final THREADS=8`` and judged
with::

   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -j 6 --out build/signoff/pre

Every check passed except ``record``, which compares the main figures with runs/signoff.csv from R10.
The fault patches were merged after the run started, so ``faults`` had nothing to judge.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 412 s
   PASS  power        6 of 6 items passed, 739 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  mutants      2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 17 items passed, 0 s
         fail excepted_endpoints: 2384, recorded as 10486 (within 0.02)
         fail exceptions: 12, recorded as 11 (within 0.02)
         fail power_mw: 87.531, recorded as 94.714 (within 1.89)
         fail timed_endpoints: 37164, recorded as 40745 (within 815)
   SIGNOFF FAIL guapore_qec (not signed off): 29 passed; failed: record

The four figures moved for known reasons, and none of them is a regression. Power is now judged at the
slow corner (87.5 mW) where R10 judged it at the typical one (94.7 mW). In ``scan_shift``, ``rst_n`` is
now held at 1 by case analysis (C2), which takes 4,051 reset pins out of the hold false path that had
covered them, so both the excepted and the timed endpoints fell. The exception count rose by one
for the same change. The figures are recorded again in the release run (R12).

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - setup slack, worst of both modes and three corners
     - +1.130 ns
     - +1.116 ns
   * - hold slack
     - +0.146 ns
     - +0.148 ns
   * - cells synthesized
     - 34,165
     - 34,060
   * - clk_dsp insertion, own clock report
     - 2.793 ns (limit 3.5)
     - 2.726 ns (plan 3.1)
   * - clk_dsp skew, own clock report
     - 0.181 ns
     - 0.327 ns
   * - worst clk_dsp reset recovery at ss, removal at ff
     - +5.914 / +0.254 ns
     - +6.865 / +0.203 ns
   * - power, workload
     - 94.7 mW (typical)
     - 87.5 mW (slow)
   * - static IR drop, worst rail
     - 0.061% (typical)
     - 0.077% (slow)
   * - mutants caught, all and control
     - 86.7% and 85%
     - 93.3% and 90%

The own scripts were run on the same build: the clock report and utilization (50.9%) pass, the views
pass 18 and 29 checks, the power table at every corner agrees with sign-off's 87.53 mW at the slow
corner, and the reset-recovery table passes. The skew of ``clk_dsp`` grew because the always-on group is
balanced against the gated branch at the port (C1) and stays within its 0.6 ns limit.

Not run here: the fault patches, the four-state runs on this netlist and the scan shift through this
layout's chains. The release run covers them.
