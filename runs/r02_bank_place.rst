Run r02: first placement of the bank
====================================

The bank RTL at four ALU lanes was taken through synthesis, floorplan, scan swap, global
placement with scan stitching, repair and detailed placement (``make bank-place``, 8
threads). Clocks are ideal and wires are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 20,152 (4,412 registers)
   * - Cells after detailed placement
     - 22,071, plus 1,890 taps
   * - Partition utilization
     - 54.2% (target 52%)
   * - WNS and TNS at SS
     - 0 ps and 0 ps (worst path +55 ps)
   * - SLVT share
     - 5.9%
   * - Flops behind a clock gate
     - 90.4%
   * - Scan chains
     - 4 of 1,103 flops, stitched by location

The placed bank meets the clock with ideal clocks. Its utilization is 2.2 points above the
target, so at RTL freeze the outline either grows to about 120 um x 108 um (52.1%) or the
logic shrinks. That choice moves the top's height and is left to the freeze.

Only 90.4% of flops are behind a gate, because gates were inferred down to single load
enables. The remaining 422 flops are registers that load in every cycle of their stage
(the input skid, pipeline valid bits). The bank's own clock gate in the top covers every
bank flop as well.

Not checked in this run: clock tree, routing, IR drop, hold after the tree.
