Runs
====

One row for each run that decided something. ``signoff.csv`` beside this table is written
by ``signoff run --record`` and holds the recorded figures that the sign-off command's
``record`` check compares with. Slack is setup at SS with ideal clocks
unless the stage has a clock tree. Overflow is the global router's, in tracks. Cells are
standard cells without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Decided
   * - r01
     - bank
     - synthesis, RTL workload
     -
     -
     -
     -
     -
     - 20,152 (4 lanes), 18,297 (2 lanes)
     - ``ALU_LANES`` stays 4 (1.940 against 1.607 operations per cycle)
   * - r02
     - bank
     - detailed placement
     - 0
     - 0
     -
     -
     -
     - 22,071
     - the bank closes at placement; utilization 54.2%
   * - r03
     - top
     - detailed placement, global-route trial
     - -405
     - -688,600
     - +5.4 (FF)
     - 63,465
     -
     - 44,885
     - column buffers with registered ready between banks and strip
   * - r05
     - top
     - detailed placement, global-route trials
     - +44
     - 0
     -
     - 75,094
     -
     - 62,634
     - setup repair at placement, whole units fenced, a 64 um strip proposed
   * - r06
     - bank
     - routed, GDS
     - 0 (worst +11.5)
     - 0
     - +11.2 (FF)
     - 2
     - 0
     - 25,996
     - SRAMs on a 2.16 um grid in y, so their pins lie on M4 tracks; the bank routes clean
   * - r08
     - bank
     - sign-off of the routed bank
     - +20 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 20,560 synthesized
     - timing, DRC, LVS and equivalence sign off; IR drop 0.98% against 0.7% stays open
   * - r07
     - top
     - detailed placement, global-route trial
     - +111
     - 0
     - +5.0
     - 1,156
     -
     - 62,458
     - the 64 um strip in a 576 um x 288 um outline
   * - r09
     - bank
     - sign-off of the routed bank
     - +30 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 10
     - 0
     - 20,554 synthesized, 25,934 placed
     - denser M5 grid over the core and the SRAMs takes the drop from 0.98% to 0.24%
   * - r10
     - top
     - routed, GDS
     - 0 (flow, +16.9 in repair)
     - 0
     - +10.1 (flow)
     - 497
     - 0 router violations
     - 49,705 synthesized
     - timing views from OpenROAD, bank pins spread, gates held at the root, M7 track conflicts rerouted, repair on routed wires
   * - r11
     - top
     - sign-off of the routed top, logic, timing and layout
     - pass (sign-off)
     - 0
     - pass (sign-off)
     -
     - not run
     - 49,705 synthesized
     - static drop 1.81% at the corner banks, scan output edges, interface bits to list
   * - r12
     - top
     - sign-off of the routed top, logic, timing and layout
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - 497
     - not run
     - 49,705 synthesized
     - 2 um M8 and M9 straps every 6 um take the drop to 1.24%; bank outputs sized for 25 fF
   * - r13
     - bank and top
     - sign-off of both levels on the frozen outline
     - bank +42.7, top +23.7 (sign-off)
     - 0
     - bank +10.4, top +10.1 (sign-off)
     - 187
     - bank 0; top 10,559 V6.S markers in 36 of 360 windows
     - 25,498 and 82,339 in the final netlists
     - the bank signs off; the top passes all but DRC, whose grid via stacks need a cut pitch
   * - r14
     - bank and top
     - whole sign-off of both levels
     - bank +40.0, top +23.3 (sign-off)
     - 0
     - bank +8.9, top +6.4 (sign-off)
     - 148
     - 0 at both levels (top over 360 windows)
     - 25,070 and 80,035 in the final netlists
     - both levels sign off (SIGNOFF PASS); grid via stacks cut at 0.08 um, bank outputs sized for 45 fF
   * - r15
     - bank and top
     - development builds of the clock tree, the bank's views and global routing
     - flat +20.9 (r15d, ``make flat-timing``)
     - 0
     - flat +10.3 at FF (r15d)
     - 103 first, 68 before detailed routing (r15d)
     - top 0 router violations
     - 26,126 and 72,985 in the final netlists (r15d)
     - the top's tree starts mid-strip and its registers come at 482 ps with 29 ps of skew; views from the bank's SPEF and register latency; flat timing passes
   * - r16
     - bank and top
     - the closure run from a clean clone, whole sign-off of both levels with ``--record``
     - bank +24.1, top +16.7 (sign-off); flat -0.3
     - 0
     - bank +10.0, top +8.2 (sign-off); flat +0.9
     - 97 first, 34 before detailed routing
     - 0 at both levels (top over 360 windows)
     - 26,992 and 74,245 in the final netlists
     - the bank signs off; the top fails ``electrical`` on three pins' slew (0.3352 ns against 0.32)
   * - r17
     - bank and top
     - the release run from a clean clone, whole sign-off of both levels with ``--record``,
       then ``--release``
     - bank +27.4, top +15.4 (sign-off); flat +19.7
     - 0
     - bank +10.2, top +10.9 (sign-off); flat +11.0
     - 112 first, 42 before detailed routing
     - 0 at both levels (top over 360 windows)
     - 27,176 and 80,098 in the final netlists
     - both levels sign off (SIGNOFF PASS); views with 320 ps input edges, pin limits and hold
       twins; bank outputs sized for 110 fF; release 1.0
   * - r18
     - bank and top
     - the clean run of the closure from a clean clone, whole sign-off of both levels with
       ``--record``
     - bank +18.4, top +24.7 (sign-off); flat +12.1
     - 0
     - bank +8.1, top +15.5 (sign-off); flat +11.1
     - 24 before detailed routing
     - 0 at both levels (top over 360 windows)
     - 27,333 and 79,363 in the final netlists
     - both levels sign off (SIGNOFF PASS); the bank's SRAM clock pins at the registers'
       depth; views from the netlists with SPEF and with the derates' share in their check
       arcs; three own checks fail (flat timing on one pin's edge, cell growth's log
       pattern, the TT and FF views' clock edge)
   * - r19
     - bank and top
     - the clean run of the closure from a clean clone at bb6713b, whole sign-off of both
       levels with ``--record``; trials r19a to r19c before it
     - bank +18.4, top +25.1 (sign-off); flat +12.1
     - 0
     - bank +8.1, top +15.3 (sign-off); flat +11.1
     - 24 before detailed routing
     - 0 at both levels (top over 360 windows)
     - 27,333 and 79,359 in the final netlists
     - both levels sign off (SIGNOFF PASS) and every own check passes; the north-row
       banks' outputs kept to a greatest length in detailed routing (no flat pin over its
       edge limit); double width (r19a) and M7 kept back over the south row (r19b)
       overflowed global routing and were dropped; the three closure aims stay missed
       (trial r19d after the run, the north-row bank pins delayed: skew 72.3 ps, dropped)
   * - r20
     - bank, top and the top's ECO
     - release 1.1 from a clean clone at a0f6ce0, whole sign-off of both levels and of the
       ECO with ``--record``, then ``make release``
     - bank +18.4, top +25.1 after the ECO and frozen (sign-off); flat +12.1
     - 0
     - bank +8.1, top +15.3 (sign-off); flat +11.1
     - 24 before detailed routing
     - 0 at both levels and after the ECO (top over 360 windows)
     - 27,333 and 79,359 in the final netlists, 79,360 after the ECO
     - the frozen layouts repeat r19 byte for byte; the ECO (one AND2, three nets routed
       again) holds the TAP's BIST request low while ``jtag_trst_n`` is low, and the
       four-state reset check's power-on order and ``bist_fault`` from X then pass; the
       ECO's first sign-off run was stopped for lack of memory and run again; the
       full-load rate across lease ends is 1.445 operations per cycle (missed)
   * - r21
     - bank and top
     - both levels laid out again from the mended RTL at 89e2016, whole sign-off with
       ``--record``, own checks
     - bank +27.0, top +25.0 (sign-off); flat +18.4
     - 0
     - bank +10.3, top +15.7 (sign-off); flat +10.8
     - 63 before detailed routing
     - 0 at both levels (top over 360 windows)
     - 28,147 and 79,667 in the final netlists
     - the TAP resets from ``jtag_trst_n`` with TCK stopped, held responses and held L2
       messages no longer delay retirement, ``core_clk`` on the west edge (mean insertion
       629.2 ps), the bank's outputs signed off at 110 fF; the ECO of release 1.1 leaves
       the build
