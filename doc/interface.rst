Guapore-QEC interface
=====================

Guapore-QEC measures the quadrature phase error of the LO splitter in each of four receivers from a
loopback chirp and trims it along every later chirp of the same chirp profile. This page gives what
you see at the block's ports and registers. The measurement and the arithmetic behind the results are
in the plan (:doc:`plan`).

Ports
-----

Every port is a plain wire. Inputs are sampled on the rising edge of the clock in the table, and every
output comes straight from a register on that clock.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``adc_i0[11:0]``, ``adc_q0[11:0]`` .. ``adc_i3``, ``adc_q3``
     - in
     - clk_adc
     - south
     - I and Q samples of receivers 0 to 3, two's complement
   * - ``adc_valid``
     - in
     - clk_adc
     - south
     - a sample is present on this edge
   * - ``clk_adc``
     - in
     - 
     - south
     - the ADC rate (20 or 25 MHz), forwarded with the samples; may stop at any phase
   * - ``trim0[9:0]`` .. ``trim3[9:0]``
     - out
     - clk_ramp
     - south
     - quadrature trim code per receiver, 512 is neutral
   * - ``clk_dsp``
     - in
     - 
     - west
     - processing clock at four times the ADC rate (80 or 100 MHz); may stop at any phase
   * - ``clk_ramp``
     - in
     - 
     - west
     - 50 MHz chirp timing reference; may stop at any phase
   * - ``ramp_profile_strobe``
     - in
     - clk_ramp
     - west
     - ``ramp_profile`` is valid on this edge
   * - ``ramp_profile[2:0]``
     - in
     - clk_ramp
     - west
     - profile of the next chirp
   * - ``ramp_chirp_start``
     - in
     - clk_ramp
     - west
     - the chirp starts on this edge
   * - ``clk_ring``
     - in
     - 
     - north
     - 25 MHz register ring clock; may stop at any phase
   * - ``rst_n``
     - in
     - async
     - north
     - power-on and safety reset, active low
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - clk_ring
     - north
     - one ring flit per cycle
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - clk_ring
     - north
     - one ring flit per cycle, one cycle after the input
   * - ``scan_mode``
     - in
     - static
     - east
     - 1 in test: resets follow ``rst_n`` and the clk_dsp root gate is open
   * - ``scan_en``
     - in
     - static
     - east
     - scan shift enable
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - chain's clock
     - east
     - ten scan chains, one clock domain each; ``scan_out`` is 0 in the RTL

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ADC bus
     - valid from 20 ns after the rising edge of ``clk_adc`` at its pin until 2 ns after the next one
       (to 52 ns at 20 MSPS, 42 ns at 25 MSPS)
   * - ``trim*``
     - required 8 ns before the next rising edge of ``clk_ramp``
   * - ``ramp_*``
     - valid 10 ns after the rising edge of ``clk_ramp``
   * - ``ring_*``
     - 20 ns each way on ``clk_ring``
   * - ``rst_n``
     - asynchronous; released in each clock domain by its own synchronizer

Chirps and profiles
-------------------

The timing engine announces a chirp with ``ramp_profile_strobe`` and the profile number, at least
1 us (50 ``clk_ramp`` cycles) before ``ramp_chirp_start``. The edge that samples ``ramp_chirp_start``
high is called the chirp-start edge. A strobe sampled on a chirp-start edge announces the next chirp:
the chirp that starts on that edge runs as the strobe before it announced it, or with neutral codes if
no strobe came since the previous chirp-start edge. A second strobe before a chirp start replaces the
first.

The AFE asserts ``adc_valid`` only during loopback chirps, for exactly 256 samples per chirp, and keeps
it low for at least 2 us between chirps. ``clk_adc`` may stop in the gap, at any phase. The first
sample of a loopback chirp comes at least 1 us after its chirp-start edge. Each sample chirp is paired
with the latest chirp start that came before it, whether or not ``clk_ramp`` runs during its samples.
A chirp start sampled less than 40 ns after the ``clk_adc`` edge that takes a chirp's first sample may
be paired with that chirp, and one sampled less than 30 ns before that edge may be passed over for the
chirp start before it, so keep chirp starts out of that window (the plan, `Chirp starts and samples`).
While that first sample waits in the FIFO during a ``clk_dsp`` stop, and for up to 35 ``clk_dsp``
cycles after the restart, a chirp start sampled after it may also be paired with the chirp. A sample
chirp whose latest chirp start has already been paired, or that has none, is
dropped and counted. Radar chirps of the same profiles therefore pass through the ramp, which trims
them, without entering the measurement.

