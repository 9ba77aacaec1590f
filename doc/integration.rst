Guapore-QEC integration
=======================

Guapore-QEC is delivered to the chip as one hard block, ``guapore_qec``, on sky130hd. The block is
2193.74 um wide and 1376.32 um high, holds seven SRAM macros, and runs four asynchronous clocks from
a single supply pair, ``vccd1`` and ``vssd1``. Its cells and signals use li1 to met4, and its supply
pins lie on met5. This page tells you how to place it, connect it and time it. What the ports do is in
:doc:`interface`, and the behaviour behind them in :doc:`plan`.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``guapore_qec.lef``
     - abstract, ``CLASS BLOCK``: signal pins with their antenna figures, met5 supply pins, and
       obstructions over the whole die on li1 to met4
   * - ``guapore_qec_ss_100C_1v60.lib``
     - timing model at the slow corner, timed on the maximum-RC extraction
   * - ``guapore_qec_tt_025C_1v80.lib``
     - timing model at the typical corner, timed on the nominal-RC extraction
   * - ``guapore_qec_ff_n40C_1v95.lib``
     - timing model at the fast corner, timed on the minimum-RC extraction
   * - ``guapore_qec_pins.txt``
     - pin order, one line per signal pin

The views are built from the final layout and are not kept in the repository. To build them, run::

   make final
   make views

They are written to ``build/guapore_qec/views/handoff/`` in about half a minute. ``BUILD_DIR`` and
``THREADS`` select another build folder and thread count, as for the rest of the flow. Run it without
``-j``, because each corner's session takes ``THREADS`` threads of its own. ``make views`` also reads
every view back with OpenROAD and runs the checks in `Checks`_.

Each timing model is written in a session of its own, with only its corner's cell library and
parasitics loaded, because a session with several corners gives the fast model the slow corner's
clock-to-output delays. The models are written from the functional constraints with the port
drivers left out, so that no driving cell is counted into the arcs. Each Liberty file names its
corner in ``operating_conditions`` and ``default_operating_conditions``.

The models hold, for every functional port, the setup and hold arcs of the inputs and the
clock-to-output arcs of the outputs, against the clock pins. ``rst_n`` has setup arcs against all four
clocks and no hold arc. Each clock pin carries its insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), its minimum period and its minimum pulse width. The arcs carry neither clock
uncertainty nor on-chip variation derates, so your own apply to the block as to any other cell. The scan
ports have no arcs, because the functional constraints hold ``scan_mode``, ``scan_en`` and ``scan_in``
at 0 and ``scan_out`` is then constant. The SRAMs have a typical view only, which the models of all
three corners use.

Pin order
---------

Every signal pin is a 1 um deep rectangle touching the die edge, on met2 along the south and north
edges and on met3 along the west and east edges.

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
       ``trimN[9:0]``, each group below its own frame buffer, with ``clk_adc`` and ``adc_valid``
       between receivers 1 and 2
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

The pin-order file is read from the final DEF. After two comment lines, each line gives one pin:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - edge
     - ``south``, ``west``, ``north`` or ``east``
   * - order
     - position on the edge from 0, west to east on the south and north edges, south to north on the
       west and east edges
   * - name
     - port bit, as in the RTL
   * - layer
     - metal of the pin
   * - x_um, y_um
     - centre of the pin shape in um, from the block's lower left corner

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Edge
     - Inside the block
   * - ``clk_dsp``
     - 80 MHz
     - west
     - one integrated clock gate next to the port, then the processing tree and six SRAM clock pins
   * - ``clk_adc``
     - 20 MHz
     - south
     - capture, DC removal and the FIFO write side; forwarded with the ADC samples
   * - ``clk_ramp``
     - 50 MHz
     - west
     - coefficient prefetch, trim accumulators and the trim output registers
   * - ``clk_ring``
     - 25 MHz
     - north
     - ring segment, registers and fetch windows

The four clocks are asynchronous to each other, and each may stop at any phase and restart. Every
crossing between them is resynchronized inside the block, so you need no relation between them. Each
clock has its own balanced tree in the block. Balance your tree to each clock pin with the insertion
delay that the Liberty file of the corner gives.

Note that the root gate of ``clk_dsp`` is inside the block. It closes when the processing domain is
idle and ``gate_enable`` is set, and opens again by itself when work arrives. You must therefore drive
``clk_dsp`` free-running and must not gate it outside for power. In ``scan_mode`` the gate is held
open.

Resets
------

``rst_n`` is the power-on and safety reset, active low. It clears every flip-flop of all four domains at
once, asynchronously, and each domain releases it through its own two-stage synchronizer. Each domain
leaves reset at the second rising edge of its own clock after ``rst_n`` rises, so a stopped clock keeps
its domain in reset. Inside the block the release is timed to spread over at most 12.5 ns, with no hold
relation to any clock. Time ``rst_n`` at the chip level as an asynchronous input, with a maximum delay
to the block and no hold check, rather than as a path of any one clock. The soft resets of single
domains are register writes, described in :doc:`interface` (`Soft resets`).

Port budgets
------------

