Run r16: the closure run from a clean clone
===========================================

Run r16 builds both levels from a clean clone of main with the clock tree, views and
global routing of run r15, the 16 top scan chains, and the bank's RTL with the pending
table filling all 16 entries and a waiting request kept from starving (commits 0745cc3 to
4f3bdfc). The clone was made at commit db533d5 with ``build/`` a link under /var/cache,
and ``make signoff`` ran on 8 pinned threads (``taskset -c 0-7 make signoff
SIGNOFF_CORES=8``).

What happened
-------------

* ``make signoff`` built both levels to GDS and the bank's views, and the bank's sign-off
  run passed every check but ``record``. The bank's figures had moved more than 2% from
  run r14's in ``runs/signoff.csv`` (21,410 synthesized cells against 19,928, 21.66 mW
  against 20.50), as they must after the RTL changes, and make stopped there.
* The bank was then run whole with ``--record`` from the same clone, on the same build,
  and signed off (SIGNOFF PASS). Its figures are now in ``runs/signoff.csv``.
* The top's run with ``--record`` (r16a) failed ``electrical``: one routed wire reached
  0.3249 ns of slew at SS against 0.32 (``load_slew25442/Y``), which the flow's own
  extraction had read just under the limit. It was stopped, and the top's repairs were
  set to keep slews 5% under their limits (commit a67a831).
* The clone was brought to a67a831 and the top alone was built again (r16b), since the
  change touches no input of the bank's flow. Its run with ``--record`` fails
  ``electrical`` again, on three pins, the worst at ``load_slew32465/A`` with 0.3352 ns.
  Every other check passes, DRC over 360 windows included, and the run ends in SIGNOFF
  FAIL.
* The hand-off views and ``make own-checks`` were run on r16b's layouts, beside the top's
  sign-off run, on cores 8 to 11.

The slew misses come from the last global route. The flow now routes every net again after
the repairs at global route, and in that route some nets take longer ways than the repair
planned for. The routed repair reads its own extraction, under the limits, while the
sign-off extraction reads up to 5% more. The next run repairs slew once more after the
last global route, before detailed routing.

Bank
----

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, equiv, lvs, parasitics, electrical
   PASS  corners, slack, crossings, rtl, routing, exceptions, constrained, clocks, sdc
   PASS  coverage, bench, macros, drc, power, ir, gatesim, mutants
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=21410 cell_area_um2=4032.5 power_mw=21.655
            setup_slack_ns=0.024088 hold_slack_ns=0.009956 clock_latency_ns=0.2112
   SIGNOFF PASS cache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

.. code-block:: text

   PASS  lock, size, placement, structure, design, crossings, grid, rtl, equiv, bench
   PASS  macros, coverage, parasitics, corners, slack, lvs, power, ir, clocks, constrained
   PASS  sdc, routing, gatesim, mutants (29 of 30 and 19 of 20), drc (258 rules, 360 windows)
   PASS  levels, goals (die 175,232 um2, aspect 2.0)
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 3 pins over; worst load_slew32465/A 0.3352 ns (at most 0.32),
              rebuffer2632/A 0.3331 ns (at most 0.32)
         (the same in shift and mbist at SS)
   ir    1.33% on VDD, 1.04% on VSS (at most 1.7)
   slack worst setup +16.7 ps (func, SS), worst hold +8.2 ps (FF)
   figures: synth_cells=49873 cell_area_um2=11776 power_mw=191.29
            setup_slack_ns=0.016673 hold_slack_ns=0.008153 clock_latency_ns=0.5352
   SIGNOFF FAIL atomic_cache (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

.. list-table:: Run r14 against run r16 (r16b for the top)
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - Top registers, min / mean / max (ps, clock report, SS)
     - 610.7 / 652.1 / 687.0
     - 507.8 / 526.5 / 545.8
   * - Skew over the top's registers / within the block gate's group (ps)
     - 76.4 / 52.9
     - 37.9 / 27.5
   * - Register depth in buffers
     - 9 to 13
     - 11 to 15
   * - Bank clock pins (ps)
     - 418.4 to 473.6
     - 295.5 to 329.2
   * - Bank registers in the bank's own tree, mean (ps, clock report)
     - 255.7
     - 213.3
   * - Skew over every register of the flat block, SS / FF (ps)
     - 122.9 / not read
     - 56.1 / 43.0
   * - Hold buffers at the top, after the tree / global route / routing
     - 6,300 / 2,247 / 270 (8,817)
     - 3,417 / 1,155 / 15 (4,587)
   * - Bank setup / hold (ps, sign-off)
     - +40.0 / +8.9
     - +24.1 / +10.0
   * - Top setup / hold (ps, sign-off)
     - +23.3 / +6.4
     - +16.7 / +8.2
   * - Flat timing, setup at SS / hold at FF (ps)
     - +10.0 / -0.5 (-5.9 at SS in shift)
     - -0.3 (one path) / +1.5 (+0.9 in shift)
   * - Clock tree power, full load / idle (mW, TT)
     - 26.04 / 1.26
     - 25.39 / 1.23
   * - Global-route overflow, first route / before detailed routing (tracks)
     - 148 / 3,199
     - 97 / 34
   * - Final cells, bank / top
     - 25,070 / 80,035
     - 26,992 / 74,245
   * - Longest scan chain (flops)
     - 2,369 (top)
     - 1,152 (bank)

The bank's own tree is LVT now, and its RTL gained 193 flops and about 1,300 cells. Its
input hold budget of 30 ps adds hold buffers inside the bank, and its cells rose by 1,922
over r14's. The top's hold buffers fell by 48%, one point short of the aim of half, and
the mean insertion at its registers missed the aim of 500 ps by 26.5 ps in r16b, where
run r15d reached 482.2 ps and r16a 500.2 ps with the same tree script. The ungated flops
on the block gate near the root come last in every build.

Not run or not closed
---------------------

* ``make signoff`` did not run to its end in one go: it stopped at the bank's ``record``
  check, and the rest was run by hand from the same clone, as described above.
* The top does not sign off (``electrical``, three pins).
* CI (``bash .ci/run`` with an empty HOME, on three cores with ``SIGNOFF_CORES=3``) passed on
  commit fd7ec26; the later commits change documents and the record file only.
