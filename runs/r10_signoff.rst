R10: signed-off layout of the frozen RTL
========================================

``make final`` on commit 0ffa30b (RTL frozen at 837cdd7, outline fixed at 2,184.08 x 1,365.44 um),
then ``signoff run signoff/guapore_qec.toml -j 8 --record`` (15 minutes) and ``make own-checks``.

The first layout of 837cdd7 had left one pin over its slew limit on the scan tree (an antenna buffer at
1.59 ns), which the repair on the routed design had not seen because case analysis holds the scan
ports constant; sign-off holds constant nets to the limits too. With the case analysis lifted for that
repair it found 8 slew and 3 load misses on those nets and rerouted 20 nets:

.. code-block:: text

   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   eco: 20 nets rerouted
   final: 0 pins over a slew, capacitance or fanout limit
   final: 0 pins over a limit with the scan ports free

The sign-off run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 264 s
   PASS  slack        45 of 45 items passed, 265 s
   PASS  gatesim      22 of 22 items passed, 425 s
   PASS  lvs          11 of 11 items passed, 496 s
   PASS  rtl          7 of 7 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 685 s
   PASS  drc          3 of 3 items passed, 852 s
   SIGNOFF PASS guapore_qec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=34165 setup_slack_ns=1.1296 hold_slack_ns=0.14576 power_mw=94.714
            clock_skew_ns=0.212 clock_latency_ns=2.774 ir_drop_pct=0.061 lines 97.4% branches 95.5%
            mutants 86.7% (control 85%)

The project's own checks on the same layout, each also seen to fail on its bad input:

.. code-block:: text

   clock_report: clk_dsp skew 0.181 ns (0.600), insertion 2.793 ns (3.500)
   clock_report: clk_ramp 0.075 / 1.732, clk_adc 0.058 / 1.655, clk_ring 0.066 / 1.314: PASS
   utilization: 50.9% of the core left after macros and halos
   regions: south strip 49.9%, channels 45.2% to 51.5%, north band 53.2%, core 51.3%
   check_floorplan: 8 passed, 0 failed
   scan: 11 passed, 0 failed            (ten chains and the reset check)
   xsim: 3 passed, 0 failed             (RTL and placed netlist, four states)
   check_views: 17 checks, 0 failed     (LEF, Liberty at three corners, pin order)

Notes that the command printed and that matter for reading it: paths through the SRAMs, their power
and the IR drop rest on typical-only views and are estimates; equivalence and the RTL comparison held
``scan_en`` at 0 and left the scan outputs out, and 164 points inside the multipliers rest on 20,000
random cycles; the crossing check takes ``rst_n`` in scan_shift on its reason alone and does not see
inside the table macro; the IR drop feeds each rail over its 28 met5 pin shapes, and the chip grid's
drop up to them is the integrator's. Not run: capture cycles or ATPG for scan, the IR drop at the
slow corner, and any flat timing against another level (the block is one level).
