Runs
====

One row per run that decided something. Each run names the commit of the sources it built, and its
record beside this file gives the report lines, the diagnosis and what followed. Timing is worst setup
slack at the slow corner (ss_100C_1v60, 5% derate, the specification's uncertainties) with ideal clocks
until the clock tree is built; "hold" is worst hold slack at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area and cells
     - Record
   * - S1
     - 782aea9
     - synthesis, 16 points
     - -0.40 (estimate)
     - 
     - 
     - 
     - 
     - 34,386 cells, 8,186 flops, 2.27 mm2 with macros
     - :doc:`s1_fft_points`
   * - S2
     - 782aea9 with 32 points
     - synthesis, 32 points
     - -0.40 (estimate)
     - 
     - 
     - 
     - 
     - 38,056 cells, 8,809 flops
     - :doc:`s1_fft_points`
   * - F1
     - fee7ba8
     - bench, coverage, mutants (sign-off command)
     - 
     - 
     - 
     - 
     - 
     - bench 10 of 10, coverage passed, mutants 22 of 30
     - :doc:`f1_function`
   * - P1
     - fee7ba8
     - global placement with scan chains
     - +0.308 (clk_ramp), +0.715 (clk_dsp)
     - 0
     - 
     - 0.0986 (placer)
     - 
     - 38,765 cells and 12,455 taps, 49.5% of rows
     - :doc:`p1_placement`
   * - F2
     - 7056a4b
     - bench, coverage, mutants (sign-off command)
     - 
     - 
     - 
     - 
     - 
     - bench 11 of 11, lines 97.5%, branches 95.6%, mutants 26 of 30 and 17 of 20
     - :doc:`f1_function`
   * - R4
     - first snapshot
     - GDS, whole sign-off run
     - -4.92 (scan_shift)
     - 
     - +0.139
     - 
     - 0
     - 38,736 cells and taps, 50.8%
     - :doc:`r1_backend`
   * - R7
     - 118da18 and later edits
     - GDS, whole sign-off run
     - -4.09 (scan_shift), -1.19 (recovery)
     - 
     - +0.133
     - 192 tracks over the adjusted capacity, none over the real
     - 0
     - 40,459 cells and 12,455 taps, 51.3%
     - :doc:`r1_backend`
   * - R8
     - 3ee20e2 (RTL 3e7547a)
     - GDS, whole sign-off run
     - +1.399
     - 0
     - +0.135
     - 
     - 0
     - 466,689 um2 of cells, 50.9%
     - :doc:`r8_signoff`
   * - R9
     - 1a1b11e (RTL 3e7547a)
     - GDS, whole sign-off run: SIGNOFF PASS
     - +1.399
     - 0
     - +0.135
     - none over the real capacity
     - 0
     - 466,689 um2 of cells, 50.9%; 34,039 cells synthesized
     - :doc:`r9_signoff`
   * - R10
     - 0ffa30b (RTL 837cdd7)
     - GDS, whole sign-off run: SIGNOFF PASS
     - +1.130
     - 0
     - +0.146
     - none over the real capacity
     - 0
     - 466,440 um2 of cells, 50.9%; 34,165 cells synthesized
     - :doc:`r10_signoff`
   * - F3
     - 060b1c4
     - bench, coverage, mutants (sign-off command) after the N3 check
     - 
     - 
     - 
     - 
     - 
     - bench 11 of 11 in 7.9 s, lines 97.4%, branches 95.5%, mutants 86.7% and 85%
     - :doc:`f1_function`
   * - C1
     - bb32bf2 (seed 2 and density 0.70: 429fa83)
     - GDS on three placements; sign-off timing group on R10's placement
     - +1.237
     - 0
     - +0.145
     - 
     - 
     - clk_dsp insertion 2.77, 2.92 and 2.68 ns (2.79, 2.75 and 3.39 before)
     - :doc:`c1_clock_tree`
   * - C2
     - 8c120b6
     - exception counts on C1's layout; sign-off timing and crossings
     - 
     - 
     - 
     - 
     - 
     - 16 exception lines, none empty; excepted endpoints 2,384 (10,486 before)
     - :doc:`c2_exceptions`
   * - C3
     - 0ffa30b (R10)
     - sign-off timing group on a copy of R10
     - +1.130
     - 0
     - +0.146
     - 
     - 
     - worst clk_dsp reset recovery +5.914 ns, removal +0.254 ns
     - :doc:`c3_reset_recovery`
   * - C4
     - 0ffa30b (R10)
     - sign-off power and ir groups at ss_100C_1v60 on a copy of R10
     - 
     - 
     - 
     - 
     - 
     - 88.1 mW, IR drop 0.077%
     - :doc:`c4_slow_corner_power`
   * - R11
     - 1834403 (RTL 78a6e5e)
     - GDS, whole sign-off run: every check passed but ``record`` (figures of R10 moved)
     - +1.116
     - 0
     - +0.148
     - none over the real capacity
     - 0
     - 482,374 um2 of cells, 50.9%; 34,060 cells synthesized
     - :doc:`r11_signoff`
   * - R12
     - cafd330 (RTL 78a6e5e), release 1.0
     - clean checkout, ``make signoff``: GDS, views, own checks, whole sign-off run: SIGNOFF PASS
     - +1.116
     - 0
     - +0.148
     - none over the real capacity
     - 0
     - 482,374 um2 of cells, 50.9%; 34,060 cells synthesized; mutants 29 of 30, faults 4 of 4
     - :doc:`r12_release`
   * - F2a
     - 57f1d4d (32-word FIFO)
     - final layout, 46 pins over a slew or load limit
     - +0.742 (routed)
     - 0
     - 
     - 4,385 congested edges
     - 0
     - 58.5% after placement; 40,024 cells synthesized
     - :doc:`f2_fifo32`
   * - F2b
     - d47b22f (32-word FIFO)
     - global route stopped, GRT-0232
     - 
     - 
     - 
     - 883 nets over 715 tracks across the middle
     - 
     - 58.3% after placement; 39,097 cells synthesized
     - :doc:`f2_fifo32`
   * - T1
     - 95d1201 (20-word FIFO), clk_dsp 10 ns
     - placement trial at 100 MHz
     - -0.121
     - -0.229
     - 
     - 
     - 
     - 43,169 cells placed; 38,377 cells synthesized
     - :doc:`t1_trial_100`
   * - R13
     - 3893f28 (RTL 95d1201), bench 2a1743a
     - GDS, own checks, whole sign-off run: every check passed but ``record`` (figures of 1.0 moved)
     - +1.589
     - 0
     - +0.139
     - none over the real capacity
     - 0
     - 515,826 um2 of cells, 54.5%; 36,602 cells synthesized; mutants 30 of 30, faults 4 of 4
     - :doc:`r13_signoff`
   * - R14
     - 13d143e (RTL 95d1201), release 1.1
     - clean checkout, ``make signoff``: GDS, views, own checks, whole sign-off run: SIGNOFF PASS
     - +1.589
     - 0
     - +0.139
     - none over the real capacity
     - 0
     - 515,826 um2 of cells, 54.5%; 36,602 cells synthesized; mutants 30 of 30, faults 4 of 4
     - :doc:`r14_release`
   * - B1
     - 1be9e16 (RTL 95d1201), clk_dsp 10 ns
     - GDS; sign-off timing group only: slack, clocks passed, electrical failed (5 pins)
     - +0.340 (flow's extraction -0.003)
     - 0 (flow's -0.003)
     - +0.151
     - none over the real capacity
     - 0
     - 528,010 um2 of cells without fill; 45,838 cells placed
     - :doc:`b1_baseline_100`
   * - B2
     - 9986e7b, clk_dsp 10 ns
     - GDS; sign-off timing group only: every check passed
     - +0.895
     - 0
     - +0.113
     - none over the real capacity
     - 0
     - 529,703 um2 of cells without fill; 38,836 cells synthesized, 8,837 registers
     - :doc:`b2_fft_100`
   * - B3
     - e750e04, clk_dsp 10 ns
     - GDS; sign-off timing group only: every check passed
     - +0.371
     - 0
     - +0.107
     - none over the real capacity
     - 0
     - 525,819 um2 of cells without fill
     - :doc:`b3_b4_rtl_spares`
   * - B4
     - df87e56, clk_dsp 10 ns, spares
     - GDS; sign-off timing group only: every check passed
     - +0.536
     - 0
     - +0.131
     - none over the real capacity
     - 0
     - 534,119 um2 of cells without fill; 396 spare cells
     - :doc:`b3_b4_rtl_spares`
   * - R15
     - b9084f0
     - ``make signoff`` on the working tree at 100 MHz: GDS, views, own checks, whole sign-off run SIGNOFF PASS; 80 MHz timing and power passed
     - +0.536 (80 MHz: +1.786)
     - 0
     - +0.131
     - none over the real capacity
     - 0
     - 534,119 um2 of cells, 53.9% placed; 38,986 cells synthesized; mutants 29 of 30
     - :doc:`r15_signoff`
   * - R16
     - 10ddf3e, release 1.2
     - clean checkout, ``make signoff``: GDS, views, own checks, whole sign-off run at 100 MHz: SIGNOFF PASS; 80 MHz timing and power passed; release bars SIGNOFF PASS
     - +0.536 (80 MHz: +1.786)
     - 0
     - +0.131
     - none over the real capacity
     - 0
     - 534,119 um2 of cells, 53.9% placed; 38,986 cells synthesized; mutants 29 of 30, faults 4 of 4
     - :doc:`r16_release`
   * - R17
     - 9f285db, release 1.2.1
     - clean checkout, ``make signoff`` with the spare check at every layout stage: SIGNOFF PASS, R16's figures repeated; 80 MHz timing and power passed; release bars SIGNOFF PASS; power check on each 25 MSPS test alone
     - +0.536 (80 MHz: +1.786)
     - 0
     - +0.131
     - none over the real capacity
     - 0
     - 534,119 um2 of cells, 53.9% placed; 38,986 cells synthesized; mutants 29 of 30, faults 4 of 4; spares unchanged at every stage
     - :doc:`r17_rebuild`
   * - E1
     - b6dcb4b
     - release 1.3's ECO on release 1.2's final layout, attempts A1 to A8: the last with 0 pins over a limit, 0 routing and antenna violations, equivalence passed
     - +8.42 through the patch (ring)
     - 
     - +0.498 through the patch
     - 
     - 0
     - 17 of 396 spares; 0 cells added, removed, resized or moved
     - :doc:`e1_eco_layout`
   * - R18
     - e66c23e, release 1.3 (own checks completed at 9c84e5b)
     - clean checkout, ``make signoff`` with both configurations: release 1.2 rebuilt equal to 9f285db (DEF checksum, 51 GDS layers) and SIGNOFF PASS with R17's figures; release 1.3 on the ECO's layout SIGNOFF PASS, 80 MHz timing and power passed, own checks passed after three make-file fixes; release bars on its build
     - +0.536 (80 MHz: +1.786)
     - 0
     - +0.132
     - none over the real capacity
     - 0
     - 17 of 396 spares used; 0 cells added, removed, resized or moved; 59 nets rerouted; mutants 30 of 30, faults 5 of 5
     - :doc:`r18_release`
   * - R19
     - e68df66, release 1.3.1
     - new clone, one uninterrupted ``make signoff`` with both configurations and no outside file: release 1.2 rebuilt, DEF checksum and 51 GDS layer digests equal to the committed reference, SIGNOFF PASS with R17's figures; release 1.3's ECO DEF equal to R18's, SIGNOFF PASS, 80 MHz timing and power passed, own checks passed; release bars on its build
     - +0.536 (80 MHz: +1.786)
     - 0
     - +0.132
     - none over the real capacity
     - 0
     - every figure equal to R18's
     - :doc:`r19_release`
   * - M1
     - 02ce76b, release 1.4 sources before gating
     - final layout at 10 ns; sign-off power of the 25 MSPS workload alone (100 MHz) and the 20 MSPS workload (80 MHz); power per unit and enable activity per register bank
     - +0.361 (flow's own, ss)
     - 0
     - +0.160 (flow's own, ff)
     - 
     - 
     - 45,356 cells; 97.39 mW (25 MSPS) and 88.97 mW (20 MSPS)
     - :doc:`m1_before_gating`
   * - C5
     - 8878d08
     - ``make final`` with the split regions and planned reset trees, sign-off timing group on it
     - +0.060
     - 0
     - +0.138
     - 
     - 
     - worst clk_dsp reset recovery +6.855 ns, removal +0.238 ns; 13 trees of 308 cells
     - :doc:`c5_reset_trees`
   * - L1
     - d369e5b
     - final layout with all 101 clock gates, six reset regions, a tree on every reset and the capture registers at the macros; sign-off timing group and power on the 25 MSPS workload alone
     - +0.646
     - 0
     - +0.096
     - 
     - 
     - 41,448 cells; 70.59 mW (25 MSPS alone); clock report fails on clk_adc skew 0.958 ns and clk_dsp insertion 3.412 ns; electrical and clock slew fail
     - :doc:`l1_gated_layout`
   * - F3
     - b3945bd and the bench of 322ed5a
     - sign-off's bench group on the mended RTL and on 0249cc2's RTL, with six new tests in two runs
     - 
     - 
     - 
     - 
     - 
     - bench 18 of 18 items after the mend; both runs fail on 0249cc2's RTL, each test on its case
     - :doc:`f3_pairing_faults`
   * - R20
     - 3f80322 (tree c61e67b4)
     - one whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a new clone with an empty build: SIGNOFF OPEN, electrical open on its pending row; three own checks failed on theirs
     - +0.467
     - 0
     - +0.101
     - 
     - 0
     - 32,778 cells synthesized, 41,411 placed; 72.47 mW (25 MSPS alone), 67.97 mW (20 MSPS at 80 MHz); recovery at least +6.674 ns, removal +0.184 ns
     - :doc:`r20_signoff`
   * - F4
     - 95f7b7d, 9849d6f and 2269b62, with the bench of 2964f75
     - sign-off's bench group on each RTL, with four new tests in four runs
     - 
     - 
     - 
     - 
     - 
     - bench 18 of 18 items on 2269b62's RTL; each new test fails on the RTL before its mend
     - :doc:`f4_newest_word_crossing`
   * - R21
     - 1ee536f
     - one whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a new clone with an empty build: SIGNOFF OPEN, electrical open on its pending row; two own checks failed on theirs
     - +0.480
     - 0
     - +0.073
     - 
     - 0
     - 33,777 cells synthesized, 41,937 placed; 71.09 mW (25 MSPS alone), 66.80 mW (20 MSPS at 80 MHz); recovery at least +5.810 ns, removal +0.172 ns
     - :doc:`r21_signoff`
   * - F5
     - 4e1f9ff, with the bench of ebdfa42
     - sign-off's bench and mutants groups on the mended RTL, one new test in the two ``stops`` runs; a layout of the mended RTL to the final DEF with the clock-tree stage of 9e617f6
     - +0.681
     - 0
     - +0.049
     - 
     - 0
     - ``stopcross`` fails on f1c5cdf (12 of 16 stops lose a chirp) and passes on 4e1f9ff; bench 18 of 18 items
     - :doc:`f5_fifo_room`
   * - R22
     - d5eb9ca
     - one whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a new clone with an empty build: SIGNOFF PASS, 30 checks; two own checks failed on their pending rows
     - +0.681
     - 0
     - +0.049
     - 
     - 0
     - 33,803 cells synthesized, 42,552 final; 71.01 mW (25 MSPS alone), 66.71 mW (20 MSPS at 80 MHz); recovery at least +5.655 ns, removal +0.184 ns
     - :doc:`r22_signoff`
