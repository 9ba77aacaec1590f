R9: signed-off layout
=====================

``make final`` on commit 1a1b11e (RTL of 3e7547a, the eco stage after routing), then
``signoff run signoff/guapore_qec.toml -j 8 --record`` (15 minutes) and ``make own-checks``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 260 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  clocks       25 of 25 items passed, 385 s
   PASS  gatesim      22 of 22 items passed, 451 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  lvs          11 of 11 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 705 s
   SIGNOFF PASS guapore_qec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=34039 power_mw=95.39
            setup_slack_ns=1.3994 hold_slack_ns=0.13481 timed_endpoints=40739 exceptions=11

The eco stage found the one slew miss of R8 again, resized one cell, added two buffers and rerouted
four nets; the router and the electrical report were clean after it. ``runs/signoff.csv`` holds the
recorded figures of this run. Notes that the command printed and that matter for reading it:

- Paths that touch the SRAMs, and the macros' power and IR drop, rest on typical-only views, so those
  figures are estimates (the 10% derate on the macros' delays is in the constraints).
- Equivalence and the RTL comparison ran with ``scan_en`` at 0 and leave the scan outputs out; the
  RTL comparison rests on 20,000 random cycles for 164 of 25,061 points inside the multipliers.
- Crossings lists one scheme as given on its reason alone (``other``, ``rst_n`` in scan_shift), and
  does not see inside the table macro, which takes two unrelated clocks.
- The static IR drop (0.06%) feeds each rail over its 28 met5 pin shapes; the drop of the chip's
  grid up to those pins is the integrator's (doc/integration.rst).

The project's own checks on the same layout, each also run on its bad input and seen to fail there:

.. code-block:: text

   clock_report: clk_dsp skew 0.225 ns (0.600), insertion 3.339 ns (3.500)
   clock_report: clk_ramp 0.081 / 1.721, clk_adc 0.065 / 1.407, clk_ring 0.039 / 1.343: PASS
   utilization: 50.9% of the core left after macros and halos
   check_floorplan: 8 passed, 0 failed
   scan: 11 passed, 0 failed            (placed and final netlists, ten chains and the reset check)
   xsim: 3 passed, 0 failed             (RTL and placed netlist, four states)

What was not run: no ATPG or capture-cycle test of the scan chains, no flat timing against another
level (the block is one level), no measured silicon data of the SRAMs beyond their typical views.
