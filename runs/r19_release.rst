R19: release 1.3.1, release 1.3 rebuilt from its own checkout in one make signoff
=================================================================================

Release 1.3.1 changes no design, layout, check or threshold. ``rtl/``, ``tb/``, ``constraints/``,
``flow/``, the patches and the ECO stage in ``eco/`` and the lock are as release 1.3 has them. What
changed is the base-equality step, which now compares the rebuilt base with a reference that the
repository holds (commits 4308754 and 7064772), the make file's order (base equality before the ECO
stage) and a line with the time at each phase of ``make signoff``.

Commit e68df66 was cloned into a new folder, whose ``build`` was a link to a new,
empty folder, and only the commands of the README's Building section were run, with no variable but
``THREADS`` and ``SIGNOFF_FLAGS``::

   python3 -m pip install pytest numpy klayout
   python3 -c 'import pytest, numpy, klayout.db'
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

then, on that build, the release bars of both configurations (README, Releases). No other build was
made in that folder and no file outside the checkout was named.

Stops
-----

None. ``make signoff`` ran from start to end without a stop and exited with status 0; no fix was needed
and the run was not started again.

Base equality against the committed reference
---------------------------------------------

The base-equality step no longer reads another build's GDS. ``eco/base_reference.txt`` holds release
1.2's DEF checksum and, for each of the GDS's 51 layers, the number of merged polygons and texts and a
SHA-256 of each. ``eco/gds_digest.py`` makes a layer's digest: every shape of the layer is flattened
to the top cell, the shapes are merged into their union, each polygon of the union is written from
its integer points in database units (hull from its lowest point, clockwise; holes from their lowest
points, counterclockwise, sorted; a rectangle as its two corners), the list is sorted and hashed; the
layer's texts are flattened, written as string and position, sorted and hashed apart. The digest is
exact: no coordinate is rounded and no tolerance is applied, and the union depends only on the drawn
geometry, so two streams that split, order or nest the same shapes differently give the same digest.
Nothing of the stream's headers goes in, so the dates that the writer stores in the library and cell
headers do not count. ``eco/base_reference.py`` wrote the reference from the final DEF and GDS of the
9f285db build that R18 compared with (a worktree of 9f285db, an empty build folder, ``make final
THREADS=8``, GDS written 2026-12-22 13:37:22 UTC), and its header says so.

Three checks of the digest were run before R19's record was written, with the scripts of the release
commit:

1. Equal digests for GDS files of the same layout written at different times. The three GDS files of
   release 1.2's layout at hand were digested with ``python3 eco/gds_digest.py <gds>``: the 9f285db
   build (written 13:37:22), R18's base (14:52:03) and R19's base (20:26:19). The files' MD5 sums
   differ (9d6ec812..., 5e93c19f..., 63c453f8...), since the library header holds the time of
   writing; the three digest listings, 51 layers each, are byte for byte equal (listing MD5
   ef28b9fadedc2df573f1c125db9ac7d6).
2. Agreement with the XOR on equal layouts. R19's base was compared with the 9f285db build by the
   layer-by-layer XOR (``python3 eco/base_check.py ... --reference-gds <9f285db build's GDS>``):
   0 differences on each of the 51 layers. The digests of the two agree: all 51 equal.
3. Agreement with the XOR on a changed layout. Release 1.3's GDS (R18's ECO build) against release
   1.2: the XOR of ``make eco-masks`` finds 67/44, 68/20, 68/44, 69/20, 69/44 and 70/20 changed and 45
   layers equal; the digests differ on exactly those six layers and are equal on the other 45.

