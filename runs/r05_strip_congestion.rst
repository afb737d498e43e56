Run r05: congestion of the strip
================================

The top of commit a93ceed was placed on the bank's real views and globally routed on its
placement, with the platform's layer adjustment of 0.25 on M2 to M7. Every trial below was
judged at global route, with no detailed routing, on the same seed and 8 threads. Clocks
are ideal, and slack is at SS from placement or from global-route parasitics.

Setup repair at placement
-------------------------

The placement stage now runs setup repair after the buffering and sizing and before
detailed placement (``repair_place.tcl``, set as ``POST_RESIZE_TCL``). The first pass may
not use SLVT, and a second pass with SLVT runs only if setup still fails. The stage stops
if SLVT exceeds ``SLVT_LIMIT`` (32% of the cells). On the unchanged floorplan:

.. code-block:: text

   Before repair: WNS -701.5, TNS -89801.1, SLVT 6.4% of the cells.
   After repair on LVT: WNS -448.7, TNS -2084.8, SLVT 1.0% of the cells.
   After repair on SLVT: WNS -283.9, TNS -958.5, SLVT 7.6% of the cells.

The worst paths left all end at ``u_clock_ctrl.block_on``, the block-gate enable, from
strip registers such as ``fill_ready_seen`` and ``u_l2_epoch.epoch``. Commit 2009350
pipelines those paths, and on its RTL the first pass alone closes setup at placement
(WNS from -158.4 to +44.1 ps, SLVT 0.9%), so the SLVT pass does not run.

Cause
-----

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1318640        655399           49.70%            17 /  0 / 99136
   M4             1271867        745388           58.61%             9 /  0 / 95292
   M6              836579        519786           62.13%             9 /  0 / 97618
   Tightest area (172.1, 47.9) (174.4, 50.2) um: 796% of what detailed routing can fill; 31.6% of the die is above 100%.

Three quarters of the overflow was on the horizontal layers. It lay in two bands over the
full height of the strip, at x = 153 to 187 um and 357 to 391 um, which are the west edge
of column 1's fence and the east edge of column 2's. The vertical overflow lay between
y = 18 and 36 um, under each column's fence. Almost nothing overflowed over the banks, where M7
was 37% used, so the north row's access on M7 is not the limit. The lowest 12 um of the
strip had no vertical overflow, so the pins escape the south edge.

The buses themselves fit. The cut at x = 272 um carried 1,516 nets, while the cuts at the
edges of the column fences carried 3,422 (x = 172 um) and 3,174 (x = 372 um). About 5,000
nets crossed the edge of each column's fence, and 3,200 of them joined a queue's registers
to the queue's own muxes and enables. A fence held only the queue's registers, because
the rest of the queue had no name after flattening, so the placer put that logic round
the fence, and every entry's wires ran out across its edge.

Fix
---

Synthesis now keeps ``atc_bank_queue`` and ``atc_column_buffer`` whole, as it already kept
``atc_merge_stage``. Each column's fence holds both banks' queues, column buffers, clock
gates and merge stages, logic and all, across the full width of the bank (120 um), and is
29 um high at the region density of 0.5. After the fix the middle cut carries 1,360 nets:
about 440 of the request buses, 292 of the response chains and 188 of the L2 chain.

With whole units fenced, the repair buffers became the next cause. They join no group, so
detailed placement moved every one that fell inside a fence out to the fence's edge.
After repair, each new cell that sits inside a fence is now added to that fence's group
(about 7,000 cells), and the average displacement in legalization fell from 7.1 to 0.3 um.
This took the overflow from 137,848 to 25,867 tracks, while with the old fences it changed
almost nothing.

The overflow that is left lies over the strip's full height at x = 340 to 374 um and,
less, at 153 to 238 um, where the response chains end at their FIFOs and output
registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - WNS / TNS placed (ps)
     - Overflow (tracks)
     - Tightest, die over 100%
     - WNS / TNS at global route (ps)
   * - a93ceed as it was
     - 65,863
     - -689 / -83,722
     - 389,958
     - 796%, 31.6%
     - -1,119 / -1,146,571
   * - setup repair
     - 61,547
     - -265 / -819
     - 343,875
     - 751%, 30.2%
     - -520 / -428,044
   * - setup repair, new cells kept in the fences
     - 61,547
     - -265 / -812
     - 340,880
     - 860%, 31.4%
     - -499 / -431,978
   * - whole units in the column fences, setup repair
     - 59,281
     - -338 / -8,268
     - 137,848
     - 178%, 26.9%
     - -624 / -248,706
   * - as above, new cells kept in the fences (committed)
     - 59,281
     - -329 / -1,099
     - 25,867
     - 137%, 7.3%
     - -501 / -176,364
   * - as above, adjustments 0.65 (M2), 0.5 (M3), 0.15 (M4 to M7)
     - 59,281
     - -329 / -1,099
     - 65,731
     - 143%, 12.0%
     - -552 / -265,157
   * - strip 56 um, die 560 x 280 um, committed settings
     - 59,353
     - -96 / -96
     - 4,056
     - 107%, 0.3%
     - -372 / -301,355
   * - strip 64 um, die 576 x 288 um, committed settings
     - 59,280
     - -170 / -170
     - 144
     - 113%, 0.2%
     - -313 / -345,102
   * - strip 72 um, die 592 x 296 um, committed settings
     - 59,218
     - -112 / -112
     - 62
     - 120%, 0.4%
     - -395 / -400,719
   * - commit 2009350, committed settings
     - 62,634
     - +55 / 0
     - 75,094
     - 150%, 24.6%
     - -452 / -228,599
   * - commit 2009350, strip 56 um, die 560 x 280 um
     - 62,361
     - +96 / 0
     - 7,675
     - 114%, 0.7%
     - -226 / -99,496
   * - commit 2009350, strip 64 um, die 576 x 288 um
     - 62,458
     - +111 / 0
     - 1,156
     - 111%, 0.5%
     - -282 / -142,271

Cells are standard cells without taps. The closing notes give no layer adjustments for
ASAP7, and the figures that they give for another kit lowered the capacity of M2 and M3
by more than they added above, so the platform's 0.25 stays.

Strip height
------------

At 48 um the committed settings leave 25,867 tracks of overflow on a93ceed's RTL and
75,094 on the pipelined RTL, so the strip does not route. The taller strips in the results
keep the die at 2:1 with 12 um channels and a 4 um north margin, and their side margins
grow with the width (22 um at 56, 30 um at 64 and 38 um at 72).

A 64 um strip in a 576 um x 288 um die is proposed for the outline. On the pipelined RTL
its tightest area (111%) is at a north bank's pins at y = 165 um, not in the strip, while
at 56 um the tightest areas are still in the strip. A 72 um strip gains little over 64 um.
The outline is not changed here, because it is decided in the plan.

Not checked
-----------

The trials ran on a93ceed's RTL, except the last three rows, which ran on commit 2009350.
Its added registers raise the overflow at 48 um to 75,094 tracks, in bands at x = 289 to
374 um and 442 to 459 um. Detailed routing, the clock tree, hold, and equivalence of the
netlist with the kept modules were not run. The pins were not moved, since no overflow
lay at the south edge. Global-route parasitics give far more TNS than placement does, so
setup repair after the tree remains necessary.
