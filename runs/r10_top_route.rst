Run r10: clock tree and routing of the top
==========================================

The top was taken from synthesis to GDS on the bank views of run r09's bank, rebuilt at
128 um x 108 um (``make -f flow/top_route.mk top-final``, 8 pinned threads, about 15
minutes from synthesis). Four problems were met on the way, each fixed before the next
attempt.

Bank clock pin in the timing view
---------------------------------

The first tree had 180 levels, 5.6 to 7.0 ns of latency and 17.5 ns edges at the banks:

.. code-block:: text

   [INFO CTS-0901]  Latency 562.9 - 7066.8 ps, skew 6503.8 ps, largest slew at a register 17508.5 ps
   Net clknet_leaf_0__08741_  Pin capacitance: 1284.2-1881.1  Load pins g_bank[6].u_bank/core_clk

The layout tool's timing model of the bank gave its clock pin the capacitance of the
bank's whole tree. On the routed bank the pin's net has three buffer inputs and 13.5 fF.
The timing views are now written by OpenROAD from the routed DEF, one corner per session,
which gives the pin 3 fF.

Clock gates at the root
-----------------------

The placement puts the block gate and the eight bank gates in the control unit's fence
beside the ``core_clk`` pin. The tree builder then moved each bank gate under its bank and
the block gate to the middle of the strip, since it places a gate near its loads. The
gates are now held (``FIRM``) through the tree stage. On the final layout they stand 51 to
52 um from the port, the block gate with no buffer ahead of it, and the bank gates behind
0 to 8 delay buffers that balance the bank pins against the top's registers
(``make -f scripts/clocks.mk clock-report``):

.. code-block:: text

   | registers: min / mean / max  | 633.0 / 692.1 / 718.2 |
   | banks: min / mean / max      | 443.9 / 466.5 / 511.6 |
   | skew over all registers      | 85.2                  |
   Flops behind a clock gate, whole level: 16287 of 16875, 96.5% (at least 90%)

The bank pins are clocked 180 to 248 ps ahead of the top's registers, which is the bank's
own insertion delay that its timing view gives.

Crowded M7 over the south row
-----------------------------

The north row's banks are reached on M7 over the south row, the only layer there. With
the bank's 710 pins packed into the middle 68 um of its edge (on the 124 um x 106 um bank
and a 584 um x 292 um die), global routing left 1,025
tracks of overflow and detailed routing stopped at 1,777 violations after 12 passes,
1,757 of them M7 shorts. The bank's pins now spread over its edge 8 um short of each
corner (3 tracks apart), and the overflow fell to 182 tracks (386 after repair).

Shorts that the router cannot mend
----------------------------------

With the pins spread, 872 violations were left, 857 of them M7 shorts in four vertical
lines over the south banks. Each line was two nets given one M7 track for the bank's
whole height. Over a bank the wire cannot change track, and the router's search windows
never hold the whole conflict, so the count did not move in 15 passes. The first pass is
now stopped after 8 iterations, one net of each such pair loses its wires
(``route_repair.tcl``), and the router runs again:

.. code-block:: text

   [INFO FLW-1062] Took up 6 nets that shared an M7 track with another: net4265 net24604 ...
   [INFO DRT-0199]   Number of violations = 0.

Setup on the routed wires
-------------------------

The first routed top missed setup by 40 ps at SS (36 endpoints) on the response merge
chain, from bank 0's response buffer through the column stages 3, 2 and 1 to the port's
FIFO, about 900 um of wire in one cycle. The routed database now gets timing repair on
extracted parasitics before fill (``repair_routed_timing``), which closed it:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 5.371, total 0.000, hold slack 10.379, pins at or over limits 24.
   [INFO RCX-0911] Round 2 kept: setup slack 17.287, total 0.000, hold slack 10.379, pins at or over limits 19.

The scan outputs were driven over up to 550 um of bare wire from the chain ends, with
edges of 2.9 ns. The driver that keeps each chain's polarity is held whole, so no repair
touched its output. The tree stage now moves each driver beside its port, so the long
wire is the last flop's output, which repair buffers, and the constraints limit output
edges to 100 ps. The GDS merge also needed the routed bank's GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top
     - Final layout
   * - setup WNS / TNS at SS (flow)
     - -40.5 ps / -462 ps
     - 0 / 0 (+16.9 ps in repair)
   * - hold at FF (flow)
     - met
     - met (+10.1 ps in repair)
   * - global-route overflow
     - 1,025 tracks (584 um die)
     - 497 tracks
   * - router violations
     - 1,777 (stopped)
     - 0
   * - hold buffers (tree stage and global route)
     - not recorded
     - 7,178 and 9,766
   * - static drop (flow's estimate, VDD / VSS)
     - 0.62% / 0.59%
     - 0.44% / 0.54%

The flow's figures are not sign-off figures. Runs r11 and r12 give the sign-off of these
layouts.
