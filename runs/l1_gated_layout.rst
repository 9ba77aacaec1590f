L1: first layout with every gate and reset tree
===============================================

L1 lays out release 1.4's sources with all 101 clock gates (the root gate, 10 macro port gates, 90
bank gates on 4,433 flops), the six ``clk_dsp`` reset regions, a planned tree on every reset and the
capture registers at the macros. It is the first layout that holds all of them, and it is not a
sign-off run. The commit is d369e5b, built with ``make final THREADS=8`` and then::

   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -j 6 --only timing --out build/signoff/timing
   make power-w25 THREADS=4
   make clock-report reset-trees-final reset-recovery RECOVERY_SIGNOFF=build/signoff/timing

Clock trees
-----------

The tree builder first stopped on ``clk_ring`` with "the tree does not reach its root" (CTS-0900)
when the trees of ``clk_adc``, ``clk_ramp`` and ``clk_ring`` were built in one call after the trees
behind their bank gates. Each clock is now built in a call of its own, the trees behind its bank
gates first and held, then the tree above them, and the cell lists are tried on ``clk_dsp`` alone.
The own clock report on the final layout, slow corner, arrivals midway between the derates:

.. code-block:: text

   clock       sinks macros  gated gates  earliest    latest    skew  limit insertion  limit  verdict
   clk_adc      2459      0   2030    23     2.434     3.392   0.958  0.800     3.392  4.000  FAIL
   clk_dsp      4040     11   3988    38     2.925     3.412   0.486  0.600     3.412  3.100  FAIL
   clk_ramp     1501      1    676    20     2.065     2.229   0.164  0.800     2.229  4.000  pass
   clk_ring      876      0    642    20     1.988     2.119   0.131  0.800     2.119  4.000  pass

``clk_adc``'s skew comes from the 20 FIFO slot gates, whose branches are not balanced against the
ungated ingress registers, and ``clk_dsp``'s insertion is 0.31 ns over the planned 3.1 ns and 0.09 ns
inside the 3.5 ns budget; no planned figure has yet been derived from the gate's delay. The report
first also stopped on two antenna diodes behind FIFO slot gates, which it took for clock pins without
an arrival. A diode is no sink, so the report now passes over diodes on a gated net; the table above
is the corrected report on the same layout, and its figures did not change.

Timing and reset recovery
-------------------------

Sign-off's timing group at 100 MHz: slack 42 of 42 items passed, worst setup +0.646 ns
(``u_fit.u_multiplier.b_operand[11]``, ss) and worst hold +0.096 ns (a FIFO word to another, ff),
below the release's +0.1 ns hold target. Electrical failed on six reset tree pins of ``clk_adc``
(``reset_tree_adc_5_0/A`` 1.91 ns against 1.5 ns), and clocks failed on the clock-pin slew at tt
(156.13 ps against 150 ps at ``u_fb0.address0_n_q[6]``, 4 of 8,864 pins). Recovery and removal by
source, from that run:

.. code-block:: text

   source                                   x um     y um endpoints  recovery   removal
   u_clock_reset.region_q[0]$_DFF_PP0_    1079.2    680.0       229     7.201     0.279
   u_clock_reset.region_q[1]$_DFF_PP0_    1434.7    788.8        12     7.296     0.263
   u_clock_reset.region_q[2]$_DFF_PP0_     943.9    845.9       370     6.925     0.367
   u_clock_reset.region_q[3]$_DFF_PP0_     634.8    894.9         2     7.302     0.308
   u_clock_reset.region_q[4]$_DFF_PP0_    1302.7    832.3       104     6.937     0.371
   u_clock_reset.region_q[5]$_DFF_PP0_     473.3    783.4        28     7.172     0.285
   rst_dsp_n                                   -        -         6     7.187     0.293
   rst_dsp_aon_n                               -        -       127     5.616     0.518
   reset_recovery: PASS

Every ``clk_dsp`` source keeps at least +5.616 ns of recovery (target +4.0 ns, R17 +1.880 ns) and
+0.263 ns of removal (target +0.1 ns). The reset tree report fails the ``clk_adc`` tree on the final
layout: 0.508 ns of skew against 0.4 ns and 4.285 ns of insertion against 3.0 ns, with the same
long routed wires at its third and fourth levels that run C5 saw.

Power
-----

Sign-off's power check on the 25 MSPS workload alone at ss, 100 MHz, before (M1) and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - SRAM allowance
     - SRAM views
     - Clock
     - Sequential
     - Combinational
   * - M1, before gating
     - 97.39
     - 40.00
     - 25.01
     - 9.83
     - 17.67
     - 4.89
   * - L1, every gate in
     - 70.59
     - 40.00
     - 6.13
     - 8.37
     - 11.64
     - 4.45

The macro port gates take the frame buffers' views from 4.50 to 0.80 mW each and the sum macros' from
2.26 to 0.21 mW. The FIFO storage falls from 1.56 to 0.18 mW, its flops now seeing 5% of the
``clk_adc`` edges. The table per unit and bank is in ``l1_unit_power.txt``. The target is at most
85 mW. The 20 MSPS workload at 80 MHz was not run on this layout.

What was not run
----------------

No whole sign-off run was made, so DRC, LVS, antennas, IR drop, gate-level bench and equivalence of
the final netlist are not known for this layout; the placed netlist was proved equal to the RTL.

Picture
-------

.. image:: l1_routed.png

Generated by ``make picture-routed ROUTED_PICTURE=runs/l1_routed.png`` from L1's final DEF: the
macros stand where release 1.2 has them, and the standard cells (red) fill the channels and the band
between.
