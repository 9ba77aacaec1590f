C5: planned reset trees
=======================

On release 1.2's layout the repair buffered every reset net as a chain. Region 2's net (estimator and
fit, 502 reset pins over about 1.2 mm of the die) ran through about 25 buffers in a row and left
+1.880 ns of recovery at ss, the block's worst, and region 0 left +2.840 ns (R19's rebuild of
release 1.2)::

   source                                   x um     y um endpoints  recovery   removal  units
   u_clock_reset.region_q[0]$_DFF_PP0_    1456.4    769.8       229     2.840     0.506  u_framer 221, u_fb1 2, u_fb0 2, u_fb3 2
   u_clock_reset.region_q[2]$_DFF_PP0_    1305.0   1022.7       502     1.880     0.315  u_fit 151, u_xfer_dsp_config 128, u_estimator 100, g_fetch[0] 91

Two changes address it. Region 2 is split by unit into three regions with a register of its own each
(plan, Resets): the fit with the ``clk_dsp`` fetch target and the configuration crossing (2), the
estimator with its sums (4), and the event and commit crossings (5). On this build's placement the
largest region spans 0.92 mm in place of 1.33 mm. Region 0 spans 1.03 mm, but 221 of its 229 pins are
the framer's, which has one reset input, so no split by unit shortens it; its tree takes the spread.
Then every reset source gets a tree planned from the placement (plan, Floorplan), built by
``flow/reset_trees.tcl`` after the second placement and kept from repair above its last level.

The sources were commit 8878d08 on the RTL with the SRAM port clock gates, with placement's root-gate
loop limited to ``u_clock_reset.u_dsp_gate.u_icg``. The run was::

   make final THREADS=4
   make reset-trees reset-trees-final THREADS=4
   signoff run signoff/guapore_qec.toml -D build=build/guapore_qec -j 4 --only timing --out build/signoff/timing
   make reset-recovery RECOVERY_SIGNOFF=build/signoff/timing

The same steps ran on the commit before the split and the trees (83a2d76, same RTL and placement
loop) in a build folder of its own, for the column "no trees" below.

Recovery and removal
--------------------

.. list-table:: Worst slack by source, recovery at ss_100C_1v60 and removal at ff_n40C_1v95 (ns)
   :header-rows: 1

   * - Source
     - Release 1.2 (R19)
     - No trees
     - Trees
   * - ``region_q[0]``, framer and frame buffers
     - +2.840 / +0.506
     - +3.333 / +0.569
     - +7.112 / +0.330
   * - ``region_q[1]``, FFT
     - +7.500 / +0.131
     - +5.466 / +0.328
     - +7.465 / +0.238
   * - ``region_q[2]``, fit (before the split: with the estimator and crossings)
     - +1.880 / +0.315
     - +5.162 / +0.389
     - +6.879 / +0.377
   * - ``region_q[3]``, table port 0
     - +7.843 / +0.261
     - +7.851 / +0.202
     - +7.724 / +0.289
   * - ``region_q[4]``, estimator and sums
     - 
     - 
     - +7.218 / +0.298
   * - ``region_q[5]``, event and commit crossings
     - 
     - 
     - +7.185 / +0.322
   * - ``rst_dsp_n``
     - +6.486 / +0.306
     - +5.437 / +0.512
     - +6.855 / +0.500
   * - ``rst_dsp_aon_n``
     - +6.365 / +0.178
     - +1.860 / +0.184
     - +7.302 / +0.313

Every ``clk_dsp`` source now meets +4.0 ns of recovery and +0.1 ns of removal, which
``scripts/reset_recovery.py`` holds.

Trees
-----

