S1 and S2: choice of FFT_POINTS
===============================

The segment length sets the size of the FFT and of the fit, so the first synthesis of the full RTL
was run at 16 points (the plan) and again at 32 points with the package constant changed in a scratch
copy. Both used the project's synthesis script at the slow corner with scan-ready flops, the root
clock gate and registers kept by name.

.. code-block:: text

   16 points: [FLOW-040] 34386 cells, 8186 of them registers, area 2265249.4
   32 points: [FLOW-040] 38056 cells, 8809 of them registers, area 2302699.0

16 points lands 1,614 cells under the plan's 36,000 and 32 points 2,056 over, so ``FFT_POINTS``
stays at 16. Eight points was not tried: it needs 1,024 sum words per macro, so it is allowed only with
four profiles, and the interface has eight.

Both runs estimate the clock missed by 0.40 ns on one path, the release of the ``clk_dsp`` power-on
reset into the reset pin of a ``clk_ring`` synchronizer inside a held-value crossing. The estimate
takes the worst alignment of the two clocks; the placed design (run P1) meets it by 0.575 ns, and the
path is a reset crossing that the crossing's own rule makes safe (both ends hold their reset values when
it is released). It is listed as open until the crossing's destination flops take their own domain's
reset.
