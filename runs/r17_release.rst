Run r17: the release run
========================

Run r17 builds both levels from a clean clone of main and signs them off for release 1.0.
It takes the closure of run r16 further on six points: the partition views, the bank's
output drive, the top's hold repair at its inputs and against the bank's outputs, the two
bank faults that review C3 left open, and the tests for the surviving mutants. The hand-off
gains hold views, the bank's SPEF and views, and a check of the views against the netlist.

The clone was made at commit d3081c2 with ``build/`` a link under /var/cache, and ran
``make -k -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``. The layout flows ran on
8 threads pinned to cores 0 to 7, and each sign-off run on 7 threads. The clone was
brought to commit e5d62b2 while the top's run went on, which changes only the clock edge
of the top's hand-off views, and the hand-off and its timing model check were run again
there. The release runs (``signoff run --release``) of both levels followed at e5d62b2.

Trials before the run
---------------------

Three trials in the working build found what the run needed. Their layouts are not the
release's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change tried
     - Seen
     - Fix that went into the run
   * - r17a
     - views with 320 ps input edges and pin limits, bank outputs sized for 55 fF
     - the bank view read 114 ps less setup time than the netlist at an input with a
       427 ps edge (run r16's flat miss of 0.3 ps); 57 pairs of nets on one M7 track over
       a bank, 7 minutes per router iteration without progress; flat timing: setup +17.4
       ps, hold -3.1 ps at SS from ``l2_fill_valid``, five north-row bank outputs at 323 to
       333 ps on wires of 200 to 275 um
     - first detailed-route pass ends at iteration 3; flow hold budget of the core inputs
       15 ps early; bank outputs sized for 110 fF
   * - r17b
     - the fixes above, with the bank's RTL changes C4 and C5
     - top sign-off ``electrical`` and ``slack`` pass (setup +11.1 ps, hold +13.1 ps); flat
       timing: setup +14.7 ps, hold +29.6 ps at SS, no pin over its limit, but hold -0.8
       ps at FF from bank 1's response queue into the strip; the views' output arcs carried
       the constraints' output loads a second time
     - the top's fast corner reads the bank's hold view; views written with the outputs
       unloaded
   * - r17c
     - the bank alone
     - the bank's scan-out drivers (x4) reached 0.4377 ns at 110 fF
     - scan-out drivers of INVx11 and BUFx12 in the bank

What happened
-------------

* The first start of the run stopped at once: under ``make -j3`` the flow's own make took
  job slots and ran the bank's placement stages together (fixed in commit 94f2601, each
  flow call now runs serially). Three more starts were stopped by hand, for the views' output
  loads, for the bank's scan-out drivers (trial r17c) and to take in the tests for the
  surviving mutants, and one ended because ``signoff`` refuses ``--record`` and
  ``--release`` in one run (``make release`` now follows ``make signoff``). The start that
  counts is the one at commit d3081c2.
* Both levels were built to GDS, the bank in about 6 minutes and the top in about 12 on
  the pinned cores. The bank's sign-off run with ``--record`` passed every check.
* The top's sign-off run with ``--record`` passed every check, DRC over 360 windows of the
  die included (258 rules), and ended in SIGNOFF PASS after about 110 minutes beside the other
  runs. Both levels' figures are now in ``runs/signoff.csv``.
* ``make own-checks`` ran beside the top's sign-off on the same layouts. Every check passed
  but two: the bank's clock report (two tag arrays one buffer deeper than the registers
  beside them) and the timing model check of the hand-off views. The latter was run again
  on the views rebuilt at e5d62b2.

Bank
----

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, equiv, lvs, parasitics, electrical
   PASS  corners, slack, crossings, rtl, routing, exceptions, constrained, clocks, sdc
   PASS  coverage (100% lines, 100% branches), bench, macros, drc, power, ir, gatesim
   PASS  mutants (29 of 30 and 19 of 20; survivors 20 and 108, both unreachable)
   figures: synth_cells=21383 placed_cells=27176 power_mw=21.61 ir_drop_pct=0.252
            setup_slack_ns=0.027366 hold_slack_ns=0.010249 clock_latency_ns=0.2278
   SIGNOFF PASS cache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, equiv, rtl, grid, coverage
   PASS  parasitics, electrical, corners, slack, lvs, bench, power, macros, exceptions
   PASS  clocks, constrained, sdc, ir (1.325% VDD, 1.035% VSS), routing, gatesim (24 runs)
   PASS  mutants (29 of 30 and 20 of 20; survivor 22, equivalent), drc (258 rules)
   PASS  levels, goals (1.945 operations per cycle, 11 cycles, 175,232 um2, aspect 2.0)
   figures: synth_cells=49852 placed_cells=80098 power_mw=192.05
            setup_slack_ns=0.015381 hold_slack_ns=0.010945 clock_latency_ns=0.5548
   SIGNOFF PASS atomic_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (r16b for the top)
     - r17
   * - bank setup / hold, sign-off
     - +24.1 / +10.0 ps
     - +27.4 / +10.2 ps
   * - top setup / hold, sign-off
     - +16.7 / +8.2 ps, ``electrical`` failed
     - +15.4 / +10.9 ps, SIGNOFF PASS
   * - flat timing, worst setup / hold
     - -0.3 ps / +0.9 ps, 156 pins over their slew limit (read later)
     - +19.7 ps / +11.0 ps, none over a limit
   * - top registers' insertion, min / mean / max
     - 507.8 / 526.5 / 545.8 ps
     - 524.5 / 544.7 / 568.3 ps
   * - skew over the flat block at SS
     - 56.1 ps
     - 78.6 ps
   * - hold buffers at the top (tree, global route, routed)
     - 4,587 (3,417, 1,155, 15)
     - 6,366 (4,245, 1,413, 708)
   * - global-route overflow, first / before detailed routing
     - 97 / 34 tracks
     - 112 / 42 tracks
   * - cells, synthesized / final
     - 221,153 / 290,181
     - 220,916 / 297,506
   * - power at TT, full / partial / idle cells
     - 89.7 mW / 31.0% / 2.9%
     - 91.1 mW / 31.5% / 3.8%
   * - clock tree power, full load / idle
     - 25.39 / 1.23 mW
     - 25.61 / 1.77 mW
   * - static IR drop, bank / top VDD
     - 0.25% / 1.33%
     - 0.25% / 1.33%

