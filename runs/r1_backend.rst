R1 to R7: first routed layouts and whole sign-off runs
======================================================

The back end was brought up on snapshots of the RTL taken while it was still changing (the snapshot
of the first integration, then commit 118da18 with the edits of the following hour). Each run went
from synthesis to GDS in three to five minutes on eight threads; R2, R4 and R7 were followed by a
whole sign-off run.

.. code-block:: text

   R2: SIGNOFF FAIL, 17 passed
   R4: SIGNOFF FAIL, 21 passed; failed: mutants, gatesim, rtl, crossings, power, ir, slack, electrical
       fail slew/func/ss_100C_1v60: 227 pins over; worst rebuffer319/A 4.335 ns (at most 1.5)
       fail setup/scan_shift/ss_100C_1v60: -4.9209 ns, adc_i0[0] to u_ingress.g_dc[0].dc_acc_q[19]
   R7: SIGNOFF FAIL, 26 passed; failed: rtl, crossings, slack, record
       fail recovery/func/ss_100C_1v60: -1.1856 ns, u_clock_reset.u_dsp_reset.u_por_sync.stage1_q
            to g_fetch[0].u_xfer_response.u_request_sync.stage1_q/RESET_B; 11 endpoints

What each failure was, and what followed:

- SRAM address and mask pins (R2): 102 of 152 pins over the macros' 40 ps slew limit, worst 42.6 ps.
  The limit is in the SRAM view's 10-90% terms, about 30 ps in the cells' terms. The buffer ahead of
  each clkinv_16 pin driver became a pair of clkinv_16, and every driven pin passed with about 5%
  margin. Two address pins of the unused port 1 of one estimator macro face the core's north edge,
  where no row can hold a tie cell; they are listed under ``[[timing.macro_pin]]`` with that reason.
- A single tie cell served all 48 constant loads and was buffered across the die (R2); every constant
  load now gets its own tie cell, and the global-route overflow of the adjusted capacity fell from
  1,216 to 192 tracks, none over the real capacity.
- Scan-enable and scan-mode trees (R4): 227 pins over the 1.5 ns slew limit, because case analysis
  makes both nets constant and the repairs skipped them. The tree is now built with case analysis
  lifted and a 30% slew margin, then protected; 0 pins over from R7 on.
- npc.2 (R2): one DRC marker between o21ai_0 and and2_0. Every abutting pair of the kit's cells was
  checked; and2_0 and conb_1 now get one site of padding in every legalization. DRC passed from R4 on.
- Shift-mode setup (R4, R7): the scan flops check their data pins in shift too, so the ADC bus, timed
  with the func budget of 20 ns in a 40 ns shift period, left the DC-removal adders 4 to 5 ns short.
  In scan_shift the bus now counts from the registers with the tester's 10 ns.
- Recovery (R7): the held-value crossings cleared their destination end with the source's power-on
  reset, a reset path between unrelated clocks; each end now takes its own domain's power-on reset
  (commit 3e7547a), and the crossing check lists every crossing by scheme.
- rtl, gatesim, power and ir (R2, R4) failed only because those layouts were older than the RTL and
  the bench.
