Guapore-QEC integration
=======================

Guapore-QEC is delivered to the chip as one hard block, ``guapore_qec``, on sky130hd. The die is
2,194.20 um wide and 1,376.32 um high, holds seven SRAM macros, and runs four asynchronous clocks from
one supply pair, ``vccd1`` and ``vssd1``. Its cells and signals use li1 to met4, and its supply pins
lie on met5. This page tells you how to place the block, clock it, reset it, time it, power it and
test it. What the ports and registers do is in :doc:`interface`, and the design behind them in
:doc:`plan`.

Hand-off views
--------------

The views are built from the final layout into one folder and are not kept in the repository::

   make final
   make views

Both read ``BUILD_DIR`` (default ``build/guapore_qec``), ``THREADS`` and ``CLK_DSP_PERIOD``, the
``clk_dsp`` period in ns (10.0 unless given, with ``clk_adc`` at four times it). The views land in
``BUILD_DIR/handoff/``, and the work files, logs and check reports in ``BUILD_DIR/views/``. On a
finished layout ``make views`` takes about 11 minutes at four threads, about 2.5 of them for a
sign-off run limited to slack that the checks compare with. Run it without ``-j``, because each timer
session takes ``THREADS`` threads of its own.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``guapore_qec.gds``
     - the layout, with the layout of every standard cell and of all seven SRAMs merged in
   * - ``guapore_qec.lef``
     - abstract, ``CLASS BLOCK``: signal pins with their antenna figures, obstructions over the
       whole die on li1 and met1 to met4, ``vccd1`` and ``vssd1`` pins on met5 only
   * - ``guapore_qec.v``
     - the final netlist without supply pins, for timing and simulation
   * - ``guapore_qec.pg.v``
     - the same netlist with ``vccd1`` and ``vssd1`` ports and every cell's supply pins connected,
       for LVS and power analysis
   * - ``guapore_qec_ss_100C_1v60.spef``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - parasitics of the slow, typical and fast corners
   * - ``guapore_qec_func_CORNER.sdc``, ``guapore_qec_scan_shift_CORNER.sdc``
     - stand-alone constraints of each mode at each corner: ``func`` at the build's period setting
       (``clk_dsp`` 10 ns and ``clk_adc`` 40 ns by default), ``scan_shift`` with every clock at 40 ns
   * - ``guapore_qec_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - timing model of each corner
   * - ``guapore_qec_pins.txt``
     - pin order, one line per signal pin

Both netlists hold the same instances, the antenna diodes and the spare cells included. The spares
(396 cells named ``spare*``, kept for metal-only fixes) have every input tied and every output
open. Fill and tap cells are left out, because they have no signal pin. The SPEF files are extracted
with the kit's maximum, nominal and minimum rule files for ss, tt and ff, with the nominal cut
resistances at every corner. These are the rules of the sign-off run, and the files equal its
parasitics.

Release 1.3
-----------

Release 1.3 is a metal-only revision of release 1.2. Every cell of release 1.2 keeps its master,
place and orientation, the fill is untouched, and the new logic (``STATUS[18:16]`` and the new
``ID``) is built from spare cells, so no register and no scan flop is added and the clock trees and
scan chains stay as they were. The outline, the pins and the supply straps do not move, and the
abstract stays the same because its obstructions cover whole layers.

Against release 1.2 the masks that change are mcon (GDS layer 67/44), met1 (68/20), via (68/44),
met2 (69/20), via2 (69/44) and met3 (70/20). A layer-by-layer XOR of the release 1.3 GDS against
release 1.2's (``make eco-masks``, runs R18 and R19) differs on those six layers and on no other: li1, every
base layer, via3, met4, via4 and met5 and the pin and text layers are those of release 1.2. ``ID``
tells the dies apart: 0x51EC0103 on release 1.3, 0x51EC0100 on releases 1.0 to 1.2.

Placing the block
-----------------

