R18: release 1.3, a metal-only revision of release 1.2, and release 1.2 rebuilt beside it
=========================================================================================

Commit e66c23e holds release 1.2.1's design unchanged (``rtl/``, ``tb/``, ``constraints/``,
``flow/``) and, in ``eco/``, release 1.3: the forward RTL and bench patch, the gate-level patch on the
spare cells and the ECO stage that puts it on release 1.2's final database (run record E1). It was
cloned into a new folder beside the lock, whose ``build`` was a link to an empty folder, and one
command rebuilt and judged both releases::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record BASE_REFERENCE_GDS=<GDS of a 9f285db build>

``BASE_REFERENCE_GDS`` named the GDS of a build of commit 9f285db (release 1.2.1) made the same day
from a worktree of that commit with an empty build folder and ``make final THREADS=8``; that build's
``final.def`` has the checksum that ``eco/base_reference.txt`` holds, 29717d35314f1b5ecefe0cbdee4652f9.

Release 1.2, rebuilt
--------------------

The base layout came out equal to release 1.2. The base-equality step (``make base-check``, part of
``make signoff``) printed::

   base_check: build/guapore_qec/final.def md5 29717d35314f1b5ecefe0cbdee4652f9, reference 29717d35314f1b5ecefe0cbdee4652f9
   base_check: the base equals release 1.2 (DEF checksum and every GDS layer)

with 0 differences on each of the 51 layers of the XOR of the two GDS files. The GDS files' own
checksums differ, since the writer stores the time. ``make base-check-bad`` then moved one cell and
added one met2 shape to a copy, and the step failed on it with "DEF checksum differs" and "layer 69/20
differs", as it must.

The whole sign-off run of release 1.2's configuration on that build, then the 20 MSPS grade's timing
and power on the same layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 551 s
   PASS  drc          3 of 3 items passed, 1119 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  faults       4 of 4 items passed, 232 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38986 die_area_um2=3.0199e+06
            power_mw=77.521 period_ns=10 setup_slack_ns=0.53576 hold_slack_ns=0.13091
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

   (make signoff-80)
   figures: power_mw=90.265 period_ns=12.5 setup_slack_ns=1.7858 hold_slack_ns=0.13091

Every figure equals R17's.

Release 1.3
-----------

``make signoff`` then ran ``make signoff-eco``. The ECO stage (``make eco-layout``) ran on the
rebuilt base and wrote a ``final.def`` with checksum d57e960ad9d9d1350612cff9bb24a10b, the same as
attempt A8's in run record E1, so every table of that record holds for this run too: the 17 gates,
their spares, their taps and proofs, 0 routing violations in both routing sessions, 0 antenna
violations, 0 pins over a limit in ``make eco-timing``.

The whole sign-off run of ``signoff/guapore_qec_eco.toml`` on the ECO's layout, with the base's
``final.def`` as the frozen start, then the 20 MSPS grade's timing and power on the same layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  frozen       11 of 11 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 366 s
   PASS  slack        42 of 42 items passed, 368 s
   PASS  lvs          11 of 11 items passed, 1054 s
   PASS  bench        18 of 18 items passed, 1220 s
   PASS  coverage     3 of 3 items passed, 1240 s
   PASS  gatesim      24 of 24 items passed, 1316 s
   PASS  rtl          7 of 7 items passed, 1523 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 1724 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 784 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38994 die_area_um2=3.0199e+06
            power_mw=77.527 period_ns=10 setup_slack_ns=0.53563 hold_slack_ns=0.13176
   SIGNOFF PASS guapore_qec_eco: 31 passed; not applicable: rebuilt, levels, record

   (make signoff-eco-80)
   figures: power_mw=90.272 period_ns=12.5 setup_slack_ns=1.7856 hold_slack_ns=0.13176
   SIGNOFF PARTIAL guapore_qec_eco (not signed off): 9 passed; not run: lock, design, bench, ...

The 80 MHz run's nine checks (parasitics, electrical, corners, slack, power, constrained, clocks,
exceptions, sdc) all passed; it runs only the timing group and the power check, by design, as for
release 1.2. Mutants on the 1.3 RTL: 30 of 30 caught (5 others proved equivalent) and 20 of 20 in the
control logic; coverage 98.05% of lines and 96.84% of branches. The planted fault of the bits taken
from the crossing's busy state (``eco_pending_from_busy``) was caught by the ring and review run, with
the four faults of release 1.2.

Frozen figures
^^^^^^^^^^^^^^

