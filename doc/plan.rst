Guapore-QEC plan
================

Guapore-QEC calibrates the quadrature phase error of the LO splitter in each of the four receivers of
a 77 GHz FMCW radar transceiver. During a loopback chirp every receiver sees a single-sideband tone at
+f_m, and any I/Q imbalance puts an image at -f_m (Radar transceiver BIST and self-measurement,
`Generating stimulus on-chip` and the I/Q imbalance row of `Test recipes`). The block cuts each
receiver's chirp into segments of ``FFT_POINTS`` samples, transforms each segment, and takes the image
against the tone as the phase and gain error at that point of the sweep. It averages the errors over 8
to 16 chirps of one chirp profile, fits a quadratic in time to the phase error, and then drives a
10-bit trim code to each receiver on every ``clk_ramp`` cycle of every later chirp of that profile.
Loopback chirps are trimmed too, so each round measures the residual error under the trim in use and
the fit updates the coefficients that the round ran with.

The ports and registers are in :doc:`interface`. This page is the specification of the behaviour
behind them: clocks, data flow, the exact arithmetic, the crossings, resets, scan, the floorplan and the
budgets. The Python reference model in ``model/`` follows it bit for bit.

The design is one flat level, ``guapore_qec``, on sky130hd with seven SRAM macros, about 36,000 cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func / scan_shift)
     - Setup / hold uncertainty
     - Runs
   * - ``clk_dsp``
     - 10 / 40 ns
     - 0.4 / 0.05 ns
     - FIFO read side, frame buffers, FFT, estimator, fit, table port 0
   * - ``clk_adc``
     - 40 / 40 ns
     - 1.0 / 0.05 ns
     - capture, DC removal, FIFO write side
   * - ``clk_ramp``
     - 20 / 40 ns
     - 0.6 / 0.05 ns
     - table port 1, prefetch, trim accumulators, trim outputs
   * - ``clk_ring``
     - 40 / 40 ns
     - 1.0 / 0.05 ns
     - ring segment, registers, fetch windows

The periods above are those of the 25 MSPS grade, at which the block is laid out and signed off. The
AFE's sample divider always gives ``clk_dsp`` at four times the ADC rate, so the 20 MSPS grade runs
``clk_dsp`` at 12.5 ns (80 MHz) and ``clk_adc`` at 50 ns, while ``clk_ramp`` and ``clk_ring`` stay as
they are. The same layout is timed at that grade too. The functional constraints take ``clk_dsp``'s
period as one setting (``CLK_DSP_PERIOD``, 10.0 ns unless given) and derive ``clk_adc``'s from it.
Synthesis, layout and sign-off read the default, and 12.5 ns times the second grade. The
uncertainties, the scan shift clocks and every port budget in ns are the same at both grades.
``sample_rate`` in ``CONTROL`` tells the fit which grade runs (Fit and table), and nothing else in the
block depends on the rate. The 500 ns ``clk_dsp`` stop holds at both rates.

.. list-table:: Speed grades
   :header-rows: 1

   * - ADC rate
     - ``sample_rate``
     - ``clk_dsp``
     - ``clk_adc``
     - Samples per ``clk_ramp`` cycle
     - FFT bin spacing
   * - 20 MSPS
     - 0 (reset)
     - 12.5 ns
     - 50 ns
     - 0.4
     - 1.25 MHz
   * - 25 MSPS
     - 1
     - 10 ns
     - 40 ns
     - 0.5
     - 1.5625 MHz

The four clocks are asynchronous to each other in both modes, and each may stop at any phase and
restart. None is divided or generated inside the block. ``clk_dsp`` passes one integrated clock gate
(``sky130_fd_sc_hd__sdlclkp_4``) next to its port. A small always-on group on the ungated clock holds
the reset synchronizer, the regional reset registers, the wake controller, the synchronizers that can
wake the domain (FIFO write pointer and discard request, configuration, the chirp-start crossing's
newest pair and slot numbers, and fetch requests) and the source ends of the two crossings that ``clk_dsp`` sends on
(bank commits and fetch answers). Every other ``clk_dsp`` register and all six ``clk_dsp`` SRAM clock
pins are on the gated clock. In ``scan_mode`` the gate is held open.

The gate opens while any of those synchronizers holds a request or any unit is busy. With
``gate_enable`` set, an idle counter then counts eight cycles without activity, and the registered
enable behind it adds one edge: after the cycle with activity that ends at edge k, the gated clock
gives edges k + 1 to k + 9 and then stops until the next activity. A word that ``clk_dsp`` has sent
to another clock is not activity, so the gate closes on time even while ``clk_ramp`` or ``clk_ring``
is stopped with a handshake open.

clk_dsp tree
~~~~~~~~~~~~

The ``clk_dsp`` port and its gate stand at the west edge, beside the table, while the sinks fill the
whole die. When the tree builder took the whole clock, its insertion delay came out between 2.75 and
3.39 ns on layouts that differed only in placement, so the first 1,400 um of the tree are placed by
the flow and the builder makes only the levels below them. Each stage has this budget at the slow
corner, on the routed layout, with arrivals midway between the early and late derates:

.. list-table::
   :header-rows: 1
   :widths: 16 60 12

   * - Stage
     - Cells and place
     - Budget (ns)
   * - port to gate
     - the port's wire into the gate's clock pin, beside the port
     - 0.15
   * - gate
     - ``sdlclkp_4``, loaded by the first trunk inverter alone
     - 0.50
   * - trunk
     - two ``clkinv_16``: one beside the gate drives a single wire of about 1,400 um down the west
       channel and along the band between the frame buffers and the north macros, the other stands on
       that band at the middle of the core's width
     - 0.75
   * - leaf levels
     - four to six inverter levels from the builder, ending in about 170 to 260 leaf inverters of 15 to
       22 sinks each
     - 1.70
   * - insertion delay
     - the latest ``clk_dsp`` clock pin
     - 3.10

The 3.10 ns leave 0.4 ns of the 3.5 ns budget (Budgets) to placement changes, and the clock report of
the flow holds every layout to it. The builder's levels are the stage that moves: their delay changed
by up to 0.35 ns between placements and between the cells that the builder may use, with no one list
of cells the best on every placement. The builder therefore builds them with three lists (``clkinv``
16, 8, 4 and 2; ``clkinv`` 16 and 8; the first list with ``clkbuf`` 16 and 8 added), and the flow keeps the
one whose latest clock pin is earliest.

The tree has the same stages at both grades, because none of its delays depends on the period: the
port's wire, the root gate beside the port, the trunk and the builder's levels. At 10 ns the plan
holds its skew to about 0.3 ns, the bound that the builder already works to, and its insertion near
the 2.6 ns of release 1.1 (2.618 ns at 0.309 ns of skew in R14). These are the plan's targets, and
the clock report of the 10 ns layout gives the figures. The 3.10 ns stage budget and the 3.5 ns limit
stay as they are.

The always-on group has a root buffer (``clkbuf_16``) beside the gate and a trunk of its own beside
the gated one. Once the trees below both trunks are built and held, the builder balances the port net
against what lies behind the gate and behind the root buffer, which puts about 1.3 ns of inverters
between the port and the root buffer. The always-on group then arrives within 0.15 ns of the gated
registers.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ingress
     - clk_adc
     - capture I/Q of four receivers, remove DC, write the FIFO at the capture edge
   * - framer
     - clk_dsp
     - pop FIFO words, pair sample chirps with chirp starts, write the frame buffers, feed the FFT
   * - segment FFT
     - clk_dsp
     - radix-2^2 single-delay-feedback pipeline, one sample per cycle, tone and image bins out
   * - estimator
     - clk_dsp
     - phase and gain error per segment, sums per profile, receiver and segment
   * - fit
     - clk_dsp
     - quadratic fit of the residual, coefficient update, table write, bank commit
   * - ramp
     - clk_ramp
     - prefetch, forward-difference accumulators, trim codes
   * - ring segment
     - clk_ring
     - ring node, registers, fetch windows, soft resets, stop requests
   * - clock and reset
     - all
     - reset synchronizers, regional reset registers, root gate, wake control

Four receivers at the ADC rate give exactly one complex sample per ``clk_dsp`` cycle at either grade,
so the FFT takes a sample on every cycle while a chirp is binned: 4 x 256 samples in 1,024 cycles (bench
figure ``chirp_cycles``). The FFT never stalls and nothing after it pushes back. The estimator, sums
and fit are sized for one tone and image pair per ``FFT_POINTS`` cycles.

Ingress
~~~~~~~

