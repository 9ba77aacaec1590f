R21: release 1.4 with the newest-word chirp-start crossing, one whole sign-off run
==================================================================================

R21 lays out release 1.4's sources with the mends of run F4 and runs one whole ``make signoff`` on
them. It was made from a new clone of commit 1ee536f with an empty build folder, with nothing else
in the build::

   git clone <repository> rec21 && cd rec21 && ln -sfn /var/cache/rec21_build build
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run went to its end without a stop. Its final DEF equals, byte for byte, the one that a layout
of 2269b62's RTL with the same flow wrote earlier in another folder (checksum
3f11a7beeb6808936d0a996d39692709); the commits between change only the bench, the unit benches, the
sign-off configuration's crossing list and the pending list. Sign-off gave SIGNOFF OPEN: 29 checks
passed, electrical open on its pending row, and ``record`` wrote the 15 figures of
``runs/signoff.csv``.

Phases
------

.. list-table::
   :header-rows: 1

   * - Phase
     - From (UTC, 2026-12-24)
     - To
   * - synthesis (33,777 cells) to the final DEF and GDS
     - 03:57
     - about 04:06
   * - own checks, each with its bad input; two failed on their pending rows
     - about 04:06
     - 04:41:16
   * - whole sign-off run, reset-recovery table, power per corner
     - 04:41:16
     - 05:43:09
   * - 25 MSPS workload alone, power per unit
     - 05:43:09
     - 05:55:26
   * - 80 MHz grade: timing group, power check, power per corner
     - 05:55:26
     - 06:08:06
   * - the whole ``make signoff``, exit status 0
     - 03:57
     - 06:08:06

The own checks and the start of the sign-off run shared the machine with a continuous-integration
run of the same tree (4 threads), so their times are longer than on a quiet machine.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_fb1.u_sram/addr0[3] 0.04003 ns (at most 0.04)
           fail slew/scan_shift/ss_100C_1v60: 1 pins over; worst u_fb1.u_sram/addr0[3] 0.04003 ns (at most 0.04)
   PASS  crossings    10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/qec_mailbox.sv:106: 'index_sync[reading_q] != seen_index_q' stuck at 0 ...
           note: survivor 107 (control): rtl/qec_estimator.sv:384: u_estimator.entering_q stuck at 1
   PASS  faults       5 of 5 items passed
   SIGNOFF OPEN guapore_qec (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - setup / hold at 100 MHz, worst of both modes and three corners
     - +0.467 / +0.101 ns
     - +0.480 ns (ss, ``u_fit`` multiplier product to ``v0_work``) / +0.073 ns (ff, a scan path between
       two FIFO words)
   * - clk_dsp reset recovery at ss / removal at ff, every source
     - at least +6.674 / +0.184 ns
     - at least +5.810 ns (the power-on tree, which now also resets the chirp-start crossing's
       reader) / at least +0.172 ns (region 5)
   * - power, sign-off's 25 MSPS run (workload and delay test), ss
     - 60.67 mW
     - 59.79 mW = 40.00 SRAM allowance + 19.79 (internal 13.67, switching 5.69, leakage 0.43)
   * - static IR drop
     - 0.060%, 0.97 mV
     - 0.066%, 1.06 mV
   * - bench, gate-level runs
     - 18 of 18 items; 24 of 24
     - 18 of 18 items (12 runs, four new tests); 24 of 24
   * - coverage, lines / branches
     - 97.7% / 96.2%
     - 97.8% / 96.5%
   * - mutants, all / control
     - 96.7% / 95%
     - 100% / 90% (18 of 20)
   * - faults planted
     - 5 of 5
     - 5 of 5
   * - cells synthesized / placed
     - 32,778 / 41,411
     - 33,777 / 41,937
   * - wire
     - 2.61 m
     - 2.58 m, 0 router violations, DRC and LVS clean
   * - power, 25 MSPS workload alone (``make power-w25``), ss, 100 MHz
     - 72.47 mW
     - 71.09 mW = 40.00 SRAM allowance + 6.13 SRAM views + 8.75 clock + 11.73 sequential + 4.48
       combinational (per unit in ``r21_unit_power.txt``)
   * - 80 MHz grade on the same layout (``make signoff-80``): setup / hold, power of the 20 MSPS
       workload at ss
     - +2.967 / +0.101 ns, 67.97 mW
     - +2.131 / +0.073 ns, 66.80 mW (SIGNOFF PARTIAL, electrical open on the same row)

The new crossing adds about 1,000 synthesized cells: eight slots of 29 bits on ``clk_ramp``, the
copy and the reader on ``clk_dsp``, and the numbering's search.

Own checks
----------

Every own check ran; two failed, each on its row of ``tb/pending``, and the run went on::

   own-checks: clock-report failed, pending: own:clock-report  clk_dsp insertion 3.465 ns at ss against the planned 3.1 ns ...
   own-checks: reset-trees-final failed, pending: own:reset-trees-final  on the final layout the clk_adc reset tree has 3.344 ns ...

.. code-block:: text

   clock       sinks macros  gated gates  earliest    latest    skew  limit insertion  limit  verdict
   clk_adc      2459      0   2030    23     2.511     3.047   0.536  0.800     3.047  4.000  pass
   clk_dsp      4061     11   4001    38     3.021     3.465   0.444  0.600     3.465  3.100  FAIL
   clk_ramp     1715      1    883    27     2.067     2.184   0.117  0.800     2.184  4.000  pass
   clk_ring      876      0    642    20     1.618     1.770   0.152  0.800     1.770  4.000  pass

The reset trees pass on the placed layout. On the final layout the ``clk_dsp`` regional trees pass
(skew 0.000 to 0.204 ns, insertion at most 1.485 ns); the ``clk_dsp`` power-on tree (185 pins) fails
at 0.669 ns of skew, between the chirp-start crossing's copy and the framer's record, and the
``clk_adc`` tree at 0.494 ns of skew and 3.344 ns of insertion. The hand-off views' check, which
failed in R20 on one timing-model arc, passes, and its row left the pending list. The four-state runs
passed on the RTL and the placed and final netlists (5 of 5 each); scan shift passed through all 10
chains; the stop/restart test took 43,434 and 45,921 ``clk_dsp`` cycles (20 and 25 MSPS), with 100
stops of each clock, the longest ``clk_dsp`` stop while samples arrived 850 and 680 ns.

What was not run
----------------

The release bars were not run, because the pending list is not empty. The hand-off LEF was not
compared with release 1.2's.

Layout
------

.. image:: r21_routed.png

Generated by ``make picture-routed ROUTED_PICTURE=runs/r21_routed.png`` from the final DEF of the
layout with the same checksum: the outline, pins, macro places and power grid of release 1.2, the four
frame buffers over their receivers' pins on the south edge, the estimator macros and the coefficient
table along the north edge, the standard cells in the channels and the band between.
