C1: a planned clk_dsp tree
==========================

The ``clk_dsp`` insertion delay was 3.37 ns in R7 and 2.79 ns in R10 against its 3.5 ns budget. Built
on three placements of the frozen netlist in the frozen outline (R10's, another placement seed, and a
placement density of 0.70 in place of 0.60), the tree that the builder made for the whole clock came
out at 2.79, 2.75 and 3.39 ns. In R10's tree the gate's output ran through 10 levels of mixed
inverters and buffers to every sink.

The flow now places the first 1,400 um itself (Guapore-QEC plan, clk_dsp tree): an inverter beside the gate drives
one wire down the west channel and along the band between the macro rows to a second inverter at the
middle of the core, and the builder makes only the levels below it. Those levels still moved by up to
0.35 ns between placements and between the cell lists that the builder may use, with no list the best
on every placement, so the flow builds them with three lists in trials that it takes back and keeps
the earliest. The always-on group has its own root buffer and trunk and is padded at the port against
the held gated tree. ``make final`` ran from placement on each of the three placements; R10's row is
the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Placement
     - Tree
     - Insertion (ns)
     - Skew (ns)
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - R10's (seed 1)
     - builder alone (R10)
     - 2.793
     - 0.181
     - +0.878
     - +0.147
   * - 
     - planned
     - 2.769
     - 0.337
     - +1.065
     - +0.149
   * - seed 2
     - builder alone
     - 2.746
     - 0.207
     - +1.202
     - +0.145
   * - 
     - planned
     - 2.921
     - 0.354
     - +1.122
     - +0.123
   * - density 0.70
     - builder alone
     - 3.390
     - 0.204
     - +0.963
     - +0.149
   * - 
     - planned
     - 2.682
     - 0.328
     - +0.990
     - +0.154

Insertion and skew are the clock report's (routed, slow corner, arrivals midway between the early and
late derates, SRAM clock pins included); slacks are the flow's on the extracted wires. The stages of
the latest gated clock pin, from the capture side of a timing report on each routed layout and taken
to the same midway figures:

.. list-table::
   :header-rows: 1

   * - Placement
     - Port to gate
     - Gate
     - Trunk
     - Leaf levels
     - Gated
     - Always-on
   * - seed 1
     - 0.12
     - 0.47
     - 0.65
     - 1.48 (6)
     - 2.72
     - 2.77
   * - seed 2
     - 0.07
     - 0.44
     - 0.56
     - 1.74 (6)
     - 2.82
     - 2.92
   * - density 0.70
     - 0.17
     - 0.48
     - 0.75
     - 1.29 (4)
     - 2.68
     - 2.54
   * - budget
     - 0.15
     - 0.50
     - 0.75
     - 1.70
     - 3.10
     - 3.10

.. code-block:: text

   cts: clk_dsp trunk from u_clock_reset.u_dsp_gate.u_icg at (18.9, 1115.2) to (1097.1, 809.4)
   cts: clk_dsp tree of clkinv_16, clkinv_8, clkinv_4, clkinv_2 ends at 2.612 ns        (density 0.70)
   cts: clk_dsp tree of clkinv_16, clkinv_8 ends at 2.259 ns
   cts: clk_dsp tree of clkinv_16, clkinv_8, clkinv_4, clkinv_2, clkbuf_16, clkbuf_8 ends at 2.317 ns
   clk_dsp      3867     11     2.432     2.769   0.337  0.600     2.769  3.100  pass     (seed 1)
   clk_dsp      3867     11     2.567     2.921   0.354  0.600     2.921  3.500  pass     (seed 2)
   clk_dsp      3867     11     2.354     2.682   0.328  0.600     2.682  3.500  pass     (density 0.70)

The worst of the three fell from 3.39 to 2.92 ns, and every one is under 3.1 ns. The plan costs 0.15 ns
on seed 2, where the builder's levels were slow with every list and the always-on group came out
0.10 ns after the gated registers. The skew grew to 0.33 to 0.35 ns, still inside 0.6 ns: the builder
clocks the SRAMs up to 0.3 ns early on purpose, as before, and the padded always-on group adds up to
0.15 ns. Hold was repaired to +0.12 ns or more on every layout. The clock report now holds
``clk_dsp`` to 3.1 ns, so a layout that loses the margin fails the own checks.

Sign-off's timing group on the seed 1 layout, against R10:

.. code-block:: text

   R10:     setup_slack_ns=1.1296 hold_slack_ns=0.1458 clock_latency_ns=2.7742 clock_skew_ns=0.212 clock_slew_ps=117.6
   planned: setup_slack_ns=1.2373 hold_slack_ns=0.1453 clock_latency_ns=2.7698 clock_skew_ns=0.1381 clock_slew_ps=96.3
   PASS  slack 42 of 42, clocks 25 of 25, electrical 19 of 19, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3

Not checked: the sign-off timing group ran on the seed 1 layout alone; the seed 2 and density 0.70
layouts were built before the scan shift reset change (C2) and timed only by the flow. No whole
sign-off run was made on the new layout (DRC, LVS, gate-level simulation and equivalence were not run
on it). No other seed or density was tried, so the 3.1 ns is shown on three placements, not proven
for all.
