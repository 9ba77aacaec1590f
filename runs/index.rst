Runs
====

One row per run that decided something. Each run names the commit of the sources it built, and its
record beside this file gives the report lines, the diagnosis and what followed. Timing is worst setup
slack at the slow corner (ss_100C_1v60, 5% derate, the specification's uncertainties) with ideal clocks
until the clock tree is built; "hold" is worst hold slack at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area and cells
     - Record
   * - S1
     - 782aea9
     - synthesis, 16 points
     - -0.40 (estimate)
     - 
     - 
     - 
     - 
     - 34,386 cells, 8,186 flops, 2.27 mm2 with macros
     - :doc:`s1_fft_points`
   * - S2
     - 782aea9 with 32 points
     - synthesis, 32 points
     - -0.40 (estimate)
     - 
     - 
     - 
     - 
     - 38,056 cells, 8,809 flops
     - :doc:`s1_fft_points`
   * - F1
     - fee7ba8
     - bench, coverage, mutants (sign-off command)
     - 
     - 
     - 
     - 
     - 
     - bench 10 of 10, coverage passed, mutants 22 of 30
     - :doc:`f1_function`
   * - P1
     - fee7ba8
     - global placement with scan chains
     - +0.308 (clk_ramp), +0.715 (clk_dsp)
     - 0
     - 
     - 0.0986 (placer)
     - 
     - 38,765 cells and 12,455 taps, 49.5% of rows
     - :doc:`p1_placement`