``make base-check-bad`` (run in R19, and before it on R18's build) moves one cell in a copy of the DEF
and adds one met2 rectangle to a copy of the GDS; the step fails on it with status 1 and names both::

   base_check: FAIL: the DEF checksum differs from the reference
   base_check: FAIL: layer 69/20 differs: 141542 polygons against the reference's 141541, digest b7a5da159f92 against 8c6f0e2a4132
   base-check-bad: the changed base fails as expected

Phases
------

From the lines with the time that ``make signoff`` now prints at each phase, and from the files'
times where a phase has no line of its own (UTC, 2026-12-22):

.. list-table::
   :header-rows: 1

   * - Phase
     - From
     - To
     - Time
   * - release 1.2's build: synthesis to the final DEF and GDS
     - 20:18:34 (start)
     - 20:26:20 (``final.gds``)
     - 7 min 46 s
   * - release 1.2's own checks: model, unit benches, clock report, utilization, floorplan and spare
       checks, scan shift, four-state runs, hand-off views, exceptions, each with its bad input
     - 20:26:20
     - 20:55:26
     - 29 min 6 s
   * - release 1.2's whole sign-off run, reset-recovery table, power per corner
     - 20:55:27
     - 21:28:00
     - 32 min 33 s
   * - release 1.2 at 80 MHz: timing group, power check, power per corner
     - 21:28:00
     - 21:34:42
     - 6 min 42 s
   * - base equality (DEF checksum, 51 layer digests)
     - 21:34:43
     - 21:37:12
     - 2 min 29 s
   * - ECO stage (taps, patch, routing, final DEF and GDS) and synthesis of the 1.3 RTL
     - 21:37:12
     - 21:40:36
     - 3 min 24 s
   * - release 1.3's whole sign-off run
     - 21:40:36
     - 22:29:19
     - 48 min 43 s
   * - release 1.3 at 80 MHz: timing group and power check
     - 22:29:19
     - 22:37:59
     - 8 min 40 s
   * - release 1.3's own checks, ``base-check-bad``, the frozen goals' bad inputs, the patch picture
     - 22:37:59
     - 23:11:39
     - 33 min 40 s
   * - the whole ``make signoff``
     - 20:18:34
     - 23:11:39
     - 2 h 53 min 5 s

The ECO stage's final database (``final.odb``, read from its ``final.def`` with the spare check) is
made by the first own check that reads it, at 22:38, as in R18; the sign-off run reads the DEF and GDS.
At times other jobs shared the machine: the digest and XOR runs of this record, at three or four
processes each.

Release 1.2, rebuilt
--------------------

The final DEF's checksum is 29717d35314f1b5ecefe0cbdee4652f9, as in R17 and R18. The base-equality
step printed::

   base_check: build/guapore_qec/final.def md5 29717d35314f1b5ecefe0cbdee4652f9, reference 29717d35314f1b5ecefe0cbdee4652f9
   base_check: the base equals release 1.2 (DEF checksum and the digest of each of the 51 GDS layers)

The whole sign-off run of ``signoff/guapore_qec.toml``, then the 20 MSPS grade on the same layout:

.. code-block:: text

   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38986 die_area_um2=3.0199e+06
            core_area_um2=2.9822e+06 cell_area_um2=5.1853e+05 wire_length_um=2.6888e+06
            power_mw=77.521 period_ns=10 setup_slack_ns=0.53576 hold_slack_ns=0.13091
   SIGNOFF PASS guapore_qec: 30 passed; not applicable: frozen, rebuilt, levels, record

   (make signoff-80)
   figures: power_mw=90.265 period_ns=12.5 setup_slack_ns=1.7858 hold_slack_ns=0.13091
   SIGNOFF PARTIAL guapore_qec (not signed off): 9 passed; not run: lock, design, bench, ...

Release 1.3
-----------

The ECO stage wrote a ``final.def`` with checksum d57e960ad9d9d1350612cff9bb24a10b, R18's. The
digests of its GDS (``python3 eco/gds_digest.py``) equal those of R18's ECO GDS on all 51 layers,
though the files were written at different times. The whole sign-off run of
``signoff/guapore_qec_eco.toml``, then the 20 MSPS grade:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 2037 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 875 s
   figures: bench_chirp_cycles=1024 bench_trim_latency=3 synth_cells=38994 die_area_um2=3.0199e+06
            core_area_um2=2.9822e+06 cell_area_um2=5.1853e+05 wire_length_um=2.6952e+06
            power_mw=77.527 period_ns=10 setup_slack_ns=0.53563 hold_slack_ns=0.13176
   SIGNOFF PASS guapore_qec_eco: 31 passed; not applicable: rebuilt, levels, record

   (make signoff-eco-80)
   figures: power_mw=90.272 period_ns=12.5 setup_slack_ns=1.7856 hold_slack_ns=0.13176
   SIGNOFF PARTIAL guapore_qec_eco (not signed off): 9 passed; not run: lock, design, bench, ...

The own checks on release 1.3's layout, from the run's log:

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
   clk_dsp      4038     11     2.426     2.754   0.328  0.600     2.754  3.100  pass
   exceptions: PASS, 16 exception lines
   reset_recovery: PASS
   power_corners: ss_100C_1v60 77.53 mW here, 77.53 mW in sign-off (0.00%, at most 1.0%)
   scan: 11 passed, 0 failed
   xsim: 2 passed, 0 failed          (stoprestart at both rates on the 1.3 RTL)
   xsim: 2 passed, 0 failed          (the same on the ECO's final netlist)
   check_views: 18 checks, 0 failed
   check_handoff: 29 checks, 0 failed
   eco-views-equal: LEF and pin order equal release 1.2's
   base-check-bad: the changed base fails as expected
   eco-frozen-bad: failed goals: cells_added, cells_moved, cells_removed, cells_resized

Against R18
-----------

Every figure was compared with R18's build, which is still on the machine:

- DEF checksums: the base 29717d35314f1b5ecefe0cbdee4652f9 and the ECO's
  d57e960ad9d9d1350612cff9bb24a10b, both equal to R18's.
- Sign-off reports: ``scripts/compare_reports.py`` compared the ``report.json`` of each of the four
  runs (both configurations, at 100 and at 80 MHz) with R18's, every check's status, figures and
  notes and every item's status and text, the build folders' paths taken out. 574, 600, 301 and 301
  entries; none differs but ``rtl_simulation_s``, the simulator's run time in seconds (13.9 and 15.0 s
  in R18, 20.8 and 19.1 s in R19, the runs sharing the machine differently). Check counts are the
  same: 30 and 31 checks passed, 9 and 9 at 80 MHz. On two different reports the script exits 1 and
  lists 222 differences, and on a missing report it exits 2.
- ``runs/signoff.csv``: the two ``--record`` runs wrote it again byte for byte (``git status`` in the
  clone showed no change), so both configurations' recorded figures are R18's.
- Own checks: each text and table report of both build folders (the base's 73, the ECO's 68; clock
  report, utilization, recovery, power per corner at both grades, exceptions, scan shift, four-state
  runs, views' checks, spares, layers, opens, masks, timing through the patch) was compared with R18's
  with ``cmp``. Equal but for: ``synth_results.txt`` in both folders (synthesis' CPU time and peak
  memory), ``masks.txt`` (the XOR's seconds per layer; its counts are equal) and the base-equality
  reports ``base_check.txt`` (in both the check and its bad input), whose form changed in this release
  from the XOR's to the digests'; their verdicts are the same. Of the hand-off views, the
  netlists, Liberty, LEF, SDC and pin order are equal byte for byte; the SPEF files differ only in
  their ``*DATE`` line and the GDS files in the stored time.
- The patch picture ``doc/guapore_qec_eco_patch.png``, which ``make signoff`` writes again, came out
  byte for byte as committed.

Nothing differs beyond these, so there is nothing to explain but the run times and the new form of
the base-equality report.

Release bars
------------

On the same build, from the R19 clone (still at e68df66, its working tree unchanged by the run), with
the figures that the run had written to ``runs/signoff.csv``, the two side by side at six threads
each::

   signoff run signoff/guapore_qec.toml --release -D build=build/guapore_qec -j 6 --out build/signoff_release
   signoff run signoff/guapore_qec_eco.toml --release -D build=build/guapore_qec_eco -D base=build/guapore_qec -j 6 --out build/signoff_release_eco

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  faults       4 of 4 items passed, 382 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec: 31 passed; not applicable: frozen, rebuilt, levels

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  frozen       11 of 11 items passed, 402 s
   PASS  faults       5 of 5 items passed, 905 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guapore_qec_eco: 32 passed; not applicable: rebuilt, levels

Neither reported anything open, so no pending row is needed. The first took 38 min 41 s
(23:16:12 to 23:54:53), the second 1 h 0 min 36 s (23:16:12 to 00:16:48).
