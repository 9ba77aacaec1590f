R15: release 1.2 at 100 MHz, the first whole sign-off run
==========================================================

R15 is the first ``make signoff`` of release 1.2, run on the working tree at commit b9084f0 with the
build folder of the B-runs, at eight threads::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The flow rebuilt the layout from the floorplan (the restated utilization is a flow setting), and the
layout came out equal to B4's. The own checks, the views and their checks all passed, but the sign-off
command refused to start: its output folder also held the timing runs of B1 to B4, written there by
hand (``SIGNOFF ERROR: ... holds files that signoff did not write; give another --out``). Those runs
were moved out, and the last two steps of the target ran on the same build::

   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -j 8 --out build/signoff --record
   make reset-recovery power-corners RECOVERY_SIGNOFF=build/signoff POWER_SIGNOFF=build/signoff THREADS=8

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 740 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38986 die_area_um2=3.0199e+06
            power_mw=77.521 period_ns=10 setup_slack_ns=0.53576 hold_slack_ns=0.13091
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

The sign-off run took 17 minutes. The 20 MSPS grade was then timed on the same layout by ``make
signoff-80`` (12.5 and 50 ns, with the 20 MSPS workload's power): every check of the timing group and
the power check passed, SIGNOFF PARTIAL by design, setup +1.786 ns and hold +0.131 ns.

Mutants
-------

29 of 30 mutants were caught (the bar is 26) and 20 of 20 in control logic. The survivor inverts one
group propagate term of the prefix adder in FFT stage 1's imaginary sum (``group_propagate[47]``, the
term that carries bits 1 to 8 into bit 9). The top-level bench keeps its loopback tone on bin 1, and
the tone and image bins of bin 1 (1 and 15) are odd, so no run ever reads stage 1's sum path, which
feeds only the even bins. The locked bench cannot change, and no plusarg moves the tone. The FFT unit
bench sweeps the tone over bins 1 to 7, and its script now builds the FFT with that term inverted and
requires the bench to fail on it (commit e9e73de), which it does at its first even bin (cycle 57).

Worst paths at 100 MHz
----------------------

The worst setup and hold path of each clock in ``func``, from sign-off's reports (launch, endpoint,
slack; times in ns from the launching edge):

