E1: the release 1.3 ECO on release 1.2's final layout, attempts A1 to A8
=========================================================================

Release 1.3 adds ``STATUS[18:16]`` and the ``ID`` 0x51EC0103 as a metal-only revision of release 1.2
(plan, `Release 1.3`). The ECO stage (``eco/layout.mk``, ``make eco-layout``) reads the base's
``final.odb``, which ``make final`` rebuilds from release 1.2.1's sources, and writes the revision's
``build/guapore_qec_eco/final.*``. ``make eco-timing`` then times the patch on the extracted wires and
lists every pin over a slew, load or fanout limit. This record gives the eight attempts, what stopped
each and what the next one changed, and then the taps, the spares and the routing of the last one,
A8, whose sources are commit b6dcb4b.

Attempts A1 to A7 ran on ECO scripts that were not committed at the time; their build folders no longer
exist, so their figures below are the ones read from their logs when they ran, not figures that can be
read again. A8's figures are read from its build folder, and run R18 repeated them from a clean
checkout.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 34

   * - Attempt
     - Patch and routing
     - Result and cause
   * - A1
     - 15 spares. Each patched register bit takes its old D net through an inverter into a NAND2 with
       the read-pending state; the patch nets routed in one session with every other net held as
       special wires.
     - Every sign-off check passed except ``electrical``: slew and load over the limits on the D nets
       of ``out_data_q[16]`` to ``[18]``, whose drivers (two ``nand4_1``, one ``o22ai_1``) take about
       0.04 pF. Equivalence passed, ``[frozen]`` 11 of 11 with no cell changed, 42 nets rerouted,
       setup +0.538 ns, hold +0.131 ns.
   * - A2 to A4
     - A spare whose input pin lies under a held met1 wire of a net wired above met3 (or of a clock) is
       left out, since the router finds no access to it (the MUX2 of group 36, for one); nets whose
       met1 passes over a used spare's pin are routed again; each tapped net gets a wire budget from
       its driver's load limit.
     - Two to seven tapped nets still over their allowance. The nearest free spares lie 107 to 113 um
       from the weak drivers, and the router detours by 1.3 to 1.9 times on met1 to met3 in the ring's
       register logic.
   * - A5
     - Spare choice from the detours measured in the pass before (up to three passes).
     - Only the D net of bit 17 over: 1.79 ns.
   * - A6
     - As A5, bit 18's first load a MUX2.
     - Only the D net of bit 18 over: ``_32621_`` (``o22ai_1``) to the MUX2 of group 43, routed 180 um,
       1.59 ns and 0.05 pF.
   * - A7
     - Bit 18 inverted by a NOR2 with one input tied low.
     - No routing violation in three passes, but 16 pins over: the patch's chains spread over eight
       groups (the ramp crossing's NOR2 in group 35 drove a MUX2 in group 51, 2.19 ns; the buffered
       status read drove three MUX2 some 500 um apart, 1.55 ns), and bit 16's D net still 1.56 ns.
   * - A8, first form
     - Bits 16 and 17 no longer tap their D nets: each forces an input of the NAND4 that drives the D
       pin (below). A spare beyond a tapped input's budget is taken only where none lies within it,
       before any output budget is weighed. The weak tapped nets are routed first and alone, then the
       rest.
     - The weak D nets passed; 11 pins over, all from bit 16's MUX2, which went to group 32 (the MUX2
       cells of groups 35 and 36 are blocked): the buffered status read carried 0.17 pF (1.65 ns),
       the dsp crossing's NOR2 drove 1.69 ns to it, ``net4860`` (a ``buf_1``) 338 um, 1.54 ns.
   * - A8
     - Bit 16's input forced by a NAND2 and an inverter, with the dsp crossing's pending state made by
       an inverter after its NOR2, so every long patch wire has a NAND2, an inverter, a MUX2 or a
       buffer behind it; the ``ID`` address tapped without a buffer.
     - ``make eco-timing``: 0 pins over a limit. 0 routing violations, 0 antenna violations, all 61
       patch nets joined to their pins, equivalence passed (6 of 6).

A8's patch
----------

``eco/patch.v`` holds 17 gates of the spare cells' types. What they rely on, that on a status read the
old D of bit 18 reads 0 and the forced NAND inputs of bits 16 and 17 read 1 (those ``STATUS`` bits
read 0 in release 1.2), is proved on the 1.2 netlist by the tap query (``eco/taps.py``) for every value
of the nets' leaves, and ``make eco-taps-bad`` sees the proof stop on a false claim (bit 16's D read
as 1). Sign-off's equivalence check then proves the ECO's final netlist against the 1.3 RTL.

