Design review
=============

The plan was reviewed before any design work by readers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it (area and pins against the floorplan,
budgets across boundaries and corners, clock and power plans, the design's own hazards) and reported
only faults that they could show. A second review of the plan, by the same rules, gave cases R1 to R5.
Every case below held for the plan, and the plan in :doc:`plan` is the corrected one.

The last column names the test or run that covers each case. A run of the top-level bench holds one
test or several in turn (``phases+delays``, ``converge+commit``, ``ring+review``), each from its own
reset, and the table names the test. A test named there that has not yet passed is listed as open in
the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Loopback chirps are trimmed, so the second round measures about zero under the first round's trim,
       and a fit that only measures writes neutral coefficients: the correction switches on and off
       every round.
     - The fit is an update: the coefficients the round ran with plus the loop gain times the fit of
       the residual. A round holds chirps of one bank and one applied bit.
     - bench test ``converge``
   * - O2
     - serious
     - Image over tone is rotated by twice the tone's phase, so a 2 degree phase error reads as gain error
       at 45 degrees and averages towards zero over random phases.
     - The estimate is image x tone / abs(tone)^2, which is K2/K1* and independent of the tone's phase;
       f_m sits on a bin centre.
     - bench test ``phases``; model test
   * - O3
     - serious
     - The fit counts time from the first ADC sample and the ramp from chirp start, so the correction runs
       about 122 ramp steps early.
     - A per-profile ``adc_delay`` in ramp steps; the fit places segment centres in ramp time with it and
       with the ramp's fixed latency of three edges.
     - bench test ``delays``
   * - O4, L3
     - serious
     - A commit arriving in the middle of a 12-word prefetch loads some receivers from one bank and the
       rest from the other; a commit between prefetch and chirp start leaves the chirp on the old bank
       while the ramp reports the new one.
     - Bank and valid bit are latched once at the strobe; commits are taken only outside the strobe to
       start window; the event reports the bank actually used; a bank is written only when released.
     - bench test ``commit``; stale-coefficient check of ``stoprestart``
   * - O5
     - minor
     - The last tone and image pair of a chirp stays in the FFT when no sample follows.
     - The pipeline advances every cycle with zeros entering; idle only after the last sum is written.
     - FFT unit bench (gaps after the last segment); bench test ``review`` case R4
   * - L1
     - serious
     - Short gaps and repeated ``clk_dsp`` stops pile up lag until a new chirp overwrites a half still being
       binned; an 8-word FIFO overflows after 350 ns.
     - A 2 us chirp gap, a 16-word FIFO, stops of up to 500 ns lose nothing; a chirp with no free half is
       dropped whole and counted.
     - bench test ``stops`` (stops and a directed overflow)
   * - L2
     - serious
     - A second ring write while the first is crossing rewrites the held register and the destination can
       capture a mixed word; a retried fetch tears its address the same way.
     - The held copy is separate from the ring register and loaded only while the handshake is idle; the
       newest value is sent again while it differs; one fetch open at a time, others refused as busy.
     - bench test ``ring``; crossing unit bench
   * - L4
     - serious
     - With ``clk_adc`` stopped in the gap, a ``clk_dsp`` reset that also reset the FIFO write half lost the
       first samples of the next chirp.
     - The FIFO pointers are cleared only by ``rst_n`` or the ``clk_adc`` soft reset; after a ``clk_dsp``
       reset the framer discards words up to the next first-sample flag.
     - bench test ``resets``
   * - L5
     - serious
     - In scan shift a shifted zero in a regional reset register clears its whole region.
     - The scan bypass multiplexer sits at the output of every synchronizer and regional register.
     - scan shift simulation through every chain (after stitching)
   * - B1
     - serious
     - Rotated frame buffers turn their met4 supply stripes parallel to the met5 straps, which meet them
       only by chance.
     - Met5 straps placed exactly over each rotated stripe.
     - the flow's supply check; sign-off ``macros`` and ``grid``
   * - B2
     - serious
     - A flop driving an SRAM address pin directly gives about 150 ps of slew against the pin's 40 ps limit.
     - Strong inverters at every address and mask pin, their registers next to them.
     - sign-off ``electrical`` at the slow corner
   * - B3
     - serious
     - The north band holds the FFT, estimator, fit and ring at about 66% while the channels sit near 10%.
     - Estimator macros against the north edge; ramp logic in the channels; regional densities reported
       at each placement and kept within about 10 points of the average.
     - placement record with regional densities; global-route overflow
   * - B4
     - minor
     - The plan read the cell ceiling as 72,000; the size check allows 1.5 times the limit.
     - Limit 72,000, check at 108,000, target about 36,000.
     - none needed
   * - B5
     - minor
     - A 12.5 ns bound on Gray pointer bits plus launch skew lets ``clk_adc`` see a pointer that never
       existed.
     - Gray pointer bits bounded to 10 ns.
     - sign-off ``sdc`` and ``slack``
   * - R1
     - serious
     - After power-on, or after a ``clk_dsp`` reset, rounds run with neutral codes but report only a bank;
       the fit adds the measured error to table words that were never written, or to old coefficients, and
       commits 2e.
     - Every chirp-start event carries an applied bit; a round holds one applied value; a neutral round
       starts from zero coefficients.
     - bench test ``review`` (case R1)
   * - R2
     - serious
     - Nothing separates loopback from radar chirps or ties a sample chirp to its chirp start, so radar
       chirps are averaged or events are charged to the wrong profile.
     - ``adc_valid`` is asserted only for loopback chirps; each sample chirp is paired with the latest
       unpaired chirp start before it; one with none is dropped and counted.
     - bench test ``review`` (case R2)
   * - R3
     - serious
     - A soft reset clears the source's flops asynchronously next to the edge at which another domain
       captures the held word, or while an SRAM samples its inputs, giving a partial word.
     - Soft resets assert synchronously at the domain's own clock edge; held crossing words are cleared
       only by ``rst_n``; SRAM chip selects are cleared synchronously.
     - crossing unit bench; bench test ``stoprestart``
   * - R4
     - serious
     - With ``clk_adc`` stopped through the whole gap, no edge sees ``adc_valid`` low and the next chirp gets
       no first-sample flag.
     - A sample counter modulo 256 flags the first sample after a complete chirp as well.
     - bench test ``review`` (case R4)
   * - R5
     - serious
     - A fetch to a domain whose clock stops stays open, or its late answer is taken for a later fetch.
     - A time-out closes the fetch with an error; the domain stays outstanding until its answer arrives and
       is discarded; answers carry the fetch's tag.
     - bench test ``ring``

Review of the changed plan
--------------------------

The fixes R1 to R5 changed the architecture: the chirp-start event gained the applied bit and a sequence
number whose value 0 means no chirp since reset; soft resets assert synchronously instead of through the
synchronizer's clear; the fetch window gained tags and the outstanding mark; the crossings became
toggling handshakes. The changed plan and interface were reviewed again by the same rules, by a reader
given only the requirements, the plan and the interface, after the first signed-off layout. The cases
N1 to N14 are that review's; those marked as the plan's text describe the specification only, because
the design already did what the fix asks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - serious
     - The plan held binning for as long as the fit read a round's sums (about 512 cycles), more than the
       320 cycles that binning may lag at 2 us gaps, so a chirp after every round would be dropped.
     - The plan's text: the design holds binning only until the fit's first read (three cycles).
     - bench tests ``workload`` and ``handover`` (back-to-back rounds, counters exact)
   * - N2
     - serious
     - After a reset that ends inside a chirp, the sample count started mid-chirp, and with ``clk_adc``
       stopped through every later gap the chirps stayed spliced from two.
     - After a reset the ADC port takes samples only after it has sampled ``adc_valid`` low once.
     - bench test ``resets`` (a chirp running through the reset's end is not taken); FIFO unit bench
   * - N3
     - serious
     - The next strobe refills the shadows while a chirp runs; a ramp reading d2 or its length from them
       would change course mid-chirp.
     - The plan's text: d2 and the run length are copied at E1, as the design does.
     - bench test ``handover`` (strobes 2 edges, halfway and 2 edges before the end of a running
       chirp, both ways between two profiles; seen failing on a ramp that reads d2 from its shadows)
   * - N4
     - serious
     - A reset ending between a ring header and its payload leaves the segment one flit out of step.
     - A packet's payload is the flit of the cycle after its header, and a header is taken only after a
       sampled low cycle, which a reset clears. After any reset the next whole packet is answered.
     - ring unit bench (back-to-back packets, headers without payload, resets ending in every place of
       a packet, a random flit stream with resets; seen failing before the fix); bench tests ``ring``
       and ``resets`` (resets ending on a payload, on a header and with no low cycle seen; seen failing
       before the fix)
   * - N5
     - serious
     - With ``clk_ramp`` stopped and a commit waiting for it, a clk_dsp stop request was never
       acknowledged.
     - A word waiting for another clock no longer holds off the clk_dsp acknowledge.
     - bench test ``handover`` (seen failing before the fix)
   * - N6
     - minor
     - A resend opened while the destination is in reset delivers the older word first, and a strobe in
       that window uses the previous (complete) coefficient set once.
     - The bank-commit crossing's copy and the ramp's committed state are cleared by ``rst_n`` alone and
       take commits during a clk_ramp soft reset, so no resend is needed and the first strobe after the
       reset loads the newest set. The fit's skip check then never sees the ramp's state fall back to
       nothing valid.
     - ramp unit bench (commit during a soft reset, seen failing on a ramp that clears its committed
       state); crossing unit bench (kept copy, seen failing on a copy cleared by the soft reset); bench
       tests ``resets`` (a set committed during a clk_ramp reset, strobed on the first edge after it) and
       ``handover`` (the fit's skip window forced by a clk_ramp reset at the end of a round), both seen
       failing before the fix
   * - N7
     - minor
     - A clk_adc soft reset moves the Gray write pointer in one step; the read half can see a mixed
       value before the ready level falls and pop one old word.
     - Only ``rst_n`` clears the pointers. After a clk_adc reset the read half steps over every word
       written before it and answers a discard request, and the write half takes samples only after the
       answer.
     - FIFO unit bench (two clk_adc resets 0 to 2 us apart in 40 trials per seed, with skewed crossing
       wires; seen failing before the fix); bench test ``resets`` (three trials of two resets with
       clk_dsp running and stopped, the next chirp binned whole; without skewed wires it passed before
       the fix too)
   * - N8
     - minor
     - After a clk_ramp soft reset the sequence number could repeat the last one seen, losing a chirp.
     - The sequence counter is cleared by ``rst_n`` alone.
     - bench test ``stoprestart`` (clk_ramp resets with every chirp counted); the collision itself is
       not forced
   * - N9
     - minor
     - At 8 points the sums of eight profiles need 1,024 words per macro.
     - The plan limits the build to 16 and 32 points.
     - none needed
   * - N10
     - minor
     - A fetch of a table word never written reads an unknown value in simulation.
     - The interface calls such a word undefined.
     - none needed
   * - N11
     - minor
     - The plan's release edges did not give the clk_dsp regional edge, and did not say that a crossing's
       capture and acknowledge move together.
     - The plan's text; the design moves them together.
     - crossing unit bench
   * - N12
     - minor
     - The first ADC sample after ``rst_n`` was stated two ways.
     - One rule, with N2.
     - bench test ``resets``
   * - N13
     - minor
     - A configuration write shortly before ``clk_ring`` stops may not reach a domain.
     - The interface asks for 16 ``clk_ring`` cycles after the last write.
     - none
   * - N14
     - minor
     - The requirements set their targets at the slow corner; the plan measures IR drop at the typical one.
     - The limits judge power and IR drop at ss_100C_1v60, and the plan's budget says so: 0.077% on R10's
       layout, about 0.22% with the SRAMs' slow-corner leakage bounded from the kit's cells.
     - sign-off ``ir`` at the slow corner

The same review listed six points where two careful implementers could differ. The interface now
settles all of them: fetch collisions and refusals, counter widths, the copy's value after a reset,
clk_dsp at rest under a stop request, a strobe and a chirp start on the same edge (the strobe announces
the next chirp, as the design already did; ramp unit bench, model test and bench test ``handover``),
and a round across a fall of ``measure_enable`` (every round under way is abandoned and the chirp being
binned counts in none, a change to the estimator; estimator and fit unit bench, model test and bench
test ``review``, seen failing before the change).

Speed-grade review
------------------

The released design 1.0 (plan, interface, constraints and run records) was read against a second
speed grade: the ADC at 25 MSPS, ``clk_dsp`` at 100 MHz, ``clk_adc`` at 25 MHz, ``clk_ramp`` and
``clk_ring`` unchanged, the same outline. Nothing was simulated or laid out for the read, and its
figures were worked by hand. Each case showed that the grade is more than a change of constraints.
Release 1.1 makes the function ready for the grade and is signed off at 80 MHz; the 100 MHz layout
follows in a later release.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The fit places trim code j at sample 0.4(j + 3 - ``adc_delay``), the 20 MSPS to 50 MHz ratio. At
       25 MSPS each update gets 0.8 of the slope and 0.64 of the curvature and its centre lands about 64
       ``clk_ramp`` cycles late. A loopback tone placed for 20 MSPS sits at bin 0.8 and leaks about
       -19 dB into the image.
     - ``sample_rate`` in ``CONTROL`` (reset to 20 MSPS) selects the step k and the origin c0 of the
       fit's mapping; the interface places the tone on a bin of each rate.
     - model tests at 25 MSPS; estimator and fit unit bench; bench tests ``workload`` and ``delays``
       at 25 MSPS (trim codes against the model, two rounds)
   * - G2
     - serious
     - 16 FIFO words with the synchronizers, the root gate's wake and the read pointer's return leave
       no margin over a 500 ns stop at 25 MSPS.
     - The plan derives the longest stop at each rate (FIFO depth); the FIFO has 20 words and 6-bit
       Gray pointers over 40 steps; a 32-word FIFO was tried first and did not route.
     - FIFO unit bench; bench test ``stops`` at both rates (the longest stop passes, one ADC period
       longer loses a sample); ``stoprestart`` at 25 MSPS
   * - G3
     - serious
     - The ADC pins feed the DC removal's estimate update and the storage enables, about 24 ns placed;
       at 40 ns only 19 ns remain after the input delay.
     - The estimate update runs from registers after the edge, bit-exact; the pins see the subtraction,
       the saturation and the storage, and the storage enables come from registers.
     - FIFO unit bench against 1.0's arithmetic; ADC path slack in the 100 MHz placement trial T1 and
       at sign-off
   * - G4
     - serious
     - The bench fixes ``clk_adc`` at 50 ns and times its stop gaps in ns, so at 10 ns the stop/restart
       run would exceed 50,000 cycles and no run applies the grade.
     - Bench options for the ADC period and the rate; gaps in ``clk_dsp`` cycles; runs at 10 and 40 ns.
     - bench runs at 25 MSPS (``workload+delays``, ``resets``, ``stops``, ``stoprestart``); every test
       prints its ``clk_dsp`` cycles, and ``stoprestart`` fails above 50,000 at either rate
   * - G5
     - serious
     - FFT stage 3's limiting adder closes the feedback loop through its delay line, and stage 4 has a
       one-register loop with a 17-bit adder: a pipeline register in the butterfly fixes only the path
       to the output.
     - A faster adder inside both loops and registers only outside them, planned from a placement at
       10 ns.
     - placement trial T1 (run records), which names the loop paths; the RTL change is release 1.2's
       (plan, `RTL freeze`), covered by the FFT and adder unit benches (``make unit``, passed) and by
       sign-off at 10 ns (R15: both loops off the list of worst paths)

100 MHz review
--------------

Release 1.2 lays the block out at the 25 MSPS grade, with ``clk_dsp`` at 10 ns and ``clk_adc`` at
40 ns, and times the 20 MSPS grade on the same layout. Its plan (the RTL changes, the spare cells, the
regional reset registers and the budgets at both grades) was read against the placement trial T1 and
R14's routed paths before the RTL changed, and its figures were worked by hand. The cases H1 to H4
are that review's. The runs that cover them are in the run records (runs B3, B4 and R15).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - Registering the FIFO's read word a cycle ahead of the pop loses the first chirp after every
       gap. Between chirps the read slot is the write slot, which the ingress rewrites at every
       ``clk_adc`` edge, so the first gated edge pops the word loaded before the stop, without the
       first-sample flag. The safe form of that register adds a cycle and shortens the longest stop
       from 680 to 670 ns at 25 MSPS and from 850 to 837.5 ns at 20 MSPS, so the bench's stop of 17
       ADC periods loses a sample at 8 phases.
     - No data register ahead of the pop. A one-hot read-slot register, which moves with the read
       pointer, takes the slot decode off the path, and a word is read at the same edge as before.
     - bench tests ``stops`` and ``stoprestart`` at both rates (R15, passed); FIFO unit bench: the
       one-hot register against the pointer's slot at every cycle through pops, discard steps and
       resets, and a gate closure with the FIFO empty followed by a first sample at each of 16 phases,
       each seen to fail on a faulty framer, a read word registered ahead of the pop among them
   * - H2
     - minor
     - Spare flops left out of scan fail the floorplan check's scan checks, and a floating spare input
       can be an unconstrained timing endpoint.
     - The check exempts ``spare*`` by name, with the reason, and still fails on any other flop off
       its chain. Every spare input is tied.
     - flow-ci with the spares (B4, R15: check_setup clean, equivalence, floorplan and scan checks
       passed); the floorplan check's bad input (a non-spare flop off its chain, an untied spare input,
       spares missing from an area), which fails as it must
   * - H3
     - minor
     - The floorplan check holds placement to the netlist utilization (48%) within 5 points. Release
       1.1 placed at 52.6%, and the spares, the one-hot register and the FFT's output register take it
       to about 53.1%.
     - The netlist utilization is restated from the 1.2 netlist with the spares counted (plan, `RTL
       freeze`).
     - flow-ci floorplan check: the 1.2 netlist with spares at 49.1%, placed at 53.9% (B4, R15)
   * - H4
     - serious
     - The fit scales C in place with a 46-bit sum of shifted copies of itself in one cycle
       (``u_fit.final_c[5]`` to ``final_c[45]``), R14's worst routed ``clk_dsp`` path: 9.04 ns of data
       path at ss, about -0.9 ns at 10 ns. T1 at placement does not show it.
     - The wide sums are split across the fit's sequence steps, the ``d1_work`` update from ``final_b``
       (+0.439 ns in T1) with them. Every ``clk_dsp`` path within 0.5 ns of the period at the first
       100 MHz placement is listed (plan, `RTL freeze`).
     - estimator and fit unit bench at both rates, with wrong scalings that must fail; sign-off at
       10 ns (R15): ``final_c`` and ``d1_work`` are off the list of worst paths, which the SRAM read
       capture leads at +0.536 ns

The review found the rest of the plan sound at 10 ns:

- The FFT's output register sits outside both feedback loops, and the bin offset, the busy flag, the
  flush and the idle count move with it, so the throughput stays 1,024 cycles a chirp.
- The discard after a ``clk_adc`` reset is answered and sampled by the seventh ``clk_adc`` edge at
  40 ns (280 ns), so the write half is ready by the ninth edge at both grades.
- The Gray bound of 8 ns plus 0.6 ns of ``clk_dsp`` skew stays under the read pointer's 10 ns step.
- The SRAM read data keep 4.6 ns of half cycle against 0.58 ns of derated read delay.
- Reset recovery has 9.6 ns, about +5.1 ns of slack on 1.1's layout at 10 ns. On the 1.2 layout
  (R15) the worst is +1.880 ns, region 2's, whose net the repair built as a long buffer chain.
- The ADC input keeps 19 ns after the 20 ns input delay and 1.0 ns of uncertainty.
- The static IR drop stays far under 3% with 25% more ``clk_dsp`` power.
- Moving the four regional reset registers to the centroids of their flops changes no logic. It
  shortens the longest reset wire of regions 0, 1 and 3; region 2's flops spread over half the die, so
  its longest wire stays about as long (runs B3 and B4).

ECO review
----------

Release 1.3 adds ``STATUS[18:16]`` and a new ``ID`` as a metal-only revision of release 1.2's layout
(plan, `RTL freeze`). The change, its polling procedure and the way the revision is built on the
frozen design were reviewed by the same rules. The cases E1 to E5 are that review's; E6 was found
after release 1.3, when a clean checkout could not rebuild it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - With the bit taken from the crossing's whole handshake (busy), polling hangs or ends early. A
       ``clk_dsp`` stop request closes the root gate, so a word written during the stop is never
       taken and the poll never ends, and a domain held in soft reset captures nothing. After
       ``SOFT_RESET[1]`` is written to 1 and then 0, the bit reads 0 for about 8 ``clk_ring`` cycles
       before the reset reaches the domain and the resend is owed.
     - The interface states the whole polling procedure and which domains are polled, and that
       after a soft reset the bits are read only once the domain's ready bit (``STATUS[2:0]``) has
       shown the reset.
     - the patched bench: polls during a ``clk_dsp`` stop request, a soft reset and every cycle after
       its release
   * - E2
     - serious
     - With ``clk_ramp`` in standby the CPU writes the eight ``PROFILE`` registers. The first write
       starts a transfer and the other seven wait behind the open handshake. A busy bit reads 1 both
       when the newest word is sent and waits for the clock and when it is not yet sent, so software
       cannot tell when ``clk_ring`` may stop.
     - The bit means that the newest value is not yet sent: it differs from the held word, or a
       resend is owed. All three bits must read 0 before ``clk_ring`` stops, and a stopped domain with
       an older word in flight keeps its bit at 1 until its clock runs.
     - the patched bench: eight ``PROFILE`` writes with ``clk_ramp`` stopped, ``clk_ring`` stopped as
       soon as the bits allow, every profile's length checked after ``clk_ramp`` restarts
   * - E3
     - serious
     - A tapped net whose wiring in release 1.2 uses via3 or met4 gains a pin, so the ECO's router
       removes and reroutes the whole net. Its met4 shapes go and the check of the frozen layers
       fails. Refilling adds or removes fill cells, which the base-layer check counts.
     - Tap only nets wired on met3 and below, found by query and recorded, or an equivalent net
       nearer the spare. Add or remove no fill.
     - the ECO record's list of tapped nets and their layers; the revision's ``[frozen]`` check, with
       ``base_layers`` and the upper layers held
   * - E4
     - serious
     - With the 1.3 RTL in ``rtl/`` and release 1.2 rebuilt from a reverse patch, the frozen design's
       sign-off checks the 1.3 RTL and bench against the 1.2 layout, and its RTL, equivalence and
       gate-level bench checks fail on ``ID``. Editing a flow script reruns the 1.2 flow.
     - ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` stay at release 1.2.1. The change is a forward
       patch in ``eco/``, beside the ECO script and the spare allowance, and the revision has its own
       sign-off configuration with the same limits.
     - ``make signoff`` passing both configurations; the lock check with the held bench
   * - E5
     - serious
     - A GDS checksum can never show the rebuilt base equal to release 1.2, because the GDS writer
       stores the time.
     - A checksum of the DEF and a layer-by-layer XOR of the GDS; from release 1.3.1, a digest of
       each layer's merged shapes and texts in place of the XOR (case E6).
     - the base-equality step of ``make signoff``, with a changed base as its bad input, on which it
       fails
   * - E6
     - serious
     - The XOR of E5 needs release 1.2's GDS, which only a build of another commit (9f285db) has, so a
       clean checkout of release 1.3 stops at the base-equality step and cannot rebuild the release.
     - The repository holds the reference: the DEF checksum and, for each GDS layer, a SHA-256 of the
       layer's shapes flattened, merged and written in a canonical order, and of its texts, written
       by ``eco/base_reference.py`` from a build of 9f285db (release 1.3.1).
     - run R19 (one ``make signoff`` from a new clone); the digests of two builds' GDS written at
       different times are equal; on R19's base and a 9f285db build they agree with the XOR (51 of
       51 layers equal), and on release 1.3's GDS they differ on exactly the six layers that the XOR
       finds changed; ``make base-check-bad``

The review found the rest of the change sound. The bits depend on ``clk_ring`` registers alone and
are read through the ring's output register, so no crossing is added, and a refused or unchanged write
leaves them as they are. The logic fits the spare cells' types and adds no flop, every new path is on
``clk_ring``, whose worst setup slack is +9.84 ns, and the abstract stays equal because its
obstructions cover whole layers.

Power and reset-tree review
---------------------------

Release 1.4 adds clock gates on the macro port clocks and on register banks that seldom load,
planned reset trees with split regions, and read capture registers at the macros, on release 1.3's
function with the 1.3 bench held (plan, `Release 1.4`). The plan was read against release 1.3: its
RTL and patches, the bench to be held and its macro model, the constraints, the flow scripts, the
run records and the SRAM views. Nothing was simulated, synthesized or laid out for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - Bank gates with the root gate's test enable (``scan_mode``) are open on every edge while
       ``scan_mode`` is 1 and ``scan_en`` 0, and the hold multiplexer is gone. The held bench's scan
       gate check does exactly that for 100 ``clk_dsp`` cycles at the end of the 20 MSPS ``stops``
       run. The ring's configuration registers then take the ring input, bypassing the field
       checks, and the crossings' held words toggle under their handshakes. Equivalence with
       ``scan_mode`` free fails as well.
     - Bank gates take ``scan_en`` as their test enable. Only the root gate keeps ``scan_mode``, and
       the macro port gates are closed in ``scan_mode``.
     - held bench ``stops`` at 20 MSPS (its scan gate check); equivalence with ``scan_en`` at 0 and
       ``scan_mode`` free; scan shift through every chain
   * - P2
     - minor
     - Sign-off's hold figure counts removal (release 1.2's worst hold, +0.131 ns, is a removal
       check), and the reset trees are held against repair, so a tree balanced to a removal of
       +0.05 ns would meet a removal target of 0 and miss the +0.1 ns hold target with no way to pad
       it.
     - Removal of at least +0.1 ns at ff is part of each tree's balance, and hold repair may pad a
       tree's last level.
     - recovery and removal table by source on the final layout; sign-off timing
   * - P3
     - minor
     - The flow and the held models assume one gate. The placement script takes every ``dlclkp``
       cell for the root gate and stops on a gate below it, synthesis lists ``dlclkp`` as don't-use,
       and the held models cover only ``sdlclkp_4``.
     - Every gate is an instance of the root gate's wrapper on ``sdlclkp_4``. Synthesis infers none,
       and the flow finds the root gate by its instance name and places each other gate at its
       sinks.
     - RTL bench elaboration; placement log naming each gate and its place; equivalence
   * - P4
     - minor
     - The own clock report holds ``clk_dsp`` insertion to 3.1 ns. Release 1.2 measured 2.753 ns and
       one ``sdlclkp_4`` costs about 0.46 ns at ss, so a gate that the tree builder does not
       balance out fails that check.
     - A gate takes the place of a buffer level where it can, each gated branch is balanced, and a
       new planned figure is derived from the gate's delay, never above the 3.5 ns budget.
     - own clock report at the clock tree stage and on the final layout

The review found the rest of the plan sound. The macro model counts accesses only on edges whose
select is low, so gates enabled by the registered select remove only idle edges and every access
count that the held bench compares stays as it is, and the table's port 0, whose edges the bench
counts as the root gate's, keeps the root-gated clock. The SRAM views charge every edge, so about
17 mW of their 25.01 mW goes with the idle edges. A select register against a gate clock about 1 ns
early leaves about 8 ns at 10 ns, and a split region's balanced tree leaves about +6 ns of recovery.
Capture registers at the macro pins move the long wire into a full-cycle path and change no
latency. An unreset select gives at most one unknown pulse on a macro clock at power-up, which the
model counts as neither an edge nor an access, and the gates pass asynchronous clears.

Chirp-start crossing review
---------------------------

Release 1.4's chirp-start events and the ramp's committed state cross to ``clk_dsp`` through a
newest-word crossing that never waits for ``clk_dsp`` (plan, `Crossings`), and the commit window takes
a held commit at W + 2 also after a strobe of the same profile at W + 1 (plan, `Ramp`). The changed
plan was read by a reader given only the requirements, the plan and the interface, who worked cases
edge by edge with stops of either clock at every step, writes at consecutive ``clk_ramp`` edges and
first stages resolving either way. Nothing was simulated for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - ``clk_dsp`` stops before a loopback chirp's chirp start and restarts after its first sample.
       Both crossings' synchronizers then start at the same edge, the word is classified at the third
       edge and the chirp start reaches the framer at the sixth, so the chirp is paired with the
       chirp start before it, or dropped.
     - The framer notes at each pop whether the chirp-start crossing shows a moved newest pair or
       slot number, or a read in progress. A first sample popped then is written at once and paired
       when the crossing is still, and the pops go on, so the longest lossless stop keeps its length.
       A chirp start whose number is sampled no later than the first sample's pointer is then paired
       with the chirp; the window is 30 ns before and 40 ns after the first sample, and longer while
       the first sample waits in the FIFO after a stop.
     - bench tests ``stopfirst``, seen failing before the fix, and ``stopcross``
   * - C2
     - minor
     - The newest pair and that pair's slot number crossed on separate synchronizers and could be
       seen an edge apart, so the reader named its old pair, copied the same word and needed a second
       read (10 to 11 cycles, against the plan's 8).
     - The reader starts a read only when the newest pair differs from the named pair or the named
       pair's slot number has moved since its last copy, and not on the other pair's number, so the
       newest pair and its slot number are always seen together. Naming from the slot numbers alone
       was tried first: the top-level bench test ``dspstop`` showed it missing 16 writes to one pair
       during a ``clk_dsp`` stop, which bring a Gray number back to its value.
     - crossing unit bench (latency bound, stops at every step); bench test ``dspstop``
   * - C3
     - minor
     - A ``clk_ramp`` soft reset cuts a trimmed chirp while ``clk_dsp`` is stopped, and a chirp start
       follows before ``clk_dsp`` runs. The crossing delivers only the newest word, so the cut never
       reaches the framer and the cut chirp is averaged into its round.
     - Every word names the last chirp start cut, and the framer marks its recorded chirp start cut
       when a word names it. The ramp never gives that number to a new chirp start.
     - bench test ``cutnext``, seen failing before the fix
   * - C4
     - text
     - The resets of the crossing's own state (slots, slot numbers, name, reader) were not given, and
       a reading in which they follow a soft reset loses or repeats events.
     - The plan states that ``rst_n`` alone clears them on both sides and that the reader and the
       framer's record go on through a ``clk_dsp`` soft reset.
     - bench tests ``dspreset`` and ``rampreset``
   * - C5
     - text
     - The commit window's edges were open to two readings: the edge at which a strobe latches, the
       window to which a commit at W + 1 belongs, a window ended by another profile's strobe, and a
       commit held across a ``clk_ramp`` soft reset.
     - The plan states each.
     - ramp unit bench; bench tests ``commitchain`` and ``strobelate``

The reader found the rest of the change sound: a slot being read is never written, since the source
writes the named pair at most at the three edges before it sees the name; a copy never goes back to an
older word; the copied slot was written at least two ``clk_dsp`` cycles before the copy, well over the
crossing's bound; the copy's word is still in a slot when any word that may be copied next is written,
so the numbering keeps the newest event distinct from the one that ``clk_dsp`` holds; the slot numbers
never have two bits in flight; every commit reaches the trim codes within two chirps of its profile,
and no round of 8 can complete on a bank that the fit may be writing.
