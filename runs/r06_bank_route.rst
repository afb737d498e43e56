Run r06: clock tree and routing of the bank
===========================================

The placed bank was taken through the clock tree, timing repair on the tree, global
routing with repair, detailed routing, fill and the final report and GDS
(``make -f flow/route.mk bank-final``, 8 pinned threads). The settings for these stages
are in ``flow/cache_bank/route.mk.inc``, which reads ``config.mk`` and is passed to the
flow as its configuration, so the placement stages keep their own inputs. Slack in the
flow is at SS for setup and FF for hold, from placement, global-route or extracted
parasitics. Sign-off figures come from ``signoff run --only slack,electrical,clocks``.

Macro pins off the routing tracks
---------------------------------

On the committed floorplan the clock tree builds, but global routing stops before it
starts:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_data_ram0.u_macro/rd_out[0] (fakeram_256x128).
   1142 pins have none ... 1142 pins of blocks lie on no track of their layer

Every SRAM pin is a 24 nm M4 shape whose centre lies 60 nm (or 108 nm on the register
file) above the macro's origin. M4 tracks run at 12 nm plus multiples of 48 nm, so a pin
is on a track only when the macro's y is a multiple of 48 nm. ``macros.tcl`` snaps y to
the 270 nm rows from the core's edge and places with ``-exact``, which puts the data
arrays at y = 18.63 um and the tag row at 11.07 um, 6 and 30 nm off the grid.
Placing without ``-exact`` is refused by the macro check, which wants the site grid.
Rows and M4 tracks meet every 2.16 um (y = 2.16 n), so both hold when macro y is snapped
to 2.16 um in place of the row height. The floorplan script now does so, with the data
arrays at 17.28 um and the tag row at 10.80 um. The trial figures below were taken on a
copy of the script before the change was made; the flow's own run on the corrected
script follows them.

SRAM clocks and hold margin
---------------------------

The tree is built with ``-max_skew 30`` and the SRAM clock pins taken off ``core_clk``.
After the tree each SRAM pin is joined back to the register tree. In the first trial it
was joined to the nearest leaf net with no gate in its path. The data arrays lie at the
die's edges among gated logic, so their nearest ungated leaves were 56 to 66 um away, and
the long wire slowed the edges at the registers of those leaves:

.. code-block:: text

   fail slew/func/TT: 103.16 ps (at most 60), u_lookup.dirty[44]$_SDFFE_PP0P_/CLK; 65 of 4412 pins over

Each SRAM pin now gets a BUFx4 of its own, 2 um outside the macro at the pin's height,
driven from the net above the nearest ungated leaf buffer. The worst clock-pin slew at
typical fell to 30 ps. The SRAM clocks arrive 359 to 377 ps after the edge at SS, one
buffer later than the 303 ps mean of the port registers, which helps hold at the SRAM
inputs.

The first trial also repaired hold to 16 ps in the flow. Sign-off then read 13.5 ps at
FF, 2.5 ps under the flow. The top's flat timing reads hold inside a block up to 6 ps
worse, so ``HOLD_SLACK_MARGIN`` is 12 ps, which left 9.7 ps at sign-off and cut the hold
buffers from 4,303 to 2,708. Most of them sit on scan paths, where a flop's output
drives the next flop's scan input directly across leaves up to 20 ps apart.

Results
-------

.. list-table:: Trial on the corrected floorplan, by stage
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - Router violations
     - Cells
     - Hold buffers
     - Utilization
     - Run time
   * - clock tree and repair
     - +30.0 ps
     - +11.8 ps
     -
     -
     - 25,508
     - 2,220
     - 60%
     - 24 s
   * - global route and repair
     - +8.5 ps
     - +12.2 ps
     - 0
     -
     - 25,996
     - 2,708
     - 60%
     - 16 s
   * - detailed route, fill, final (extracted)
     - +11.5 ps
     - +10.8 ps
     -
     - 0
     - 25,996
     - 2,708
     - 60%
     - 40 s

Cells exclude taps and fill. TNS is 0 at every stage. SLVT is 0.9% of the cells at the
final stage, and no wire lies above M6. The tightest gcells after global routing are at
(70.7, 11.4) to (73.0, 13.7) um, in the channel where the pins of a tag pair face each
other, at 108% of what detailed routing can fill.

.. list-table:: Sign-off (slack, electrical, clocks)
   :header-rows: 1

   * - Figure
     - First trial
     - Final settings
   * - setup slack at SS
     - +28.4 ps
     - +20.2 ps
   * - hold slack at FF
     - +13.5 ps
     - +9.7 ps
   * - worst clock-pin slew at TT
     - 103 ps, fail
     - 30 ps
   * - clock skew
     -
     - 23.6 ps
   * - port-register skew at SS
     - 42.6 ps
     - 13.4 ps
   * - hold buffers
     - 4,303
     - 2,708
   * - verdict
     - slack and electrical pass, clocks fail
     - slack, electrical and clocks pass

The views were written from the trial's final stage at all three corners, and
``bank-views-check`` passed on them.

Not checked
-----------

The flow's own build (build/cache_bank) ends at the clock tree until the macro placement
is changed, so its final database, GDS and views do not exist, and the sign-off above is
of the trial. The sign-off checks drc, lvs, routing, placement, macros, grid, ir, power
and equiv were not run, nor was the routed netlist proved equal to the RTL. The trial's
floorplan moves the data arrays down by 1.35 um and the tag row by 0.27 um, and was placed
afresh from it, so its placement is not the committed one.

The flow's own run
------------------

With the corrected floorplan, ``make bank-final`` ran from the placement to the GDS in
about four minutes. The partition utilization after placement is 54.4%, and the
floorplan check passes. Global routing ended with 2 tracks of overflow after repair, and
detailed routing went from 1,914 markers in its first pass to 0. The final report gives
WNS 0 and a worst setup slack of +11.5 ps at SS.