Because ``clk_adc`` can stop at any phase, no ``clk_adc`` register holds a sample on its way: the DC
removal is combinational between the pins and the FIFO storage, and the FIFO word is written at the
edge that captures it. The FIFO is 20 words of 97 bits with 6-bit Gray pointers (the depth and the
pointers' code are derived below). Each word holds a first-sample flag and the four receivers' I and Q samples after DC removal.

DC removal runs per channel (I and Q of each receiver) on a 20-bit signed state with eight fraction
bits, cleared by reset, and only on valid samples with ``dc_enable`` set:

.. code-block:: text

   y   = sat12( x - (acc >>> 8) )                       sent to the FIFO, clamped to -2048..2047
   acc = acc + (((x <<< 8) - acc) >>> dc_shift)          after y, with the estimate from before

With ``dc_enable`` at 0, y = x and acc holds. The estimate never leaves 20 bits, because each step moves
acc towards x * 256 and never past it.

The pins see only the subtraction, the saturation and the storage. Each channel keeps the sample of
the last edge, and the domain keeps a pending bit (the sample was taken with ``dc_enable`` set) and
that edge's ``dc_shift``. The estimate in force is acc plus the pending step, computed from those
registers alone, and every edge stores it into acc. So the update of sample k is applied after its edge
but before sample k + 1 is corrected, which is exactly the order of the two lines above, and the DC
level read by fetch is the estimate in force. The kept sample feeds only the estimate, never the
FIFO. The storage word at the write pointer is written at every edge at which the FIFO is not full,
which registers alone decide; the pointer moves only for a sample that is taken and not dropped, so a
word written on another edge is overwritten before the read half may read it.

At 25 MSPS the path from the pins gets 40 - 20 - 1.0 = 19 ns, against 29 ns at 20 MSPS. In 1.0 the
estimate update hung off the pins as well (subtraction, shifter and a 22-bit addition) and the
storage enables followed ``adc_valid``, which placed at about 24 ns.

A sample counter counts valid samples modulo 256 and is cleared by a sampled low ``adc_valid``. The
first-sample flag is set when the counter is 0, so a chirp begins at the first valid sample after a
low ``adc_valid`` and also at the first valid sample after a complete chirp. The second case matters
when ``clk_adc`` stops through the whole gap between chirps and no edge ever sees ``adc_valid`` low.

Only ``rst_n`` clears the FIFO pointers and their synchronizers, so a soft reset of either clock never
moves a pointer and each synchronized pointer changes by one Gray step at a time. After every reset of
``clk_adc`` the read half discards what the write half wrote before it, through a four-phase handshake
on two levels that only ``rst_n`` clears:

1. The write half raises its discard request at the first edge in reset. Writing stopped at the edge
   before, so the write pointer is final when the request rises.
2. The read half steps its pointer over every word up to the synchronized write pointer, one Gray step
   per cycle, without passing the words on, and raises its answer in the cycle after the last step.
3. When the write half has seen the answer and its reset has ended, it drops the request and is ready
   from that edge. The read half drops its answer when it sees the request fall, and the write half
   raises no new request before it has seen the answer fall.

The read half discards nothing while its answer is up, so words written after the request falls are
kept. A word popped before the read half saw the request belongs to a chirp that began before the
reset, and the framer drops that chirp as cut short at the first sample after the reset. The request's
synchronizer is on the ungated ``clk_dsp`` and wakes the domain, and a ``clk_dsp`` soft reset neither
moves the read pointer nor stops a discard.

With ``clk_dsp`` running, the write half is ready by the ninth ``clk_adc`` edge after its reset ends,
at either grade. In the worst case the request rises at the edge where the reset ends and the FIFO
holds 20 words. The read half sees the request within three ``clk_dsp`` cycles and the gated clock
gives its first edge at the fifth. The 20 steps end at the 24th and the answer rises at the 25th, which
is 312.5 ns after the request at 12.5 ns and 250 ns at 10 ns. With one ``clk_dsp`` period of wire
(12.5 or 10 ns) it arrives at 325 or 260 ns, is sampled by the seventh ``clk_adc`` edge (350 or 280 ns)
and leaves the synchronizer at the eighth, so the request falls at the ninth. After ``rst_n`` there
is nothing to discard and the write half is ready by the seventh ``clk_adc`` edge after ``rst_n``
rises.

Once ready, the write half takes samples only after it has sampled ``adc_valid`` low once: after a
reset inside a chirp the sample count would otherwise start in the middle of that chirp, and with
``clk_adc`` stopped through every later gap it would never realign. Samples that find the write half
not ready or not yet aligned are not taken. The sample counter that finds each chirp's first sample
and the DC tracking follow the samples taken, those lost to a full FIFO included, while the count of
samples accepted (fetch) counts only the words written.

A sample that finds the FIFO full is lost, and the rest of its chirp is not written up to the next
first-sample flag. The chirp is counted as lost to overflow.

FIFO depth
^^^^^^^^^^

A ``clk_dsp`` stop of S ns holds the clock at its level for S ns, so its rising edges around the stop
are S + c/2 to S + c apart, with c the ``clk_dsp`` period and P = 4c the ADC period. Take a FIFO of D
words and count the words that must fit before the write half sees the first word popped after the
stop:

- The oldest word not popped when the clock stops was written at most c before the first edge that can
  sample its pointer. Two edges of the write pointer's synchronizer on the free clock follow, then, with
  the gate closed, the edge that registers its enable, and the first gated edge pops. So the first pop
  comes less than S + 4c = S + P after that word's write (S + 3c with the gate open).
- The popped pointer crosses the write half's two-stage synchronizer. The write at the first
  ``clk_adc`` edge after the pop and the write one period later still see the old pointer.

That is at most ceil(S / P) + 3 words, so a zero-delay simulation loses nothing for S <= (D - 3) P. A stop one ADC period longer, S = (D - 2) P, loses a sample at every phase in the
middle of a chirp with the gate open or closed. In the chip each pointer bit may take up to its
bound (Crossings) to arrive, which moves both synchronizers by up to one edge. The bound is 10 ns at
20 MSPS and 8 ns at 25 MSPS, and the longest safe stop is taken as (D - 3) P - 20 ns at both grades.

.. list-table:: Longest ``clk_dsp`` stop while samples arrive
   :header-rows: 1

   * - FIFO
     - 20 MSPS, zero delay / chip
     - 25 MSPS, zero delay / chip
   * - 16 words (1.0)
     - 650 / 630 ns
     - 520 / 500 ns
   * - 20 words
     - 850 / 830 ns
     - 680 / 660 ns

The pops never wait for the chirp-start crossing (Chirp starts and samples), so these figures hold
whatever that crossing carries when ``clk_dsp`` restarts.

With 16 words the 25 MSPS grade meets the 500 ns stop with nothing to spare, and any jitter of the
restarted clock would lose samples. A FIFO of 32 words was laid out first: its 3,104 storage flops
and their 32-to-1 read multiplexers overflowed the south strip into the channels, and global routing
failed with 883 nets to cross the middle of the die over 715 tracks. The FIFO therefore has 20 words,
which leave 160 ns, four ADC periods, over the 500 ns at 25 MSPS, for 388 more flip-flops than 1.0.

A depth that is not a power of two needs its own pointer code. Each half counts a binary pointer b
from 0 to 39, two laps of the 20 slots, and the slot is b modulo 20. The pointer crosses as the 6-bit
code g(b) = gray(b + 12) XOR gray(12). The codes of 12 to 51 are the middle 40 of the 64 reflected Gray
codes, so every step, the wrap from 39 to 0 included, changes exactly one bit (gray(51) and gray(12)
differ in the top bit alone). The XOR changes no distance and makes g(0) = 0, the reset value of the
pointers and their synchronizers. The read half waits while the synchronized write code differs from
its own, as before. The write half turns the synchronized read code back into b and finds the FIFO
full when the two pointers are 20 apart, on the same slot in different laps.

Framer and frame buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each receiver's 512x32 frame buffer holds two 256-sample halves (address {half, sample}); the word is I
in bits 31:16 and Q in bits 15:0, sign-extended from 12 bits. A FIFO word with the first-sample flag
starts a sample chirp. The ``clk_dsp`` copy of ``measure_enable`` is taken at that first sample: with it
at 0 the chirp is skipped, is not counted as dropped and uses up its chirp-start event. Otherwise it is
paired with the latest chirp-start event, and dropped and counted when that event has already been
paired or there is none. The paired chirp takes a free half; when neither half is free it is dropped
whole and counted, so a half being binned is never overwritten. A chirp cut short by a new first-sample
flag is dropped and counted. After a ``clk_dsp`` reset the framer discards FIFO words up to the next
first-sample flag.

The framer keeps a record of the latest event: its sequence number, profile, bank, applied and cut
bits, and whether it has been paired. Only ``rst_n`` clears the record, so a ``clk_dsp`` soft reset
never lets a paired event be paired again, and an event that arrived before the reset and was not yet
paired is paired with the next sample chirp after it. A word that names the recorded chirp start as
the last one cut (Ramp) marks it cut, also when the word already carries a newer chirp start. A record not yet paired passes
the mark to the sample chirp that it is paired with, and the framer follows a paired chirp's half
until its binning begins, so the mark also reaches a chirp that is being written or is full. A cut
chirp is binned and counted as binned, and the estimator skips it as it skips the chirp abandoned by
a ``measure_enable`` fall, so it counts in no round and its profile's round goes on without it. A mark
that comes once the chirp's binning has begun changes nothing.

A half that is being filled waits for ``clk_adc``, not for ``clk_dsp``, so it does not keep the framer
busy. While a chirp's samples have stopped coming (a ``clk_adc`` reset, a FIFO overflow), the root
gate closes and a ``clk_dsp`` stop request is acknowledged, and the half stays as it is until the next
first-sample word frees it.

Full halves are binned in order of arrival: receiver 0's 256 samples, then receivers 1, 2 and 3, from
port 1, one sample per cycle for 1,024 consecutive cycles, starting at the FFT's phase 0. The tag that
goes with every sample is {applied, bank, profile, receiver, segment, last}. From the end of a round
until the fit's first read of its sums is accepted (``sums_hold``, three cycles), no new chirp starts
binning; the fit then stays ahead of the next round on its own (Fit and table). Binning may start up to
about 320 cycles after its half is full before the chirp after next finds no free half, and the chirp
gap of 2 us lets binning win back 160 cycles per chirp after a clock stop.

Every SRAM wrapper selects its macro in exactly one cycle per access, a read or a write of that port,
and in no other cycle. Each sample is written once and read once, so a binned chirp takes exactly 256
writes on port 0 and 256 reads on port 1 of each of the four frame-buffer macros; all four are written
together, and each is read during its own receiver's 256 cycles.

Segment FFT
~~~~~~~~~~~

A radix-2^2 single-delay-feedback pipeline, decimation in frequency, natural-order input, with a
free-running input phase counter. With ``FFT_POINTS`` = 16 and x[n] the 12-bit complex input:

.. code-block:: text

   n = 8*n1 + 4*n2 + n3,  k = k1 + 2*k2 + 4*k3,  n1,n2,k1,k2 in {0,1},  n3,k3 in 0..3
   H(n3,k1,k2) = sum_n2 (-j)^(n2*(k1+2*k2)) * sum_n1 (-1)^(n1*k1) * x[8*n1+4*n2+n3]      exact
   G(n3,k1,k2) = R( H(n3,k1,k2), W16^(n3*(k1+2*k2)) )                                   rounded
   X[k1+2*k2+4*k3] = sum_n3 (-j)^(n3*k3) * G(n3,k1,k2)                                 exact

``R(h, W^m)`` with ``W = exp(-j*2*pi/N)``, ``C = round(16384*cos(2*pi*m/N))`` and
``S = round(16384*sin(2*pi*m/N))`` (half away from zero) is
``re = (hr*C + hi*S + 8192) >>> 14`` and ``im = (hi*C - hr*S + 8192) >>> 14``. The 8- and 32-point
forms are given in the comment block of ``rtl/qec_fft.sv``; the block is built for 16 and 32 points,
because at 8 points the sums of eight profiles would need 1,024 words per macro. No other scaling: the outputs are 17-bit.
The tone is X[``tone_bin``] and the image X[``FFT_POINTS`` - ``tone_bin``]. The loopback offset f_m
sits on a bin centre, f_m = ``tone_bin`` x f_adc / ``FFT_POINTS``: at 16 points bin 1 is 1.25 MHz at
20 MSPS and 1.5625 MHz at 25 MSPS. A tone placed for one rate and sampled at the other sits between bins
(1.25 MHz at 25 MSPS is bin 0.8) and leaks about -19 dB into the image bin. After a
chirp's last sample the pipeline fills with zeros and the last pair comes out without further input.

The last stage's result passes one register outside its feedback loop before the tone and image are
captured (RTL freeze, release 1.2). A segment's pair is therefore valid 38 cycles after the segment's
first sample at 16 points and 73 cycles at 32 points, one cycle later than in release 1.1. The FFT's
busy flag counts segments until their pair is out, so the flush after a chirp's last sample and the
root gate's idle count cover that cycle too.

Estimator
~~~~~~~~~

For each segment, with tone T and image I (17-bit):

.. code-block:: text

   P_re = Ir*Tr - Ii*Ti        P_im = Ir*Ti + Ii*Tr        M = Tr*Tr + Ti*Ti
   phase = sat16( trunc(  2^17 * P_im / M ) )        units of 2^-16 rad
   gain  = sat16( trunc( -2^17 * P_re / M ) )        units of 2^-16
   (M = 0 gives phase = gain = 0; trunc is toward zero; sat16 clamps to -32767..32767)

P / M equals K2 / K1*, where the receiver's baseband is K1*z + K2*conj(z) for a tone z. It does not
depend on the tone's phase at the segment start. With I = A cos(a) and Q = A (1 + eps) sin(a + phi),
K2 / K1* is about (-eps + j*phi) / 2 for small errors, so phase is phi and gain is eps.

The sums live in two 512x32 macros (phase sums, gain sums), port 0 only, at address
{profile[2:0], receiver[1:0], segment}. Each profile keeps a round: active, chirp count, bank and
applied. A chirp whose bank or applied bit differs from its profile's round, or that finds no round
active, starts a new round. The first chirp of a round writes its values and later chirps read, add
and write, so no word is read before it is written and nothing is cleared. When a chirp's last
segment is written, the count goes up; at ``average_chirps`` the round is done and goes to the fit.
A read-modify-write needs two macro accesses per segment; the fit's reads take the free cycles.
Both sum macros are accessed together: per binned chirp 4 x S writes (64 at 16 points) when it opens a
round and 4 x S reads and 4 x S writes when it adds to one, and per round 4 x S reads by the fit.

When the ``clk_dsp`` copy of ``measure_enable`` falls, every round under way is abandoned at the next
edge: no profile keeps an active round, so the next chirp of each profile that is binned starts a new
one (sums overwritten, count 1). The chirp being binned at the fall counts in no round. That is a
chirp whose first sample was read at or before the edge at which the copy fell and whose last sum
would be written after it: its later segments are dropped, and the sums it wrote before are never
read. A round whose last sum was written by that edge has ended, and its fit goes on and commits
normally. Chirps that began before the fall but are binned after it (at most two, one per frame-buffer
half) are measured and open the new rounds.

Fit and table
~~~~~~~~~~~~~

The table holds 2 banks x 8 profiles x 4 receivers x 4 words at address
{bank, profile[2:0], receiver[1:0], word[1:0]}:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
     - Units
   * - 0
     - initial value v0 of the trim offset
     - 2^-20 code
   * - 1
     - first difference d1
     - 2^-24 code per ``clk_ramp`` cycle
   * - 2
     - second difference d2
     - 2^-32 code per cycle squared
   * - 3
     - status: [31:24] fit sequence, [20:16] chirps averaged, [15:0] gain error mean (2^-16)
     -

When a round of profile p on bank b with applied bit a and N chirps is done, the fit does, for each
receiver r, with S = 256 / ``FFT_POINTS`` segments, u_s = 2s - (S - 1), K = 5 * ``FFT_POINTS``,
S2 = sum u_s^2, S4 = sum u_s^4, DELTA = S * S4 - S2^2, all intermediates 64-bit signed and every
shift arithmetic:

.. code-block:: text

   RECIP[N]  = round(65536 / N)                                      N = 8..16
   m[s]      = (phase_sum[s] * RECIP[N]) >>> 16                      2^-16 rad
   e[s]      = sat20( (m[s] * TRIM_GAIN) >>> 8 )                     2^-8 code, clamp to +-(2^19 - 1)
   WA[s]     = round(2^24 * (S4 - S2 * u_s^2) / DELTA)
   WB[s]     = round(2^32 * u_s / (S2 * K))
   WC[s]     = round(2^40 * (S * u_s^2 - S2) / (DELTA * K^2))
   A = sum WA[s]*e[s]     B = sum WB[s]*e[s]     C = sum WC[s]*e[s]    (2^-32, 2^-40, 2^-48 code)
   k         = 4 if sample_rate = 0 (20 MSPS), 5 if sample_rate = 1 (25 MSPS)
   c0        = k * (3 - adc_delay[p]) - 1275                                    -4 d - 1263 or -5 d - 1260
   v0_fit    = A + ((B * c0) >>> 8) + ((((C * c0) >>> 8) * c0) >>> 8)          2^-32 code
   d1_fit    = ((k * B) >>> 8) + ((C * (k^2 + 2 * k * c0)) >>> 16)              2^-32 code
   d2_fit    = (2 * k^2 * C) >>> 16                                             2^-32 code
   old words = table words 0..2 of {b, p, r} if a = 1, else 0
   v0_new    = sat32(v0_old + ((v0_fit >>> loop_shift) >>> 12))
   d1_new    = sat32(d1_old + ((d1_fit >>> loop_shift) >>> 8))
   d2_new    = sat32(d2_old + (d2_fit >>> loop_shift))
   g[s]      = (gain_sum[s] * RECIP[N]) >>> 16
   gain_mean = sat16( (sum g[s]) >>> log2(S) )

``round`` is half away from zero, and the weights are exact integer divisions of integers. ``sat32``,
``sat20`` and ``sat16`` clamp symmetrically to +-(2^(n-1) - 1). The status word's bits 23:21 are 0, and
its fit sequence is an 8-bit count of committed fits that wraps, this one included, so the first fit
writes 1 (the fetch counter of committed fits saturates at 16 bits instead). The fit uses the ``TRIM_GAIN``, ``adc_delay``, ``loop_shift`` and ``sample_rate`` in force at the round's end. A round ends
when its chirp count reaches at least ``average_chirps``. The fit
writes the four words of every receiver to bank not-b and then commits {valid, bank not-b} for p.
The weights fit e(u) = a + b*u + c*u^2 by least squares over the segment centres. The sample in
segment s has u = (2t - 255) / ``FFT_POINTS`` for sample index t, and a trim code output j cycles
after the first corrected code (three edges after the chirp-start edge) lands on sample
t = rho * (j + 3 - ``adc_delay``), where rho is the number of samples per ``clk_ramp`` cycle (0.4 at
20 MSPS, 0.5 at 25 MSPS). So w = u * K = 10t - 1275 = kj + c0 with k = 10 rho, an integer at both rates.
The coefficients above are the forward differences of e(w) = A + Bw + Cw^2 along j: v0 = e(c0),
d1 = e(c0 + k) - e(c0) = kB + (k^2 + 2k c0) C and d2 = 2k^2 C, scaled to 2^-32 code. At k = 4 they are
1.0's terms exactly (B >>> 6, (C * (16 + 8 c0)) >>> 16 and C >>> 11), because an arithmetic shift of
an exact integer product is the same either way, so the 20 MSPS setting repeats 1.0 bit for bit.

With 1.0's constants at 25 MSPS each update would get 0.8 of the slope and 0.64 of the curvature, and
its centre would land about 64 ``clk_ramp`` cycles late. ``c0`` lies in -17,643..-1,263 at 20 MSPS and
-21,735..-1,260 at 25 MSPS (``adc_delay`` up to 4,095), so it takes 16 signed bits, and every product
above stays inside 64 bits.

Bank handover, per profile. The writer writes only a bank that the ramp has released, and then commits
it. Every chirp-start event carries the bank and applied bit that the ramp used; a round holds only
chirps that ran on one bank with one applied bit, and the fit writes the other bank. Before it writes,
it checks the ramp's committed state for p, which comes with the chirp-start events (Crossings): if
that already shows the other bank valid, the fit is skipped and counted, because the ramp could be
loading from it. The ramp keeps its committed state through a ``clk_ramp`` soft reset
(Crossings), so the reported state never falls back to nothing valid, and a neutral round can never
write the bank that the ramp is about to load. A round that ran neutral (applied 0) starts from zero
coefficients, never from table words, so nothing uninitialised is ever used and measurements taken with
and without coefficients never mix.

On port 0 of the table a fit reads the 12 old words (three per receiver) when the round ran applied and
writes 16 words unless it is skipped; each table fetch reads one word. On port 1 the ramp reads 12
words per prefetch (Ramp).

The fit reads a round's sums in address order, starting within eight cycles of the round's last write
and taking the next pair of words (phase and gain) within twelve cycles of the previous one; the design
takes one pair every eight cycles and finishes a fit, round to commit, in about 570 cycles at 16 points.
The next round of the same profile writes segment s of receiver r no earlier than 16 x (16r + s + 1)
cycles after the last write, so the fit always reads a word first, and an assertion in the estimator
checks it. Binning is held only until the fit's first read is accepted. The framer also holds the next chirp's binning while
``sums_hold`` is 1, so the next round never overwrites a sum before the fit has read it.

Ramp
~~~~

At a profile strobe the ramp latches the profile and that profile's committed bank and valid bit, and
uses them for the whole chirp. If valid, it prefetches the 12 words (four receivers x words 0 to 2)
from port 1 into shadow registers. At the chirp-start edge E0 the chirp is applied if ``ramp_enable``
is set, the profile is valid and the prefetch is complete. At E1 the accumulators load from the
shadows (acc0 = v0 << 12, acc1 = d1 << 8, both 48-bit in units of 2^-32 code), d2 is copied into a
register of the chirp's own and the run counter is loaded with the profile's ``ramp_length``, so the
next strobe may refill the shadows while the chirp runs; on each of the next ``ramp_length``
edges acc0 += acc1 and acc1 += d2, and then they hold. So code j, for j = 0 to ``ramp_length``, is the
polynomial at j, and code ``ramp_length`` holds until the next chirp-start edge. The code register takes
``sat10(512 + ((acc0 + 2^31) >>> 32))`` at the next edge and the output register the edge after, so
the first corrected code is on ``trim*`` at E3. An unapplied chirp drives 512 from E3.

A chirp start with no strobe since the previous chirp start runs neutral, so old shadows are never
used twice; an unapplied chirp loads zero accumulators and gives exactly 512. The accumulators wrap
modulo 2^48.

A strobe sampled on a chirp-start edge announces the next chirp. The chirp that starts on that edge
runs as announced by the strobe before it, or neutral if there was no strobe since the previous
chirp-start edge, and its event carries that announcement's profile, bank and applied bit (a neutral
chirp without one reports the profile and bank of the last strobe, applied 0). The new strobe's
prefetch starts at E1 while that chirp runs.

