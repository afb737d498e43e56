Run r01: ALU lanes at four and at two
=====================================

The bank was synthesized with ``ALU_LANES`` at 4 and at 2 (a scratch copy of the package,
nothing else changed), and the full-load testbench run (``+test=workload``) was run on
the RTL at both sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 2 lanes
   * - Bank cells after synthesis
     - 20,152
     - 18,297
   * - Bank registers after synthesis
     - 4,412
     - 4,613
   * - ALU alone after synthesis
     - 6,648
     - 4,561
   * - Full-load rate (``FIGURE ops_per_cycle``)
     - 1.940
     - 1.607
   * - Full-load goal (at least 1.9)
     - met
     - missed

At two lanes a bank completes one 128-bit operation every four cycles, so eight banks
peak at exactly the 2.0 per cycle that the ports offer and every idle cycle of a bank is
lost. The run confirms it at 1.607. Two lanes save about 1,850 cells a bank (about 15,000
in the block) but miss the goal, so ``ALU_LANES`` stays at 4.

The block's placed size at four lanes comes to about 222,000 cells (eight banks of 22,071
after detailed placement, run r02, and the top's 46,265, run r03), against the planned
209,000. Four lanes is the count nearest the plan that meets the full-load goal.
