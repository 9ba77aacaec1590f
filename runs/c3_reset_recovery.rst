C3: clk_dsp reset recovery, first record on R10
===============================================

The ``clk_dsp`` reset leaves its synchronizer (``u_clock_reset.u_dsp_reset``) on the ungated clock and
reaches the flops of each floorplan region through that region's own register (``region_q[0]`` to
``region_q[3]``), so each release has a whole ``clk_dsp`` cycle, 12.5 ns less the 0.4 ns of setup
uncertainty, to spread through its region. This record takes the figures from sign-off's timing group
run on a copy of R10's layout (commit 0ffa30b, RTL 837cdd7) with the constraints of that run::

   signoff run signoff/guapore_qec.toml --only timing -D build=build/r10 -j 8 --out build/signoff/r10_timing
   make reset-recovery RECOVERY_SIGNOFF=build/signoff/r10_timing

``scripts/reset_recovery.py`` reads sign-off's slack tables (``timing/func/CORNER/sta.tsv``) and the
layout that sign-off judged (``layout/final.def``). It takes recovery at ss_100C_1v60 and removal at
ff_n40C_1v95 in the functional mode, counts as a register's endpoints the reset pins whose worst
recovery path starts at it, and exits 2 when a report or a section of one is missing
(``check-recovery-bad``). Run it again on the sign-off run of the final layout.

.. list-table::
   :header-rows: 1

   * - Source
     - Region
     - Place (um)
     - Endpoints
     - Recovery, ss (ns)
     - Removal, ff (ns)
   * - ``region_q[0]``
     - framer and frame buffers
     - 1,099.4, 677.3
     - 229
     - +6.111
     - +0.451
   * - ``region_q[1]``
     - FFT
     - 1,098.5, 696.3
     - 12
     - +8.614
     - +0.557
   * - ``region_q[2]``
     - estimator, fit, sums, fetch targets and the ``clk_dsp`` ends of the crossings
     - 1,087.9, 677.3
     - 498
     - +5.914
     - +0.382
   * - ``region_q[3]``
     - table port 0
     - 1,101.2, 690.9
     - 2
     - +10.034
     - +0.306
   * - synchronizer
     - the four registers above and the always-on group
     - 
     - 112
     - +7.485
     - +0.254

.. code-block:: text

   source                                   x um     y um endpoints  recovery   removal  units
   u_clock_reset.region_q[0]$_DFF_PP0_    1099.4    677.3       229     6.111     0.451  u_framer 221, u_fb2 2, u_fb3 2, u_fb0 2
   u_clock_reset.region_q[1]$_DFF_PP0_    1098.5    696.3        12     8.614     0.557  u_fft 12
   u_clock_reset.region_q[2]$_DFF_PP0_    1087.9    677.3       498     5.914     0.382  u_fit 151, u_xfer_dsp_config 127, u_estimator 97, g_fetch[0] 91
   u_clock_reset.region_q[3]$_DFF_PP0_    1101.2    690.9         2    10.034     0.306  u_table 2
   synchronizer                                -        -       112     7.485     0.254  g_fetch[0] 45, u_framer 28, u_xfer_commit 21, u_dsp_wake 8
   reset_recovery: PASS
   PASS  slack        45 of 45 items passed, 87 s

The worst release, from ``region_q[2]``, reaches ``u_estimator.product_step[2]`` at 9.14 ns through the
scan bypass multiplexer, a hold buffer and 14 repair buffers, and leaves 5.9 ns of the cycle. Most
flops of the FFT and of the SRAM wrappers have no reset, so ``region_q[1]`` and ``region_q[3]`` drive few
pins.

The placer put the four regional registers together in the middle of the band between the macro rows,
within 20 um of each other and beside the synchronizer, not in their regions as the RTL intends. The
recovery paths still meet with 5.9 ns to spare, so no placement bound was added; a netlist that
resets much more logic would need the registers moved into their regions.

The same report on the layout of the planned clock tree (C1, placed as R10) gives +6.074 ns of recovery
at ``region_q[2]`` and +0.208 ns of removal at the synchronizer, with the registers where they were.

Not checked here: recovery and removal in scan_shift, where the reset bypass takes ``rst_n`` straight
to every flop and the tester holds it (constraints of the scan shift mode); the paths from ``rst_n``
into the synchronizers, which sign-off bounds with a maximum delay; and the other three domains, whose
resets leave their synchronizers without regional registers.
