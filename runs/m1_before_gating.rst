M1: power before clock gating
=============================

M1 measures the power of release 1.3's function laid out afresh, before any clock gate of release 1.4
is added, so that the list of gated banks comes from measured activity. The sources are commit
02ce76b (release 1.3's RTL and bench in ``rtl/`` and ``tb/``), laid out by the flow of that commit at
10 ns with ``make final THREADS=8``. Power is taken as R17 took it: sign-off's power check alone, on
the 25 MSPS workload alone at ss and 100 MHz, then the 20 MSPS workload at 80 MHz on the same
layout::

   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -D "power_workload=+test=workload +rate=25" -j 4 --only power --out build/signoff/power_m0_w25
   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -D dsp_period=12.5 -D "power_workload=+test=workload" -j 4 --only power --out build/signoff/power_m0_w20
   make unit-power POWER_SIGNOFF=build/signoff/power_m0_w25

Both runs gave SIGNOFF PARTIAL with the power check passed. The layout's own final timing at ss had
+0.361 ns of ``clk_dsp`` setup slack, below the release's +0.5 ns target, which the capture
registers at the macros are meant to recover.

Breakdown
---------

Figures in mW at ss_100C_1v60 from each run's report; "SRAM views" is the views' own power, beside
the fixed 40 mW allowance that the limits give the seven macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - SRAM allowance
     - SRAM views
     - Clock
     - Sequential
     - Combinational
     - Leakage (in the above)
   * - R17, 25 MSPS workload, 100 MHz
     - 98.88
     - 40.00
     - 25.01
     - 10.93
     - 17.68
     - 5.26
     - 0.42
   * - M1, 25 MSPS workload, 100 MHz
     - 97.39
     - 40.00
     - 25.01
     - 9.83
     - 17.67
     - 4.89
     - 0.42
   * - M1, 20 MSPS workload, 80 MHz
     - 88.97
     - 40.00
     - 21.03
     - 8.47
     - 15.30
     - 4.17
     - 0.42

The per-unit table and the table of every register bank are in ``m1_unit_power.txt``. The units
that matter are the seven macros (the four frame buffers 10.8 to 11.0 mW each with their 6 mW
allowance, the two sum macros 8.6 mW, the table 6.9 mW), the ``clk_dsp`` clock network (6.70 mW),
the FFT (5.49 mW), ingress (2.56 mW), estimator (2.45 mW), fit (2.36 mW), ramp (2.22 mW) and framer
(2.05 mW).

Macro port clocks
-----------------

The SRAM views charge 13.81 pJ (512x32) or 9.59 pJ (256x32) on every clock edge, selected or not. The
frame buffers' 4.50 mW of views' power each, against about 17 accesses in 100 cycles on port 0 and
14 on port 1, is almost all idle edges, and so are the sum macros' 2.26 mW. Gating the ten port
clocks of these six macros leaves the accessed edges only.

Register banks
--------------

A bank is the set of flops of one RTL register. Its load fraction is the time that its hold
multiplexer's select spends at the loading level in the activity of the run. 102 banks of eight or
more flops load on less than a quarter of the time; they hold 4,881 flops and 7.71 mW, plus
2.48 mW in the last clock buffers that drive them. The largest:

.. code-block:: text

   bank                                   clock     flops  load   power mW  leaf mW
   u_ingress.fifo_words (20 slots)        clk_adc    1940  0.050   1.5644   0.4751
   u_xfer_dsp_config.dst_value            clk_dsp     127  0.000   0.3909   0.1331
   u_xfer_ramp_config.dst_value           clk_ramp     97  0.000   0.1852   0.0603
   u_fit.d1_work                          clk_dsp      58  0.001*  0.1449   0.0580
   g_fetch[0].u_xfer_response.held_q      clk_dsp      37  0.005   0.1407   0.0540
   u_fit.v0_work                          clk_dsp      56  0.001*  0.1398   0.0497
   u_xfer_dsp_config.held_q               clk_ring    127  0.002   0.1226   0.0413
   u_fit.final_b                          clk_dsp      46  0.001*  0.1146   0.0415
   g_fetch[0].u_target.response_value     clk_dsp      37  0.004   0.1142   0.0451
   u_fit.sum_a                            clk_dsp      45  0.004   0.1128   0.0370
   u_ramp.g_channel[*].shadow_*_q (12)    clk_ramp     32  0.001   0.0611   0.019 each
   u_ring.u_registers.ramp_length_q       clk_ring     96  0.000*  0.0890   0.0303

A * marks a bank where some flops' loading condition is merged into other logic, so only the plain
multiplexers are counted. The gated list is these banks and the rest of that class: the FIFO words
by slot, the crossings' held and destination words, the fetch targets' responses, the ring's
configuration words, the ramp's shadow sets, the fit's sums and final words, the wrappers' read hold
registers and the estimator's operand banks. The FFT's delay lines and twiddle registers load on
every edge and are not gated. Banks under eight flops, whose gate would cost a third or more of
what it saves, are left as they are.

What was not measured
---------------------

The activity comes from a run without cell delays, so glitch power is left out, and the SRAM views
are typical-only, so their figures are estimates. The load fraction takes the select's static
probability for the share of cycles that load, which holds where the select changes only at clock
edges. 1,327 flops have a loading condition merged into other logic and get no load fraction.
