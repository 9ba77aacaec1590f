C4: power and static IR drop at the slow corner, on R10
======================================================

The specification's limits now judge power and the static IR drop at ss_100C_1v60. The power and ir
groups of sign-off were run on a copy of R10's layout (commit 0ffa30b), unchanged, with the workload
bench at the signed-off periods::

   signoff run signoff/guapore_qec.toml --only power,ir -D build=build/r10 -j 8 --out build/signoff/r10_power

.. code-block:: text

   PASS  power        6 of 6 items passed, 202 s
         total: 88.1 mW on the run test=workload, mode func, corner ss_100C_1v60
   PASS  ir           2 of 2 items passed, 246 s
         drop/vccd1: 0.077188 % (at most 3), 1.24 mV at u_sum_gain.u_sram (1847.59, 1160.27)
         drop/vssd1: 0.073625 % (at most 3), 1.18 mV at u_sum_gain.u_sram (1847.59, 1160.27)
   figures: power_mw=88.101 internal_power_mw=38.309 switching_power_mw=9.401 leakage_power_mw=0.391
            clock_power_mw=8.842 macro_power_mw=61.098 ir_drop_pct=0.0772 ir_drop_mv=1.235

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical (R10 run)
     - Slow corner
   * - power
     - 94.7 mW
     - 88.1 mW
   * - of which the seven SRAMs
     - 61.1 mW
     - 61.1 mW
   * - of which leakage
     - 
     - 0.39 mW
   * - static drop, worst rail
     - 0.061%
     - 0.077% (1.24 mV of 1.60 V)

The standard cells take 27 mW at the slow corner against 33.6 mW at the typical one, because they
switch at 1.60 V. The SRAMs have a typical view only, so sign-off gives them the same 61.1 mW at both
corners: 21.1 mW from that view's internal power and the 6 mW per 512x32 and 4 mW per 256x32 that the
limits add to each. The worst point of both rails is the gain-sum macro in the north-east corner,
farthest from the met5 pins.

Whether the SRAMs need a slow-corner value was worked out from the kit's data, since no view of them
exists at that corner. Their switching energy goes with the square of the supply, so at 1.60 V it is
0.79 times the typical, and the typical figure is an upper bound for it. Their leakage is not: the
views give 17.7 uW (512x32) and 9.5 uW (256x32) at 25 C, and the kit's standard cells leak a median
1,504 times more at ss_100C_1v60 than at tt_025C_1v80 (396 cells compared). Scaled the same way the
seven macros would leak 175 mW, and with 0.79 times the rest (48 mW) would take about 223 mW. The drop
grows with the current, so on that bound it would be about 0.077% x 250 / 88 = 0.22%, still well inside
the 3% budget. No slow-corner value is therefore needed for the IR budget. The per-macro values sit in
the locked limits file (``[power] macro_mw``), which the sign-off configuration can't override, so a
power figure that counts the slow-corner leakage needs the specification's owner to raise them there.

Not checked: the SRAM leakage scaling itself (no characterized view at the slow corner), glitch
power (the workload runs without cell delays), and the drop in the chip grid up to the block's 28 met5
pin shapes per rail, which the integration owns. The IR figure with the pessimistic SRAM leakage is a
linear estimate, not a sign-off run.
