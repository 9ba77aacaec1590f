B1: release 1.1 laid out at 100 MHz
===================================

B1 takes release 1.1's RTL unchanged through the whole flow with ``clk_dsp`` at 10 ns and ``clk_adc``
at 40 ns, to see what the clock trees, routing and the routed wires do at the 25 MSPS grade before
any RTL change. The sources are commit 1be9e16, which fixes the flow's period setting at 10.0 ns.
The run is::

   make final THREADS=8
   signoff run signoff/guapore_qec.toml --only timing -j 4 --out build/signoff/b1_timing

The flow took 6.5 minutes. The placement repair mended the FIFO read select that the trial T1 had
failing (-0.121 ns at placement), and the clock tree step left +0.352 ns.

.. list-table:: B1 against the 80 MHz release run R14
   :header-rows: 1

   * - Figure
     - B1, 10 ns
     - R14, 12.5 ns
   * - Setup, ss, sign-off (ns)
     - +0.340
     - +1.589
   * - Setup, ss, flow's own extraction (ns)
     - -0.003 (one endpoint)
     - 
   * - Hold, ff, sign-off (ns)
     - +0.151
     - +0.139
   * - ``clk_dsp`` insertion and skew (ns)
     - 2.642, 0.231
     - 2.616, 0.213
   * - Electrical (sign-off)
     - fails: 5 pins at ss
     - passed

The worst path in the flow's own timing is the twiddle multiplier, from a factor register through a
partial product, the sum of two products and the final carry chain into ``low_im``, 9.08 ns of data
path with the capture clock 0.27 ns early::

   2.663   u_fft.g_points_16.u_twiddle.factor_cos[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
   6.481   _52130_/SUM (sky130_fd_sc_hd__fa_2)
  11.744   u_fft.g_points_16.u_twiddle.low_im[12]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
  11.741   data required time, slack -0.003

Every endpoint of the multiplier's product-and-sum stage stood within 0.13 ns (``low_re`` +0.129,
``high_re`` +0.099, ``low_im`` +0.082), while its output stage, which adds the two halves, kept
1.08 ns. The trial had not listed these endpoints, because at placement they stood more than 0.5 ns
inside the period; the tree's skew and the routed wires took the rest. The fix registers the eight
partial products and forms both sums in the output stage (commit f10cba5), which keeps the latency.

Sign-off fails only on slew and load. The ECO's second round put a ``buf_2`` on a scan connection
from ``u_ingress.g_dc[4].dc_acc_q[16]`` (at x = 1,071 um) to the scan input of
``u_ingress.sample_count_q[3]`` (x = 606 um), and the router took that net through the crowded south
strip on a detour: 459 fF on a cell limited to 199 fF, and 3.86 ns of slew at the next buffer. The
estimator warned that every signal layer along one axis was closed there. Not fixed in B1, since
the next placement draws the chains again; it is watched in the next runs.

The other endpoints at 10 ns, from the same database at ss: FFT stage 3 loop +0.87 ns, stage 4 loop
+0.77, the bin capture +0.66, the fit's C scaling (``final_c``) +0.67 and its ``d1_work`` update
+0.56. Power, IR drop, DRC and LVS were not run on B1.