The bank-commit crossing's copy changes at a ``clk_ramp`` edge, and the ramp's committed state takes a
profile's bank and valid bit from it at the next edge, unless that profile's window holds them. A
strobe sampled at edge S latches the set at S + 1, from the committed state as it stands before that
edge. The window of profile p runs from S to the edge that ends it (W): the chirp-start edge, or an
earlier edge that samples a strobe of another profile. A commit for p that reaches the copy at an edge
from S to W + 1 is held and taken at edge W + 2, so the chirp runs and reports the set latched at its
strobe; one that reaches it before S is taken by S and used by that chirp. When W is a chirp-start
edge, W + 2 takes the held commit also when a strobe of p sampled at W or at W + 1 has already opened
p's next window, because that strobe has latched the set before the commit. The chirp that it
announces still runs the set before the commit, and the chirp announced after it is the first to run
the new set. A commit that reaches the copy at W + 1 belongs to the window that W ends. When W is a
strobe of another profile and p is strobed again at W + 1, the commit stays held through that new
window. A commit for p is therefore taken by W + 2 of the first chirp-start edge after it arrives,
whatever the strobes, and reaches the trim codes within two chirps of p. A commit for another profile
is taken at once, also during p's window and at p's strobe edge. A ``clk_ramp`` soft reset ends every
window, so a held commit is taken during the reset like one that arrives then.