A ``clk_ramp`` soft reset after a chirp start that ran trimmed sends that chirp's codes to 512. Unless
its binning has begun, that chirp then counts in no round, although it is still binned and counts as
binned (clk_dsp 0x100). A chirp that started with codes of 512 is binned as announced. The codes on
``trim*`` hold while ``clk_ramp`` is stopped, so a chirp measured then is measured under the held codes
and is still binned as announced. If the measurement matters, stop ``clk_ramp`` only between loopback
chirps.

Trim codes
~~~~~~~~~~

A trim code of 512 + d asks the receiver's LO splitter for a phase correction of d / ``TRIM_GAIN``
radian, so a receiver whose error is phi measures phi - d / ``TRIM_GAIN``. Codes saturate at 0 and
1023. After reset, and for every chirp of a profile that has no valid coefficients, or whose
coefficients did not arrive before the chirp-start edge, all four codes are 512.

The first code of a trimmed chirp is on ``trim*`` three edges after the chirp-start edge (the bench
figure ``trim_latency`` is 3; the specification allows 1 to 4). A new code follows on every
``clk_ramp`` edge for ``ramp_length`` cycles of the chirp's profile, and the last code then holds until
the next chirp-start edge.

Register ring
-------------

The ring carries one 32-bit flit per ``clk_ring`` cycle, with no back-pressure. The segment registers
every flit, so a flit leaves one cycle after it arrives. A packet is two flits on consecutive cycles: a
header, and its payload on the very next cycle. Keep ``ring_in_valid`` low for at least one cycle
between packets, because the segment takes a valid flit as a header only when it sampled
``ring_in_valid`` low in the cycle before it.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - node
     - destination node; this segment is node 0x51
   * - 23
     - response
     - 0 request, 1 response
   * - 22
     - write
     - 1 write, 0 read
   * - 21
     - error
     - set in a response when the access was refused
   * - 20
     - busy
     - set with error when a fetch window was occupied
   * - 19:16
     - tag
     - the requester's tag, returned unchanged
   * - 15:0
     - address
     - register word address

A request whose node is 0x51 is answered in place: its header leaves with the response bit set and the
error and busy bits filled in, and its payload is replaced by the register's value (a read), or by the
register's value after the write (a write; the old value when the write was refused). A write takes
effect in the cycle its payload passes, and a read returns the value at that cycle. Because the header
leaves before its payload arrives, the header's error and busy bits report only what the header decides:
an unmapped address, a read-only register, or a ``FETCH_ADDRESS`` write while a fetch is open (error and
busy). A write refused for its value (``CONTROL`` fields out of range, a fetch to domain 3, to a domain
in reset or to a domain with a late answer outstanding) changes nothing, and its response payload
returns the unchanged register; a refused fetch also sets fetch error and clears fetch ready in
``STATUS``. Bits written to unused fields read back as 0. Responses, requests for other nodes and their
payloads pass unchanged.

A valid flit that is neither a header nor the flit right after one also passes unchanged and is not
answered, such as a packet that follows another with no low cycle between them. A header whose next
cycle has ``ring_in_valid`` low is a packet without payload. It changes nothing, and its header has
already left with the response, error and busy bits that the header decided. While the clk_ring domain
is in reset, flits are dropped and ``ring_out_valid`` is 0. After the reset the segment takes its first
header only once it has sampled ``ring_in_valid`` low, so a reset may end anywhere, also between a
header and its payload, and the next whole packet is taken and answered.

Registers
---------

Unmapped addresses read 0 with the error bit set; writes to them and to read-only registers change
nothing and set the error bit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 6 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x51EC0103
     - block identifier and version (see below)
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0001018A
     - see below
   * - 0x002
     - ``TRIM_GAIN``
     - RW
     - 1146
     - [15:0] trim codes per radian of phase error
   * - 0x003
     - ``SOFT_RESET``
     - RW
     - 0
     - [0] clk_dsp, [1] clk_adc, [2] clk_ramp: the domain stays in reset while its bit is 1
   * - 0x004
     - ``STOP_REQUEST``
     - RW
     - 0
     - [0] clk_dsp, [1] clk_adc, [2] clk_ramp: ask the domain to come to rest
   * - 0x005
     - ``STATUS``
     - RO
     - 
     - [2:0] domain out of reset (clk_dsp, clk_adc, clk_ramp), [6:4] stop acknowledged,
       [8] fetch open, [9] fetch ready, [10] fetch error, [14:12] late answer outstanding,
       [18:16] configuration not yet sent (clk_dsp, clk_adc, clk_ramp; release 1.3 on)
   * - 0x006
     - ``FETCH_ADDRESS``
     - RW
     - 0
     - [13:12] domain (0 clk_dsp, 1 clk_adc, 2 clk_ramp), [11:0] address; a write opens a fetch
   * - 0x007
     - ``FETCH_DATA``
     - RO
     - 0
     - data of the last completed fetch
   * - 0x008
     - ``FETCH_TIMEOUT``
     - RW
     - 1000
     - [15:0] ``clk_ring`` cycles before an open fetch is closed with an error
   * - 0x010 + p
     - ``PROFILE[p]``
     - RW
     - 0x03200064
     - [11:0] ``adc_delay`` and [27:16] ``ramp_length`` of profile p, in ``clk_ramp`` cycles