.. code-block:: text

      ss setup clk_dsp    8.1924 v u_fb0.u_sram/dout1[11] (sky130_sram_2kbyte_1rw1r_32x512_8)
                          11.2990 v u_fb0.g_port1.capture1_q[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                           0.5358 slack (MET)
      ss setup clk_adc   20.0180 v adc_i1[1] (in)
                          31.7683 v u_ingress.fifo_words[721]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                           8.5391 slack (MET)
      ss setup clk_ramp   3.1461 ^ u_ramp.g_channel[3].u_channel.acc1_q[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
                          18.6941 v u_ramp.g_channel[3].u_channel.acc0_q[47]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                           2.3690 slack (MET)
      ss setup clk_ring  21.3960 v ring_in_data[25] (in)
                          29.6273 v u_ring.u_node.out_data_q[2]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                           9.8427 slack (MET)
      ss setup recovery   3.6056 ^ u_clock_reset.region_q[2]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                          10.7755 ^ u_fit.pair_token[13]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                           1.8798 slack (MET)

      ss hold  clk_dsp    3.2793 v u_sum_phase.data0_q[27]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                           3.2799 v u_sum_phase.u_sram/din0[27] (sky130_sram_2kbyte_1rw1r_32x512_8)
                           0.5005 slack (MET)
      ss hold  clk_adc    2.3960 v u_ingress.fifo_words[713]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
                           2.3963 v u_ingress.fifo_words[709]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                           0.6684 slack (MET)
      ss hold  clk_ramp   2.1668 ^ ramp_chirp_start (in)
                           2.9170 ^ u_ramp.chirp_start_q$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                           0.7158 slack (MET)
      ss hold  clk_ring   1.2776 ^ ring_in_data[11] (in)
                           1.8519 ^ u_ring.u_registers.adc_delay_q[23]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                           0.6431 slack (MET)
      ss hold  removal    3.2182 ^ u_clock_reset.region_q[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                           4.0429 ^ u_fft.slot_valid[0]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                           0.3859 slack (MET)

      ff setup clk_dsp    6.5283 v u_fb0.u_sram/dout1[11] (sky130_sram_2kbyte_1rw1r_32x512_8)
                           7.5040 v u_fb0.g_port1.capture1_q[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                           3.0175 slack (MET)
      ff setup clk_adc   20.0070 v adc_i2[0] (in)
                          23.4131 v u_ingress.fifo_words[651]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                          16.1514 slack (MET)
      ff setup clk_ramp  11.0716 ^ ramp_profile[2] (in)
                          11.4286 ^ u_ramp.profile_q[2]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                           8.6862 slack (MET)
      ff setup clk_ring  20.5649 v ring_in_data[11] (in)
                          23.0042 ^ u_ring.u_node.out_data_q[0]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                          16.4121 slack (MET)
      ff setup recovery   1.3915 ^ u_clock_reset.region_q[2]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                           3.7946 ^ u_fit.pair_token[13]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                           6.9674 slack (MET)

      ff hold  clk_dsp    1.2350 ^ u_fft.g_points_16.u_stage_1.delay_re[4][1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                           1.2352 ^ u_fft.g_points_16.u_stage_1.delay_re[5][1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                           0.1512 slack (MET)
      ff hold  clk_adc    0.9104 ^ u_ingress.fifo_words[713]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
                           0.9107 ^ u_ingress.fifo_words[709]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                           0.1514 slack (MET)
      ff hold  clk_ramp   1.0679 ^ u_table.capture1_q[6]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                           1.0682 ^ u_table.capture1_q[5]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                           0.1743 slack (MET)
      ff hold  clk_ring   0.5126 ^ ring_in_data[9] (in)
                           0.7123 ^ u_ring.u_fetch_window.request_q[9]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                           0.1658 slack (MET)
      ff hold  removal    1.2414 ^ u_clock_reset.region_q[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                           1.5359 ^ u_fft.slot_valid[2]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                           0.1309 slack (MET)


The worst ``clk_dsp`` setup path reads a frame buffer's port 1 on the falling edge: 0.44 ns of read
after the SRAM's clock pin, then 3.1 ns of buffered wire to the capture register. The paths that the
RTL changes aimed at no longer lead. The worst recovery path is region 2's reset, whose net the repair
built as a chain of about 25 buffers (runs B3 and B4). The worst hold is a removal check into the FFT.

clk_dsp tree against its plan
-----------------------------

Stages of the capture clock of the worst setup path at ss, late derate, from the same report, against
the stage budgets of the plan (clk_dsp tree):

.. list-table::
   :header-rows: 1

   * - Stage
     - R15 (ns)
     - Plan (ns)
   * - port to gate
     - 0.158
     - 0.15
   * - gate (``sdlclkp_4``)
     - 0.458
     - 0.50
   * - trunk (two ``clkinv_16``)
     - 0.681
     - 0.75
   * - leaf levels (six, ``clkinv_16`` and ``clkinv_8``)
     - 1.404
     - 1.70
   * - insertion at this register
     - 2.700
     - 3.10

The port's wire takes 8 ps over its share and the other stages stay inside theirs. The clock report
(arrivals midway between early and late) gives ``clk_dsp`` 2.427 to 2.753 ns over 4,038 sinks and 11
SRAM clock pins, a skew of 0.327 ns against the 0.6 ns budget and an insertion of 2.753 ns against the
planned 3.1 ns. Sign-off reports 2.814 ns of latency and 0.142 ns of skew on its own measure.

Power and IR drop
-----------------

.. list-table:: Workload power per corner (own table; the ss figure equals sign-off's), mW
   :header-rows: 1

   * - Grade and workload
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - 100 MHz, ``+test=workload+delays +rate=25``
     - 77.52
     - 83.03
     - 87.15
   * - 80 MHz, ``+test=workload``
     - 90.27
     - 97.31
     - 102.47

Each figure includes the 40 mW that the specification's limits give the seven SRAMs, and the SRAMs'
own internal power comes from their typical view at every corner, so all are estimates. Each is the
average over its run: 1.19 ms at 25 MSPS, workload and delay tests together, and 0.34 ms for the
20 MSPS workload alone, so the two are not rates of the same work. The cause of the lower 25 MSPS
figure was not analysed. The static IR drop at the
100 MHz activity is 0.071% (1.14 mV) on the worst rail, against 3%.

Reset recovery and removal
--------------------------

From sign-off's reports, by source of the ``clk_dsp`` reset (``make reset-recovery``):

.. code-block:: text

   source                                   x um     y um endpoints  recovery   removal
   u_clock_reset.region_q[0]$_DFF_PP0_    1456.4    769.8       229     2.840     0.506
   u_clock_reset.region_q[1]$_DFF_PP0_    1854.7    813.3        12     7.500     0.131
   u_clock_reset.region_q[2]$_DFF_PP0_    1305.0   1022.7       502     1.880     0.315
   u_clock_reset.region_q[3]$_DFF_PP0_     767.7    873.1         2     7.843     0.261
   synchronizer                                -        -       131     6.365     0.178

Against R14 at 12.5 ns (worst +7.603 ns recovery, from ``region_q[0]``), recovery is 2.5 ns shorter
from the shorter period, and region 2's buffer chain takes another 3 ns. Every slack is positive.

Regional reset registers before and after
-----------------------------------------

B3 is the same RTL with the four registers where placement put them, beside the synchronizer in the
middle of the die; R15 (and B4, the same layout) stands each at the centroid of the reset pins that it
drives. The longest wire is the distance from the register to its farthest reset pin at placement
(``report_reset_registers`` of the placement script, run on both placed databases); recovery at ss and
removal at ff are sign-off's, on the routed layouts (``make reset-recovery`` on B3's timing run and on
R15).

.. list-table::
   :header-rows: 1

   * - Source
     - Reset pins
     - Longest wire, B3 / R15 (um)
     - Recovery, B3 / R15 (ns)
     - Removal, B3 / R15 (ns)
   * - ``region_q[0]``, frame-buffer channels
     - 229
     - 750 / 600
     - +5.843 / +2.840
     - +0.167 / +0.506
   * - ``region_q[1]``, FFT
     - 12
     - 492 / 215
     - +6.332 / +7.500
     - +0.107 / +0.131
   * - ``region_q[2]``, estimator and fit
     - 502
     - 1,401 / 1,223
     - +3.185 / +1.880
     - +0.244 / +0.315
   * - ``region_q[3]``, table
     - 2
     - 838 / 6
     - +6.001 / +7.843
     - +0.749 / +0.261
   * - synchronizer
     - 131
     - 
     - +2.463 / +6.365
     - +0.199 / +0.178

The move shortened every region's longest wire, and regions 1 and 3 and the synchronizer's own loads
gained recovery margin. Regions 0 and 2 lost it: their flops spread over much of the die, and the
repair buffers each net from the register's new place as a long chain rather than a tree. The worst
recovery slack fell from +2.463 to +1.880 ns, and the worst removal rose from +0.107 to +0.131 ns.

Figures against R14
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15, 100 MHz
     - R14, 80 MHz
   * - setup and hold, worst of both modes and three corners
     - +0.536 and +0.131 ns
     - +1.589 and +0.139 ns
   * - the same layout at 80 MHz (``make signoff-80``)
     - +1.786 and +0.131 ns
     - 
   * - cells synthesized, registers
     - 38,986, 8,862
     - 36,602, 8,703
   * - coverage, lines and branches
     - 98.1% and 96.8%
     - 98.0% and 96.9%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - utilization at placement and at the end
     - 53.9% and 56.4%
     - 52.6% and 54.5%
   * - ``clk_dsp`` skew and insertion, own clock report
     - 0.327 and 2.753 ns
     - 0.309 and 2.618 ns
   * - power on the workload at ss
     - 77.5 mW (25 MSPS workload)
     - 88.5 mW (20 MSPS workload)
   * - static IR drop at ss
     - 0.071%
     - 0.077%
   * - stop/restart in four states, final netlist
     - 44,169 and 46,587 cycles, 0 lost, 0 stale, 0 unknown
     - the same
   * - hand-off views
     - 18 and 29 checks pass; SDC read back equal to sign-off at 10 ns
     - 18 and 29 checks pass

Not run in R15: the release bars (the release run does them from a clean checkout), ATPG or a
capture-cycle test of scan, and the SRAMs' slow-corner leakage (no view exists).
