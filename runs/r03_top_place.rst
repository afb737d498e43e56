Run r03: first placement of the top
===================================

The top was synthesized with the bank as a hard macro and placed on a stand-in for the
bank's views (its LEF outline and pins, and a Liberty view built from the bank's port
budgets), before the bank's own views existed.

.. list-table::
   :header-rows: 1

   * - Global-route trial
     - No fences
     - Fences only
     - Fences and kept merge stages
   * - Overflow, total
     - 217,364
     - 177,231
     - 63,465
   * - Nets across the cut at x = 272 um
     - 2,732
     - 1,931
     - 1,256
   * - WNS at SS
     - -244 to -368 ps
     - -513 ps
     - -405 ps

Without guidance the placer spread each unit's registers along the strip and the strip
could not route. Fencing each unit's registers under its pins or its column, and keeping
the merge stages as separate modules in synthesis so that the chain stays column by
column, brought the cut to 1,256 nets against the plan's 1,040 and cut the overflow by
a factor of 3.4. The rest of the overflow is where bank 2's pins meet the strip (204% at
x = 303 um, y = 48 um).

Every failing path ran from a bank output to logic in the strip in the same cycle: the
response and L2 arbiters' grants back to the banks' ready inputs, the FIFO loads behind
them, the inferred clock gates of strip registers, and the block gate's idle logic. The
round trip of up to about 400 um each way for a north-row bank does not fit one cycle.
The fix was made in the RTL: each bank's responses and L2 messages now enter a two-entry
buffer under the bank's column with a registered ready, and bank status passes a column
register. This costs one cycle of hit latency (now at most 11 against 12). Runs r05 and r07
place the design after that change.

Placed figures of this run: 44,885 cells plus 2,173 taps, SLVT 12.5%, strip utilization
28.6%, hold at FF +5.4 ps before the tree.