.. list-table:: CONTROL fields
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``measure_enable``
     - 0
     - loopback chirps are binned and averaged
   * - 1
     - ``gate_enable``
     - 1
     - the clk_dsp root gate closes when the domain is idle
   * - 2
     - ``ramp_enable``
     - 0
     - valid coefficients are applied; with 0 every code is 512
   * - 3
     - ``dc_enable``
     - 1
     - DC removal on the ADC samples
   * - 7:4
     - ``dc_shift``
     - 8
     - DC tracking time constant, 2^dc_shift samples
   * - 12:8
     - ``tone_bin``
     - 1
     - FFT bin of the loopback tone, 1 to 7 at 16 points
   * - 17:13
     - ``average_chirps``
     - 8
     - chirps averaged per round, 8 to 16
   * - 19:18
     - ``loop_shift``
     - 0
     - loop gain 2^-loop_shift applied to each update
   * - 20
     - ``sample_rate``
     - 0
     - ADC rate: 0 for 20 MSPS, 1 for 25 MSPS; set it to the rate that the AFE runs at

``ID`` tells the releases apart. Read it before you rely on a field that a release added.

.. list-table:: ID by release
   :header-rows: 1

   * - Release
     - ``ID``
     - ``STATUS[18:16]``
   * - 1.0 to 1.2 (1.2.1 included)
     - 0x51EC0100
     - read 0
   * - 1.3
     - 0x51EC0103
     - configuration not yet sent

A write to ``CONTROL`` with ``tone_bin`` outside 1 to FFT_POINTS/2 - 1 or ``average_chirps`` outside 8
to 16 is refused. ``adc_delay`` is the number of ``clk_ramp`` cycles from the chirp-start edge to the
first ADC sample of the chirp, including the analog path from the trim code to the sample; the fit
uses it to place the measured error in ramp time.

``sample_rate`` tells the fit how many ADC samples pass in one ``clk_ramp`` cycle (0.4 at 20 MSPS, 0.5
at 25 MSPS), so that it maps each segment to the right trim codes; nothing else depends on it. At
either rate ``clk_dsp`` must run at exactly four times the ADC rate, because the block bins one complex
sample per ``clk_dsp`` cycle. Place the loopback tone on a bin centre of the rate in use: ``tone_bin``
x 1.25 MHz at 20 MSPS, ``tone_bin`` x 1.5625 MHz at 25 MSPS.

``measure_enable`` is taken at each loopback chirp's first sample. A chirp that begins while it is 0
is not binned and not counted as dropped, and it uses up its chirp start. When ``measure_enable``
falls, every round under way is abandoned: the chirp being binned at that moment counts in no round
but still counts as binned (clk_dsp 0x100), and the next chirp of each profile that is binned starts a
new round. A round that had already ended is fitted and committed normally. The chirps that began
before the fall, at most two, are still binned and open the new rounds. So change the measurement
fields (``tone_bin``, ``average_chirps``, ``adc_delay``, ``sample_rate``) only while
``measure_enable`` is 0 and after those chirps have been binned (the count of chirps binned stops
rising); a round under way when one of them changes gives an undefined result, though never a fault.

Configuration in the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock domain works from its own copy of the configuration fields that it uses:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Domain
     - ``STATUS``
     - Fields
   * - clk_dsp
     - bit 16
     - ``measure_enable``, ``gate_enable``, ``tone_bin``, ``average_chirps``, ``loop_shift`` and
       ``sample_rate`` of ``CONTROL``, ``TRIM_GAIN``, ``adc_delay`` of every profile
   * - clk_adc
     - bit 17
     - ``dc_enable`` and ``dc_shift`` of ``CONTROL``
   * - clk_ramp
     - bit 18
     - ``ramp_enable`` of ``CONTROL``, ``ramp_length`` of every profile

