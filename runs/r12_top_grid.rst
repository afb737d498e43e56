Run r12: top sign-off on the wider bump grid
============================================

The top was routed again with 2 um M8 and M9 straps every 6 um per net, the block and
bank clock gates held at the root through the tree, the scan-out drivers moved beside
their ports, and the interface's unused bits listed (run r11). It was given to the
sign-off command for the logic, timing and layout groups (``--only
logic,timing,layout -j 6``).

.. code-block:: text

   PASS  structure, crossings, equiv, rtl, grid, macros, parasitics, corners, power, routing
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 10 pins over; worst load_slew13728/A 0.35 ns (at most 0.32), scan_out[37] 0.1275 ns (at most 0.1)

.. list-table:: Static drop at the banks
   :header-rows: 1

   * - Net
     - Run r11, 1.6 um straps every 10 um
     - Run r12, 2 um straps every 6 um
   * - VDD
     - 1.81% (12.7 mV)
     - 1.24% (8.7 mV)
   * - VSS
     - within 1.7%
     - 0.96% (6.7 mV)

The slew misses were at SS only. Bank 6's ``rsp_data[9]`` crosses bank 2 on about 125 um of
M7 to reach the strip, driven by the bank's own output buffer, which had been sized for
10 fF. ``scan_out[37]`` was driven by a BUFx2 that legalization had left 42 um from its
port. Every bank output is now constrained and sized for 25 fF, and the scan-out drivers
become BUFx4 or INVx4 beside their ports (run r13).

The timing audit behind ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` runs
single-threaded per mode and took about an hour a mode on this top. It had not finished
its third mode when the layout was replaced, so those checks have no result in this run.
