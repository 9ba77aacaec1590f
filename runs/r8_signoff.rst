R8: whole sign-off run on the frozen RTL
========================================

``make final`` and then ``signoff run signoff/guapore_qec.toml -j 8 --record`` on commit 3ee20e2 (RTL
of 3e7547a), 15 minutes for the sign-off run.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 200 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst antbuf7547/A 1.594 ns (at most 1.5)
           fail slew/scan_shift/ss_100C_1v60: 1 pins over; worst antbuf7547/A 1.594 ns (at most 1.5)
   PASS  slack        45 of 45 items passed, 206 s
   PASS  drc          3 of 3 items passed, 892 s
   SIGNOFF FAIL guapore_qec (not signed off): 28 passed; failed: electrical
   figures: setup_slack_ns=1.399 hold_slack_ns=0.135 power_mw=95.39 ir_drop_pct=0.061
            clock_skew_ns=0.237 clock_latency_ns=3.269 synth_cells=34039

Every check but one passed, the layout ones (drc, lvs, routing, antenna, grid, macros, power, ir,
clocks) and the logic ones (equiv, rtl, crossings, structure, gatesim, mutants) included. The one pin
over its slew limit is the input of a buffer that the antenna repair had added after the last design
repair, at the end of a long net. Repairing it in the routing stage would move every later stage, so
the last misses are repaired by a scripted stage on the routed database (``flow/eco.tcl``): time the
extracted wires, repair slew and load with a 10% margin, reroute only the nets of new or resized cells,
check the route. On this layout it found the one violation, resized one cell, added two buffers,
rerouted four nets and left no router violation and no pin over a limit:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   eco: 4 nets rerouted
   eco: 0 pins over a slew, capacitance or fanout limit

The flow's own slow-corner report of this layout (final stage): setup WNS +1.013 ns on clk_dsp,
+2.663 ns on clk_ramp; hold WNS +0.126 ns at the fast corner. The project's clock report: clk_dsp skew
0.226 ns and insertion 3.340 ns (limits 0.6 and 3.5), the other clocks under 0.1 ns and 1.8 ns.
Standard-cell utilization of the final layout 50.9%.