The fields of a domain cross as one word through a held register with a toggling request and
acknowledge. When no transfer is open, the held register is loaded with the newest value at the next
``clk_ring`` edge, and the domain takes it a few edges of its own clock later. Once loaded, the word
reaches the domain whenever its clock next runs, whether ``clk_ring`` runs or not. A change that comes
while a transfer is open waits until the domain has taken the word in flight and its acknowledge has
come back on ``clk_ring``, so it needs both clocks to run. A soft reset of a domain clears its copy,
and the ring then sends the newest value again. From the edge at which the domain's reset ends, its
copy holds the newest value within 8 cycles of the slower of ``clk_ring`` and the domain's clock, as
long as both run.

``STATUS[16]``, ``[17]`` and ``[18]`` read 1 while the newest value of that domain's fields has not
been loaded into the held register. That is the case while the fields differ from the held word, and
while a resend is owed after ``rst_n`` or after a reset of the domain. A bit that reads 0 therefore
means that the domain will take the newest value the next time its clock runs. The bits are kept on
``clk_ring`` and read like any other ``STATUS`` field.

.. list-table:: Events and the configuration bits
   :header-rows: 1
   :widths: 38 62

   * - Event
     - ``STATUS[18:16]``
   * - a write that changes a field of the domain
     - The domain's bit is 1 from the ``clk_ring`` edge that takes the payload. With no transfer open
       the word is loaded at the next edge and the bit is 0 again, so no later read sees it.
   * - a write that changes a field while the domain's previous word is in flight
     - The bit stays 1 until the domain has taken the word in flight. It falls at the third
       ``clk_ring`` edge after that capture (two through the acknowledge's synchronizer, one to load
       the held register).
   * - a write that leaves the domain's fields as they are, a ``CONTROL`` write refused for its
       value, a write to a read-only or unmapped address
     - No bit changes. A ``CONTROL`` or ``PROFILE`` write sets only the bits of the domains whose
       fields it changes.
   * - a write that returns the fields to the value in the held register
     - The bit falls at once, unless a resend is owed.
   * - ``rst_n``
     - All three bits are 1 until each domain, out of reset, has taken its first word and the
       acknowledge has come back on ``clk_ring``.
   * - a ``SOFT_RESET`` bit
     - The domain's bit rises within two ``clk_ring`` edges after the domain's ready bit (``STATUS[2:0]``)
       falls, and stays 1 until the domain, out of reset, has taken the word sent again. It never falls
       before the ready bit has risen again.
   * - ``STOP_REQUEST[0]`` while it holds the ``clk_dsp`` root gate closed
     - ``clk_dsp`` takes no word. A change that finds no transfer open is loaded and its bit falls,
       and a further change keeps bit 16 at 1 until the request is cleared.
   * - ``STOP_REQUEST[1]`` or ``[2]``
     - No effect. The domain goes on taking words while its clock runs.
   * - the domain's clock stopped
     - As under a stop request. The bit falls once the clock has run and the domain has taken the word
       in flight.

Stopping ``clk_ring``. On release 1.3, read ``STATUS`` until bits 18 to 16 are all 0, and then stop
``clk_ring``. Every domain then takes the newest configuration at its next clock edges. Make no
configuration write between that read and the stop, or poll again after it. While every domain's
clock runs, the bits fall within a few cycles of the slower clock.

A bit that stays 1 belongs to a domain that has an older word in flight and cannot take it, because
its clock is stopped, ``clk_dsp`` is held by its stop request, or the domain is held in soft reset. The
new word waits behind the open handshake until that domain captures. Let the domain run (restart its
clock, clear ``STOP_REQUEST[0]`` or the ``SOFT_RESET`` bit), keep ``clk_ring`` running, and poll
again. With ``clk_ramp`` in standby, for example, the first ``PROFILE`` write is loaded at once and
the other seven wait for ``clk_ramp``, so bit 18 stays 1 until ``clk_ramp`` runs.

After a soft reset the bits are not valid until the reset has reached the domain, which happens a few
``clk_ring`` cycles after the ``SOFT_RESET`` write. Before that the domain's bit can read 0 although a
resend will be owed. Reset a domain in this order:

1. Set its ``SOFT_RESET`` bit.
2. Read ``STATUS`` until the domain's ready bit is 0. With the domain's clock stopped this waits for
   the clock.
