R20: release 1.4 with the pairing mends, one whole sign-off run
================================================================

R20 lays out release 1.4's sources with the mends of run F3 and runs one whole ``make signoff`` on
them. It was made from a new clone with an empty build folder, with nothing else in the build::

   git clone <repository> r20 && cd r20 && ln -sfn /var/cache/rec_build build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The clone was of commit 8da0a1d, whose tree (c61e67b4) is the tree of commit 3f80322 on the
history: that commit and its parent only split one commit's README lines from its bench lines. The
run went to its end without a stop. Its final DEF equals, byte for byte, the one that ``make final
THREADS=8`` wrote earlier from the same RTL and flow in another folder (checksum
17ef0b6555cd233f28abba693f5a52b8). Sign-off gave SIGNOFF OPEN: 29 checks passed, electrical open
on its pending row, and ``record`` wrote the 15 figures of ``runs/signoff.csv``.

Phases
------

.. list-table::
   :header-rows: 1

   * - Phase
     - From (UTC, 2026-12-23)
     - To
   * - synthesis (32,785 cells) to the final DEF and GDS
     - 22:01
     - 22:12:06
   * - own checks, each with its bad input; three failed on their pending rows
     - 22:12:06
     - 22:40:42
   * - whole sign-off run, reset-recovery table, power per corner
     - 22:40:42
     - 23:25:58
   * - 25 MSPS workload alone, power per unit
     - 23:25:58
     - 23:33:14
   * - 80 MHz grade: timing group, power check, power per corner
     - 23:33:14
     - 23:41:07
   * - the whole ``make signoff``, exit status 0
     - 22:01
     - 23:41:07

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst reset_tree_adc_4_0/A 1.982 ns (at most 1.5), reset_tree_adc_4_1/A 1.896 ns (at most 1.5)
           fail slew/scan_shift/ss_100C_1v60: 4 pins over; worst reset_tree_adc_4_0/A 1.982 ns (at most 1.5), reset_tree_adc_4_1/A 1.896 ns (at most 1.5)
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF OPEN guapore_qec (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
   * - setup / hold at 100 MHz, worst of both modes and three corners
     - +0.467 ns (ss, ``u_fft`` stage 2 to the twiddle product) / +0.101 ns (ff)
   * - clk_dsp reset recovery at ss / removal at ff, every source
     - at least +6.674 ns / at least +0.184 ns (region 1)
   * - power, sign-off's 25 MSPS run (workload and delay test), ss
     - 60.67 mW = 40.00 SRAM allowance + 20.67 (internal 12.54, switching 7.71, leakage 0.42)
   * - static IR drop
     - 0.060%, 0.97 mV
   * - bench, gate-level runs
     - 18 of 18 items; 24 of 24 (three random starts and all ones)
   * - coverage, lines / branches
     - 97.7% / 96.2%
   * - mutants, all / control
     - 96.7% (29 of 30, 2 more proved equivalent) / 95% (19 of 20)
   * - faults planted
     - 5 of 5 caught
   * - cells synthesized / placed
     - 32,778 / 41,411
   * - wire
     - 2.61 m, 0 router violations, DRC and LVS clean
   * - power, 25 MSPS workload alone (``make power-w25``), ss, 100 MHz
     - 72.47 mW = 40.00 SRAM allowance + 6.13 SRAM views + 10.14 clock + 11.70 sequential + 4.50
       combinational (M1 before gating: 97.39 mW)
   * - 80 MHz grade on the same layout (``make signoff-80``): setup / hold, power of the 20 MSPS
       workload at ss
     - +2.967 / +0.101 ns, 67.97 mW (SIGNOFF PARTIAL, electrical open on the same row)

Own checks
----------

Every own check ran; three failed, each on its row of ``tb/pending``, and the run went on::

   own-checks: clock-report failed, pending: own:clock-report  clk_dsp insertion 3.430 ns at ss against the planned 3.1 ns ...
   own-checks: check-views failed, pending: own:check-views  the hand-off timing model at ss gives trim1[1]'s early clock-to-output ...
   own-checks: reset-trees-final failed, pending: own:reset-trees-final  the clk_adc reset tree on the final layout: 4.276 ns ...

.. code-block:: text

   clock       sinks macros  gated gates  earliest    latest    skew  limit insertion  limit  verdict
   clk_adc      2459      0   2030    23     2.302     2.654   0.353  0.800     2.654  4.000  pass
   clk_dsp      4051     11   3997    39     2.916     3.430   0.514  0.600     3.430  3.100  FAIL
   clk_ramp     1511      1    677    21     1.727     1.863   0.136  0.800     1.863  4.000  pass
   clk_ring      876      0    642    20     2.050     2.221   0.171  0.800     2.221  4.000  pass

The reset trees at the slow corner on the final layout: every ``clk_dsp`` tree passes (regions 0 to 5
at 0.003 to 0.223 ns of skew and at most 1.518 ns of insertion, ``dsp_aon`` 0.275 / 1.746 ns); the
``clk_adc`` tree fails at 0.339 ns of skew and 4.276 ns of insertion, where its long net runs round
a frame buffer. The four-state runs passed on the RTL and the placed and final netlists (5 of 5
each); scan shift passed through all 10 chains; the stop/restart test took 45,981 and 43,434
``clk_dsp`` cycles (25 and 20 MSPS), with 100 stops of each clock, the longest ``clk_dsp`` stop
while samples arrived 680 and 850 ns. The new check of the own-check runner failed on both its bad
inputs.

What was not run
----------------

The release bars were not run, because the pending list is not empty. The hand-off LEF was not
compared with release 1.2's.

Layout
------

.. image:: r20_routed.png

Generated by ``make picture-routed ROUTED_PICTURE=runs/r20_routed.png`` from R20's final DEF: the
outline, pins, macro places and power grid of release 1.2, the four frame buffers over their
receivers' pins on the south edge, the estimator macros and the coefficient table along the north
edge, the standard cells in the channels and the band between.
