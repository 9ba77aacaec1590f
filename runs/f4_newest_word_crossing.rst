F4: a chirp start behind a busy crossing, and a commit after strobes at W + 1
==============================================================================

Two faults were seen at the block's ports on the sources of c6e5a2d, each with an input that the
interface allows:

- A chirp start that came while the held-word chirp-start crossing still carried an earlier one
  stayed in ``clk_ramp`` registers, and left only at a later ``clk_ramp`` edge that saw the
  acknowledge. With ``clk_dsp`` stopped (or held by ``STOP_REQUEST[0]``) over a radar chirp start and
  a loopback chirp start, and ``clk_ramp`` stopped after the latter, ``clk_dsp`` got only the radar
  chirp start, and the loopback chirp was paired with it.
- A strobe of p sampled at the edge after a chirp-start edge held p's commit at W + 2, and the window
  that it opened held it to that window's end. With such a strobe before every chirp the commit never
  reached the ramp.

F4 records the tests that show them, the mend, the faults that a review of the mend found in it, and
the bench runs before and after. All runs are the sign-off command's bench group
(``signoff run signoff/guapore_qec.toml --only lock,design,bench``), on this bench with the RTL of
the named commit put back.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
     - Mend
   * - Loopback chirp paired with an older chirp start after a ``clk_ramp`` stop (test ``startbehind``)
     - A held word waits for the acknowledge before it takes a newer value.
     - The chirp-start events and the ramp's committed state cross through a newest-word crossing
       (``qec_mailbox``): two pairs of four slots, the source writing the pair that ``clk_dsp`` does
       not name, so it never waits (95f7b7d).
   * - No commit under strobes at W + 1 (test ``strobelate``)
     - The strobe term of the commit hold was not exempt at W + 2.
     - W + 2 after a chirp-start edge takes a held commit also after a strobe of the same profile at
       W or W + 1 (95f7b7d).
   * - After a ``clk_dsp`` stop over a chirp start and the first sample, the chirp pairs with the
       chirp start before (review case C1, test ``stopfirst``)
     - The new crossing takes three ``clk_dsp`` cycles more than a sample.
     - The framer pops no FIFO word while the crossing shows a move or a read (9849d6f).
   * - A cut lost when another chirp start follows within one ``clk_dsp`` stop (review case C3, test
       ``cutnext``)
     - The crossing delivers only the newest word, and the cut bit belonged to the word before.
     - Every word names the last chirp start cut; the framer marks its recorded chirp start when a
       word names it, and the ramp never gives that number to a new chirp start (9849d6f).
   * - The chirp after 16 chirp starts with ``clk_dsp`` stopped dropped (test ``dspstop``)
     - 9849d6f named the pair from the slot numbers alone, and 16 writes to one pair bring its Gray
       number back to the value seen.
     - The reader reads when the newest pair differs from the named one or the named pair's number
       has moved since its last copy (2269b62).

9849d6f also feeds the ramp's reset as data from the reset synchronizer ahead of the scan bypass. On
95f7b7d synthesis had folded the ``clk_ramp`` bypass multiplexer into the new write logic (an
``a222oi`` cell with the synchronizer's output on two inputs), and placement stopped at the reset-tree
step: ``no scan bypass multiplexer after u_clock_reset.u_ramp_reset.u_domain_sync.stage1_q``.

Runs
----

On c6e5a2d's RTL ``startbehind`` fails in all 12 stopped cases (``clk_dsp`` stop and
``STOP_REQUEST[0]``, ``clk_ramp`` stopped after E1, E4 and E30, one and two radar chirp starts) and
passes in both controls with ``clk_ramp`` running; ``strobelate`` fails on seeds 1 to 3 and passes
with the strobe at W or W + 2 (first errors, shortened)::

   startbehind: clk_dsp stopped over 1 radar chirp start of profile 2 and a loopback chirp start of profile 1, clk_ramp stopped after E1 until 1 us after the samples: fits committed +0 and banks 00000002 (before 00000002) after 8 chirps of profile 1, expected its round fitted on the other bank and profile 2 without a fit
   strobelate: ramp state 00000000 after chain chirp 13 started, expected the commit 00001010 of fit 1, made while chain chirp 10 waited, with each chirp strobed at W + 1 of the one before
   strobelate: chain chirp 13 ran on set -1 with a residual phase error of 0.0395 rad, expected set 7 (fit 1) and at most 0.0026 rad

On 95f7b7d's RTL all 8 cases of ``stopfirst`` (``clk_dsp`` stopped, and ``STOP_REQUEST[0]``, released
20 to 400 ns after the first sample) and ``cutnext`` fail::

   stopfirst: clk_dsp stopped 10 clk_ramp cycles before the chirp start, restarted 20.0 ns after the first sample: fits committed +0 and banks 00000202 after 8 chirps of profile 1 (banks 00000202 before), expected one fit, of profile 1 alone; the first chirp was not counted in its round
   cutnext: fit of profile 3 after the cut chirp and 7 more; the cut chirp was counted in the round

On 9849d6f's RTL ``dspstop`` fails::

   dspstop: 16 chirp starts with clk_dsp stopped, then 7 more chirps: binned +7 dropped +1 lost +0 samples +2048, expected +8 +0 +0 +2048

With the RTL of 2269b62 the bench group passes, 18 of 18 items, 12 runs::

   startbehind: STOP_REQUEST[0] acknowledged over 2 radar chirp starts of profile 2 and a loopback chirp start of profile 1, clk_ramp stopped after E1 until 1 us after the samples: binned 104 dropped 0 lost 0 samples 26624 as expected
   startbehind: round of profile 1 fitted from its 8 chirps, on bank 1
   strobelate: residual phase error of chain chirps 8 to 21, in rad: 0.0395 0.0395 0.0395 0.0395 0.0006 0.0006 0.0006 0.0006 0.0006 0.0006 0.0006 0.0006 0.0006 0.0006
   strobelate: chain chirps from 12 on run on set 7 (fit 1), judged from chain chirp 12
   stopfirst: round of profile 1 fitted after its 8 chirps
   cutnext: no fit after the cut chirp and 7 more
   cutnext: round of profile 3 fitted from the 8 chirps after the cut chirp
   dspstop: round of profile 4 fitted after 16 chirp starts with clk_dsp stopped

The bench allows twelve runs, so the tests join existing 20 MSPS runs: ``startbehind`` the run of
``ring`` to ``dspstop``, ``strobelate`` the run of ``handover`` to ``rampreset``, ``cutnext`` the
``resets`` run and ``stopfirst`` the ``stoprestart`` run; the planted faults name the renamed runs.
The longest run takes about 9 s of the simulator's time in Verilator, against sign-off's 40 s note.

The bench measures the residual as the worst sample over all receivers of the phase error less the
trim correction, from its own error model, and gives 0.0395 rad before calibration for every seed.

Not covered
-----------

- ``stopfirst`` restarts ``clk_dsp`` after the first sample with the FIFO holding only that chirp's
  words; the window in which a chirp start sampled after the first sample pairs with it while the
  FIFO drains after a stop (interface, Chirps and profiles) is not run.
- No test places a chirp start within the pairing window around a first sample.
- The commit crossing (``clk_dsp`` to ``clk_ramp``) and the configuration crossings are held-word
  crossings still: a newer value waits behind the word in flight, and needs both clocks to run
  (interface, Configuration in the domains).
- Sign-off's mutants leave one survivor in the new crossing: with the named pair's slot-number
  compare stuck at 0, a word written to the named pair in the three edges before the source sees the
  name waits for the next write. No top-level test writes twice within those edges; the crossing's
  unit bench holds it.
