R17: release 1.2.1, the spare cells' check at every layout stage, and the power of each 25 MSPS test
====================================================================================================

Commit 9f285db ends clock trees, routing, each ECO round and fill with the spare cells' check that
placement ran alone before (``flow/spare_check.tcl``), and adds its bad input,
``make check-spares-bad``. Commit 6f4316f stops make with a plain message when ``PDK_ROOT`` or
``FLOW_HOME`` does not name the kit's or the flow's folder. Neither changes the RTL, the constraints or
a placement, sizing or routing step, so the layout had to come out as R16's.

Whole rebuild
-------------

Commit 9f285db was cloned into a new folder whose ``build`` was a link to an empty folder, and one
command rebuilt every result and judged it::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ran in 5,614 s. That is longer than R16's 2,251 s because CI (four threads) and the two power runs
below (four threads each) shared the machine's cores with it for most of its time. The check's line
from each stage log:

.. code-block:: text

   place.log:    spares: placed    396 cells (66 nand2_2, 66 nor2_2, 66 mux2_2, 66 inv_2, 66 buf_2, 66 dfrtp_1) of 3799 um2 and 66 tie cells
   cts.log:      spares: cts       396 cells (...) of 3799 um2 and 66 tie cells
   route.log:    spares: route     396 cells (...) of 3799 um2 and 66 tie cells
   eco_first.log spares: eco_first 396 cells (...) of 3799 um2 and 66 tie cells
   eco.log:      spares: eco       396 cells (...) of 3799 um2 and 66 tie cells
   final.log:    spares: final     396 cells (...) of 3799 um2 and 66 tie cells

The bad input (``build/guapore_qec/spares_bad.log``; the same in CI):

.. code-block:: text

   spares-bad: ok   clean placed database: the check passed: spares: bad     396 cells (...)
   spares-bad: ok   spare_0_nand2_2 resized to nand2_4: the check stopped: spares: 1 faults, ...
   spares-bad: ok   spare_0_buf_2 placed but not fixed: the check stopped: spares: 1 faults, ...
   spares-bad: ok   spare_0_inv_2 input A on _00001_: the check stopped: spares: 1 faults, ...
   spares-bad: ok   clean placed database again: the check passed: ...
   spares-bad: the check passed on the clean database and stopped on each of the three faults

The whole sign-off run at 100 MHz, then ``make signoff-80`` on the same layout:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1719 s
   PASS  faults       4 of 4 items passed, 381 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38986 die_area_um2=3.0199e+06
            power_mw=77.521 period_ns=10 setup_slack_ns=0.53576 hold_slack_ns=0.13091
   SIGNOFF PASS guapore_qec: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   (make signoff-80)
   figures: power_mw=90.265 period_ns=12.5 setup_slack_ns=1.7858 hold_slack_ns=0.13091
   SIGNOFF PARTIAL guapore_qec (not signed off): 9 passed; not run: lock, design, bench, ...

The lock check was not applicable in this run only because the clean checkout stood in a folder with
no lock beside it; the release bars below ran from a checkout that has one, and the lock check passed
there. The 15 figures that the run wrote to ``runs/signoff.csv`` equal the committed ones, R16's,
byte for byte (``git status`` showed the file unchanged), and the own tables (clock report, power per
corner, reset recovery) print R16's numbers: 77.52 / 83.03 / 87.15 mW at 100 MHz, 90.27 / 97.31 /
102.47 mW at 80 MHz, ``clk_dsp`` skew 0.327 ns and insertion 2.753 ns. The layout's own files were
not compared with R16's, whose build no longer exists; the figures above are what was compared.

The release bars, on the same build from a checkout of 9f285db beside the lock::

   signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 8 --out build/signoff_release

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       4 of 4 items passed, 360 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec: 31 passed; not applicable: frozen, rebuilt, levels

It took 2,194 s, beside the power runs below, and reported nothing open, so no pending row is needed.

