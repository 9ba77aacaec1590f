F1: bench, coverage and mutants
===============================

The sign-off command ran ``--only lock,design,bench,coverage,mutants`` with eight cores on the first
integrated RTL, after the bench's vector loader was changed to read a second trim file only for the
two-profile case (a missing file had failed every run before).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 48 s
   FAIL  mutants      1 of 2 items passed, 307 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (4 others proved equivalent)
   figures: bench_chirp_cycles=1024 bench_trim_latency=3

The control-logic draw passed (at least 14 of 20). Eight of the 30 general mutants survived. Four of
them change behaviour that the specification states but no run checked: the root gate held closed
while a clk_dsp stop is acknowledged, a round finishing with no clk_dsp fetch to wake the domain, a
round on profile 6 (no run measured on profiles 0, 3, 4, 6 or 7), and the fit's skip rule. The bench
gets runs for these. The other four (an SRAM chip select left on while idle, a one-cycle commit block
at every strobe, an inverted ready synchronizer in a configuration crossing that only resends, and a
wake hold of 6 cycles instead of 8) show no effect at the ports that the specification defines.

Before this run the ring test had failed in the four-state simulator: each domain's fetch target read
address 0 after its reset because the ring's held request (tag 0) is sent again then, and an
uninitialized table word made the answer, the crossing's busy flag and the clk_dsp gate enable
unknown. Tag 0 now asks for nothing, and all ten runs pass in both simulators.

F2, on commit 7056a4b, ran the same groups after the bench gained the checks above and a handover run:

.. code-block:: text

   PASS  mutants      (26 of 30 caught, 86.7%; control 17 of 20, 85%)
   figures: lines_percent 97.5, branches_percent 95.6, bench_chirp_cycles 1024, bench_trim_latency 3

The four survivors left in the general draw are the four that no specified behaviour shows.
