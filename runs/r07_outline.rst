Run r07: 64 um strip
====================

The top's outline grows from 544 um x 272 um to 576 um x 288 um, with a 64 um strip, because
the 48 um strip left 75,094 tracks of global-route overflow on the pipelined RTL (run r05).
The die stays 2:1 with 12 um channels and a 4 um north margin, and the side margins grow to
30 um. The banks' slots are now x = 30 + 132 *c* um, with the rows at y = 64 and 180 um.

Changes
-------

``config.mk`` sets the new ``DIE_AREA``, ``STRIP_HEIGHT`` and ``CORE_AREA``. The core is
1.08 um in from the die on the west and south, and ends on the site and row grid at
574.884 um (10,626 sites) and 286.74 um (1,058 rows). The bank, pin, tap and region scripts
take their sizes from the die and ``STRIP_HEIGHT`` and needed no change. The floorplan
targets in ``scripts/check_floorplan.py`` follow the new outline.

The bump grid is centred on the die, so its first column moves from x = 22 to 13 um, and a
VSS pad there now spans 3 to 23 um. The M9 grid started with a VDD strap at 10.5 um, which
left those pads one VSS strap (15.5 um) instead of two. ``pdn.tcl`` now starts M9 with
whichever net's strap comes first inside the core, so a VSS strap is added at 5.5 um. The
other 56 M9 straps of each net are where they were.

The ``[power]`` sources of the sign-off file are written by ``scripts/bump_sources.py``.
It reads the die, the core and the bump pitch from ``config.mk`` and the M9 strap rules from
``pdn.tcl``, and puts three feed points (the pad's centre line and 8 um either side) on
every strap of the bump's net under its pad. For the old outline it gives exactly the list
that was typed for it. With ``--check`` and ``--def`` it compares the file's list with the
grid and looks for every point on an M9 wire of its net.

.. code-block:: text

   Bump grid of 12 x 6 bumps from 13 19 um
   pass  signoff/atomic_cache.toml lists the 216 VDD points of the bump grid (216 listed)
   pass  every VDD point lies on an M9 strap of VDD
   pass  signoff/atomic_cache.toml lists the 216 VSS points of the bump grid (216 listed)
   pass  every VSS point lies on an M9 strap of VSS

Placement
---------

The top was placed with ``make top-place`` on the current RTL and the bank's existing views.
Synthesis did not rerun. The setup repair pass on LVT closed setup, so the SLVT pass did not
run:

.. code-block:: text

   [INFO FLW-1041] Before repair: WNS -115.1, TNS -11726.0, SLVT 4.8% of the cells.
   [INFO FLW-1041] After repair on LVT: WNS 103.6, TNS 0.0, SLVT 1.0% of the cells.
   [INFO FLW-1043] Added 6783 unfenced cells to the fences they sit in.

Global routing was tried on the placed top as in run r05 (platform layer adjustments,
``-allow_congestion``, 6 threads):

.. code-block:: text

   Total         11275964       2970925           26.35%             5 /  2 / 1156
   [INFO GRT-9011] Tightest area (432.1, 165.3) (434.3, 167.6) um: 111% of what detailed routing can fill; 0.5% of the die is above 100%.

The overflow lies in the strip. About 1,000 of the 1,156 tracks are between x = 360 and
400 um, over the strip's full height, where the second response port's fence meets the L2
request port's fence and the east half of column 2. The tightest area is at the north edge
of bank 3, outside the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Outline
     - Cells
     - WNS / TNS placed (ps)
     - Overflow (tracks)
     - Tightest, die over 100%
     - WNS / TNS at global route (ps)
   * - 544 x 272 um, strip 48 um (run r05)
     - 62,634
     - +55 / 0
     - 75,094
     - 150%, 24.6%
     - -452 / -228,599
   * - 576 x 288 um, strip 64 um
     - 62,458
     - +111 / 0
     - 1,156
     - 111%, 0.5%
     - -282 / -142,271

Cells are standard cells without taps. The 64 um row matches run r05's trial of this
outline to the cell.

.. list-table::
   :header-rows: 1

   * - Figure at placement, 64 um strip
     - Value
   * - strip utilization (cells and taps over row area)
     - 30.9% (10,982 of 35,570 um2)
   * - SLVT
     - 611 cells, 1.0%
   * - worst hold slack over both corners, ideal clocks
     - +5.0 ps, on the fill and LSU port registers
   * - worst hold slack at global route
     - +5.0 ps

The floorplan and scan checks (``make top-check``) pass on the placed DEF, and fail with the
bank ``g_bank[2]`` moved 4 um east (slot and channel width). ``make top-early`` passes its
constraint checks on the synthesized netlist. The picture is ``build/atomic_cache/placed.png``.

Not checked
-----------

Detailed routing, the clock tree and IR drop were not run, so the new feed points have not
been through the grid's IR check. Hold is from placement with ideal clocks, and the
per-corner hold report could not be written (the timer does not take ``-corner`` on
``report_worst_slack``). Global-route parasitics still leave -282 ps, so setup repair after
the tree remains necessary. The bank's views were not rebuilt.