The outline is a rectangle with the long edge south. The core is inset 5.06 um at the west and east
edges and 5.44 um at the south and north edges. Every signal pin is a 1 um deep rectangle touching
the die edge, on met2 along the south and north edges and on met3 along the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 70

   * - Edge
     - Pins
     - Pitch
     - Ports, in order along the edge
   * - south
     - 138
     - 6.44 um
     - from west to east, for each receiver 0 to 3: ``adc_iN[11:0]``, ``adc_qN[11:0]``,
       ``trimN[9:0]``, each group below its own frame buffer and most significant bit first, with
       ``clk_adc`` and ``adc_valid`` between receivers 1 and 2
   * - west
     - 7
     - 5.44 um
     - from south to north: ``ramp_chirp_start``, ``ramp_profile[0:2]``, ``ramp_profile_strobe``,
       ``clk_ramp``, ``clk_dsp``
   * - north
     - 68
     - 2.76 um
     - from west to east: ``clk_ring``, ``rst_n``, ``ring_in_valid``, ``ring_in_data[31:0]``,
       ``ring_out_valid``, ``ring_out_data[31:0]``
   * - east
     - 22
     - 5.44 um
     - from south to north: ``scan_out[0:9]``, ``scan_in[0:9]``, ``scan_en``, ``scan_mode``

Place the AFE's ADC and trim interface against the south edge, the timing engine against the west
edge and the register ring against the north edge. The pin-order file is read from the final DEF.
After two comment lines each line gives one pin: its edge, its position on the edge from 0 (west to
east on the south and north edges, south to north on the west and east edges), the port bit, the
metal, and the centre of the pin shape in um from the block's lower left corner.

Keep-outs. Route no wire over the block on li1 to met4, since the abstract blocks those layers over the
whole die. Met5 is free for your wires between the block's supply straps.

Supply pins. ``vccd1`` and ``vssd1`` are pins on met5 only, and the block has no other met5. Each rail
has 27 horizontal straps across the core, from x = 5.06 um to 2,188.68 um, and one short strap near
the north edge. Most straps are 1.6 um wide and lie in pairs of the two rails, one pair every 54.4 um.
Four of each rail are 1.74 um wide and lie exactly over the supply stripes of the rotated SRAMs. Your
grid must connect every strap, either with met5 of your own laid exactly over the pins or by joining
each strap end-on at the west and east edges, where it stops 5.06 um inside the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Inside the block
   * - ``clk_dsp``
     - 100 MHz (80 MHz at 20 MSPS)
     - the AFE's sample divider, four times the ADC rate, free-running
     - one integrated clock gate next to the port, then the processing tree and six SRAM clock pins;
       a small always-on group on the ungated clock
   * - ``clk_adc``
     - 25 MHz (20 MHz at 20 MSPS)
     - the AFE, forwarded with the samples
     - capture, DC removal and the FIFO write half
   * - ``clk_ramp``
     - 50 MHz
     - the chirp timing engine
     - coefficient prefetch, trim accumulators and the trim output registers
   * - ``clk_ring``
     - 25 MHz
     - the register ring
     - ring segment, registers and fetch windows

Speed grades. Release 1.2 is laid out at the 25 MSPS grade (``clk_dsp`` 100 MHz, ``clk_adc``
25 MHz), and sign-off times the same layout at that grade and at the 20 MSPS grade (80 and 20 MHz).
One setting, ``CLK_DSP_PERIOD``, chooses the period for synthesis, layout and sign-off: 10.0 ns by
default, and 12.5 ns for the second grade. Set ``sample_rate`` in ``CONTROL`` to the rate that the
AFE runs at, and place the loopback tone on a bin of that rate (``tone_bin`` x 1.5625 MHz at
25 MSPS, x 1.25 MHz at 20 MSPS). ``clk_dsp`` must always run at exactly four times the ADC rate.
The timing, power and view figures on this page come from run R17 (release 1.2.1) on the 10 ns
layout, which repeats the figures of R16 (release 1.2), with the 20 MSPS grade's from the same layout
(``make signoff-80``).

The four clocks are asynchronous to each other. Every crossing between them is resynchronized inside
the block, so you need no phase or frequency relation between them. Each clock has its own balanced
tree in the block. Balance your tree to each clock pin with the insertion delay that the Liberty file of
the corner gives (``min_clock_tree_path`` and ``max_clock_tree_path``).

