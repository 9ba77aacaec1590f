F2: a 32-word FIFO in the frozen outline
========================================

The first FIFO for the 25 MSPS grade had 32 words of 97 bits, twice 1.0's. Two layouts of it were
made with ``make final THREADS=8`` in the 1.0 outline, and both showed that it does not fit the south
strip that the plan gives the ingress.

F2a (sources 57f1d4d, 40,024 cells synthesized, 9,862 flops) reached the final layout in 8.5 minutes,
with setup met (clk_dsp +0.742 ns at ss after routing) and no routing violation, but with slews over
the limit:

.. code-block:: text

   global: 234 pins over a slew, capacitance or fanout limit
   route: 112 pins over a slew, capacitance or fanout limit
   eco: 46 pins over a slew, capacitance or fanout limit
   load_slew11189/A                        1.50    3.65   -2.15 (VIOLATED)
   load_slew11188/X                        0.35    0.60   -0.24 (VIOLATED)

The worst nets run along the lowest rows of the south strip: ``load_slew11188`` drives a buffer 345 um
away, and the router's detour gave the net 0.6 pF. The placement shows why. Of the 3,104 storage
flops only 590 stand in the lowest 50 um, and the rest climb the channels between the frame buffers
up to 700 um, so the 32-to-1 select of each bit and the slot enables spread over the channels. The
rows were 58.5% full after placement, against 49.4% for 1.0, and global routing left 4,385 congested
edges, against 1,206 in R12.

F2b (sources d47b22f, 39,097 cells after the fit shared one product) stopped in global routing:

.. code-block:: text

   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 163% near
   (979.8, 69.0) um.
   [WARNING GRT-1285] 883 nets must cross the edge of the area from (0.0, 0.0) to (1035.0, 1376.3) um,
   but at these settings the router counts 715 tracks across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The derivation in the plan (FIFO depth) asks for 17 words to keep any margin over a 500 ns stop at
25 MSPS. The FIFO became 20 words, with pointers over 40 steps, which keep 660 ns in the chip. With
them the same flow routed with no pin over a limit (R13). The ECO stage also gained a second round of
slew repair in a session of its own, because F2a showed that a net repaired in crowded rows can be
detoured past the limit again; on R13 the second round found nothing to do.
