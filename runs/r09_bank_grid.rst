Run r09: bank power grid and outline
====================================

The bank was rebuilt at 124 um x 106 um with a denser grid, routed to GDS (``make
bank-place``, then ``make -f flow/route.mk bank-final``, 8 pinned threads) and given to
the sign-off command (``signoff run signoff/cache_bank.toml --only
logic,timing,layout,decks -j 6``, 19 minutes).

Static drop
-----------

Run r08 left 0.98% of drop on VDD and 0.94% on VSS at the pending-table and tag SRAMs,
against the bank's share of 0.7%. A tag way is 6.08 um wide, and the M5 straps stood 5.4
um apart, so each of the SRAM's M4 supply pins met one strap and got one via. The drop
was traced with the layout tool's grid analysis on the placed bank, with each SRAM given
the current of its specification figure (0.8 mW for a tag way, 1.2 mW for the pending
table, 2 mW for a data array) and the rest from a uniform activity:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop on VDD
     - Where
   * - M5 pairs every 5.4 um (run r08)
     - 3.25 mV
     - tag way 2
   * - plus M5 pairs every 1.08 um over each SRAM
     - 2.29 mV
     - port buffers at the south edge, tag ways 0.58 mV
   * - and M5 pairs every 2.7 um over the core
     - 1.19 mV
     - port buffers at the south edge

The second worst place is the row of port buffers along the south edge, whose current
runs along the 18 nm M2 rails between straps. The grid now has M5 pairs every 2.7 um and a
macro grid with M5 pairs every 1.08 um over each SRAM, joined to the M6 straps.

.. code-block:: text

   PASS  ir           drop/VDD and drop/VSS within 0.7%
   figures: ir_drop_pct=0.237 ir_drop_mv=1.66 power_mw=20.36

Utilization
-----------

The placed bank fills 51.8% of the 124 um x 106 um outline (3,490 um2 of cells, 3,315 um2
of macros). The tree, the hold buffers and the repairs after placement bring the cells to
3,846 um2 at the end, so the finished bank fills 54.5%. The outline is sized on the
finished bank, so the next run takes 128 um x 108 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (120 x 104 um)
     - Run r09 (124 x 106 um)
   * - static drop
     - 0.98%
     - 0.24%
   * - setup slack at sign-off
     - +20 ps
     - +30 ps
   * - hold slack at sign-off
     - +9.7 ps
     - +9.9 ps
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - utilization, finished bank
     - 57.4%
     - 54.5%

The function group (bench, coverage, mutants, gate-level simulation) was not part of this
run.