3. Clear the ``SOFT_RESET`` bit.
4. Read ``STATUS`` until the ready bit is 1, and only then poll bits 18 to 16.

Releases 1.0 to 1.2. Bits 18 to 16 read 0 on these dies, so check ``ID`` first. On them, keep
``clk_ring`` running for 16 cycles after the last configuration write while every domain's clock
runs, no stop request holds ``clk_dsp`` and no soft reset is in force. If a write found a domain
stopped, held by its stop request or in soft reset, count the 16 cycles from the moment its clock
runs, the request is cleared or its ready bit has risen again. Stop ``clk_ring`` earlier and a domain
can keep the value before.

Fetch windows
~~~~~~~~~~~~~

Values that live in the other clock domains are read through the fetch window: write
``FETCH_ADDRESS``, poll ``STATUS`` until fetch ready or fetch error is 1, then read ``FETCH_DATA``.
Only one fetch is open at a time.

.. list-table:: Outcome of a write to FETCH_ADDRESS
   :header-rows: 1

   * - Situation
     - Outcome
   * - no fetch open, domain out of reset, no late answer outstanding from it
     - fetch opened; fetch ready and fetch error cleared
   * - a fetch is open
     - refused with error and busy; the open fetch goes on
   * - a late answer from that domain is outstanding
     - refused; fetch error in ``STATUS``; fetches to the other domains are taken
   * - domain 3, or the domain is in reset
     - refused; fetch error in ``STATUS``

An open fetch is closed by its answer (fetch ready), or with fetch error at the ``FETCH_TIMEOUT``-th
``clk_ring`` edge after the edge that takes the ``FETCH_ADDRESS`` payload, where 0 acts as 1;
a domain whose reset starts while its fetch is open closes it with fetch error at once. After a
time-out the domain's answer is still on its way: the domain is marked outstanding until that answer
arrives, and the answer is then discarded. Answers carry the fetch's tag, so no answer is ever taken
for a later fetch. An answer that arrives in the same cycle as the time-out or the domain's reset
is taken. A fetch closed by its domain's reset does not mark the domain outstanding. "In reset" means
the domain's ready bit in ``STATUS`` is 0. A fetch of an unmapped address completes normally and returns
0xDEAD0000 + address. Tags run from 1 to 15 for each domain; a domain answers with tag 0 after its own
reset, which matches no fetch. An answer with its error bit set closes the fetch with fetch error.

.. list-table:: Fetch addresses
   :header-rows: 1

   * - Domain
     - Address
     - Value
   * - clk_dsp
     - 0x000 - 0x0FF
     - coefficient table word (address as in the plan, `Fit and table`); a word not written since
       power-on reads an undefined value
   * - clk_dsp
     - 0x100, 0x101
     - chirps binned, chirps dropped (16 bits, saturating)
   * - clk_dsp
     - 0x102, 0x104
     - fits committed, fits skipped (16 bits, saturating)
   * - clk_dsp
     - 0x103
     - committed banks [15:8] and valid bits [7:0] per profile, as the fit holds them
   * - clk_dsp
     - 0x105
     - ``clk_dsp`` cycles from the first to the last FFT input sample of the last binned chirp, plus one
   * - clk_dsp
     - 0x106
     - the domain's configuration copy: [0] measure_enable, [1] gate_enable, [12:8] tone_bin,
       [17:13] average_chirps, [19:18] loop_shift, [20] sample_rate (as in ``CONTROL``)
   * - clk_dsp
     - 0x107, 0x110 + p
     - the domain's copy of ``TRIM_GAIN`` and of ``adc_delay`` of profile p
   * - clk_adc
     - 0x000, 0x001
     - chirps lost to FIFO overflow (16 bits, saturating), samples accepted (16 bits, wrapping)
   * - clk_adc
     - 0x002
     - the domain's configuration copy: [3] dc_enable, [7:4] dc_shift (as in ``CONTROL``)
   * - clk_adc
     - 0x010 + c
     - DC estimate of channel c (0 I0, 1 Q0, 2 I1 .. 7 Q3), acc >>> 8 (rounded toward minus infinity),
       sign-extended, the value that the DC removal subtracts
   * - clk_ramp
     - 0x000 - 0x003
     - trim code of receivers 0 to 3
   * - clk_ramp
     - 0x004
     - the ramp's banks [15:8] and valid bits [7:0] per profile
   * - clk_ramp
     - 0x005, 0x007
     - chirps started, prefetches not finished (16 bits, saturating)
   * - clk_ramp
     - 0x006
     - chirps started unapplied (codes 512), for any reason: no valid coefficients, prefetch not
       finished, no strobe since the previous chirp start, or ``ramp_enable`` 0 (16 bits, saturating)
   * - clk_ramp
     - 0x008, 0x010 + p
     - the domain's copy of ``ramp_enable`` (bit 2, as in ``CONTROL``) and of ``ramp_length`` of profile p
   * - any
     - other
     - 0xDEAD0000 + address

