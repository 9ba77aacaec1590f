R14: release 1.1, one make signoff from a clean checkout
========================================================

R14 is the release run of 1.1. Commit 13d143e was cloned into a new folder whose ``build`` was a link
to an empty folder, and one command rebuilt every result and judged it::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ran in 2,719 s (45 minutes): synthesis to GDS, the hand-off views and their checks, the own checks
with their bad inputs, the whole sign-off run, the reset-recovery table and the power per corner. The
final DEF and the synthesized netlist are byte for byte those of R13, since the flow repeats exactly at
eight threads.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 126 s
   PASS  faults       4 of 4 items passed, 279 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=36602 die_area_um2=3.0199e+06
            power_mw=88.531 setup_slack_ns=1.5892 hold_slack_ns=0.13859 timed_endpoints=39312
            exceptions=12 excepted_endpoints=2396
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

The release bars were then run on the same build with the new runs/signoff.csv in place::

   signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 8 --out build/signoff_release

.. code-block:: text

   PASS  faults       4 of 4 items passed, 179 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec: 31 passed; not applicable: frozen, rebuilt, levels

It took 1,168 s and reported nothing open, so no pending row is needed.

Worst paths
-----------

The worst setup and hold path of each clock in ``func``, from sign-off's reports at ss_100C_1v60 and
ff_n40C_1v95 (launch, endpoint, slack; times in ns from the launching edge):

.. code-block:: text

   ss setup clk_dsp   3.6980 ^ u_fit.final_c[5]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
                     12.7350 v u_fit.final_c[45]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                      1.5892 slack (MET)
   ss setup clk_adc   2.9959 ^ u_ingress.g_dc[7].dc_acc_q[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
                     33.7601 v u_ingress.fetch_data_q[24]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                     16.5989 slack (MET)
   ss setup clk_ramp  2.5862 ^ u_ramp.g_channel[1].u_channel.d2_q[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
                     17.9934 v u_ramp.g_channel[1].u_channel.acc1_q[46]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                      2.4818 slack (MET)
   ss setup clk_ring 21.7769 ^ ring_in_data[12] (in)
                     30.0124 v u_ring.u_node.out_data_q[2]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                      9.9049 slack (MET)

   ss hold  clk_dsp   3.2010 v u_fb2.data0_q[10]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      3.2022 v u_fb2.u_sram/din0[10] (sky130_sram_2kbyte_1rw1r_32x512_8)
                      0.4595 slack (MET)
   ss hold  clk_adc   2.0160 v adc_i1[3] (in)
                      2.3919 v u_ingress.g_dc[2].sample_q[3]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                      0.6648 slack (MET)
   ss hold  clk_ramp  2.3081 v u_ramp.g_channel[2].u_channel.code_q[9]$_DFF_PP1_/Q (sky130_fd_sc_hd__sdfstp_1)
                      2.3082 v u_ramp.g_channel[2].u_channel.trim_q[9]$_DFF_PP1_/D (sky130_fd_sc_hd__sdfstp_1)
                      0.6604 slack (MET)
   ss hold  clk_ring  1.6094 ^ ring_in_valid (in)
                      2.2009 ^ u_ring.u_node.out_valid_q$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                      0.6210 slack (MET)

   ff setup clk_dsp   7.7503 v u_fb0.u_sram/dout1[3] (sky130_sram_2kbyte_1rw1r_32x512_8)
                      8.2052 v u_fb0.g_port1.capture1_q[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                      4.7147 slack (MET)
   ff setup clk_adc  20.0075 v adc_i1[0] (in)
                     23.9096 v u_ingress.fifo_words[1204]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_2)
                     25.7256 slack (MET)
   ff setup clk_ramp 10.7337 v ramp_profile_strobe (in)
                     11.1136 v u_ramp.strobe_q$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                      8.7708 slack (MET)
   ff setup clk_ring 20.7017 v ring_in_data[14] (in)
                     23.2464 v u_ring.u_node.out_data_q[2]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                     16.1914 slack (MET)

   ff hold  clk_dsp   1.1560 v u_sum_phase.data0_q[16]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      1.1564 v u_sum_phase.u_sram/din0[16] (sky130_sram_2kbyte_1rw1r_32x512_8)
                      0.1386 slack (MET)
   ff hold  clk_adc   0.9677 ^ u_ingress.fifo_words[967]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.9680 ^ u_ingress.fifo_words[1548]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                      0.1774 slack (MET)
   ff hold  clk_ramp  0.8691 ^ u_ramp.g_channel[2].u_channel.code_q[6]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                      0.8693 ^ u_ramp.g_channel[2].u_channel.trim_q[6]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                      0.1554 slack (MET)
   ff hold  clk_ring  0.8015 ^ g_fetch[0].u_xfer_response.u_request_sync.stage0_q$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                      0.8016 ^ g_fetch[0].u_xfer_response.u_request_sync.stage1_q$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                      0.1588 slack (MET)

The worst ``clk_dsp`` setup path is the fit's scaling of C in place, a 46-bit addition of shifted
copies. The ADC pins reach the FIFO storage with 25.7 ns to spare at ff and more at ss, where the
worst ``clk_adc`` path is a fetch of a DC level. The worst hold paths are SRAM data pins and
neighbouring flops (a scan shift path through the FIFO storage on ``clk_adc``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
   * - bench runs on RTL, synthesized and final netlists
     - 12 of 12 (8 at 20 MSPS, 4 at 25 MSPS), gate-level from three random starts and all ones
   * - coverage, lines and branches
     - 98.0% and 96.9%
   * - mutants caught, all and control
     - 30 of 30 and 20 of 20 (5 more proved equivalent and replaced)
   * - fault patches caught
     - 4 of 4 (``stoprestart`` three, ``resets`` one)
   * - setup and hold slack, worst of both modes and three corners
     - +1.589 ns and +0.139 ns
   * - worst clk_dsp reset recovery at ss and removal at ff
     - +7.603 ns (``region_q[0]``) and +0.211 ns (synchronizer)
   * - skew and insertion at the slow corner, own clock report
     - clk_dsp 0.309 and 2.618 ns, clk_adc 0.066 and 1.996, clk_ramp 0.114 and 1.749, clk_ring 0.053
       and 1.657
   * - power on the workload at ss, tt and ff (own table, ss equal to sign-off's)
     - 88.53, 95.23 and 100.09 mW (55.3, 52.9 and 51.3 mA per rail), 61.0 mW of it the SRAMs (estimate)
   * - static IR drop at ss, worst rail
     - 0.077% (1.23 mV)
   * - utilization at placement and at the end
     - 52.6% and 54.5%
   * - stop/restart in four states, final netlist
     - 20 MSPS: 400 stops, 44,169 cycles; 25 MSPS: 400 stops, 46,587 cycles; 0 of 5,120 samples lost
       outside resets, 0 stale sets in 17 chirps judged, 0 unknown outputs, at both rates
   * - hand-off views
     - 18 and 29 checks pass; SDC read back equal to sign-off in every mode and corner; timing models
       within 30.6 ps of the layout's own timing

Not run: ATPG or a capture-cycle test of scan, flat timing against another level (the block is one
level), the slow-corner SRAM leakage (no view exists), and any layout at 100 MHz beyond the
placement trial T1.
