F3: chirp pairing, commit window, stop acknowledge and clk_ramp resets
======================================================================

Eight faults were seen at the block's ports on the sources of 0249cc2, each with an input that the
interface allows. F3 records the tests that show them and the runs of those tests before and after
the RTL mend (commit b3945bd). Six new top-level bench tests hold the eight cases. The bench allows
twelve runs and had twelve, so the tests join two existing 20 MSPS runs:
``+test=ring+review+rampstop+dspreset+dspstop`` and ``+test=handover+commitchain+stopack+rampreset``.
None of the cases depends on the sample rate.

Both runs were made with the sign-off command's bench group
(``signoff run signoff/guapore_qec.toml --only lock,design,bench``), once on the bench of this change
with the RTL of 0249cc2 put back, and once with the mended RTL.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
     - Mend
   * - A commit never reaches the ramp while its profile is strobed on every chirp-start edge
     - The window register reopened on the chirp-start edge itself, so the hold of p's commit never
       ended.
     - The edge after a chirp-start edge takes a held commit also when the next window of the same
       profile is open (W + 2).
   * - clk_dsp never acknowledges a stop after a chirp cut short
     - A frame-buffer half that was filling counted as work, and stays filling up to the next
       first-sample word.
     - A filling half waits for clk_adc and no longer counts; the write stage does.
   * - A clk_ramp stop in the two edges after E0 withholds the chirp start
     - The event was registered at E1 and the crossing loaded it at E2.
     - The event is decided from the state that E0 leaves and loaded into the crossing at E0, which
       sends it at once when free. The committed state crosses apart, so it never holds the crossing.
   * - A chirp start already paired is paired again after a clk_dsp reset, and one not yet paired is
       lost while clk_ramp is stopped
     - The framer's record and the crossing's copy were cleared by the region reset, and the source
       then sent the last event again.
     - The record and the copy are cleared by ``rst_n`` alone.
   * - After a clk_dsp stop over 15n + 1 chirp starts the loopback chirp pairs with an older start
     - The first event held and the newest carried the same sequence number.
     - The ramp skips the number that the crossing holds.
   * - A clk_ramp reset at E1 sends the chirp to profile 0's round
     - The event's fields were cleared by the reset before the crossing loaded them.
     - The fields are kept through the reset (and the event leaves at E0 anyway).
   * - A trimmed chirp whose codes a clk_ramp reset sent to 512 is averaged into the applied round
     - Nothing told clk_dsp of the reset.
     - The reset marks the latest trimmed chirp start cut; the framer carries the cut to the chirp
       until its binning begins and the estimator skips it, as it skips a chirp abandoned by a
       ``measure_enable`` fall: the chirp is binned and counts in no round.

Runs
----

On 0249cc2's RTL both runs fail, each test on its own case (first errors, shortened)::

   rampstop: chirp 0 of profile 2 dropped at its first sample (chirps dropped 1, expected 0), clk_ramp stopped after E0, restarted 4.0 us later
   rampstop: fits committed 0 and banks 00000000 after 8 chirps of profile 1 and 4 of profile 2, expected one fit, of profile 1 alone
   dspreset: clk_dsp reset of 120 ns after a chirp start, clk_ramp stopped until after the samples: binned +0 dropped +1 ..., expected +1 +0
   dspreset: sample chirp after a clk_dsp reset, with its chirp start lost in a clk_ramp reset: binned +1 dropped +0 ..., expected +0 +1
   dspstop: after 16 chirp starts with clk_dsp stopped, fits committed +0 and banks 00000202, expected the round of profile 4 fitted
   commitchain: ramp state 00000000 when chain chirp 11 started, two chirp starts after fit 1 was committed, expected the commit 00000808
   stopack: after a chirp cut by a clk_adc reset: STATUS 00000207 5.0 us after STOP_REQUEST[0] was set, clk_dsp never acknowledges
   stopack: after the words of an overflowed chirp: STATUS 00000207 5.0 us after STOP_REQUEST[0] was set, clk_dsp never acknowledges
   rampreset: no fit of untrained profile 5 after a chirp with a clk_ramp reset at E1 and 7 more
   rampreset: fit of profile 0 after 7 of its own chirps; a chirp of profile 5 with a clk_ramp reset at E1 was counted in profile 0's round
   rampreset: fit 3 committed after a trimmed chirp cut to neutral codes by a clk_ramp reset and 7 more, 6.13 codes from the phase error

With the mended RTL both runs pass, as do the other ten (bench 18 of 18 items)::

   rampstop: round of profile 1 fitted from its own 8 chirps, profile 2 still without a fit
   dspreset: clk_dsp reset of 240 ns after a chirp start, clk_ramp stopped until after the samples: binned 1 dropped 0 lost 0 samples 768 as expected
   dspstop: round of profile 4 fitted after 16 chirp starts with clk_dsp stopped
   commitchain: chain chirps from 12 on run on set 4, committed while chain chirp 10 waited
   stopack: after the words of an overflowed chirp: stop acknowledged, root gate closed
   rampreset: no fit of profile 0 after 7 of its own chirps, so no chirp cut at E1 joined its round
   rampreset: fit after 8 trimmed chirps within 0.66 codes of the phase error

``dspstop`` also runs k = 15, which passed before the mend, beside k = 16. The six tests take under
2 s of simulation each in Verilator.

Two existing checks of the bench expect a chirp that a clk_ramp reset cuts to be binned (``resets``
and ``stoprestart``), so the mend bins a cut chirp and keeps it out of every round rather than
dropping it; ``rampreset`` counts it the same way.

The unit benches of the crossing, the ramp, the framer and the estimator were extended to the new
behaviour, each new check seen to fail on a one-line broken copy of its module (``make unit``:
21 + 8 passed, estimator, fit, ramp and ring benches passed).

Not covered
-----------

- The tests run every chirp of ``rampstop``, ``dspreset`` and ``dspstop`` untrimmed, so pairing is
  shown through the counters and which round is fitted; a chirp measured under held trimmed codes is
  not exercised.
- A chirp measured while clk_ramp is stopped is measured under the held codes and is binned as
  announced; this is stated in the interface and not mended.
- A cut that reaches clk_dsp after the chirp's binning has begun leaves the chirp in its round.
- The chirp-start crossing still waits for the previous transfer when two chirp starts come a few
  cycles apart or clk_dsp is stopped; a clk_ramp stop then holds the newest event until clk_ramp
  runs again.
