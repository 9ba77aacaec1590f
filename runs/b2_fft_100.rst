B2: the FFT changes at 100 MHz
==============================

B2 lays out the RTL with the FFT's prefix adders in both feedback loops, the register after stage 4
(latency 38 cycles) and the twiddle multiplier's registered partial products (commit 9986e7b), with
release 1.1's FIFO and fit still in. The run is::

   make final THREADS=8 BUILD_DIR=build/b2
   signoff run signoff/guapore_qec.toml -D build=build/b2 --only timing -j 4 --out build/signoff/b2_timing

Every timing check of sign-off passes at 10 ns. Synthesis counts 38,836 cells and 8,837 registers,
134 more than 1.1: 104 for the twiddle products and 34 for the stage 4 register. Placement, with
ideal clocks, left +0.279 ns in ``clk_dsp``: the FIFO read select no longer limits it.

.. list-table:: B2 against B1 (both at 10 ns)
   :header-rows: 1

   * - Figure
     - B2
     - B1
   * - Setup, ss, sign-off (ns)
     - +0.895
     - +0.340
   * - Hold, ff, sign-off (ns)
     - +0.113
     - +0.151
   * - ``clk_dsp`` insertion and skew (ns)
     - 2.784, 0.311
     - 2.642, 0.231
   * - Electrical (sign-off)
     - passed
     - 5 pins at ss
   * - Cells of the placed design, without fill
     - 45,110, 529,703 um2
     - 45,838, 528,010 um2

In the flow's own extraction the worst ``clk_dsp`` path is now the fit's shared multiplier
(``u_fit.u_multiplier.b_operand[3]`` to ``low_product[31]``, +0.700 ns); synthesis named the
estimator's copy of it as its latest path. The paths that the RTL changes aimed at stand at: twiddle
sums +1.09 ns, stage 3 loop +0.96, stage 4 loop +1.07, bin capture +3.3, the fit's ``final_c``
+1.02 and ``d1_work`` +0.85. The FIFO read select kept +4.97 ns after repair.

The first ECO round again left four pins over a slew or load limit, which the second round mended.
Power, IR drop, DRC and LVS were not run on B2.