Soft resets
~~~~~~~~~~~

A ``SOFT_RESET`` bit puts its domain into reset at that domain's next clock edges and holds it there
until the bit is cleared; the reset then ends through the domain's synchronizer. With the clock
stopped, the reset waits for the clock, and a bit that is cleared again before the clock runs resets
nothing. While a domain is in reset it takes no sample, strobe, flit,
configuration or crossing word.

After ``rst_n`` rises, each domain's reset ends at the second rising edge of its clock, and the third
edge is the first that takes a strobe or a flit. A ring header can come at the fourth edge at the
earliest, after the third has sampled ``ring_in_valid`` low. The ADC port waits longer. After every
reset of ``clk_adc`` the FIFO's write half takes samples again only once the FIFO's read half has
discarded every word written before the reset, and then only after it has sampled ``adc_valid`` low
once.

.. list-table:: FIFO write half after a reset, with clk_dsp running
   :header-rows: 1

   * - Reset
     - Write half ready by
     - First sample taken at the earliest
   * - ``rst_n``
     - the seventh ``clk_adc`` edge after ``rst_n`` rises
     - the ninth edge
   * - ``clk_adc`` soft reset
     - the ninth ``clk_adc`` edge after the domain's reset ends
     - the eleventh edge

A chirp that is under way when the write half becomes ready is therefore not taken at all, and the next
chirp, after a gap in which ``adc_valid`` is sampled low, is taken whole. After a reset, start the first
chirp that must be measured no earlier than the edge in the last column. Eleven edges are 550 ns at 20 MSPS
and 440 ns at 25 MSPS, well inside the 2 us gap between chirps. Resets of ``clk_adc`` may follow each other at any spacing, and none
leaves a stale word or a false full FIFO behind. With ``clk_dsp`` stopped, the discard and so the write
half wait for it.

After a ``SOFT_RESET`` bit is cleared, the domain's ready bit in ``STATUS`` rises once its reset has
ended, and the domain takes transfers from then on. What each reset alone does is in the plan,
`Resets`.

Clock-stop requests
~~~~~~~~~~~~~~~~~~~

A ``STOP_REQUEST`` bit asks its domain to come to rest so that its clock can be stopped without
losing work. The acknowledge in ``STATUS`` is 1 while the domain is at rest and its ``STOP_REQUEST``
bit is 1. After the bit is cleared, the acknowledge falls within three edges of the domain's clock and
two of ``clk_ring``, so it stays 1 while that clock is stopped. Each domain is at rest as follows:

- clk_dsp: all work done and nothing waiting for ``clk_dsp``. A frame-buffer half that waits for more
  samples is not work for ``clk_dsp``, so the acknowledge also comes while a chirp's samples have
  stopped coming (after a clk_adc reset or a FIFO overflow). The half stays as it is until the next
  first-sample word frees it, and the cut-short chirp is then dropped and counted. A word already sent
  to another clock waits in its crossing's held register however long that clock is stopped, and
  neither holds off the acknowledge nor keeps the root gate open. Its handshake completes on the
  ungated ``clk_dsp`` once that clock runs again. The root gate is closed and stays closed, also with
  ``gate_enable`` at 0 (new FIFO words, the discard after a clk_adc reset and fetches wait, a fetch
  times out, and a chirp that overflows the FIFO is dropped and counted), until the request is
  cleared. Once 1, the acknowledge stays 1 until the request is cleared, also while new work waits
  behind the closed gate.
- clk_adc: no chirp in progress.
- clk_ramp: no chirp running and no prefetch open.

For clk_adc and clk_ramp the acknowledge only reports rest: samples and strobes are still taken.

Any clock may also stop without a request, at any phase. No crossing then delivers a partial or stale
word, and no sample is lost while ``clk_dsp`` stops for up to 500 ns, at either rate. The FIFO holds
20 words, and the longest stop that loses nothing is 830 ns at 20 MSPS and 660 ns at 25 MSPS (the
plan, `FIFO depth`).