``[frozen]`` passed all 11 items with 0 changes each: ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and the layers via3, met4, via4 and met5. The goals
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are each 0, and
``nets_rerouted`` is 59. Sign-off's report gives the count only; the ECO's layer comparison
(``make eco-layers``) names the same 59 nets, all of them nets that the ECO stage listed:

- tapped nets: ``_00689_``, ``_00812_``, ``net2481`` (dsp crossing), ``_31243_``, ``_31247_`` (adc),
  ``_06380_``, ``_06460_`` (ramp), ``_01000_`` (status read), ``_00975_`` (read select), ``_01320_``
  (``ID`` address), ``net4860``, ``net3267`` (the forced NAND inputs), ``_01205_``, ``_01224_``,
  ``_01436_`` (D of ``out_data_q[0]``, ``[1]``, ``[18]``);
- new patch nets: ``eco_status_read_buffered``, ``eco_out_data_term17_buffered``,
  ``eco_dsp_parts_half_n``, ``eco_dsp_part3_n``, ``eco_dsp_settled``, ``eco_dsp_pending``,
  ``eco_dsp_read_pending_n``, ``eco_adc_settled``, ``eco_ramp_settled``, ``eco_ramp_pending``,
  ``eco_out_data_term16_held_n``, ``eco_out_data_term16_gated``, ``eco_out_data_term17_gated``,
  ``eco_out_data_next18``, ``eco_id_read_n``, ``eco_out_data_next0``, ``eco_out_data_next1``;
- tie nets that lost the used spares' inputs: ``spare_35_low``, ``spare_36_low``, ``spare_37_high``,
  ``spare_37_low``, ``spare_42_low``, ``spare_43_low``, ``spare_44_high``, ``spare_44_low``;
- nets whose met1 passed over a used spare's pin and were routed again on met3 and below:
  ``_01979_``, ``net204``, ``net250``, ``net287``, ``net1217``, ``net2900``, ``net2901``,
  ``net3025``, ``net5572``, ``net6675``, ``u_ring.u_registers.fetch_timeout_q[1]``, ``[4]``,
  ``u_ring.u_registers.ramp_length_q[13]``, ``[65]``, ``[66]``, ``[68]``, ``[69]``,
  ``u_xfer_dsp_config.held_q[19]`` and ``[22]``.

Before and after
^^^^^^^^^^^^^^^^

Release 1.2 as rebuilt in this run (equal to R17 in every figure) against release 1.3, from the two
configurations' sign-off runs in this run. Worst slack per capture clock (ns) is read from sign-off's
reports of the func mode by ``scripts/clock_slack.py``: setup and recovery at ss, hold and removal at
ff. Recovery and removal appear only for the clocks whose reset paths are among the report's worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (1.2), 100 MHz
     - 1.3, 100 MHz
     - R17 (1.2), 80 MHz
     - 1.3, 80 MHz
   * - worst setup / hold
     - +0.536 / +0.131
     - +0.536 / +0.132
     - +1.786 / +0.131
     - +1.786 / +0.132
   * - ``clk_dsp`` setup / hold / recovery / removal
     - +0.536 / +0.151 / +1.880 / +0.131
     - +0.536 / +0.151 / +1.875 / +0.132
     - +1.786 / +0.151 / +4.380 / +0.131
     - +1.786 / +0.151 / +4.375 / +0.132
   * - ``clk_adc`` setup / hold / removal
     - +8.539 / +0.151 / +0.152
     - +8.539 / +0.151 / +0.152
     - +18.539 / +0.151 / +0.152
     - +18.539 / +0.151 / +0.152
   * - ``clk_ramp`` setup / hold
     - +2.369 / +0.174
     - +2.369 / +0.175
     - +2.369 / +0.174
     - +2.369 / +0.175
   * - ``clk_ring`` setup / hold
     - +9.843 / +0.166
     - +8.488 / +0.166
     - +9.843 / +0.166
     - +8.488 / +0.166
   * - power at ss, sign-off's run (mW)
     - 77.521
     - 77.527
     - 90.265
     - 90.272
   * - of it clock / leakage (mW)
     - 7.999 / 0.422
     - 8.003 / 0.422
     - 9.439 / 0.421
     - 9.443 / 0.421
   * - static IR drop
     - 0.071%, 1.136 mV
     - 0.071%, 1.136 mV
     - (not run at 80 MHz)
     - (not run at 80 MHz)

``clk_ring``'s worst setup path now runs through the patch, from ``ring_in_data[25]`` through the
``ID`` read's NAND2 and MUX2 to ``out_data_q[1]`` (+8.488 ns); the STATUS bits' worst is +9.780 ns
(``ring_in_data[11]`` to ``out_data_q[16]``). The 1.35 ns lost leaves 8.49 ns of slack in a 40 ns
period. The ``clk_dsp`` reset
paths lost 5 ps and the fast corner's hold gained 1 ps, through the new wires' coupling, since no cell
of those paths changed.

