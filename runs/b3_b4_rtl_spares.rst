B3 and B4: the 1.2 RTL, then the spare cells and the reset registers
======================================================================

B3 lays out the whole 1.2 RTL (commit e750e04: B2's FFT and twiddle changes, the FIFO's one-hot read
slot and the fit's scaling steps). B4 adds the spare cells and the regional reset registers placed at
the centroid of their flops (commit df87e56). Both ran ``make final THREADS=8`` in their own build
folders, then the timing group of sign-off (``--only timing``). Every timing check passed in both.

.. list-table:: Sign-off timing at 10 ns
   :header-rows: 1

   * - Figure
     - B4
     - B3
     - B2
   * - Setup, ss (ns)
     - +0.536
     - +0.371
     - +0.895
   * - Hold, ff (ns)
     - +0.131
     - +0.107
     - +0.113
   * - ``clk_dsp`` insertion, skew (ns)
     - 2.814, 0.142
     - 2.781, 0.178
     - 2.784, 0.311
   * - Port skew (ns)
     - 0.071
     - 0.067
     - 0.171
   * - Placement, ``clk_dsp`` with ideal clocks (ns)
     - +0.024
     - -0.149 (5 endpoints)
     - +0.279
   * - Placed cells, without fill (um2)
     - 534,119
     - 525,819
     - 529,703

B3's worst setup paths are the twiddle multiplier's products (``u_stage_2.out_im[1]`` to
``u_twiddle.im_cos_high[20]``, +0.371 ns) and the fit's accumulation from the shared multiplier into
``v0_work`` (+0.389). In B4 the worst is an SRAM read into its capture register
(``u_fb0.u_sram`` to ``u_fb0.g_port1.capture1_q[11]``, +0.536), then the estimator's phase total
(+0.561), ``v0_work`` (+0.572) and the fit's final sum (+0.625). The paths differ from run to run by a
few tenths of a nanosecond with the placement, and none of them is a loop.

The reset registers (B4's placement summary) stand within 60 um of the centroid of their reset pins:

.. list-table:: Regional reset registers in B4, placement
   :header-rows: 1

   * - Region
     - Reset pins
     - Farthest pin (um)
     - Recovery, removal at placement (ns)
   * - 0, frame-buffer channels
     - 229
     - 600
     - +5.097, +1.051
   * - 1, FFT
     - 12
     - 215
     - +8.265, +0.615
   * - 2, estimator and fit
     - 502
     - 1,223
     - +5.741, +1.020
   * - 3, table
     - 2
     - 6
     - +8.927, +0.244

Region 2's flops spread over the estimator and fit, about half the die, so its centroid does not
shorten its longest wire. The repair builds that net as a chain of about 25 buffers, with the
register's bypass multiplexer split into an inverting multiplexer and an inverter between them: in
sign-off it has the worst recovery slack, +1.880 ns at ss to ``u_fit.pair_token[13]``, where B3, with
the registers beside the synchronizer, had +2.463 ns to ``u_framer.read_slot_q[6]`` from the
synchronizer itself. Both pass; a buffer tree planned for the reset nets would give the margin back
and is not done.

The spare cells (66 groups of six cells and a tie cell, 3,799 um2 of cells) stayed in place, unsized
and tied, through every stage. The floorplan check holds placement to the netlist utilization within
5 points; B4 placed at 53.9%, outside 1.1's 48%, so the figure was restated from B4's netlist to 49.1%
(plan, RTL freeze). Power, IR drop, DRC and LVS were not run on B3 or B4.