Each chirp-start edge E0 writes an event {sequence, profile, bank, applied} into the chirp-start
crossing at E0 itself, together with the number of the last chirp start cut and the ramp's committed
bank and valid bit of every profile, which are also the acknowledge of the commits. The ramp writes the
word again at every edge that changes the committed state or the last chirp start cut. The crossing
never waits for ``clk_dsp`` (Crossings), so the newest word reaches ``clk_dsp`` even when ``clk_ramp``
stops right after the edge that wrote it, while ``clk_dsp`` is stopped or held by its stop request, and
each sample chirp is paired with its own chirp start whether or not ``clk_ramp`` runs during its
samples.

Sequence numbers run 1 to 15 and wrap to 1, and 0 means no chirp since ``rst_n``. A new chirp start
takes the first number after the last one that none of the crossing's eight slots holds and that is not
the number of the last chirp start cut. The word that ``clk_dsp`` holds is still in its slot whenever a
word that ``clk_dsp`` may copy next is written (Crossings), so after a stop of ``clk_dsp`` over any
number of chirp starts the newest event still differs from the one delivered before it. An event is new
to the framer only when its sequence number is not 0 and differs from the last one seen, and a word that
names the framer's recorded chirp start as the last one cut marks it cut (Framer and frame buffers). The
sequence counter and the framer's record are cleared by ``rst_n`` alone, so a soft reset of either
domain never makes an old event look new or a new one look old.

The event's sequence number, profile, bank and applied bit, and the number of the last chirp start cut,
are cleared by ``rst_n`` alone too, since they describe what was sent. A ``clk_ramp`` soft reset sends
the codes to 512, so when the latest chirp start before it ran applied, the reset makes it the last
chirp start cut, and every word from then on names it. The cut therefore reaches ``clk_dsp`` even when
``clk_dsp`` only sees a word written after the next chirp start. A chirp that started unapplied drove
512 anyway, is not cut, and is binned into its profile's unapplied round as announced. A chirp measured
while ``clk_ramp`` is stopped is measured under the codes that ``trim*`` hold and is paired and binned
like any other.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From, to
     - What
     - Scheme
   * - clk_adc to clk_dsp
     - FIFO write pointer; FIFO words
     - Gray pointer through a two-stage synchronizer; words qualified by it
   * - clk_dsp to clk_adc
     - FIFO read pointer
     - Gray pointer through a two-stage synchronizer
   * - clk_adc to clk_dsp, back
     - FIFO discard request; its answer
     - four-phase handshake of levels through two-stage synchronizers, each held until answered
   * - clk_ring to the others
     - configuration, fetch requests
     - held word, toggling request and acknowledge
   * - the others to clk_ring
     - fetch answers
     - held word, toggling request and acknowledge
   * - clk_ring to the others, back
     - soft resets, stop requests; stop acknowledges, reset status
     - static levels through two-stage synchronizers
   * - clk_dsp to clk_ramp
     - bank commits
     - held word, toggling request and acknowledge
   * - clk_ramp to clk_dsp
     - chirp-start events with the ramp's committed state, the copy kept through a ``clk_dsp`` soft
       reset
     - newest word in two pairs of four slots; the newest pair, Gray slot numbers and the pair read
       through two-stage synchronizers

