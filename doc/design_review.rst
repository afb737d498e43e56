Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Every fault that could be shown with a failing case is listed below with
its fix and the test or run that covers it. A second reading of the plan added the cases
R1 to R6. Testbench runs are named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - In one set, A misses and takes way 2, which holds leased dirty line Y. One cycle
       later B (line Y) reads the stale tag and hits, and its update is lost. Two misses
       one cycle apart take the same way.
     - high
     - Valid and dirty bits and the ways held by L2 requests are flops read live in the
       compare cycle, so the next lookup sees every state change. A tag SRAM write takes
       its cycle's lookup slot. A victim is invalidated when chosen, and requests to it
       wait behind its write-back.
     - run ``misses``, pipeline models (planned and as built)
   * - O2
     - One register per port: the head requests collide on a bank in one cycle of eight,
       capping the rate at 1.875 per cycle.
     - high
     - A four-entry queue per bank, written by both ports in one cycle, bypassed when
       empty.
     - run ``workload`` (``bench_ops_per_cycle`` at least 1.9)
   * - O3
     - An expired clean line stays valid. After the 8-bit expiry wraps, a block-scope
       operation hits stale data and its write-back overwrites another SM's update.
     - high
     - The scrubber retires every ended line, clean or dirty, within 32 ticks. The lease
       length is limited to 64 ticks.
     - run ``expiry``, protocol model
   * - O4
     - Two or three ALU lanes cannot reach the full-load rate.
     - medium
     - Four lanes are kept unless a lower count passes the full-load goal.
     - first synthesis at 4 and 2 lanes (run records), run ``workload``
   * - O5
     - The latency table ignored the even-cycle read slot, so a hit takes 9 cycles, not 8.
     - medium
     - Budget 9 cycles with three spare, and measure both parities.
     - run ``latency`` (``bench_hit_latency_cycles`` at most 12)
   * - L1
     - A core reset alone with a miss outstanding: the old fill arrives after reset and is
       installed as a new line that reuses its id.
     - high
     - An epoch bit in the id flips at the end of each core reset, and responses of the
       other epoch are dropped (see also R5).
     - run ``resets``
   * - L2
     - The lease clock was behind the block gate. A dirty leased line is never written back
       while the block is idle.
     - high
     - The lease clock is always on, and a bank with live lines is woken at each tick.
     - run ``expiry``
   * - L3
     - BIST started during traffic overwrites dirty data. A toggle-synchronized start
       fires after a reset of one domain alone.
     - high
     - BIST start holds the ports, drains and writes back. Start and done cross as
       four-phase levels, and edge detectors take their synchronized level during reset.
     - run ``bist``
   * - B1
     - One macro per bank enabled every cycle in BIST draws 34.4 mW against about 24.6 mW
       at full load.
     - medium
     - Each engine enables its macro in one cycle of four on average.
     - memory unit bench (enable duty), ``make sram-enables`` and ``make power-runs``
       (BIST against full load, each macro)
   * - B2
     - Per-bank crossbar buses need about 2,485 wires across the middle cut against 1,458
       tracks.
     - high
     - Response and L2-request buses are chains merged by column, requests and fills are
       broadcast, and the strip is 48 um.
     - global route of the top: at 48 um the strip overflowed by 75,094 tracks, so it
       became 64 um high, with 1,156 tracks left (runs r05, r07); with the banks' pins
       spread, 148 tracks, all within free tracks, and a clean detailed route (runs r10,
       r14, congestion map in ``doc/layout/top_congestion.png``)
   * - B3
     - The stated heights did not add up, and the strip height was frozen before any
       congestion map.
     - medium
     - The outline adds up, and the strip height is set from the global route: 296 um x
       592 um with a 64 um strip, frozen with the RTL.
     - floorplan check in CI, congestion map of run r14 (``make top-congestion``)
   * - B4
     - A post-reset tag sweep makes 1,024 SRAM enables in the idle run.
     - medium
     - Valid bits in flops, cleared by reset.
     - run ``idle`` with ``make sram-enables`` (zero enables), wrapper assertions
   * - R1
     - A dirty line is written back after its grant has ended and overwrites the update of
       an SM that got the line meanwhile.
     - high
     - L2 grants a line again only after its holder's RELEASE, which follows every
       retirement and any write-back. A core reset releases its lines by RELEASE_ALL.
     - L2 model's checks in every run, protocol model
   * - R2
     - Two SMs lease one line and write back whole lines, so one update is lost.
     - high
     - One holder per line (as R1).
     - L2 model's checks, protocol model
   * - R3
     - Fixed port-0 priority for the last free queue entry starves port 1, and a lock is
       never released.
     - high
     - The grant of a contested last entry alternates between the ports.
     - run ``random`` (fairness case), top unit bench
   * - R4
     - A registered ``rsp_ready`` or ``l2_req_ready`` loses or duplicates responses, or
       halves the rate.
     - high
     - These two inputs control their output register's load directly.
     - run ``random`` (random ready)
   * - R5
     - Two core resets before an old L2 response arrives bring the epoch back, and the
       stale fill is installed.
     - high
     - A count of outstanding responses survives a core reset alone. L2 requests wait
       until every old response is dropped.
     - run ``resets``
   * - R6
     - BIST with one access in four cycles never makes the back-to-back accesses that
       normal operation makes, so a slow bit line passes BIST.
     - medium
     - Accesses come in bursts of four consecutive cycles with write-then-read and
       read-then-write, followed by twelve idle cycles.
     - memory unit bench (burst check)

