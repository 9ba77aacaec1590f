P1: first placement of the full design
======================================

``make flow-ci`` at four threads on commit fee7ba8: synthesis, floorplan at 45% standard-cell
utilization, power grid, pins, scan flop swap, timing-driven global placement, location-ordered scan
chains, the equivalence check of the placed netlist against the RTL, the early sign-off run and the
floorplan checker. It took 1 minute 56 seconds.

.. code-block:: text

   floorplan: cells 419076 um2 with scan flops, macros with halos 2050246 um2, core 2184.08 x 1365.44 um
   timing: clk_adc      wns   5.192 ns  tns     0.000 ns  failing 0
   timing: clk_dsp      wns   0.715 ns  tns     0.000 ns  failing 0
   timing: clk_ramp     wns   0.308 ns  tns     0.000 ns  failing 0
   timing: clk_ring     wns   9.654 ns  tns     0.000 ns  failing 0
   timing: asynchronous wns   0.575 ns  tns     0.000 ns  failing 0
   sram pins: worst slew 0.039 ns at u_fb0.u_sram/addr1[8], limit 0.040 ns
   size: 38765 cells (8186 scan flops, 1 clock gates) and 12455 taps, 465697 um2
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   SIGNOFF PARTIAL ... (early: lock, sdc, constrained, exceptions, taps passed)
   check_floorplan: 8 passed, 0 failed

Regional densities after legalization, against the core's 49.5%:

.. list-table::
   :header-rows: 1

   * - Region
     - Density
   * - south strip
     - 43.9%
   * - channels 0 to 4
     - 46.6%, 51.7%, 47.0%, 47.9%, 46.3%
   * - north band
     - 52.0%

Every region lies within 6 points of the average, and the north band stays under the plan's 55%
(review finding B3). Every clock meets its period at placement with ideal clocks, so the RTL needs no
timing change at this stage. The clock trees, routing and a whole sign-off run follow.