The source ends of the bank-commit and fetch-answer crossings run on the ungated ``clk_dsp``. Their
words are loaded from registers on the gated clock, which hold still while the gate is closed, and the
acknowledge of a stopped ``clk_ramp`` or ``clk_ring`` closes the handshake when that clock restarts,
without opening the gate. An acknowledge synchronizer that woke the gate instead would restart the
gated clock for every handshake and need its own hold; the free clock costs 65 flops.

Every held-word crossing carries a value, not an event. The source copies its current value into the
held register when it starts a handshake, which it does only when the last one is closed and the value
differs from the copy, or the other side has been reset since. The request toggles once per transfer;
the destination captures the held word when the synchronized request differs from its acknowledge, and
the acknowledge then copies the request, so a handshake is closed when the synchronized acknowledge
equals the request. The held register, the request and the acknowledge are cleared only by their own
domain's power-on reset, so a soft reset of either side never moves them and never changes a word that
the destination is capturing. A soft reset of the destination blocks its capture while it lasts and
clears its copy; the destination's ready level (set by its first capture after a reset) returns through
a synchronizer, and the source sends again while it is low. A four-phase handshake whose ends a soft
reset clears was tried first: a unit bench showed it reading an old acknowledge and reloading the held
word while a capture was pending. A repeated transfer of the same value does no harm.

The bank-commit crossing keeps its copy instead. Its copy, ready level and acknowledge are cleared by
``rst_n`` alone, and it goes on capturing while ``clk_ramp`` is in soft reset, as long as ``clk_ramp``
runs. The ramp's committed banks and valid bits are cleared by ``rst_n`` alone as well, so the ramp
never falls back to a set older than the newest commit that has reached it, and no resend is needed
after a ``clk_ramp`` reset.

A held word waits for the acknowledge before it takes a newer value, so a newer value stays in the
source while the word before it is in flight, and leaves only at a later source edge. The chirp-start
crossing must not wait, because the chirp after a chirp start may be measured while ``clk_ramp`` is
stopped. Its source writes each word at the ``clk_ramp`` edge that makes it, into one of eight slots in
two pairs of four. ``clk_dsp`` names the pair that it reads, and the source writes the other pair, in
the slot after that pair's newest, which it then marks newest. Each pair's newest-slot number steps
in Gray code, and the numbers and the newest pair cross through synchronizers on the ungated
``clk_dsp``. The reader reads when the newest pair is not the pair that it names, or when the named
pair's number has moved since its last copy. It names the newest pair, waits two edges so that the
slot number it uses was sampled after the name left, and copies that pair's newest slot at the third
edge. The other pair's number is not watched: four writes bring a Gray number back to its value, and
those writes move the newest pair, which changes only once the source has seen a new name and so never
returns to a value unseen. The named pair takes at most three writes after a copy, too few to bring its
number back.

The source sees a new name within three ``clk_ramp`` edges: two synchronizer stages, and one more when
the first stage resolves late. Up to then it may still write the named pair, and those three writes
fill the pair's other three slots, never the one being read. Once it has seen the name it writes only
the other pair. The slot that the reader copies was therefore written before its number was sampled,
at least two ``clk_dsp`` cycles before the copy, and is not written again until the reader has named
the other pair. A stop of either clock at any phase only lengthens a step, so none of this depends on
how long a clock stops. A copy never goes back to an older word, because each read names the pair that
was newest after the previous read sampled its slot number, and a word written at the last edge before
``clk_ramp`` stops is copied within about ten ``clk_dsp`` edges once ``clk_dsp`` runs. The word that
the copy holds stays in its slot until four more words have gone to its pair, and the last of those
comes only after the reader has named the other pair and the source has seen it. Every word that the
reader may copy next is written before that, so the copy's word is still in a slot when it is written,
and the ramp's numbering rule (Ramp) rests on that.

The reader and the copy run on the gated ``clk_dsp``. A moved number or a read in progress keeps the
root gate open, as a held word's request does, and holds the framer's FIFO pops (Chirp starts and
samples). The slots, the slot numbers, the name and the reader's state are cleared by ``rst_n`` alone
on both sides, and neither soft reset moves them, so the reader goes on through a ``clk_dsp`` soft
reset. The copy is cleared by ``rst_n`` alone as well, together with the framer's record of the latest
event, which goes on taking words during that reset, so an event is never delivered twice as new and
never lost to it.

Every crossing path has ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. Gray
pointer bits are bounded to 80% of the ``clk_dsp`` period, 8 ns at 25 MSPS and 10 ns at 20 MSPS (and
10 ns in scan shift). The read pointer steps at most once a ``clk_dsp`` cycle, and its bits arrive within
8 ns plus the 0.6 ns skew budget of ``clk_dsp``, which stays under the 10 ns step, so ``clk_adc`` never
sees a pointer that did not exist. The write pointer steps once in 40 or 50 ns. Every other crossing
path is bounded to the faster clock's period, which is 10 ns (12.5 ns at 20 MSPS) wherever ``clk_dsp``
takes part. There are no clock groups and no blanket false paths. The FIFO's discard handshake relies
on the Gray bound too: the request rises one ``clk_adc`` period after the last write and the answer one
``clk_dsp`` cycle after the last step, so the pointer bits always arrive before the level that follows
them, and the pointer seen with the request or the answer is final.

Chirp starts and samples
~~~~~~~~~~~~~~~~~~~~~~~~