Power of each test in the 25 MSPS workload
------------------------------------------

Sign-off's power check averages the activity of one bench run over its whole length. At the 25 MSPS
grade that run is ``+test=workload+delays +rate=25``: two tests, one after the other. Its 77.52 mW at
ss was below the 20 MSPS workload's 90.27 mW at 80 MHz (``+test=workload`` alone), which a faster
clock on the same work would not give. The power check was run twice more on R17's final layout, each
with one of the two tests, through the configuration's ``power_workload`` variable and an output
folder of its own::

   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -D "power_workload=+test=workload +rate=25" -j 4 --only power --out build/power_w25
   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -D "power_workload=+test=delays +rate=25" -j 4 --only power --out build/power_d25

Each gave SIGNOFF PARTIAL with its one check passed. Figures from each run's report (ss_100C_1v60,
mW; "macro" includes the 40 mW that the limits give the SRAMs):

.. list-table::
   :header-rows: 1

   * - Run
     - Length (us)
     - Total
     - Internal
     - Switching
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Energy (uJ)
   * - ``+test=workload +rate=25``
     - 291.7
     - 98.88
     - 44.74
     - 13.73
     - 10.93
     - 17.68
     - 5.26
     - 65.01
     - 28.85
   * - ``+test=delays +rate=25``
     - 899.3
     - 70.59
     - 22.75
     - 7.42
     - 7.05
     - 10.75
     - 1.91
     - 50.88
     - 63.48
   * - ``+test=workload+delays +rate=25`` (sign-off, R16 and R17)
     - 1,191.0
     - 77.52
     -
     -
     -
     -
     -
     -
     - 

The two tests' energies add to 92.33 uJ over 1,191.0 us, 77.52 mW: the sign-off figure is the
time-weighted mean of the two. The delay test runs three times as long as the workload and holds
much less work per microsecond (its combinational power is 1.91 against 5.26 mW, its clock power
7.05 against 10.93 mW), so it pulls the average down. The 25 MSPS workload alone at 100 MHz takes
98.88 mW, above the 20 MSPS workload's 90.27 mW at 80 MHz, as a faster clock on the same work should.
Without the 40 mW SRAM allowance and the leakage, the two are 58.46 and 49.85 mW, a ratio of 1.17
against the clock ratio of 1.25; the cause of that difference was not analysed further.

The own power table on the workload-alone run, at every corner (``make power-corners
POWER_SIGNOFF=build/power_w25 POWER_DIR=build/guapore_qec/power_w25``):

.. code-block:: text

   power_corners: corner          internal switching  leakage macro add    total  per rail
   power_corners: ss_100C_1v60       44.74     13.73    0.422     40.00    98.88   61.8 mA
   power_corners: tt_025C_1v80       50.10     16.91    0.116     40.00   107.12   59.5 mA
   power_corners: ff_n40C_1v95       53.90     19.09    0.116     40.00   113.11   58.0 mA
   power_corners: ss_100C_1v60 98.88 mW here, 98.88 mW in sign-off (0.00%, at most 1.0%)

What this means for users: sign-off's 25 MSPS figure is the average of a run that is three quarters
delay test. The 25 MSPS workload alone, 98.88 / 107.12 / 113.11 mW at ss / tt / ff (estimates), is the
figure to budget at that grade. Sign-off keeps its configured run; its power check and the IR drop
(0.071%) still rest on the combined run.

Sign-off's power and IR checks together on the workload alone (``--only power,ir`` with the same
variable, ``--out build/ir_w25``) gave SIGNOFF PARTIAL with both passed:

.. code-block:: text

   drop/vccd1  pass  0.085875 % (at most 3), 1.37 mV at _38178_ (7.82, 1117.92)
   drop/vssd1  pass  0.077062 % (at most 3), 1.23 mV at u_sum_gain.u_sram (1847.59, 1160.27)
   figures: power_mw=98.884
