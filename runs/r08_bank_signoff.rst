Run r08: first sign-off of the routed bank
==========================================

The routed bank of run r06 was given to the sign-off command for its logic, timing,
layout and deck groups (``signoff run signoff/cache_bank.toml --only
logic,timing,layout,decks -j 8``, 18 minutes). The function group (lock, design, bench,
mutants) runs in CI and passed on the same commit.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: ... test_mode
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.97743 % (at most 0.7), 6.84 mV at u_pending_ram.u_macro (35.122, 24.72)
           fail drop/VSS: 0.94314 % (at most 0.7), 6.6 mV at u_tag_ram0.u_macro (47.59, 16.224)
   figures: synth_cells=20560 cell_area_um2=3854 power_mw=20.303 setup_slack_ns=0.020243 hold_slack_ns=0.009746

Timing signs off in every mode at SS and FF, with +20 ps of setup and +9.7 ps of hold,
and DRC, LVS, equivalence to the RTL and the crossings pass.

The bank never reads ``test_mode``, because its reset arrives from the top's reset tree,
whose stages bypass their registers in test mode. The pin stays in the partition's
interface and is now listed under ``[[allow]]`` with that reason.

The static drop is 0.98% on VDD and 0.94% on VSS against the bank's share of 0.7%. The
worst points lie at the pending-table SRAM and the first tag SRAM, which the grid reaches
through M4-to-M5 connections from the straps above them. The cause has not been traced
further; more strap width or more connections over the small SRAMs are the first things
to try. That work is open and listed in
``signoff/pending``.

Not run here: the function group (it ran in CI), coverage, gate-level simulation, and the
check of the committed views against the rebuilt ones.