A chirp's first sample and a chirp start reach the framer by different crossings. Call D1 and R1 the
first ``clk_dsp`` edges that sample the new write pointer and the chirp-start crossing's moved newest
pair (or the named pair's slot number, for a word that goes to the pair being read). Without wire
delay, D1 comes 0 to 1 cycle after A0 and R1 0 to 1 cycle after E0. A pointer or crossing bit may
take up to its bound (Crossings) and a first stage may resolve late, so either edge may come one cycle
later, 0 to 2 cycles after its source edge.

.. list-table:: Edges from the pins to the framer
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - First sample
     - Chirp start
   * - source
     - A0, the ``clk_adc`` edge that takes the first sample, writes the word and steps the write
       pointer
     - E0, the ``clk_ramp`` edge that samples ``ramp_chirp_start``, writes the event into a slot and
       marks its pair newest
   * - D1, R1
     - the pointer's synchronizer samples the new pointer
     - the newest pair's synchronizer samples the new pair
   * - + 1
     - the synchronizer's output moves
     - the synchronizer's output moves, and a first sample popped from the next edge on waits for
       the copy
   * - + 2
     - the word is popped
     - the reader names the pair
   * - + 3
     - the framer classifies the word (``start_chirp``)
     - the slot number is sampled again
   * - + 5
     -
     - the copy is taken and ``event_update`` rises
   * - + 6
     -
     - the framer takes the event and pairs a waiting first sample with it
   * - latency
     - 3 to 5 cycles after A0, 4 to 6 when the pointer opens the root gate
     - 6 to 8 cycles after E0, 7 to 9 when the crossing opens the root gate

The chirp start takes three cycles more than the sample. The framer therefore notes at each pop
whether the crossing shows a move or a read. A first sample popped while it does is written into a
free half at once, and its chirp is paired in the first cycle in which the crossing is still, with the
newest chirp start by then, or dropped if none has come. The pops go on meanwhile, so the wait takes
no room in the FIFO. A chirp start whose newest pair is sampled at or before the edge that samples the
first sample's pointer (R1 no later than D1) is therefore paired with that chirp. One sampled later is
not, because the word is popped before the crossing shows the move. With the root gate open the
pairing thus turns on E0 against A0 within the 0 to 2 cycles by which D1 and R1 may follow them. When
the first sample's pointer opens the gate, the pop comes an edge later and a chirp start that follows
within a cycle finds the gate open, so the window after A0 grows to 3 cycles.

.. list-table:: Chirp starts near A0 whose pairing is not fixed
   :header-rows: 1

   * - Grade
     - ``clk_dsp``
     - Before A0
     - After A0, gate open / closed
   * - 25 MSPS
     - 10 ns
     - up to 20 ns
     - up to 20 / 30 ns
   * - 20 MSPS
     - 12.5 ns
     - up to 25 ns
     - up to 25 / 37.5 ns

The interface rounds these figures up to 30 ns before and 40 ns after. A loopback chirp's own
chirp-start edge comes at least 1 us before its first sample, so only a chirp start of another chirp
can fall in that window. The window assumes that the first sample reaches the head of the FIFO as it
is written. After a ``clk_dsp`` stop, samples wait in the FIFO, and a chirp start that crosses before
the first sample is popped is paired with that chirp even when it was sampled after A0. The FIFO then
empties at three words in every four cycles, so this lasts at most about 35 cycles after the restart.

Resets
------

``rst_n`` clears every flip-flop asynchronously. Each domain has a two-stage synchronizer on its own
ungated clock that releases the reset. A soft reset from the ring is synchronized first and then
asserts the domain's reset synchronously at a clock edge, so nothing in the domain changes between its
edges and no SRAM or crossing sees a half-changed word. In ``clk_dsp`` the synchronizer feeds one
regional reset register per region, and each region's flops are reset from its own register. The
units are grouped by where they stand, and a region whose reset pins spread over more than about
1 mm is split by unit:

.. list-table:: Regions of the ``clk_dsp`` reset
   :header-rows: 1

   * - Region
     - Units
   * - 0
     - framer and frame buffers
   * - 1
     - FFT
   * - 2
     - fit, the ``clk_dsp`` fetch target and the configuration crossing's destination
   * - 3
     - table port 0
   * - 4
     - estimator and its two sum memories
   * - 5
     - the bank-commit crossing's ``clk_dsp`` end

The registers are equal, so every region leaves reset at the same edge. Each regional register, with
its bypass multiplexer, stands at the centroid of the flops that it resets (Floorplan), so that a
release at 10 ns reaches its region over the shortest wires. In ``scan_mode`` every reset that flops see
follows ``rst_n`` directly: the bypass multiplexer sits at the output of each synchronizer and of each
regional register, because those are scan flops too. SRAM chip selects are cleared synchronously. A soft reset asserts four edges after its bit rises (two to
synchronize the request, two through the reset chain) and releases four edges after it falls; each
``clk_dsp`` regional register follows one edge after the synchronizer, so the ``clk_dsp`` logic leaves
reset one edge later than the other domains (the third edge after ``rst_n``, the fifth after a soft
reset's bit falls). A crossing's capture, its acknowledge and its ready level move only together, on a
capture, so a crossing's destination never acknowledges a word that it did not take. A destination's
copy reads 0 from its reset until its first capture; the bank-commit and chirp-start copies read 0
only after ``rst_n``.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - clk_dsp
     - Frame-buffer halves, FFT, rounds, fit and counters are cleared; chirps in flight are lost
       uncounted. The commit register clears, so every profile becomes invalid and, once the commit
       arrives, trims neutral from its next strobe; the next round then starts from zero. The FIFO
       pointers and a discard under way are kept, and the framer discards words up to the next
       first-sample flag. The framer's record of the latest chirp start and the chirp-start crossing's
       copy are kept, so a chirp start already paired is never paired again, and one not yet paired is
       paired with the next sample chirp. Table and sum contents stay but are not used before being
       written again.
   * - clk_adc
     - The DC estimates and the write half's counters clear, but not the FIFO pointers. The read half
       discards every word written before the reset, the samples of a chirp in progress are lost, and
       the framer drops that chirp as cut short. The write half takes samples again after the
       discard and a low ``adc_valid`` (Ingress).
   * - clk_ramp
     - Codes go to 512 and the chirp in progress ends; shadows, prefetch, accumulators, counters and
       the last strobe clear, so a chirp start with no strobe since the reset reports profile 0,
       bank 0, applied 0. The event's fields are kept. A reset after a chirp start that ran trimmed
       reports that chirp as cut, and ``clk_dsp`` leaves it out of every round unless its binning has
       begun (Framer and frame buffers). The committed banks and valid bits are kept, and commits that
       arrive during the reset are taken, so the first strobe after it (at the first edge after the
       reset ends) loads the newest committed set, and the chirp-start crossing reports it. Event
       sequence numbers go on from where they were.
   * - clk_ring
     - Only through ``rst_n``, which resets everything.

Scan
----

Scan flops replace every flip-flop after the floorplan. The chains are stitched by location after a
first global placement, one set per clock domain so that no chain crosses clocks, at most 1,500 flops
each, ten chains in all. No chain ends on a synchronizer's first stage. The spare flops (Spare cells)
stay plain flops on no chain. In ``scan_shift`` all four clocks run at 40 ns, ``scan_mode`` and
``scan_en`` are 1 by case analysis, SRAM chip selects are inactive, and ``scan_en`` has its own buffer
tree. In that mode ``rst_n`` reaches every flop's reset through the bypass multiplexers with no
synchronizer, so the tester holds it high through the shift and the constraints hold it at 1.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with the long edge south. Standard-cell utilization is the
area of all standard cells except fill and decap over the core area left after the macros and their
halos, 45% at RTL freeze: core area = macro area with halos + cell area / 0.45, rounded to the site
grid. Placement follows the data flow from the south edge upward:

1. A strip of about 70 um along the south edge holds each receiver's capture, DC removal and FIFO
   storage under its pins, and the trim output registers under theirs.
2. The four frame buffers stand rotated in a row above that strip, one above each receiver's pins,
   mirrored in pairs so that both write ports share a channel. The channels hold the framer, the read
   capture registers and the ramp's accumulators and rounding next to their trim pins.
3. The two estimator macros stand against the north edge with port 0 facing south. The table stands
   near the west edge, its ``clk_ramp`` port towards the ramp control and its ``clk_dsp`` port towards
   the fit. The FFT, estimator and fit fill the band between, and the ring segment sits at the north
   edge between the macros.
4. Signals use met1 to met4 and cannot cross a macro; power uses met5. Met5 straps lie exactly over the
   rotated frame buffers' met4 supply stripes.

After the first global placement a script finds the flops behind each of the six ``clk_dsp``
regional reset registers by query, tracing the register's output through its bypass multiplexer and
buffers to the reset pins, and moves the register to the nearest free site at their centroid with the
multiplexer beside it. The later placement steps keep them there. In release 1.1 the placer had put
all four registers of that release together near the middle of the die.

After the second global placement every reset source gets a buffer tree planned from the placement:
each regional register's bypass output, and each synchronizer's output in every domain. The pins are
split by place into leaves of at most 24 pins, every pin sits under the same number of levels, a
trunk of single buffers carries the reset from a far root to its pins, and the cells are sized for
slew and then for skew. Timing repair leaves the tree alone above its last level; the hold repair may
pad the last level. The reset tree report gives each tree's insertion delay and skew at the slow
corner and fails a tree over 0.4 ns of skew or 3.0 ns of insertion delay, or whose pins sit under
unequal levels.

Spare cells
~~~~~~~~~~~

About 1% of the cells (about 360) are spares for later metal-only fixes. They come in groups of
NAND2, NOR2, inverter, MUX2, buffer and reset flop cells, named ``spare*``, spread on a grid
over the standard-cell area and placed more densely near the FFT, the fit and estimator, and the
framer. The exact count and mix are what the spare script sets. The script runs after the first global
placement and finds free sites in the rows by query, never in a macro halo or a blockage. Every input
of a spare is tied and every output is left open, so no spare pin is a timing endpoint and the flop's
clock pin is no clock sink.

The spares take no part in scan and are left out of every sizing, buffering and repair step. The
floorplan check holds their count and spread. It exempts them from its scan checks by name, because
they have no function, and it still fails on any other flop that is off its chain. Placement and every
later layout stage (clock trees, routing, each ECO round, fill) end with a check that no spare cell
was resized, unfixed or untied, before the stage writes its database. Their area, about
3,100 um2 or 0.34 point of utilization, counts in the netlist utilization that the check holds
(RTL freeze).

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 3e7547a and changed twice after that. Commit 837cdd7 took the
second review's findings N2, N5 and N8 (see the design review). Commit 78a6e5e took N4 (framing of the
ring after a reset), N6 (the ramp keeps its committed banks through a ``clk_ramp`` reset, which also
closes the fit's skip window after that reset), N7 (the FIFO discard after a ``clk_adc`` reset), the
root gate that stayed open while a commit waited for a stopped ``clk_ramp`` (a failing check of the
bench run ``stops``), and the two ambiguities that review left open. Each came with a check that was
seen to fail first. A later change needs a reason from a report, a review or a failing test. The
netlist of 78a6e5e has 34,067 cells (8,194 registers), so the outline below still holds.

Release 1.1 changed the RTL for the 25 MSPS grade, for the reasons of the speed-grade review (see the
design review). Commit adcb39a added ``sample_rate`` and the fit's step and origin per rate (G1), and
1d019ea scales C in place so that d1 and d2 share one product. Commit 37b2f6a deepened the FIFO to 32
words (G2), and 5dc1187 cut it to 20 words with pointers over 40 steps once the 32-word layout had
failed to route (FIFO depth). Commit f8d667d moved the DC estimate's update after the edge and took
``adc_valid`` off the storage enables (G3). The fit's check at 25 MSPS in the estimator and fit unit
bench and the model's test of 1.0's constants at 25 MSPS failed on the RTL before G1's change, and the
ingress unit bench's longest stops and pointer codes failed on the 32-word FIFO before the 20-word
one. G3 changes no result, so the ingress unit bench holds the new DC removal to 1.0's arithmetic
edge by edge, and the change shows in the ADC path's slack (run records, T1). The netlist has
36,609 cells (8,703 registers) and 446,611 um2 of cells with scan flops, which take 48% of the frozen
core's rows left after the macros and halos, against 45% at the first freeze. The outline stays, and
the flow's floorplan check holds the placed design to 48% (``netlist_utilization`` in the flow's
settings).

At the first freeze the synthesized netlist had 34,172 cells (8,195 of them registers, counted with
the root clock gate) and 418,874 um2 of standard cells once every flop is a
scan flop. The seven macros with their 10 um halos take 2,050,246 um2, so the core is
2,050,246 + 418,874 / 0.45 = 2,981,077 um2, which on the site grid at 1.6:1 is 2,184.08 um x
1,365.44 um (1.600:1, long edge south). With margins of 5 um rounded up to the grid (5.06 um, eleven
sites, at the sides and 5.44 um, two rows, at top and bottom), the die is 2,194.20 um x 1,376.32 um,
3,019,889 um2 against the specification's goal of at most 3,020,000 um2. The flow lays every later
netlist out in this outline
(``frozen_core_size`` in the flow's settings). The four frame buffers (416.54 um wide once rotated) and
five channels share the south width: (2,183.62 - 4 x 416.54) / 5 is about 103 um per channel, about
83 um inside the halos.

The SRAMs' address and mask pins have a 40 ps slew limit. Each wrapper drives them from
``sky130_fd_sc_hd__clkinv_16`` inverters at the pins (about 31 ps at 80 ps input slew), with their
registers next to them, so the limit is met without an exception. Read data goes into a capture
register on every cycle with no logic ahead of it, and a hold register keeps the last read, so a
wrapper's read data stays valid until its next read. The wrappers hold their macros deselected while
``scan_mode`` is 1, because the select registers are scan flops and shift then.

Release 1.2
^^^^^^^^^^^

Release 1.2 changes the RTL to close the layout at 10 ns. The placement trial T1 (run records) lists
ten ``clk_dsp`` endpoints within 0.5 ns of the 10 ns period, about what the clock tree and the routed
wires will take. They are seven bits of ``u_framer.word_q`` from ``read_binary_q``, the delay line of
FFT stage 3 and two bits of ``u_fit.d1_work``. Each change below mends one of them, or a path that
R14's routed layout leaves short of 10 ns, and no other path changes. The cases H1 to H4 are those of
the design review, `100 MHz review`.

FIFO read select. T1's worst path (-0.121 ns) starts at the read pointer
(``u_framer.read_binary_q[2]``), decodes the slot in five gates, is buffered out to the 20 words of
every bit and ends in the AND-OR select at ``u_framer.word_q``. A one-hot read-slot register now takes
the decode's place. It changes at the same edge as the read pointer, rotating by one slot at every
pop and every discard step and wrapping where the pointer's slot wraps, and it is reset with the
pointer. The select reads its bits directly, so one register and one AND-OR level remain on the path.
No data register stands ahead of the pop (H1). A word is read at the same edge as in 1.1, so the
longest stops stay 850 and 680 ns without wire delay (830 and 660 ns in the chip).

FFT loops. Stage 3's loop (+0.41 ns in T1) holds two chained 16-bit additions whose carries ripple,
and stage 4's (+1.29 ns) a 17-bit addition or subtraction whose operands the rotation swaps. A
register inside either loop would change the transform, so each loop now adds with a parallel-prefix
adder written in the RTL (``qec_fast_adder``), and its margin no longer rests on the adder that
synthesis picks. The sums are those of 1.1 bit for bit, and no latency changes.

FFT output. The path from stage 4's adder through the result select to the tone and image capture
(+1.47 ns) is cut by a register outside the loop. The FFT's latency grows from 37 to 38 cycles at 16
points (Segment FFT), and the bin offset moves by one with it. The busy flag, the flush and the idle
count still cover a chirp's last pair. The FFT still takes a sample on every cycle, so a chirp is
still binned in 1,024 cycles.

Fit scaling. R14's worst routed ``clk_dsp`` path is the fit's scaling of C in place, from
``u_fit.final_c[5]`` to ``final_c[45]``: a 46-bit sum of shifted copies of C in one cycle, 9.04 ns of
data path at ss and so about -0.9 ns at 10 ns. The scaling of C c0 into ``d1_work`` is a sum of the
same form, and T1 found the update ``d1_work += (k B) >>> 8`` at +0.439 ns. These sums are now spread
over the fit's sequence steps, which have cycles to spare, so that no cycle holds more than one wide
addition of two operands. Each scaling by k is one addition (4x + x at 25 MSPS, 4x + 0 at 20 MSPS):
k C at step 9 and k^2 C at step 12, k (C c0) at step 17 with (2 k C c0 + k^2 C) >>> 16 at step 18,
and k B at step 25 with its shifted sum into ``d1_work`` at step 26. ``final_b`` widens to 46 bits
and ``d1_work`` to 58. The multiplier's issue steps do not move, so the longest fit still takes 567
cycles at 16 points and 308 at 32, round to commit (Fit and table), and the results are those of
1.1 bit for bit.

Twiddle products. The routed run B1 (1.1's RTL at 10 ns) missed by 0.003 ns in the twiddle
multiplier, from a factor register through a partial product, the sum of two products and the carry
chain into ``low_im``, with every endpoint of that stage within 0.13 ns, while its output stage kept
1.08 ns. T1 had not listed it, because the tree's skew and the routed wires took its margin after
placement. The multiplier now registers its eight partial products, and the output stage forms both
sums, the shift of the low half and the total. The stages stay three, so the latency does not
change, and the output is that of 1.1 bit for bit. It costs 104 registers.

The changes are these commits: ec21075 (FIFO read slot), a4ec9d4, a3c7579 and bd223ea (prefix
adders), 3cd5cdb (stage 4 output register), e9d7efe and d9cc694 (fit scaling) and f10cba5 (twiddle
products).

Nothing changes at the ports. A chirp still takes 1,024 ``clk_dsp`` cycles, the first trim code is
still on ``trim*`` three ``clk_ramp`` edges after the chirp-start edge (1 to 4 allowed), and a 500 ns
``clk_dsp`` stop loses nothing at either rate.

The spares, the one-hot register and the FFT's output and twiddle registers push the placed design
beyond the 5 points that the floorplan check allowed around 1.1's 48%: run B4 placed at 53.9%. The
netlist utilization is therefore restated from the 1.2 netlist synthesized at 10 ns (run B4), as
its cell area with scan flops (458,125 um2, 48.7% of the frozen core's 940,437 um2 of rows) plus the
spare cells and their tie cells (4,046 um2, 0.4 point), which is 49.1%. ``netlist_utilization`` in
the flow's settings holds that figure. B4's placement stands 4.8 points above it, inside the
check's window of 5 points, the taps (1.7 points) and the repair's buffers making the difference.
The outline stays.

Release 1.3
^^^^^^^^^^^

Release 1.3 lets software see when ``clk_ring`` may stop. Release 1.2 asked for 16 ``clk_ring``
cycles after the last configuration write (case N13 of the design review). That count holds only
while every domain's clock runs. With ``clk_adc`` stopped between frames or ``clk_ramp`` in standby, a
second write to the same domain waits behind the first transfer until that clock runs again, and its
word is loaded into the crossing only after the acknowledge has come back on ``clk_ring``, so no
fixed count of cycles covers it. The release adds two things and nothing else:

- ``STATUS[16]``, ``[17]`` and ``[18]`` read the pending state of the configuration crossings of
  ``clk_dsp``, ``clk_adc`` and ``clk_ramp`` (``u_xfer_dsp_config``, ``u_xfer_adc_config`` and
  ``u_xfer_ramp_config``). ``qec_xfer`` gets the output ``src_pending = dirty | resend_q``, which is 1
  while the source value differs from the held word or a resend is owed after a reset of either side.
  Once it is 0, the domain takes the newest value when its clock next runs.
- ``ID`` reads 0x51EC0103, so that software can tell the revised die from releases 1.0 to 1.2
  (0x51EC0100).

The interface gives the polling procedure that replaces the 16-cycle rule, and the design review's
`ECO review` its cases E1 to E5. The bits come from ``clk_ring`` registers that release 1.2 already
has and are read through the ring segment's output register, so the change adds no register and no
crossing. The new logic is two address decodes (``ID`` and ``STATUS``) and a few ORs into that
register's input, all on ``clk_ring``.

The change is made in metal on release 1.2's layout. Every cell
keeps its master, place and orientation, the fill is untouched, and the logic is built from the 396
spare cells (NAND2, NOR2, MUX2, inverter, buffer). Only met3 and the layers below it change, and via3,
met4, via4 and met5 stay as in release 1.2. The clock trees and the scan chains stay as they are.
In the 1.2 netlist the two decodes already exist and are tapped. The D nets of bits 16 and 17 come
from weak NAND4 gates that can drive no further wire, so for those bits the patch forces the NAND4's
input that arrives through a buffer, which on a status read is 1, to the crossing's settled state;
bit 18 and bits 1 and 0 get a MUX2 at the register's D. Run record E1 gives the 17 gates, the taps
and their proofs, and the eight attempts that led there.

The frozen design is kept exactly as release 1.2.1 has it. ``rtl/``, ``tb/``, ``constraints/`` and
``flow/`` are not edited, so make rebuilds release 1.2's database, and the revision is a script that
runs on that database. ``eco/`` holds that script with the spare cells it may use, and the RTL and
bench change as forward patches (``eco/rtl.patch``, ``eco/tb.patch``), which ``make eco-src`` applies to
a copy in the build folder. The revision has its own sign-off configuration,
``signoff/guapore_qec_eco.toml``, on the patched copy, with the block's limits, a ``[frozen]`` table
that holds the base layers and the upper metal to release 1.2, and its own targets. Putting the 1.3
RTL into ``rtl/`` and rebuilding 1.2 from a reverse patch would leave the frozen design's sign-off
checking the new RTL and bench against the old layout (case E4).

Release 1.3.1
^^^^^^^^^^^^^

Release 1.3.1 changes no design, layout, check or threshold. It makes release 1.3 rebuild from its
own checkout. The base-equality step of release 1.3 compared the rebuilt base with the GDS of a
build of another commit, which a clean checkout does not have. It now compares with a reference
that the repository holds, ``eco/base_reference.txt``: the DEF checksum, as before, and for each of
the GDS's 51 layers a digest of release 1.2's shapes and texts. Each layer's shapes are flattened,
merged and written in a canonical form in integer database units, sorted and hashed, so the digest is
exact and does not see the time that the GDS writer stores, the cell names or the order of records
(``eco/gds_digest.py`` gives the argument; case E6 of the design review). ``eco/base_reference.py``
wrote the reference from a build of 9f285db at eight threads. Release 1.3's mask check keeps the
layer-by-layer XOR of the revision's GDS against the base's, since it must name the layers that the
patch changed.

Release 1.4
^^^^^^^^^^^

Release 1.4 is a full mask set with release 1.3's function: the same ports, register map and
behaviour, ``STATUS[18:16]`` included, and ``ID`` 0x51EC0103, since the ID names the function and the
register map. The outline, pins, macro places and power grid are release 1.2's. The release adds
clock gates for power, plans the reset trees, and places each macro port's read capture registers
at its data pins. It is signed off at the 25 MSPS grade, and the 20 MSPS grade is timed on the same
layout. The cases P1 to P4 of the design review (`Power and reset-tree review`) apply.

Release 1.3's change is part of ``rtl/`` and ``tb/`` (commit 02ce76b), and the top-level testbench
is held as it was signed off with the 1.3 RTL. The metal-only revision's configuration, base
rebuild and base-equality step are no longer part of the build; release 1.3.1 is rebuilt from its own
commit, e68df66. The spare cells of release 1.2 go with the layout, and a new set is placed as
described in `Spare cells`.

Power. Run M1 measured release 1.3's function on a fresh layout before any gate: 97.39 mW on the
25 MSPS workload alone at ss and 100 MHz (R17: 98.88 mW), of which 40.00 mW is the SRAM allowance of
the limits, 25.01 mW the SRAM views' own power, 9.83 mW the clock network, 17.67 mW sequential cells
and 4.89 mW combinational cells. The root gate saves nothing on this workload, because at 25 MSPS the
datapath takes a sample on every ``clk_dsp`` cycle of a chirp. Two things are recovered:

- Macro port clocks. The SRAM views charge 13.81 pJ (512x32) or 9.59 pJ (256x32) at every clock
  edge, selected or not. Each port of the four frame buffers and port 0 of the two sum macros gets
  its own gate, enabled by the registered select that the port samples at that edge and closed in
  ``scan_mode`` (``u_clock0_gate`` and ``u_clock1_gate`` in the 512x32 wrapper). The gated clock then
  has an edge exactly where the macro has an access. The table keeps port 0 on the root-gated clock,
  because the testbench counts its edges as the root gate's, and port 1 on ``clk_ramp``.
- Register banks. A register that holds its value is built as a multiplexer in front of a flop
  clocked on every edge. Each bank of eight or more flops that loads on few cycles of the workload
  (M1's enable activity) gets a gate in place of the multiplexer: the 20 FIFO slots, the held and
  destination words of every crossing of eight bits or more, the fetch targets' answers, the ring's
  configuration words, the ramp's shadow sets and fetch word, the fit's sums and final words, and the
  wrappers' read hold registers. The gate's test enable is ``scan_en``, so a bank shifts in scan
  shift and otherwise follows its own enable. It must not be ``scan_mode``, the root gate's test
  enable: with the multiplexer gone, a bank opened by ``scan_mode`` would load on every edge while
  ``scan_mode`` is 1 and ``scan_en`` 0 (case P1). A bank whose flops have an asynchronous reset keeps
  its gate open through its power-on reset, so that a simulation that starts in reset loads the reset
  values at a clock edge. Synchronizers, the wake logic, the reset registers, the root gate's enable
  and the macro select, address and data registers stay on their present clocks.

Every gate is an instance of the root gate's wrapper ``qec_clock_gate`` on ``sdlclkp_4``, the cell
that the testbench's models cover, and synthesis infers none (case P3). Every enable is a flop output
or a few gates from flops, because a gate sees its clock about 1 ns before the flops below it. The
placement script finds the root gate by its instance name, keeps it at the ``clk_dsp`` port, puts
each macro port gate beside its macro's clock pin and each bank gate at the centroid of its clock
pins.

Clock trees with gates. The trees behind the bank gates are built first and held, so that the tree
above sees each gate with its branch and balances it, and the gate stands in place of a leaf level
where its sinks are close. A macro port gate drives its one clock pin alone. One ``sdlclkp_4`` costs
about 0.46 ns at ss against about 0.3 ns for the leaf inverter level that it replaces.

Reset trees. Every reset source gets a tree that the flow plans from the placement and that
timing repair leaves alone (Floorplan), in place of the repair's buffer chains, which had reached 25
buffers on region 2's net in release 1.2. Region 2 reached 502 pins over about 1.2 mm of the die and
is split by unit into regions 2, 4 and 5 (Resets). The trees are balanced for recovery of at least
+4.0 ns at ss, 100 MHz, and removal of at least +0.1 ns at ff (case P2).

Read capture at the macros. Release 1.2's worst path at 100 MHz (+0.536 ns) was a frame buffer's
port-1 read, with 3.1 ns of buffered wire to a capture register that the placer left far from the
macro. Every macro port's capture registers are now set within 50 um of their data pins before
placement, bit by bit, and the placement stage fails if one stands farther.

Budgets
-------

Figures are given at the 25 MSPS grade (``clk_dsp`` 10 ns, ``clk_adc`` 40 ns), with the 20 MSPS grade
in parentheses where it differs. Those marked as plan figures are worked from earlier runs, not
measured on the 10 ns layout.

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - SRAM read data to capture register
     - half a ``clk_dsp`` cycle less the setup uncertainty, 5.0 - 0.4 = 4.6 ns (5.85 ns), against
       0.58 ns of derated read delay, so about 4 ns (5.3 ns) is left for wire
   * - ``clk_dsp`` reset recovery
     - 10 - 0.4 = 9.6 ns (12.1 ns): synchronizer to six regional registers, then a reset tree each;
       at least +4.0 ns of recovery at the slow corner and +0.1 ns of removal at the fast corner from
       every ``clk_dsp`` source
   * - ADC input
     - 40 - 20 - 1.0 = 19 ns from the ``clk_adc`` pin (50 - 20 - 1.0 = 29 ns), 2 ns of hold
   * - trim output
     - 20 - 8 - 0.6 ns from the mean ``clk_ramp`` arrival
   * - ``ramp_*`` inputs
     - 20 - 10 - 0.6 ns
   * - ring
     - 40 - 20 - 1.0 ns each way
   * - skew, slow corner
     - 0.6 ns on ``clk_dsp``, 0.8 ns elsewhere; planned to 0.3 ns (clk_dsp tree)
   * - insertion delay, slow corner
     - 3.5 ns on ``clk_dsp`` with the root gate, planned to 3.1 ns and targeted near 2.6 ns (clk_dsp
       tree); 4.0 ns elsewhere
   * - static IR drop
     - 3% per rail at the slow corner (ss_100C_1v60), where the power analysis runs, with 6 mW per
       512x32 and 4 mW per 256x32 macro added to their typical-only views (estimates). R10 drops 0.077%
       at 12.5 ns, and about 0.22% if the SRAMs leaked at that corner as the kit's cells do. With all
       of the power scaled by the 25% faster clock, 10 ns gives at most about 0.1% and 0.28% (plan
       figures)
   * - ``clk_dsp`` stop while samples arrive
     - 500 ns without loss at both grades; 660 ns (830 ns) in the chip (FIFO depth)