The block was closed to the budgets below, which are the specification's. The ADC bus counts from the
``clk_adc`` pin, because the AFE forwards the clock with the samples. The other interfaces count from
the mean arrival of their clock at the block's registers, so they follow the block's insertion delay.
The Liberty arcs count every port from its clock pin, so time the chip with the Liberty files, and take
the budgets as your share of each period.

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
   * - ``scan_in*``, ``scan_out*`` (scan shift)
     - the chain's clock
     - mean arrival
     - inputs arrive at most 10 ns after the rising edge with 2 ns hold, outputs are required 8 ns
       before the next one, every clock at 40 ns

The block was timed with a ``sky130_fd_sc_hd__buf_4`` driving every input, 10 fF on every output and
a transition limit of 1.5 ns.

Supply
------

``vccd1`` and ``vssd1`` are pins on met5 only, and the block has no other met5. Each rail has 27
horizontal straps across the core, from x = 5.06 um to 2188.68 um, and one short strap near the north
edge. Most straps are 1.6 um wide and lie in pairs of the two rails, one pair every 54.4 um. Four of
each rail are 1.74 um wide and lie exactly over the supply stripes of the rotated SRAMs. Connect every
strap, either with met5 of your own laid exactly over the pins or by joining each strap end-on at the
west and east edges, where it stops 5.06 um inside the outline. Between the straps, met5 is free for
your wires.

The block's static IR drop is held to 3% of the supply on each rail at the typical corner. That share
counts from the met5 pins, fed along their whole length, to the cells and macros. The drop of your
grid up to the pins, and along the straps from where you feed them, comes on top of it.

What you must do
----------------

- Drive all four clocks from their own sources, ``clk_dsp`` free-running, and balance your trees to the
  clock pins with the insertion delays of the Liberty files.
- Hold ``scan_mode`` and ``scan_en`` at 0 in mission mode. Tie ``scan_in`` low or drive it from your test
  controller. ``scan_out`` reads 0 while ``scan_mode`` is 0.
- Connect the ten scan chains to your test controller. In test, ``scan_mode`` is 1, every reset that the
  flip-flops see follows ``rst_n`` directly, the SRAMs are deselected, and ``scan_en`` selects shift.
  All four clocks shift at 40 ns.
- Join every met5 supply strap, and count your grid's drop on top of the block's 3%.
- Route no wire over the block on li1 to met4.
- Time ``rst_n`` as an asynchronous input.

Each chain stays in one clock domain and holds at most 1,500 flip-flops. The layout flow lists every
chain with its clock, length and flip-flops in ``scan_chains.txt`` in the build folder. In the layout
that the views are built from, the chains are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - ``scan_in[0:2]`` to ``scan_out[0:2]``
     - ``clk_adc``
     - 655
   * - ``scan_in[3:6]`` to ``scan_out[3:6]``
     - ``clk_dsp``
     - 964
   * - ``scan_in[7:8]`` to ``scan_out[7:8]``
     - ``clk_ramp``
     - 750
   * - ``scan_in[9]`` to ``scan_out[9]``
     - ``clk_ring``
     - 873

Checks
------

``make views`` ends with these checks, and ``make check-views`` runs them alone. Every finding is a
PASS or FAIL line in ``views/check.txt`` of the build folder, and a failure stops the make.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Holds the views to
   * - read-back
     - OpenROAD reads the LEF with the kit's technology LEF, and each Liberty file
   * - ``lef-ports``
     - every port bit of the RTL, with its direction, and no other signal pin
   * - ``lef-size``
     - the die of the final DEF
   * - ``lef-pin-shapes``
     - signal pins on met1 to met4 only, each with the layer and shape that the DEF places
   * - ``lef-supply-pins``
     - ``vccd1`` (power) and ``vssd1`` (ground) on met5 only, with the DEF's pin shapes, every met5
       supply stripe of the DEF inside them, and no signal wire on met5
   * - ``lef-obstructions``
     - obstructions on met1 to met4 and none on met5
   * - ``pin-order``
     - every signal pin of the DEF once, on its edge, with its layer and centre, numbered from 0 along
       the edge
   * - ``liberty-ports``
     - every port bit of the RTL, with its direction, and both supplies, in each corner
   * - ``liberty-conditions``
     - the temperature and voltage that the corner's name gives, in ``nom_*``, the operating conditions
       and the voltage map
   * - ``liberty-arcs``
     - no arc with an empty table, every clock that times an arc marked as a clock, and a list of the
       ports without arcs
   * - ``arc-sets``
     - the same arcs, by pin, clock and type, in every corner
   * - ``corner-order``
     - each clock-to-output figure of ``trim*`` and ``ring_*`` at most 0.95 of the slower corner's, at
       0.1 ns transitions and 10 fF

The check also prints the clock-to-trim and ring figures of each corner, so that a model written at the
wrong corner shows. ``make check-views-bad`` runs it on a small block whose views break each check
once, and passes only if every check fails there.

The checks do not compare the models with timing of the layout itself, and no model of the scan shift
mode is written. A chip-level run that reads the block's netlist and parasitics flat is the way to
confirm both.