Changes after the RTL freeze
----------------------------

Each change to the plan's microarchitecture after the RTL freeze was read by a reviewer
who saw only the requirements and the changed plan. For C6, the functional ECO of the
top, the reviewer also saw its patch, the specification's Resets section and the
integration notes' reset paragraphs. The table gives the change, its reason and the
review's result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 24 18

   * - Id
     - Change
     - Reason
     - Review
     - Covered by
   * - C1
     - The bank stops taking requests when 15 of the 16 pending-table entries are in use
       (13 before), so the table fills all 16 entries.
     - Entries 14 and 15 were never used (the trace of bank mutant 17).
     - Accepted with one comment: the plan must say in which cycle an entry joins the
       count. The plan now says that it joins in the cycle of its first row write, which
       is where the RTL counts it.
     - pending-table assertion in the bank, bank unit bench (16 entries reached in every
       configuration), as-built pipeline model
   * - C2
     - The top's 16,577 core-clock flops form 16 scan chains of 1,036 or 1,037 flops (7
       before), and the scan ports grow from 40 to 49.
     - The top's chains of up to 2,369 flops set the shift time at more than twice the
       bank's 1,103 cycles.
     - Accepted with comments: the counts and the shift time agree, the requirements set
       no port count or test time, and the plan must name the change's reason in its
       freeze section, which it now does.
     - ``top-check`` chain lengths, scan flush of all 49 chains
   * - C3
     - A line installed for waiting requests is kept out of the victim choice until the
       last of them leaves the pending table, and the bank replays the oldest entry whose
       line is ready.
     - A request waiting on a line starved while other misses of its set went on
       (``tests/cases/set_progress_starvation.txt``).
     - Rejected, with five findings. Three described behaviour that the RTL does not have
       (a kept line that blocks its set, a younger request of a line replayed first, a bound
       that stops at the compare stage), and the plan's text now states which events drop
       the keep, how a line's chain keeps order and the bound at the ports. Two are faults
       of the RTL and stay open: a request that waits for a slot or a way can still be
       overtaken by new misses without bound (``tests/cases/resource_wait_starvation.txt``),
       and at the least lease length a line can be fetched again and again and never used
       (``tests/cases/short_lease_livelock.txt``).
     - ``misses`` run (progress in one set), pending-table assertions, as-built pipeline
       model
   * - C4
     - The bank takes no new request while any pending-table entry waits for an L2 slot
       or a way, whether for a miss, an UPGRADE or a forwarded ATOMIC. A wakeup leaves the
       entry's resource flag set, so the hold lasts until its replay has another outcome
       or it leaves the table.
     - A request that waited for a slot was overtaken by every later miss
       (``tests/cases/resource_wait_starvation.txt``, left open by C3).
     - Accepted with comments. The bound on the oldest waiter ignored line-waiters,
       younger waiters and victim write-backs, the waits that raise the hold and its end
       were not stated, the interface still gave the old ready and ordering, the
       regression case had been dropped, the stall of both ports was misstated and the
       cell and scan figures predated the change. The plan now counts the L2 transactions
       of at most 16 other requests with their write-backs and the replay span, names every
       wait and when the flag clears, and the interface gives the ready row, an ordering
       row and the bound. The full-load rate across lease ends stays open, because the
       full-load run spans no lease end.
     - bank unit bench ``resource_wait_case`` (bound from the first completion),
       as-built pipeline model
   * - C5
     - A grant sets the expiry to the lease clock plus max(LEASE_LEN, 2) ticks, so a
       lease length of 1 acts as 2.
     - At LEASE_LEN 1 a line could be fetched again and again and never used
       (``tests/cases/short_lease_livelock.txt``, left open by C3).
     - Accepted with comments. The claim that every fill is used was false, the one-tick
       margin was asserted, the sampling of the lease clock and the least tick were not
       stated, the register row, the Scopes sentence and the wording of the least length
       were misleading, and the regression case had been dropped. The plan now argues
       progress from the oldest entry, derives its span against the 63 cycles for which a
       line is live at LEASE_DIV 64, and states the sampling point and the 64-cycle least
       tick. A span with a victim write-back and two colliding ALU writes is not shown to
       fit at LEASE_DIV 64 and stays open.
     - bank unit bench ``short_lease_case_len1`` and ``short_lease_case_len0`` (bound per
       request, at most two fetches)
   * - C6
     - Functional ECO of the top: the TAP's BIST request passes an AND with the
       ``jtag_trst_n`` pin on its way to the core's request synchronizer.
     - A core that left reset before the TAP's synchronous reset had landed could take the
       requester's undefined level as a BIST start (four-state reset check, power-on order,
       ``tests/cases/power_on_tap_reset_late.txt``).
     - Rejected, with eight findings. (1) The AND turns a rise of the pin into a BIST start
       when the requester holds 1 and has not been reset, with TCK stopped or after a short
       pulse, where the frozen design would start nothing (high). (2) The fix is not at the
       cause: the requester is not cleared in Test-Logic-Reset, and a mask of the core's
       edge detector by a synchronized ``jtag_trst_n``, or a requester with an asynchronous
       reset, would hold in every case. (3) Two asynchronous sources meet ahead of a
       synchronizer, so a runt pulse can pass when the pin falls as the requester rises.
       (4 to 6) The Resets row, the power-on table, the condition on the reset order, the
       reset latencies and the plan's Clocks and resets were wrong or incomplete, and now
       state the condition and the figures. (7) The requirements on reset hold only under
       the chip's rule for ``jtag_trst_n``, and the starts with TCK stopped, a release with
       TCK stopped, a TMS reset alone, a short pulse and a TAP reset in mid-run are not
       run. (8) The gate's faults are hardly testable by scan. The change stays in release
       1.1, because it removes the fault that the check found for every chip that keeps
       the documented rule, and findings 1, 2, 3, 7 and 8 stayed open in
       ``signoff/pending`` (``tap_request_eco``) until run r21, whose RTL resets the TAP
       and its requester asynchronously from ``jtag_trst_n`` and needs no ECO. The TMS
       reset alone and a release with TMS low on a running TCK are still not simulated.
     - four-state reset check (``netlist_top_power_on``), ``bist_fault`` from X on the
       ECO's netlists, the ECO's sign-off (``crossings``, ``equiv``, ``rtl``, ``frozen``)