.. list-table:: Trees at the slow corner: placement estimate, then the final layout's extracted wires
   :header-rows: 1

   * - Tree
     - Pins
     - Cells by level
     - Insertion, placed (ns)
     - Skew, placed (ns)
     - Insertion, final (ns)
     - Skew, final (ns)
   * - region0
     - 234
     - 1, 4, 16
     - 1.186 to 1.329
     - 0.143
     - 1.363 to 1.608
     - 0.245
   * - region1
     - 12
     - 1
     - 0.384 to 0.388
     - 0.004
     - 0.472 to 0.626 (12 pins padded)
     - 0.153
   * - region2
     - 372
     - 1, 4, 16
     - 1.150 to 1.346
     - 0.196
     - 1.322 to 1.578
     - 0.256
   * - region3
     - 3
     - 1
     - 0.213
     - 0.000
     - 0.214
     - 0.000
   * - region4
     - 105
     - 1, 3, 9
     - 0.874 to 1.034
     - 0.160
     - 0.907 to 1.115
     - 0.208
   * - region5
     - 29
     - 1, 2
     - 0.534 to 0.544
     - 0.010
     - 0.413 (27 pins padded, to 1.003)
     - 0.000
   * - dsp
     - 7
     - 1, 1, 1, 3
     - 1.332 to 1.376
     - 0.044
     - 1.620 to 1.642 (3 padded, to 2.176)
     - 0.023
   * - dsp_aon
     - 127
     - 1, 3, 9
     - 0.969 to 1.117
     - 0.148
     - 1.188 to 1.265 (2 padded, to 1.485)
     - 0.077
   * - adc
     - 442
     - 1, 1, 1, 3, 9, 27
     - 2.483 to 2.626
     - 0.142
     - 3.135 to 3.805
     - 0.670
   * - adc_por
     - 75
     - 1, 4
     - 0.828 to 0.907
     - 0.079
     - 1.079 to 1.163
     - 0.084
   * - ramp
     - 1,307
     - 1, 1, 1, 4, 16, 64
     - 2.312 to 2.499
     - 0.187
     - 2.329 to 2.555
     - 0.226
   * - ramp_por
     - 118
     - 1, 3, 9
     - 0.945 to 1.073
     - 0.129
     - 1.005 to 1.149
     - 0.144
   * - ring
     - 877
     - 1, 4, 16, 61
     - 1.486 to 1.689
     - 0.204
     - 1.618 to 2.092
     - 0.474

The 13 trees hold 308 cells. ``make reset-trees`` passes on the placement. ``make reset-trees-final``
fails on two trees of the slower domains: ``adc`` (skew 0.670 ns, insertion 3.805 ns) and ``ring``
(skew 0.474 ns), against the 0.4 ns and 3.0 ns bounds::

   reset_trees: FAIL adc skew 0.670 ns over 0.400 ns, from u_ingress.g_dc[2].sample_q[9]$_DFF_PP0_/RESET_B to u_ingress.u_stop_sync.stage0_q$_DFF_PP0_/RESET_B
   reset_trees: FAIL adc insertion delay 3.805 ns over 3.000 ns at u_ingress.u_stop_sync.stage0_q$_DFF_PP0_/RESET_B
   reset_trees: FAIL ring skew 0.474 ns over 0.400 ns, from u_ring.u_node.out_valid_q$_DFF_PP0_/RESET_B to u_xfer_dsp_config.held_q[49]$_DFFE_PP0P_/RESET_B

The ``adc`` tree's third and fourth levels drive 0.45 and 0.40 pF of routed wire, whose slew reaches
0.93 ns at the next level against about 0.4 ns in the placement estimate. The ``ring`` tree's
earliest pin is alone on its leaf. Both recovery paths keep more than 34 ns of their 40 ns cycles.
The padded pins sit behind buffers that a later repair put on a last-level net: the hold repair's
in ``region5`` and ``dsp``, and the slew repair's in ``region1``, ``dsp`` and ``adc``, which also
buffers reset wires that it finds open to crosstalk. The report keeps them out of its bounds.

What failed or is unchecked
---------------------------

- Sign-off's electrical check fails on this build, with 10 pins over the slew limit and 4 over the
  load limit at ss, all on frame-buffer data nets (antenna and slew buffers of ``u_fb1``). The build
  without trees fails the same check on 16 pins of nets of the same kind, so the fault comes with the
  SRAM port clock gates and the root-gate loop that leaves them to the placer, not with the trees.
  The same build without trees also fails sign-off's slack check (-0.165 ns); this one passes
  (+0.060 ns), while the flow's own final summary shows -0.081 ns on one ``clk_dsp`` path from
  ``u_table.capture0_valid_q``.
- The router's repair flags one tree net that it may not touch,
  ``reset_tree_dsp_3_0_out``: neighbours switching could move it by 0.63 of the supply. No sign-off
  check covers this; a shorter span for sparse trees or a repeater on that net would.
- Recovery and removal in scan shift, where ``rst_n`` is held, were not timed. Scan shift was
  simulated on the placed netlist (``make scan-sim``: 11 passed, all 3,773 reset and set pins held at
  1), and ``make scan-sim-bad`` still fails on the copy without ``region_q[0]``'s bypass.
- ``make equivalence`` proved the placed netlist equal to the RTL with ``scan_en`` at 0, and the
  sign-off bench (``--only lock,design,bench``) passed 18 of 18 on the split RTL. Neither was run
  on the routed netlist.