The root gate of ``clk_dsp`` is inside the block. It opens when work arrives and, with ``gate_enable``
set in ``CONTROL``, closes nine gated edges after the last cycle with activity. Drive ``clk_dsp``
free-running and do not gate it outside for power. In ``scan_mode`` the gate is held open.

Stopping and restarting a clock. Any clock may stop at any phase and restart, and no crossing then
delivers a partial or stale word. To stop a clock without losing work, ask its domain to come to rest
first:

1. Set the domain's bit in ``STOP_REQUEST`` (bit 0 ``clk_dsp``, 1 ``clk_adc``, 2 ``clk_ramp``).
2. Poll ``STATUS`` bits 6:4 until the domain's acknowledge is 1. ``clk_dsp`` acknowledges when all its
   work is done; its root gate then stays closed until the request is cleared. ``clk_adc``
   acknowledges with no chirp in progress and ``clk_ramp`` with no chirp running and no prefetch open.
3. Stop the clock.
4. To restart, start the clock and then clear the request bit.

A stop of ``clk_dsp`` of up to 500 ns while samples arrive loses nothing, at either rate, and the
20-word FIFO leaves room up to 830 ns at 20 MSPS and 660 ns at 25 MSPS. Longer stops overflow the
FIFO, and the chirp is dropped and counted. While ``clk_ramp`` or ``clk_ring`` is stopped, a word that
``clk_dsp`` has sent to it waits and is delivered when the clock restarts. ``clk_ring`` itself has no
stop request, because every access to the block goes through it.

Stopping ``clk_ring``. Before you stop ``clk_ring`` on release 1.3, read ``STATUS`` until bits 18 to
16 (configuration not yet sent to ``clk_dsp``, ``clk_adc`` and ``clk_ramp``) are all 0. Each domain
then takes the newest configuration when its clock next runs. A bit that stays 1 means that an older
word waits for its domain, which cannot take it because its clock is stopped, ``clk_dsp`` is held by
its stop request or the domain is held in soft reset. Let that domain run and read again. After a
soft reset, read the bits only once the domain's ready bit (``STATUS[2:0]``) has fallen and risen
again. The interface gives the whole procedure and every case (:doc:`interface`, `Configuration in
the domains`). ``ID`` tells the dies apart: it reads 0x51EC0103 on release 1.3 and 0x51EC0100 on
releases 1.0 to 1.2. Bits 18 to 16 read 0 on the older dies, which keep to the 16-cycle rule that the
interface gives for them.

Resets
------

``rst_n`` is the power-on and safety reset, active low, and may come at any time. It clears every
flip-flop of all four domains at once, asynchronously, and each domain releases it through its own
two-stage synchronizer at the second rising edge of its own clock after ``rst_n`` rises. A stopped
clock therefore keeps its domain in reset. Inside the block the release is timed to spread over at
most one ``clk_dsp`` cycle with no hold relation to any clock. Time ``rst_n`` at the chip level as an
asynchronous input, with a maximum delay to the block and no hold check.

The soft resets reset one domain each through ``SOFT_RESET`` (:doc:`interface`, `Soft resets`). What
each does at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Seen at the ports
   * - ``clk_dsp``
     - Chirps in flight are lost uncounted. Every profile becomes invalid, so trim codes are 512 from
       each profile's next strobe until a new round has been fitted.
   * - ``clk_adc``
     - Samples are ignored until the FIFO has discarded every word written before the reset and a low
       ``adc_valid`` has been sampled: the write half is ready by the ninth ``clk_adc`` edge after the
       reset ends, and the first chirp that starts after the eleventh edge is taken whole. A chirp cut
       by the reset is dropped and counted.
   * - ``clk_ramp``
     - ``trim*`` go to 512 and the chirp in progress ends. The committed coefficients are kept, so the
       first strobe after the reset uses the newest set. If the latest chirp started trimmed, it is
       left out of every round unless its binning has begun, though it is still binned.
   * - ``clk_ring``
     - only through ``rst_n``; flits are dropped and ``ring_out_valid`` is 0 while the reset lasts