Own checks on release 1.3's layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` stopped at the first own check on the ECO's layout: the clock report found no SRAM
views in ``build/guapore_qec_eco/views/`` (``ORD-0001``), because ``make eco-own-checks`` ran the
release 1.2 targets in the ECO's build folder without making the views' run-time copies there. Every
step before it had passed, the sign-off runs above included. Three faults of the make file were then
mended, one at a time, as the resumed own checks found them, and the own checks were run on in the
same build, on the same layout (the ECO's ``final.def`` checksum stayed d57e960ad9d9d1350612cff9bb24a10b):

- 2a7f912: make the SRAM views' run-time copies in the ECO's build folder; add ``make eco-masks``;
- d1389b0: make the ECO's final netlist before the scan shift and four-state runs that read it;
- 9c84e5b: compare the pin order without its first line, which names the DEF that it was written
  from (the two files differed only there); the abstract LEF is compared byte for byte.

None changes a layout step, the patch, a sign-off input or a check's threshold. The own checks'
results on release 1.3's layout:

.. code-block:: text

   timing: 0 pins over a slew, capacitance or fanout limit
   spares: final   445 spares as in the base, 17 of the 17 patch spares connected
   spares: the check stopped on the bad copy, as it must: spares: bad: 3 faults against the base's spare cells
   layers: only patch nets changed, nothing on via3 and above
   eco-layers-bad: the comparison stopped on the bad DEF, as it must
   opens: all 61 patch nets join their pins
   eco-opens-bad: the check stopped on the bad DEF, as it must
   eco-taps-bad: the proof stopped on the false claim, as it must
   eco-masks: only mcon, met1, via, met2, via2 and met3 differ from release 1.2 (45 layers equal)
   clock       sinks macros  earliest    latest    skew  limit insertion  limit  verdict
   clk_adc      2459      0     1.738     1.855   0.117  0.800     1.855  4.000  pass
   clk_dsp      4038     11     2.426     2.754   0.328  0.600     2.754  3.100  pass
   clk_ramp     1501      1     2.167     2.242   0.075  0.800     2.242  4.000  pass
   clk_ring      876      0     1.283     1.326   0.043  0.800     1.326  4.000  pass
   utilization: 58022 cells of 534119 um2 ... 56.4% of the core left after macros and halos
   exceptions: PASS, 16 exception lines
   reset_recovery: PASS (worst recovery +1.875 ns, region 2; worst removal +0.132 ns)
   power_corners: ss 77.53 mW, tt 83.04 mW, ff 87.16 mW
   scan: 11 passed, 0 failed (build/guapore_qec_eco/final.v)
   xsim: stoprestart and stoprestart,rate=25 on the 1.3 RTL: 2 passed, 0 failed
   xsim: stoprestart and stoprestart,rate=25 on build/guapore_qec_eco/final.v: 2 passed, 0 failed
   check_views: 18 checks, 0 failed
   check_handoff: 29 checks, 0 failed

The 1.3 hand-off views (GDS, netlists with and without supplies, SPEF and Liberty at ss, tt and ff,
SDC per mode and corner) were written from the ECO's layout; their checks read the SDC back equal to
sign-off at every mode and corner, and the models' arcs within 40 ps of the layout's timing. The clock
report differs from release 1.2's only in ``clk_dsp``'s latest arrival and skew, 1 ps later, through
the new wires' coupling.

Release bars
^^^^^^^^^^^^

On the same build, from the R18 checkout beside the lock (by then at commit 2a7f912 for the first, and
d1389b0 for the second, which moved to 9c84e5b while it ran; the make-file fixes touch no sign-off
input), with the figures that the run
had written to ``runs/signoff.csv``::

   signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 6 --out build/signoff_release
   signoff run signoff/guapore_qec_eco.toml --release -D build=build/guapore_qec_eco -D base=build/guapore_qec -j 6 --out build/signoff_release_eco

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       4 of 4 items passed, 342 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       11 of 11 items passed, 262 s
   PASS  faults       5 of 5 items passed, 927 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec_eco: 32 passed; not applicable: rebuilt, levels

Neither reported anything open, so no pending row is needed. ``runs/signoff.csv`` keeps release 1.2's
15 figures unchanged and gains release 1.3's 15 (rows ``guapore_qec_eco``).

Times: the base's whole sign-off run took 1,119 s to its last check, release 1.3's 1,724 s; the
release bars 1,369 s and about 2,600 s, beside the own checks and a CI run on the same machine.