The top's hold buffers rose by 1,779 because the flow now repairs the LSU and L2 inputs
against the flat block's clock reference and the paths from the banks' outputs against
their earliest clock-to-output, which flat timing of the trials showed to be needed. The
top's tree, unchanged since r16, clocks its registers 18 ps later than in r16, and the
eight banks' means spread over 36.8 ps (21.7 ps in r16), which raises the flat skew.

Own checks
----------

.. code-block:: text

   pass  scan-flush (4 bank chains, 49 top chains), scan-flush-selftest, flat-timing
   pass  power-runs, sram-enables, cell-stats, cell-growth, bank-views-check, top-congestion
   pass  bank-check (53.4% utilized), top-check, reset-xcheck on both final netlists
   FAIL  clock-report: u_tag_ram0.u_macro/clk and u_tag_ram1.u_macro/clk 5 buffers deep
         beside registers at 4 (+51.7 and +45.3 ps)
   FAIL  timing-model-check: 2,756 differences beyond the bounds, worst input hold
         +36.0 ps at lsu1_rsp_ready (SS)

What failed or went unchecked
-----------------------------

* The two own checks above, listed in ``signoff/pending``.
* The aims of the closure for the top's clock tree and hold buffers, and the last global
  route's 42 tracks of overflow, listed in ``signoff/pending``.
* The release runs compare their figures with the record that this run wrote; their
  verdicts are given below.
* The top's DRC covered 360 of the die's 1,800 windows, as in r16.
* The make run ends in an error, since ``own-checks`` fails; ``-k`` ran every other step.

Release runs
------------

Both levels were run again with ``signoff run --release`` from the clone at e5d62b2, the top
on 6 threads from 25 minutes after its recording run had started, and the bank on 4 threads
after its own. A release run applies the release bars and compares every recorded figure
with ``runs/signoff.csv``.

.. code-block:: text

   top   PASS  every check of the recording run, and record (20 of 20 figures within
               their tolerance of the record)
         SIGNOFF PASS atomic_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   bank  PASS  every check of the recording run, and record (18 of 18 figures within
               their tolerance of the record)
         SIGNOFF PASS cache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Release 1.0
-----------

Release 1.0 hands the block over with its GDS, the LEF abstract, Liberty timing views at
SS, TT and FF with hold twins, the netlists and SPEF of both levels, the bank's views, and
each mode's stand-alone constraints. At its commit, ``make handoff`` builds them from the
final layouts into ``build/handoff``, and its *Atomic cache integration* tells you how to
place, connect and time the block, what each reset does, how to reach scan, BIST and the
TAP, and what the views leave out. Nothing built is committed. The release is rebuilt from
a clean clone at e5d62b2 with ``make -k signoff SIGNOFF_FLAGS=--record`` and then ``make
release`` (see Release runs above). Release 1.0 is commit e5d62b2; the tag ``v1.0``
set on it has not been kept by the repository.

The commits after e5d62b2 change more than documents and run records, so a clean build of a
later commit gives neither release 1.0's layouts nor its views. The bank's clock tree hangs
its SRAM clock pins at the depth of their neighbouring registers (b3c921a). The timing views
of both levels are written from the netlists with SPEF, with the derates' share in their
check arcs and each corner's own clock edge (f3e9e9d, 9e9fd0a, f8d399a). The timing model
check bounds input hold by the ideal-edge share (93ea86e), and the cell growth check reads a
new log line (feedbdb). The layout tool's own commands stand behind the flow's procedures
(3a3d865, 9e749eb, 3c39eae), and the north-row banks' outputs are kept to a greatest length
in detailed routing (bb6713b).

Release 1.0's top timing views were written from the DEF, where most of the top's wires
found no parasitics, and their setup and hold arcs carry none of the block's derates: its
integration notes tell you to time hold at the inputs on the netlists with SPEF for that
reason. Views rebuilt with ``make handoff`` at a later commit (run r18 and after) are
written from the netlists with SPEF and carry the derates in their check arcs (*Verification*,
Hand-off timing model). Release 1.1 supersedes these views.