Ring framing. A packet is a header and its payload on consecutive ``clk_ring`` cycles, and at least one
cycle with ``ring_in_valid`` low must separate two packets. The segment takes a valid flit as a header
only when it sampled ``ring_in_valid`` low in the cycle before. So ``rst_n`` may end anywhere, also
between a header and its payload: the segment resumes with the next whole packet. Flits that arrive
before it has seen a low cycle pass through unanswered.

Timing at the boundary
----------------------

The block was closed to the budgets below, which are the specification's and the same at both grades.
The ADC bus counts from the ``clk_adc`` pin, because the AFE forwards the clock with the samples. The
other interfaces count from the mean arrival of their clock at the block's registers, so they follow
the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Ports
     - Clock
     - Counted from
     - Budget
   * - ``adc_i*``, ``adc_q*``, ``adc_valid``
     - ``clk_adc``
     - the ``clk_adc`` pin
     - arrive at most 20 ns after the rising edge, and the previous value is held 2 ns after it
   * - ``trim*``
     - ``clk_ramp``
     - mean arrival
     - required 8 ns before the next rising edge (0 ns hold)
   * - ``ramp_profile_strobe``, ``ramp_profile*``, ``ramp_chirp_start``
     - ``clk_ramp``
     - mean arrival
     - arrive at most 10 ns after the rising edge (0 ns hold)
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - mean arrival
     - inputs arrive at most 20 ns after the rising edge, and outputs are required 20 ns before the
       next one (0 ns hold)
   * - ``rst_n``
     - none
     - the pin
     - asynchronous, released inside the block by each domain's synchronizer
   * - ``scan_in*``, ``scan_out*`` (scan shift)
     - the chain's clock
     - mean arrival
     - inputs arrive at most 10 ns after the rising edge with 2 ns hold, outputs are required 8 ns
       before the next one, every clock at 40 ns

In ``scan_shift`` the tester holds ``rst_n`` high, so the shift constraints hold it at 1. The block was
timed with a ``sky130_fd_sc_hd__buf_4`` driving every input, 10 fF on every output and a transition
limit of 1.5 ns.

Constraints. Each hand-off SDC stands alone: it sources no file and calls no procedure. The budgets
that count from the mean clock arrival are written out as plain delays from the clock's edge at the
port, and since that arrival differs by corner there is one file per mode and corner. Every exception
carries its reason as a comment. The ``func`` files written at 10 ns also serve the 20 MSPS grade once
you set ``clk_dsp`` to 12.5 ns and ``clk_adc`` to 50 ns in them. The bounds that follow the ``clk_dsp``
period (8 ns on the FIFO's Gray pointer bits, 10 ns on the other crossings into or out of ``clk_dsp``
and on the spread of ``rst_n``) then stay tighter than that grade needs. ``make views`` reads each file
back in a fresh timer session with the hand-off netlist, the kit's Liberty and the SPEF, and fails if
the worst setup or hold slack of a mode and corner differs from the sign-off run's by more than 5 ps.

Timing models. Each Liberty file is written in a session of its own, with only its corner's libraries
and parasitics loaded, because with several corners loaded the fast model would take the slow
corner's clock-to-output delays. The models hold the setup and hold arcs of every functional input,
the early and late clock-to-output arcs of every output, and each clock pin's insertion delay, minimum
period and minimum pulse width. ``rst_n`` has recovery arcs against all four clocks and no hold arc.

- The setup and hold arcs include the sign-off derates (5% early and late on cells and wires, 10% on the
  SRAMs), because a chip-level derate on the block reaches its delay arcs but not the margins inside
  its checks. No port path passes through an SRAM, so the SRAMs' 10% changes no arc.
- The clock-to-output and insertion-delay arcs carry no derate. Apply your own derate to them, as to
  any cell.
- No arc carries clock uncertainty. Set your own on these clocks.
- The scan ports have no arcs, because the functional constraints hold ``scan_mode``, ``scan_en`` and
  ``scan_in`` at 0 and ``scan_out`` is then constant. No model of the scan shift mode is written; time
  shift with the netlist, the SPEF and the ``scan_shift`` SDC.

