Run r15: the top's clock tree, the bank's views and global routing
==================================================================

Run r14 signed off at both levels, but its top clocked its registers at 611 to 687 ps,
through 9 to 13 RVT buffers from the clock pin in the die's south-west corner, with the
nine clock gates held beside that pin. The banks' registers came 20 to 50 ps after the
top's, flat timing missed hold by up to 5.9 ps, and hold repair added 8,817 buffers to the
top. Run r15 is the series of development builds (r15a to r15d) that took these apart. The
bank and the top were rebuilt with ``make bank-final bank-views`` and ``make top-final``
on 8 pinned threads, and each build was read with ``make clock-report`` and ``make
flat-timing``.

Causes and fixes
----------------

* The bank's timing views gave its clock tree 162 ps of latency where its SPEF gives 215
  ps. The views were extracted in a session that reads the DEF, and that extraction left
  most wire capacitance out. They now read the routed bank's own SPEF, which agrees with
  the sign-off extraction within 3 ps.
* The views also published the latest clock sink as the clock pin's tree path: an SRAM
  clock pin, which lags the registers on purpose, at the late derate. The top's tree then
  put the bank pins 64 ps too early (r15c: flat hold at FF -18.4 ps on 297 paths from the
  banks into the strip). The tree path is now the mean latency of the bank's registers, and
  the views carry no derate, since the top derates their arcs as it does every cell.
* The tree started in a corner of a 592 um strip. ``core_clk`` now enters in the middle of
  the south edge, between port 1's request and response pins. The block gate stands above
  it, each bank gate and its enable register at the strip's north edge under the bank's
  clock pin, and a BUFx16f under each bank pin drives the wire, kept to M6 and M7, over the
  south row to a north-row bank. Clock buffers are LVT, trunk buffers at most 100 um apart,
  with 50 ps edges at SS. The bank's own tree is LVT too (255.7 to 212.3 ps).
* The tree's long nets came out of global routing up to twice as slow as the placement
  estimate that balanced them (r15a: top registers from 456 to 553 ps at global route
  against 431 to 455 at placement). Nets of 40 um or more are kept to M6 and M7.
  Keeping every net with a non-default rule there (3,196 nets, r15b) gave the detailed
  router 14,630 shorts on M7, and that build was stopped.
* The repairs at global route left up to 3,900 tracks of overflow in their incremental
  routes. Every net is now routed again after them, with 200 rounds of rip-up, and the
  layers keep back 25%, 20% and 10% of their tracks on M2 and M3, M4 and M5, and M6 and M7
  (25% on every layer before).

Results
-------

.. list-table:: The top's ``core_clk`` (clock report, SS, ps) and the flat block
   :header-rows: 1

   * - Figure
     - r14
     - r15c
     - r15d
   * - Top registers, min / mean / max
     - 610.7 / 652.1 / 687.0
     - 523.4 / 553.7 / 572.4
     - 470.1 / 482.2 / 499.4
   * - Skew over the top's registers
     - 76.4
     - 49.0
     - 29.3
   * - Worst skew within a gate's group
     - 52.9
     - 30.0
     - 23.9
   * - Register depth in buffers
     - 9 to 13
     - 12 to 18
     - 12 to 16
   * - Bank clock pins, min / max
     - 418.4 / 473.6
     - 280.2 / 309.1
     - 269.9 / 310.4
   * - Skew over every register of the flat block, SS / FF
     - 122.9 / not read
     - 117.2 / 70.2
     - 59.6 / 37.1
   * - Hold buffers at the top, after the tree / global route / routing
     - 6,300 / 2,247 / 270
     - 3,562 / 2,059 / 1
     - 2,740 / 780 / 2
   * - Flat timing, setup at SS / hold at FF
     - +10.0 / -0.5 (-5.9 at SS in shift)
     - -9.7 / -18.4
     - +20.9 / +10.3
   * - Global-route overflow, first route / before detailed routing
     - 148 / 3,199
     - 458 / 3,861
     - 103 / 68

The r14 column is read from run r14's records and its copied stage files, which also
showed that its global route ended with 3,199 tracks of overflow after the repairs, not
the 148 of its first route. r15d has the 16 top scan chains and the RTL of commit
0745cc3. In r15d the bank's register means lie from 471.8 to 499.5 ps and the top's from
474.7 to 499.4 ps. What is left of the 59.6 ps is the bank's own spread (31.9 ps) and the
spread between the eight bank pins after routing (28 ps between the bank means).

Global routing trials
---------------------

Each trial routed the saved ``5_1_grt`` database of a build again, as the flow now does.

.. list-table::
   :header-rows: 1

   * - Database
     - Layer adjustments
     - Rounds
     - Overflow (tracks)
   * - r15c
     - 25% on every layer
     - 30 / 100 / 300
     - 3,413 / 701 / 656
   * - r15c
     - 25%, 20%, 10%
     - 100
     - 131
   * - r15c
     - 25%, 25%, 15%
     - 100
     - 173
   * - r15d
     - 25%, 20%, 10%
     - 200 / 500
     - 27 / 27
   * - r15d
     - 25%, 22% on M3, 20%, 10%
     - 100
     - 56
   * - r15d, clock nets without their non-default rule
     - 25%, 20%, 10%
     - 200
     - 21

The 27 tracks left lie one or two at a time on vertical gcell edges of 1 to 6 tracks beside
the grid's M2-to-M7 via stacks under the M7 straps, spread along the upper half of the
strip. More rounds do not move them, and the detailed router finished r15d with no
violation.

What was not run
----------------

No sign-off run was made on r15's layouts except a quick one of the top's ``electrical``
and ``slack`` checks on r15d (both pass, 19 of 19 and 45 of 45 items). The power runs,
scan flush and the other own checks wait for the clean run.
