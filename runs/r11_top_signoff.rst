Run r11: first sign-off of the routed top
=========================================

The routed top of run r10 was given to the sign-off command for its logic, timing and
layout groups (``signoff run signoff/atomic_cache.toml --only logic,timing,layout -j 6``).
The decks group (DRC, LVS) was left for later, since it is most of a top's run time.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: ... l2_req_addr[0], l2_req_addr[1], l2_req_addr[2], l2_req_addr[3]
           fail unread_input: 27 unread inputs ... ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[16] ...
   FAIL  crossings    6 of 9 items passed
           fail unlisted/func: ... u_control.u_fabric_reset.stage[2] (fabric_clk) to u_control.u_fabric_reset_core.stage1 (core_clk)
   PASS  equiv, rtl, grid, macros, parasitics, corners, power, routing
   PASS  slack        45 of 45 items passed
   FAIL  electrical   1 of 19 items passed
           fail slew/func/SS: 24 pins over; worst scan_out[38] 3.414 ns (at most 0.1)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.8081 % (at most 1.7), 12.7 mV at g_bank[7].u_bank (506.022, 237.277)

Setup and hold pass in every mode at SS, TT and FF, timed with the banks' views.

The unread inputs and constant outputs are the interface's own: LSU address bits [3:0]
(an operation covers one 16-byte word), the AHB byte offset, ``htrans[0]`` and write
data above bit 15, and the L2 address bits [3:0]. They are now listed under
``[[allow]]`` with those reasons. The fabric reset's synchronized level enters a core
synchronizer, which the file listed under a register name of an older netlist
(``stage3``); the entry now names ``stage[2]``.

The scan output edges come from the chain-end drivers described in run r10.

Static drop
-----------

The drop at the banks comes from the bump grid. The sign-off command's own grid script,
run again on its copy of the layout with each M8 and M9 strap widened in place, gave:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Worst drop on VDD
   * - 1.6 um, every 10 um per net (run r11)
     - 12.7 mV (1.81%)
   * - 3.0 um, every 10 um per net
     - 10.0 mV (1.43%)

The kit allows 2 um at most on M8 and M9 (PDN-0107), so the grid now has 2 um straps 1 um
apart, every 6 um per net, a third of each layer for each net, and every bump pad sits on
three straps of its net. Run r12 gives the result.

Not run: the decks group, and the checks that the sign-off command was still running
(``sdc``, ``clocks``, ``constrained``, ``exceptions``) when the layout was replaced.