``make views`` compares every port's setup, hold and clock-to-output figure of each model with the
block's own timing of the same path at the same corner, and fails beyond 40 ps. In R17, as in R16, the largest
difference is 35.3 ps, in the early clock-to-output of ``trim3[8]`` at the slow corner, where the
model gives the output sooner than the layout does and so errs on the side of hold.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - 25 MSPS workload at 100 MHz
     - Current per rail
     - Sign-off's 25 MSPS run
     - 20 MSPS workload at 80 MHz
     - Current per rail
   * - ss_100C_1v60
     - 98.9 mW
     - 61.8 mA at 1.60 V
     - 77.5 mW
     - 90.3 mW
     - 56.4 mA at 1.60 V
   * - tt_025C_1v80
     - 107.1 mW
     - 59.5 mA at 1.80 V
     - 83.0 mW
     - 97.3 mW
     - 54.1 mA at 1.80 V
   * - ff_n40C_1v95
     - 113.1 mW
     - 58.0 mA at 1.95 V
     - 87.2 mW
     - 102.5 mW
     - 52.5 mA at 1.95 V

Budget the first and fourth columns: each is the bench's workload test alone at its grade
(``+test=workload +rate=25`` and ``+test=workload``). Sign-off takes for the 100 MHz grade the run
``+test=workload+delays +rate=25``, which adds the delay test; its figure (third column) is the
average over 1.19 ms of which the delay test, with much less work per microsecond, takes 0.90 ms, so it
is lower than either workload (runs/r17_rebuild.rst gives the split). Of the sign-off runs'
figures, 54 to 61 mW are the seven SRAMs, and 65 mW of the 25 MSPS workload's at ss: their typical
view's power plus 6 mW per 512x32 and 4 mW per 256x32 macro, an estimate. The static drop inside the
block at the slow corner and sign-off's 100 MHz activity is 0.071% (1.14 mV) on the worst rail, at
the north-east estimator macro, so 2.93% of the 3% budget is left to the chip grid. At the 25 MSPS
workload's own activity the drop is 0.086% (1.37 mV) on ``vccd1``, leaving 2.91% (R17, sign-off's
IR check run on that workload alone).

Sign-off gives the slow corner, where the specification sets power and IR drop, and ``make signoff``
gives the other two from the same activity, the corner's cell library and parasitics
(``power_corners.txt`` in the build folder, ``power_80`` for the 20 MSPS grade).

The drop counts from the met5 pins, fed along their whole length, to the cells and macros, so the drop
of your grid up to the pins, and along the straps from where you feed them, must stay within the share
left.

Scan
----

The block has ten scan chains, each in one clock domain, with at most 1,500 flip-flops. In test,
``scan_mode`` is 1: every reset that the flip-flops see follows ``rst_n`` directly, the SRAMs are
deselected and the ``clk_dsp`` root gate is held open. ``scan_en`` selects shift, and all four clocks
shift at 40 ns (25 MHz) with ``rst_n`` held high. In mission mode hold ``scan_mode`` and ``scan_en`` at 0,
and tie ``scan_in`` low or drive it from your test controller. ``scan_out`` reads 0 while
``scan_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - ``scan_in[0:2]`` to ``scan_out[0:2]``
     - ``clk_adc``
   * - ``scan_in[3:6]`` to ``scan_out[3:6]``
     - ``clk_dsp``
   * - ``scan_in[7:8]`` to ``scan_out[7:8]``
     - ``clk_ramp``
   * - ``scan_in[9]`` to ``scan_out[9]``
     - ``clk_ring``

The layout flow lists every chain with its clock, length and flip-flops in ``scan_chains.txt`` in the
build folder. The chains are checked by shifting only. No capture-cycle test or ATPG patterns are
delivered.

Figures that rest on the SRAMs' typical views
---------------------------------------------

The SRAM macros come with a typical view only. The figures below are estimates for that reason:

- SRAM timing at the slow and fast corners, which sign-off takes from the typical view with 10%
  derate added in both directions, early and late.
- SRAM power at every corner: the typical view's internal power plus 6 mW per 512x32 and 4 mW per
  256x32 macro, set by the specification. Leakage at the slow corner is not characterised. Scaled as
  the kit's own cells leak between corners, it would raise the drop in the block to about 0.22%.
- The IR drop, which follows from that power.
