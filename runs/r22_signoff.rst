R22: release 1.4 with the framer's late pairing, one whole sign-off run
======================================================================

R22 lays out release 1.4's sources with the mend of run F5 (the FIFO pops no longer wait for the
chirp-start crossing) and the clock-tree stage that leaves out a cell list on which the builder
stops, and runs one whole ``make signoff`` on them. It was made from a new clone of commit d5eb9ca
with an empty build folder, with nothing else in the build::

   git clone <repository> rec22 && cd rec22 && ln -sfn /var/cache/rec22_build build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run went to its end without a stop, with exit status 0. Its final DEF equals, byte for byte, the
one of the layout run F5 describes, made earlier in another folder from 4e1f9ff's sources with the
same flow (checksum 2f93aa203b66318130ca79f2fc645f74); the commits between change only the bench,
the unit benches, comments and the pending list. Sign-off gave SIGNOFF PASS: 30 checks passed, and
``record`` wrote the 15 figures of ``runs/signoff.csv``. Two own checks failed on their pending rows.

Phases
------

.. list-table::
   :header-rows: 1

   * - Phase
     - From (UTC, 2026-12-24)
     - To
   * - synthesis (33,803 cells) to the final DEF and GDS
     - 09:22
     - about 09:31
   * - own checks, each with its bad input; two failed on their pending rows
     - about 09:31
     - 10:11:57
   * - whole sign-off run, reset-recovery table, power per corner
     - 10:11:57
     - 11:07:43
   * - 25 MSPS workload alone, power per unit
     - 11:07:43
     - 11:18:06
   * - 80 MHz grade: timing group, power check, power per corner
     - 11:18:06
     - 11:29:27

A continuous-integration run of the same commit (``.ci/run`` with an empty HOME, in another clone)
shared the machine with the first hour and passed.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/qec_mailbox.sv:106: 'index_sync[reading_q] != seen_index_q' stuck at 0 ...
           note: survivor 107 (control): rtl/qec_estimator.sv:384: u_estimator.entering_q stuck at 1
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - setup / hold at 100 MHz, worst of both modes and three corners
     - +0.480 / +0.073 ns
     - +0.681 ns (ss, ``u_fit`` multiplier product to ``v0_work``) / +0.049 ns (ff, a scan path
       between two FIFO words, ``u_ingress.fifo_words[486]`` to ``[680]``)
   * - clk_dsp reset recovery at ss / removal at ff, every source
     - at least +5.810 / +0.172 ns
     - at least +5.655 ns (the power-on tree) / at least +0.184 ns (region 5)
   * - power, sign-off's 25 MSPS run (workload and delay test), ss
     - 59.79 mW
     - 59.68 mW = 40.00 SRAM allowance + 19.68 (internal 13.62, switching 5.63, leakage 0.43)
   * - static IR drop
     - 0.066%, 1.06 mV
     - 0.060%, 0.96 mV
   * - bench, gate-level runs
     - 18 of 18 items; 24 of 24
     - 18 of 18 items (12 runs, ``stopcross`` added to both ``stops`` runs); 24 of 24
   * - coverage, lines / branches
     - 97.8% / 96.5%
     - 97.7% / 96.4%
   * - mutants, all / control
     - 100% / 90% (18 of 20)
     - 100% / 90% (18 of 20), the same two survivors
   * - faults planted
     - 5 of 5
     - 5 of 5
   * - cells synthesized / final
     - 33,777 / 41,937
     - 33,803 / 42,552 (108 clock gates)
   * - wire
     - 2.58 m
     - 2.68 m, 0 router violations, DRC and LVS clean
   * - power, 25 MSPS workload alone (``make power-w25``), ss, 100 MHz
     - 71.09 mW
     - 71.01 mW = 40.00 SRAM allowance + 6.13 SRAM views + 8.65 clock + 11.77 sequential + 4.46
       combinational (per unit in ``r22_unit_power.txt``)
   * - 80 MHz grade on the same layout (``make signoff-80``): setup / hold, power of the 20 MSPS
       workload at ss
     - +2.131 / +0.073 ns, 66.80 mW
     - +2.140 / +0.049 ns, 66.71 mW (SIGNOFF PARTIAL, 9 of 9 checks that ran passed)

Sign-off passes with no pending row. Release 1.4's own targets are not all met: the worst hold,
+0.049 ns, is under its +0.1 ns target (the setup target of +0.5 ns is met), and two own checks fail.

Own checks
----------

Every own check ran; two failed, each on its row of ``tb/pending``, and the run went on::

   own-checks: check-views failed, pending: own:check-views  the ss timing model gives ring_out_data[30] a clock-to-output delay (early, rise) of 4.540 ns against the layout's 4.586 ns ...
   own-checks: reset-trees-final failed, pending: own:reset-trees-final  on the final layout the clk_adc reset tree has 3.099 ns ...

The own clock report passes, with ``clk_dsp`` under the planned 3.1 ns:

.. code-block:: text

   clock       sinks macros  gated gates  earliest    latest    skew  limit insertion  limit  verdict
   clk_adc      2459      0   2030    23     2.611     3.157   0.547  0.800     3.157  4.000  pass
   clk_dsp      4063     11   4003    38     2.669     3.018   0.349  0.600     3.018  3.100  pass
   clk_ramp     1715      1    883    27     1.733     2.011   0.278  0.800     2.011  4.000  pass
   clk_ring      876      0    642    20     1.963     2.149   0.185  0.800     2.149  4.000  pass

The reset trees pass on the placed layout. On the final layout the ``clk_dsp`` regional trees pass;
three trees fail the report:

.. code-block:: text

   tree        pins cells levels padded  earliest    latest    skew padded to  root, verdict
   dsp_aon      185    15      5      5     2.689     3.025   0.336     3.071  _26839_/X, FAIL
   adc          440    42      6      5     2.556     3.099   0.543     3.336  _29268_/Y, FAIL
   adc_por       77     5      2      0     0.909     1.397   0.488         -  _26859_/X, FAIL

The hand-off views' check fails on one arc of the ss timing model, 45.4 ps from the layout against
its 40 ps tolerance; the tt and ff models are within it. The four-state runs passed on the RTL and
the placed and final netlists (5 of 5 each); scan shift passed through all 10 chains; the
stop/restart test took 43,434 and 45,921 ``clk_dsp`` cycles (20 and 25 MSPS), with 100 stops of each
clock, the longest ``clk_dsp`` stop while samples arrived 850 and 680 ns.

What was not run
----------------

The release bars were not run, because the pending list is not empty. The hand-off LEF was not
compared with release 1.2's.

Layout
------

.. image:: r22_routed.png

Generated by ``make picture-routed ROUTED_PICTURE=runs/r22_routed.png`` in the run's folder, from its
final DEF: the outline, pins, macro places and power grid of release 1.2, the four frame buffers over
their receivers' pins on the south edge, the estimator macros and the coefficient table along the
north edge, the standard cells in the channels and the band between.
