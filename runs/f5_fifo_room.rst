F5: the FIFO room lost to the chirp-start crossing at a clk_dsp restart
=======================================================================

On the sources of f1c5cdf a ``clk_dsp`` stop of (D - 3) P, the longest that the 20-word FIFO absorbs
(850 ns at 20 MSPS and 680 ns at 25 MSPS without wire delay), lost a chirp to FIFO overflow when the
chirp-start crossing carried a word as ``clk_dsp`` restarted. The framer held every pop while that
crossing showed a moved newest pair or slot number or a read in progress, up to 6 ``clk_dsp`` cycles
after the restart, so the FIFO had that much less room. The hold had come with the newest-word
crossing (run F4, review case C1), and the documents had cut the figure to 755 / 600 ns for that case.
Any word that the ramp writes caused it: a chirp start, a commit taken or a cut.

Mend
----

The pops no longer wait (4e1f9ff). The framer notes at each pop whether the crossing was moving
(``word_wait_q``). A first sample popped then is written into a free half at once, and its chirp is
paired in the first cycle in which the crossing is still, with the newest chirp start by then
(``pair_late``), or dropped and counted if none has come (``drop_late``). The decision rests on the
same edge as the hold's, the pop, so the pairing window and case C1's pairing are unchanged.

Tests
-----

The new bench test ``stopcross`` (ebdfa42, in the runs ``stops`` and ``stops +rate=25``) stops
``clk_dsp`` for (D - 3) P with the gate enabled and disabled, four times over a loopback chirp's
chirp start and first samples (restart 0 to 3 quarters of an ADC period short of S after the first
sample) and four times inside a chirp at four phases with a radar chirp start of another profile in
the stop. It checks the overflow counter after each stop, and each round's counters and fit.

.. list-table::
   :header-rows: 1

   * - RTL
     - S = 850 / 680 ns
     - S = 755 / 600 ns
     - S = 500 ns
   * - f1c5cdf (pops held)
     - fails at both rates: 12 of 16 stops lose a chirp (over a chirp start at 0, 1 and 2 quarters;
       inside a chirp at phases 0, 2 and 3)
     - passes
     - passes
   * - 4e1f9ff
     - passes at both rates, 0 of 16 stops lose a chirp
     - not run
     - not run

First error on f1c5cdf::

   stopcross: gate_enable 1, over a chirp start, chirp 0, clk_dsp stopped 199 ns before its chirp start and restarted 849.99 ns after its first sample (0/4 clk_adc period short of 850 ns): chirps lost to FIFO overflow +1, expected +0

On 4e1f9ff's tree the sign-off command's bench group (``make bench``) passed 18 of 18 items before
``stopcross`` was added, and every bench run, ``stopcross`` included, passed after. Its mutants group
on that tree left the two survivors of run R21 and no new one. The framer's unit bench now holds the
crossing pending for 1 to 6 cycles and checks that no pop waits, that a first sample popped in a move
pairs with the newest chirp start by its end or is dropped, and that 8 longest stops over a first
sample lose nothing; five broken copies of the late pairing each fail it (365bb01).

Clock-tree stage
----------------

The first layout of 4e1f9ff stopped in the clock-tree stage, while the builder made the levels under
``clk_dsp``'s two trunk ends with the first of the three cell lists::

   [ERROR CTS-0900] Clock clk_dsp_always_on5081: the tree does not reach its root.

The stage now leaves out a list on which the builder stops and ends only when every list fails
(fb81f2d, 9e617f6). On the same placement the other two lists built, and the tree of the third was
kept::

   cts: clk_dsp tree of clkinv_16, clkinv_8, clkinv_4, clkinv_2 left out, the builder stopped on it: CTS-0900
   cts: clk_dsp tree of clkinv_16, clkinv_8 ends at 2.926 ns
   cts: clk_dsp tree of clkinv_16, clkinv_8, clkinv_4, clkinv_2, clkbuf_16, clkbuf_8 ends at 2.642 ns

That layout (``make final THREADS=8``) was then checked with the layout's own checks and sign-off's
slack, clocks and electrical checks, to set the pending list before the whole run. Sign-off's
electrical check passed, so its pending row was removed (the command fails a row under which nothing
fails), and so did the own clock report (``clk_dsp`` 0.349 / 3.018 ns, under the planned 3.1 ns). The
reset-tree report on the final layout still failed, with new figures, and the own hand-off views
check failed on one arc of the ss timing model (``ring_out_data[30]``, 4.540 ns against the layout's
4.586 ns, 45.4 ps apart against 40 ps). Both went into the pending list with these figures (d5eb9ca).
Run R22 is the whole sign-off run of that commit.