- ``STATUS[16]``: ``net4860``, the input B of ``_32595_`` (the ``nand4_1`` that drives
  ``out_data_q[16]``'s D), comes from ``rebuffer4860`` alone. The patch gives pin B
  ``net4860 & !(status_read & dsp_pending)`` (``u_out_data_term16_held_n``, NAND2, and
  ``u_out_data_term16_gated``, inverter), so the NAND4 reads the pending state on a status read and its
  own D net keeps release 1.2's wiring.
- ``STATUS[17]``: the same on ``net3267``, input B of ``_32608_``, through a buffer and a MUX2 that
  selects the adc crossing's settled state on a status read.
- ``STATUS[18]``: the D pin of ``out_data_q[18]`` gets a MUX2 that selects the ramp crossing's pending
  state on a status read, so the weak ``o22ai_1`` loads only the MUX2's input.
- ``ID``: ``u_id_read_n`` (NAND2 of the read select and the ``ID`` address) drives two MUX2 that set
  bits 0 and 1.
- The crossings' pending states: the dsp crossing's ``src_pending`` lies inside a NAND3 of release 1.2
  (``_31999_``), so it is rebuilt from that gate's three inputs (NAND2, inverter, NOR2, inverter); the
  adc and ramp crossings' lie inside an OR of two nets (``_61196_``, ``_37372_``), rebuilt by a NOR2
  each (and an inverter for the ramp).

Taps
----

Each input net was found by query in the base's ``final.v`` and proved equal to its signal in the 1.3
RTL by a solver (``make eco-taps``), except the NAND inputs of bits 16 and 17, which were matched by
the netlist's structure and proved to read 1 on every status read. Every tapped net's wiring lies on
met3 and below (layers from the base database, as the ECO stage read them):

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 46

   * - Patch input
     - Net
     - Wiring in release 1.2
     - Match
   * - ``status_read``
     - ``_01000_``
     - met1, met2
     - proved equal to ``access_valid & !(header_valid & header_ours) & !write_accepted & access_address == STATUS`` (1 of 641 candidates)
   * - ``read_select``
     - ``_00975_``
     - met1 to met3
     - proved equal to ``access_valid & !(header_valid & header_ours) & !write_accepted`` (1 of 641)
   * - ``id_address``
     - ``_01320_``
     - met1, met2
     - proved equal to ``access_address == ID`` (1 of 641)
   * - ``dsp_pending_n_part1`` to ``3``
     - ``_00689_``, ``_00812_``, ``net2481``
     - met1 to met3
     - the inputs of NAND3 ``_31999_``, whose NAND is proved equal to ``u_xfer_dsp_config.src_pending`` (1 of 44)
   * - ``adc_pending_part1``, ``2``
     - ``_31243_``, ``_31247_``
     - met1, met2
     - the inputs of OR ``_61196_``, proved equal to ``u_xfer_adc_config.src_pending`` (1 of 42)
   * - ``ramp_pending_part1``, ``2``
     - ``_06380_``, ``_06460_``
     - met1, met2
     - the inputs of OR ``_37372_``, proved equal to ``u_xfer_ramp_config.src_pending`` (1 of 24)
   * - ``out_data_term16``, ``out_data_term17``
     - ``net4860``, ``net3267``
     - met1 to met3
     - input B of ``_32595_`` and ``_32608_``, by structure (the one input from a buffer with no other load); proved 1 on every status read
   * - ``out_data_d0``, ``d1``, ``d18``
     - ``_01205_``, ``_01224_``, ``_01436_``
     - met1 to met3
     - D of ``out_data_q[0]``, ``[1]``, ``[18]`` by register name; ``d18`` proved 0 on every status read

The outputs are the D pins of ``out_data_q[0]``, ``[1]`` and ``[18]`` and the pins B of ``_32595_`` and
``_32608_``.

Spares
------

For each gate, in order of its tightest tapped input, the ECO stage took the free spare of its type
nearest to the pins that it connects (the nearest pin of each tapped net, the register or NAND pin,
and the other patch gates on its wires), within the tapped nets' wire budgets where one lay within
them. "Distance" is that sum as the stage printed it; "wire" is the routed length of the gate's output
net in A8's ``final.def``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Group
     - Distance (um)
     - Wire (um)
   * - ``u_status_read_buffer``
     - ``spare_42_buf_2``
     - 42
     - 320.0
     - 534.8
   * - ``u_out_data_term17_buffer``
     - ``spare_36_buf_2``
     - 36
     - 145.7
     - 407.1
   * - ``u_dsp_parts_half_n``
     - ``spare_44_nand2_2``
     - 44
     - 127.0
     - 4.0
   * - ``u_dsp_part3_n``
     - ``spare_44_inv_2``
     - 44
     - 81.1
     - 6.8
   * - ``u_dsp_settled``
     - ``spare_44_nor2_2``
     - 44
     - 53.2
     - 122.8
   * - ``u_dsp_pending``
     - ``spare_37_inv_2``
     - 37
     - 366.9
     - 429.7
   * - ``u_dsp_read_pending_n``
     - ``spare_35_nand2_2``
     - 35
     - 826.8
     - 393.0
   * - ``u_adc_settled``
     - ``spare_43_nor2_2``
     - 43
     - 327.0
     - 167.9
   * - ``u_ramp_settled``
     - ``spare_36_nor2_2``
     - 36
     - 220.2
     - 5.2
   * - ``u_ramp_pending``
     - ``spare_36_inv_2``
     - 36
     - 182.1
     - 293.2
   * - ``u_out_data_term16_held_n``
     - ``spare_43_nand2_2``
     - 43
     - 320.4
     - 4.0
   * - ``u_out_data_term16_gated``
     - ``spare_43_inv_2``
     - 43
     - 116.4
     - 195.9
   * - ``u_out_data_term17_gated``
     - ``spare_42_mux2_2``
     - 42
     - 734.1
     - 255.4
   * - ``u_out_data_next18``
     - ``spare_43_mux2_2``
     - 43
     - 330.1
     - 174.7
   * - ``u_id_read_n``
     - ``spare_36_nand2_2``
     - 36
     - 442.4
     - 398.9
   * - ``u_out_data_next0``
     - ``spare_44_mux2_2``
     - 44
     - 178.4
     - 74.0
   * - ``u_out_data_next1``
     - ``spare_37_mux2_2``
     - 37
     - 359.2
     - 145.4

17 of the 396 spares are used (2 BUF, 4 INV, 4 NAND2, 3 NOR2, 4 MUX2, no flop). Free and reachable
afterwards, by type (``spares_left.tsv``): 64 BUF, 62 INV, 62 NAND2, 63 NOR2, 55 MUX2 and 56 flops; 7
MUX2 and 10 flops are left out of the count because an input pin lies under a held met1 wire. By
region: north band 31 BUF, 29 INV, 29 NAND2, 30 NOR2, 26 MUX2, 30 flops; south strip 7, 8, 7, 7, 3, 3;
channels 0 to 4 between 4 and 7 of each type.

``make eco-spares`` compares every spare with the base: 17 of the 17 patch spares connected, the
others as in the base; ``make eco-spares-bad`` sees it stop on a copy with one more spare connected,
a patch spare moved and one resized.

Routing
-------

The ECO stage removes the tie connections that the patch replaces and the old D connections of the
three registers and two NAND pins, and routes 61 nets on met1 to met3 with every other net held as
special wires: first the five tapped nets that lost a base pin (``net4860``, ``net3267``,
``_01205_``, ``_01224_``, ``_01436_``), alone, then the other 56 (the new patch nets, the tie nets
and the tapped nets that gain a pin, and 21 nets whose met1 passed over a used spare's pin, of
which 19 came out with other wiring). Both
sessions ended with 0 violations after one round; the pass loop ran three passes, which differed
only in the tapped nets' measured detours, and kept the third. Three tapped nets remain above the
stage's own conservative allowance (``_00689_`` 43 um for 22, ``_00812_`` 43 um for 32, ``_31243_``
109 um for 85), and ``make eco-timing`` shows their slews within the limit (1.23, 1.28 and 1.31 ns
against 1.5; this record first gave 1.28 ns for ``_31243_``, a misquote of the report's 1.311 ns,
corrected after R19 printed the same report).

``make eco-layers`` compares the ECO's ``final.def`` with the base's layer by layer: 59 nets changed,
all of them patch nets, 46,914 nets as in the base, no shape on via3, met4, via4 or met5. Shapes
added and removed: mcon 99 and 82, met1 793 and 519, via 1,029 and 294, met2 1,482 and 329, via2 279
and 81, met3 180 and 57; li1 none. ``make eco-layers-bad`` and ``make eco-opens-bad`` see the two
checks fail on a DEF with a met1 path moved to met4 and on one with a patch net's vias removed.

Timing through the patch (``make eco-timing``, extracted wires): worst setup slack of a path through
a patch gate +8.42 ns (``ring_in_data[25]`` to ``out_data_q[1]``), worst hold slack +0.498 ns
(``ring_in_data[0]`` to ``out_data_q[0]``), and 0 pins over a slew, load or fanout limit. The largest
slews on the patch's nets are 1.31 ns (``_31243_``, ``o221ai_1``), 1.28 ns (``_00812_``,
``nor4_1``) and 1.01 ns (``eco_status_read_buffered``).
