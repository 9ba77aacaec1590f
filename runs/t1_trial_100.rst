T1: placement trial at 100 MHz
==============================

T1 places release 1.1's RTL (commit 95d1201, the 20-word FIFO) at the 25 MSPS grade, with
``clk_dsp`` at 10 ns and ``clk_adc`` at 40 ns. It is a trial, not a closure: it shows which paths
the next RTL change has to mend. The run is::

   make trial-100 THREADS=4

It synthesizes the RTL against the functional constraints with the period setting at 10 ns, then runs
the normal flow to a legal placement in ``build/guapore_qec_100``: scan flops, stitched chains, the
root clock gate, the 5% derates, the SRAMs' 10% derates and the setup uncertainties. The report is
timed at the slow corner on placement parasitics with ideal clocks. The same report on the 80 MHz
placement of the same RTL (``make trial-report`` on the main build) gives the second column.

.. list-table:: Worst setup slack at ss, placement, ns
   :header-rows: 1

   * - Group or path
     - 100 MHz
     - 80 MHz
   * - ``clk_dsp``, all paths (failing endpoints)
     - -0.121 (2)
     - +1.279
   * - ``clk_adc``, all paths (ADC pins to the FIFO storage)
     - +6.962
     - +13.895
   * - ``clk_ramp``
     - +3.086
     - +2.149
   * - ``clk_ring``
     - +10.615
     - +9.685
   * - recovery and removal (asynchronous)
     - +6.519
     - +8.483
   * - crossings (``set_max_delay``)
     - +4.572
     - +7.478
   * - FFT stage 3 feedback loop
     - +0.407
     - +1.695
   * - FFT stage 4 feedback loop
     - +1.290
     - +2.388
   * - FFT stage 4 to the bin capture
     - +1.471
     - +2.484

The 100 MHz netlist has faster adders than the 80 MHz one, because synthesis maps to the period it is
given, and the figures are at placement with ideal clocks. The clock tree's skew, which the flow holds
to 0.3 ns, and the routed wires come on top, so every path below about 0.5 ns here is at risk at
100 MHz.

``clk_dsp``. The two failing endpoints are the FIFO's read data. The path starts at the read
pointer (``u_framer.read_binary_q[2]``), decodes the slot in five gates, is buffered out to the 20
words of every bit (an inverter with a fanout of 19 among them), and ends in the AND-OR select and
``u_framer.word_q``:

.. code-block:: text

   0.680   0.680 v u_framer.read_binary_q[2]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.931   4.394 ^ load_slew6297/X (sky130_fd_sc_hd__buf_2)
   0.459   5.226 ^ rebuffer5566/Y (sky130_fd_sc_hd__inv_8)
   1.005   7.255 ^ _53252_/X (sky130_fd_sc_hd__and4_4)
   1.124   8.403 v _53263_/Y (sky130_fd_sc_hd__nand4_1)
   0.841   9.249 v _54706_/X (sky130_fd_sc_hd__a22o_1)
           9.128   data required time, slack -0.121

It needs a register outside the path's loop, which it has room for: a one-hot slot register that
moves with the pointer takes the decode off the path. Registering the word itself a cycle ahead, as
first thought, is wrong: between chirps the read slot is also the write slot, which the ingress
rewrites at every ``clk_adc`` edge, so the first word after a gap would be a stale one (the design
review's H1). Release 1.2 has the one-hot register alone.

FFT stage 3. The loop runs from the stage's delay line back into it (``u_stage_3.delay_im[1][0]`` to
``delay_im[0][15]``) through two chained 16-bit additions whose carries ripple, four ``fa_2`` cells,
then a two-input select, then four ``fa_1`` cells, about 20 cells and 8.7 ns in all:

.. code-block:: text

   0.746   0.746 ^ u_fft.g_points_16.u_stage_3.delay_im[1][0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   0.419   1.422 ^ _49576_/COUT (sky130_fd_sc_hd__fa_2)
   0.783   4.313 v _52334_/COUT (sky130_fd_sc_hd__fa_2)
   0.967   7.488 v _52348_/COUT (sky130_fd_sc_hd__fa_1)
           8.705   data arrival time, required 9.113, slack +0.407

A register inside the loop changes the transform, so it needs a faster adder inside the loop, a
carry-select or prefix adder for the 16-bit sums. At 0.4 ns it is the FFT path that fails first
once the tree and the wires are in.

FFT stage 4. The one-register loop (``u_stage_4.delay_re[0][0]`` to ``delay_re[0][14]``) is a 17-bit
addition or subtraction whose operands the rotation swaps. It meets with 1.29 ns because synthesis
built a faster adder for it here, about 21 cells. It needs the same faster adder, written in the RTL,
so that its margin does not rest on what synthesis picks. The path from the same adder to the tone
and image capture (+1.47 ns) runs through the result select with no register after the stage: a
register outside the loop, between the stage and the bin capture, cuts it without changing the loop.

ADC path. The pins reach only the 13-bit subtraction (ten ``fa_2`` cells), the saturation and the
storage of the 20 words: 6.96 ns of 19 ns remain at 40 ns. It needs nothing. Before the change to the
DC removal (G3) the estimate's update hung off the pins too: the same trial on release 1.0's RTL
(commit 10e55e7 with the trial target added) left 2.37 ns from the pins to the estimate.

The other clocks keep their margins: ``clk_ramp`` (50 MHz, unchanged) has 3.1 ns on the trim
accumulators and ``clk_ring`` 10.6 ns.

Not run: the clock trees, routing and hold at 100 MHz, and sign-off at that rate, which the
specification's limits do not ask for in this release.

Near-critical endpoints
-----------------------

The trial script was given a list of every ``clk_dsp`` endpoint within 0.5 ns of the period
(commit f204e8b) and run again on the same placed database (``make trial-report
BUILD_DIR=build/guapore_qec_100 CLK_DSP_PERIOD=10.0``). It lists ten:

.. code-block:: text

   -0.121  u_framer.word_q[87]   <-  u_framer.read_binary_q[2]
   -0.108  u_framer.word_q[86]   <-  u_framer.read_binary_q[2]
    0.024  u_framer.word_q[93]   <-  u_framer.read_binary_q[2]
    0.177  u_framer.word_q[89]   <-  u_framer.read_binary_q[2]
    0.282  u_framer.word_q[29]   <-  u_framer.read_binary_q[2]
    0.312  u_framer.word_q[74]   <-  u_framer.read_binary_q[2]
    0.407  u_fft.g_points_16.u_stage_3.delay_im[0][15]  <-  u_stage_3.delay_im[1][0]
    0.439  u_fit.d1_work[53]     <-  u_fit.final_b[6]
    0.493  u_fit.d1_work[41]     <-  u_fit.final_b[6]
    0.499  u_framer.word_q[11]   <-  u_framer.read_gray_q[0]

So besides the FIFO read select and the stage 3 loop, the fit's update of ``d1_work`` from ``final_b``
needs its own step. The twiddle multiplier was not on the list; the routed run B1 found it.

