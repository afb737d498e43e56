Verification
============

The block is verified at its ports by a self-checking testbench written from *Atomic cache
interface*, with a transaction-level reference model, and unit by unit by smaller benches.
The L2 protocol and the bank pipeline are model-checked (*Atomic cache models*). This page
lists what runs, what it covers, and what is known to be missing.

Testbench
---------

The testbench (top module ``atc_tb``) drives both LSU ports, an L2 model, an AHB master
and a JTAG driver. The reference model (package ``atc_ref_pkg``) gives the result of every
operation, including FP32 add with the specification's flush and NaN rules. The L2 model
keeps the memory image, executes forwarded operations with the reference model, and checks
the protocol: one holder per line, a RELEASE after every retirement, no ACQ for a line the
block holds, ids and epochs. Every response is checked for its old word, tag, status and
port, and every request must be answered exactly once. You run it with ``make tb``, which
runs the eighteen lines of ``tb/runs.txt``. The sign-off command takes at most twelve runs,
so ``design.json`` lists all of them except the ``bist_fault`` run with one fault, which the
run with three faults covers (its data-array fault is in another bank and macro), and the
``full_load_leases``, ``rsp_stall_retire``, ``l2_stall_retire`` and ``tap_trst_no_tck``
runs, which are kept to ``make tb`` because the sign-off command's bench takes twelve runs
at most.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review items
   * - ``workload``
     - Full load over all 1,024 lines, a quarter FP32 add. Prints ``FIGURE ops_per_cycle``
       and fails below 1.9.
     - O2
   * - ``full_load_leases``
     - The same load at the reset lease, over a window of 51,200 cycles in which every
       line must end its lease at least once. Prints ``FIGURE lease_ops_per_cycle``, the
       lease ends, the renewals and the L2 messages of each kind, and fails below 1.9.
     - O2
   * - ``partial``
     - One request every four cycles.
     -
   * - ``idle``
     - No requests for 6,000 cycles, and no L2 message or response.
     - B4
   * - ``latency``
     - Isolated hits after gaps of 0 to 23 cycles with the clocks awake and asleep, and
       hits 1 to 6 cycles apart. Prints ``FIGURE hit_latency_cycles`` and fails above 12.
     - O5
   * - ``scopes``
     - Every row of the outcome table as exact L2 message sequences.
     -
   * - ``misses``
     - An evicted leased dirty line named one cycle after the miss, two misses one cycle
       apart, hits and misses back to back in one set, slow fills with new requests,
       requests to lines being written back, a bank's pending table filled to all 16
       entries until both ports stall, and requests that wait on a line while the other
       port keeps missing in its set.
     - O1
   * - ``expiry``
     - A clean lease past the 256-tick wrap, a dirty line written back while the block is
       idle, exclusive grant expiry, LEASE_LEN and LEASE_DIV changes, and a line in every
       set of banks 0 and 4 expiring at one tick while no other bank holds a line, each
       released within 32 ticks, and the leases of a full set released in time while a
       forwarded request to that set waits at L2 with every slot of its bank in use. Then
       every way of sets 8 and 16 in banks 1 and 6 is made dirty on a 40-tick lease, and six
       lines of each bank on one-tick leases. ``l2_req_ready`` is held low from the end of
       the short leases to 140 ticks past the end of the long ones. An ADD to each long
       line, 134 ticks after its lease ended, must see WRITEBACK, RELEASE and ACQ_LEASE
       before its response, and the short leases must be released within their bound.
     - O3, L2
   * - ``resets``
     - Each reset alone in mid-traffic with an access in the first cycle after it, fills
       across one and two core resets, a joint reset, BIST runs cut short by a core reset
       at each of the 64 phases of a lease-clock tick, a run started from the TAP alone and
       cut short, and the resets in test mode.
     - L1, R5
   * - ``ahb_tap``
     - Registers, saturation, ERROR responses, IDCODE, IR capture, BYPASS, BIST_STATUS,
       scans that wait in Pause-DR and Pause-IR, IR and DR scans with no shift, and TDO low
       outside the shift states.
     -
   * - ``bist``
     - A clean run from AHB, a run started during traffic with the responses held back and
       the queues full, AHB and TAP together, a run after lease ticks, and each domain reset
       alone after a run. The same misses after power-on and after a run must retire the
       same lines. Both ports must stay not ready for a whole run, checked against
       BIST_STATUS in the cycle in which it is captured.
     - L3
   * - ``bist_fault``
     - A run started from the TAP with stuck-at faults placed by ``+sram_fault``, one in
       bank 2's first data array, and in the second run one in tag way 3 of bank 1, the
       second data array of bank 5 and the pending table of bank 6. The TAP must read done
       and fail with the flags of exactly those macros, and the AHB side, which did not
       start the run, must read no run.
     - L3
   * - ``random``
     - Mixed traffic with collisions, illegal requests, random ready and L2 latency, policy
       changes, and the fairness case with CAS streams on one bank.
     - R3, R4
   * - ``rsp_stall_retire``
     - 16 lines leased at LEASE_DIV 64 and LEASE_LEN 2 and made dirty, then 200 ADDs to
       them with ``lsu0_rsp_ready`` held low for 50 ticks (``+stall_ports=both
       +other_lines``: both ports held, ADDs to 16 other lines). Every grant must be written
       back if dirty and released within 32 ticks of its expiry, counted from the last fill
       beat, and every status-0 response must come from a live grant.
     -
   * - ``l2_stall_retire``
     - 64 dirty lines at LEASE_LEN 1, then ``l2_req_ready`` held low for
       ``+hold_ticks`` ticks (172 in ``make tb``) once every lease has ended, and 34 ticks
       more. The bound counts the cycles in which L2 held a message back. A request to an
       ended line in each bank during the hold must see WRITEBACK, RELEASE and ACQ_LEASE
       before its response, never a status-0 response on the ended lease.
     -
   * - ``tap_trst_no_tck``
     - TCK stopped from power-on and ``jtag_trst_n`` released before any TCK edge, then
       pulses of 12, 50 and 120 ns with TCK stopped in Run-Test/Idle after IR 1111 and
       IR 1001, and after a TAP run has ended. At the first edge after TCK restarts, TMS 0,
       1, 0, 0 and a 32-bit scan must read IDCODE, both LSU ports must stay ready and
       BIST_STATUS must not read busy.
     -

Results on the RTL as committed here, in ``make tb`` on six threads (run r21's RTL): the
twelve runs of ``design.json`` and the three runs ``rsp_stall_retire`` (both lines),
``l2_stall_retire`` and ``tap_trst_no_tck`` pass, and the eighteen lines take 12.3 s
together, of which ``bist`` takes 2.4 s and ``misses`` 2.1 s. ``workload`` gives
``ops_per_cycle`` 1.952 and ``latency`` gives ``hit_latency_cycles`` 11. The
``full_load_leases`` run fails its rate check at 1.386 operations per cycle over 3,062 lease
ends (*Run r21* gives its figures). On the RTL before those mends (commit
2fa98c5) the three new runs fail: 16 and 30 lines held past the bound in the two
``rsp_stall_retire`` lines, 25 of 64 lines held and 4 requests executed on ended leases in
``l2_stall_retire``, and IDCODE reads 0x00000000 after each pulse in ``tap_trst_no_tck``.
``tap_trst_no_tck`` also passes in the four-state simulator. Its testbench pulls
``jtag_trst_n`` low at 0.1 ns, because a pin held low from time 0 gives no falling edge in a
two-state simulator, and the TAP's asynchronous reset would not be taken with TCK stopped.

The ``expiry`` run checks the bank's line age with a case of its own, because the sign-off
command runs none of the three added runs. Past 128 ticks an 8-bit expiry looks live again,
so only the age bit keeps a request from executing on an ended line. The short leases fill
each bank's queue to L2 while it is held, which keeps the scrubber from taking the long
lines off the tags. With the case, the run takes 0.83 s in ``make tb`` on four threads (0.69
s before). In copies of the RTL with ``ended`` stuck at 0 in ``atc_bank_lookup.sv``, with
the load condition of the ages inverted, with only the load condition of set 16's ``ended``
bits inverted, or with way 3 of set 8 never ended, the run fails. Requests to ended lines
execute with status 0 (the last case catches the two lines in way 3 of set 8), and their
lines see no WRITEBACK.

Each counterexample of the models (``tests/cases/model_*.txt``) is a directed case inside a
run: an expired held line retired before it is acquired again (``expiry``), a fill before
its victim is read, a full pending table, replay in age order and a tag change in every
cycle (``misses``), and a system reset during a drain (``resets``).

Three more cases follow. The last two are kept in ``tests/cases/`` with the traces that led
to them.

* The ``misses`` run sends 48 ADDs from both ports to six counters on three lines of bank 3
  while L2 holds the three fills. Both ports must stop taking requests for 300 cycles, no
  ADD may be answered before its fill, and after the fills every counter must return each
  value once, in the order that each port took its ADDs. ``make tb`` binds a probe into
  every bank's pending table (``tb/atc_pending_probe.sv``) and passes ``+probes``, and the
  case then also fails unless all 16 entries were in use at once. The sign-off command's
  bench may not look inside the design, so it runs without the probe, and the case prints
  that the occupancy was not observed. A bank with the earlier stop point (no new request
  with more than 12 entries in use) fills at most 14 of them, and the case fails. A bank that fills all 16
  takes 24 ADDs before both ports stall.
* The ``bist`` and ``bist_fault`` runs take both ``req_ready`` pins in the cycle in which
  BIST_STATUS is captured (the AHB data phase, or the TCK edge that leaves Capture-DR), and
  poll back to back once the ports have been closed for 300 cycles less than a run, so
  that reads fall around the end of each run (``bist_status_race.txt``). A busy status
  with a port ready fails unless the ports opened at most 10 cycles of the reading side's
  clock before the capture, because the end of a run reaches BIST_STATUS through that
  side's synchronizer after the ports have opened. When the status reads done, the ports
  must have been closed for at least the 28,161 cycles of a run. ``+bist_ready_fault``
  forces ``lsu1_req_ready`` high for 1,000 cycles in the middle of each run, and both
  checks then fail.
* The ``misses`` run makes requests wait on a line of bank 6 set 18 while the other port
  keeps missing on 24 other lines of the set (``set_progress_starvation.txt``). Each round
  must be answered within limits derived from the plan's bound on the wait after a fill,
  and with ``+probes`` every waiting request is checked against the bound itself. The case
  is described under Progress in one set.

Memory faults
~~~~~~~~~~~~~

The memory models in ``models/`` place stuck-at faults given by the plusarg
``+sram_fault=PATH,ADDR,BIT,VALUE``. Several faults are given as one list separated by
colons, because a simulator returns only the first of several plusargs of one name:

.. code-block:: text

   +sram_fault=g_bank[1].u_bank.u_tag_ram3,9,30,0:g_bank[5].u_bank.u_data_ram1,200,100,1

A fault is placed in every macro whose instance name holds the words of ``PATH`` in the same
order, after brackets, dots and slashes have been read as underscores. The same path
therefore selects the macro in the RTL (``g_bank[1]``), in the synthesized netlist
(``\g_bank[1].u_bank``) and in the flattened netlist of the sign-off command
(``u_u_tag_ram3``), and you can also write it as ``g_bank_1_.u_bank.u_tag_ram3``. The
``bist_fault`` run reads the same list and takes the flag of each faulty macro from the
layout of the fail flags in *Atomic cache interface* (AHB-Lite slave), so a path
must name one bank and one of ``u_tag_ram0`` to ``u_tag_ram3``, ``u_data_ram0``,
``u_data_ram1`` or ``u_pending_ram``. A path that names no single macro fails the run.

The check was seen to fail twice on a bad input, on the three-fault run:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - a copy of the bench that gives the second data array the first one's index (4)
     - ``TAP fail flags 01010000000400, expected 01008000000400: flag 40 (bank 5 macro 5)
       set, flag 39 (bank 5 macro 4) clear``
   * - the tag fault's path misspelled as ``g_bank[1].u_bnk.u_tag_ram3``, which no model
       takes
     - ``TAP fail flags 01010000000000, expected 01010000000400: none set, flag 10 (bank 1
       macro 3) clear``

Progress in one set
~~~~~~~~~~~~~~~~~~~

Port 1 streams block-scope operations over the competing lines of bank 6 set 18. In each
round, port 0 sends six ADDs, 0 to 7 cycles apart, to two words of a new line of the set
and waits for their answers. Rounds follow one another until port 1 has made the set
number of misses. The settings are plusargs of the ``misses`` run:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Setting
     - Default
   * - ``+progress_lines=N``
     - lines of the set that port 1 misses on
     - 24
   * - ``+progress_gap=N``
     - idle cycles between two requests of port 1
     - 0
   * - ``+progress_latency_min=N``, ``+progress_latency_max=N``
     - L2 latency range in cycles
     - 4 and 40
   * - ``+progress_misses=N``
     - misses of port 1, after which no new round starts
     - 1,000

*Atomic cache implementation plan* (Pipeline) bounds the wait after a line's tag write.
The case adds the fetch before it and the answer after it to get the fetch limit, the
longest time from a line's last ACQ_LEASE to the last answer of its round. *L* is the
largest L2 latency.

.. list-table:: Fetch limit
   :header-rows: 1

   * - Part
     - Cycles
   * - L2 latency
     - *L*
   * - 16 fill beats, the line's own 4 behind the 12 of the bank's other three slots, taken
       in odd cycles only
     - 32
   * - ``l2_fill_ready`` low while the bank installs the other three lines, 4 cycles each
     - 12
   * - from the last beat through the strip to the tag write
     - 8
   * - wait of the line's requests after the tag write, as bounded by the plan
     - 226
   * - other tag writes in that time, which the bound leaves out, at most one per 8 cycles
       of fill beats
     - 28
   * - from the compare stage to the response at the port, with the wait for an even read
       slot
     - 6
   * - fetch limit
     - *L* + 312, which is 352 at the defaults

The specification bounds neither the wait for a slot and a way before a fetch nor a second
fetch, which requests make when they reach the table after the line's waiters have left.
A round is therefore allowed two fetches, each after a wait of one fetch limit, and it fails
when it is not answered within four fetch limits (1,408 cycles at the defaults).

``make tb`` also binds a probe into every bank (``tb/atc_wait_probe.sv``), which follows
the pending table from its ports while the case runs. It takes the wake of a slot that
carried an ACQ or an UPGRADE as that line's tag write, and the removal of an entry as the
execution of its request. Every request that is in the table at its line's tag write must
then execute at its first replay, and the *j*-th of them within 2 + 14 *j* + 12 (16 - *j*)
cycles. The cycles with another tag write or with the bank's ``rsp_ready`` low are not
counted. The case fails when the probe sees no such request, or sees an UPGRADE in bank 6,
because the bound does not hold across an upgrade. No lease ends during the case, since a
lease of 64 ticks of 4,096 cycles outlasts it.

At the defaults, the slowest round takes 378 cycles, the last answer of a round comes at
most 163 cycles after the line's last ACQ_LEASE, and the longest wait after a tag write
is 89 cycles (86 counted, against 206 for the sixth request). The case adds about 0.5 s to
the ``misses`` run, which took 0.15 s without it. Other settings are given in the case
file. Each check was seen to fail on a scratch copy of the bank, on seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - Bank
     - With the probe
     - Without the probe
   * - kept mask forced to zero
     - a request of an installed line waits again, 13 to 22 cycles after its tag write, in
       the first round
     - round 0 or 1 unanswered after 1,408 cycles, with the line fetched up to 15 times.
       The former limit of 20,000 cycles passed this bank, whose slowest round took
       12,934 cycles.
   * - replays started only in the first 4 cycles of every 128
     - a request executed 205 to 325 cycles after its tag write (202 to 322 counted)
       against a bound of 196 or 198
     -
   * - replays started only in the first 4 cycles of every 64
     -
     - round 0 answered 556 to 748 cycles after the line's last ACQ_LEASE, against 352

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Bench
     - Content
   * - ALU
     - ``tb/unit/alu/run.sh LANES``
     - 100,000 random and 39 directed FP cases against a C model, at 4 and 2 lanes
   * - Memories and BIST
     - ``tb/unit/mem/run.sh``
     - wrappers, models, March C- with nine injected faults, enable duty and bursts
   * - Bank
     - ``tb/unit/bank/run.sh``
     - 12 configurations of directed and random requests against a word-level model, and
       the resource-wait and short-lease cases with their bounds (three runs)
   * - Control unit
     - ``tb/unit/ctl/run.sh``
     - 113 checks on AHB, configuration crossing, lease clock, BIST handshakes, TAP
   * - Top
     - ``tb/unit/top/run.sh``
     - queue order and fairness, no lost response, epoch drain, latencies through the
       strip, with stand-ins for the bank and the control unit

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic from the RTL, and runs the twelve testbench runs on each until one fails. The
testbench must catch 26 of the 30 and 14 of the 20. A mutant that the check proves
equivalent to the RTL is left out, and another is drawn in its place. You run the check
with::

    taskset -c 13-14 signoff run signoff/atomic_cache.toml --only bench,mutants -j 2 --out build/mut/check

``mutants/mutants.csv`` in the output folder gives each mutant's place, change, verdict and
the run that caught it, and ``mutants/runs/NUMBER.log.cmd`` repeats a mutant's last run.
Both rows below were taken with sign-off command 1.6d on the RTL as committed here, the
first into ``build/cov/mutants`` and the second into ``build/mut/check``, and both drew the
same mutants. Mutants 24 and 104 were proved equivalent in both.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Over all modules
     - In control logic
     - Survivors
   * - before the cases below
     - 28 of 30
     - 17 of 20
     - 17, 23, 90, 100, 107
   * - with them
     - 29 of 30
     - 20 of 20
     - 23

Each survivor of the first row was traced from its change to the ports. Four of them change
what the specification defines, and a case now catches each:

* 17, ``atc_bank_bist_control.sv`` line 74, ``clear`` never asserted in bank 6. Besides the
  valid bits and the pending table, which the drain has already emptied, ``clear`` resets
  the replacement pointer, so the bank keeps its pointer across a run. The specification
  says that after a run the cache is empty, as after reset. The ``bist`` run therefore
  makes five misses into set 20 of every bank from one port, in order, once after power-on
  and again after its first run, and the fifth miss must retire the same line both times.
  On the mutant, bank 6 retires the second line after the run, where it retired the first
  after power-on.
* 107, ``atomic_cache.sv`` line 392, the drain report inverted. The BIST sequencer then
  raises ``bist_run`` in the first cycle of the hold instead of waiting for the block to be
  quiet. The banks stop taking requests while some still wait in the queues of the strip,
  and those complete only after the run. The ``bist`` run's case with traffic now holds both
  response channels low until neither port takes a request, so that the queues are full,
  and then starts the run from AHB. Every request taken before the start must be answered
  before either port is ready again. On the mutant, 19 of the 106 requests waiting at the
  start were still unanswered when the ports opened.
* 90, ``atomic_cache.sv`` line 328, ``column_live[0]`` inverted, and 100, line 340,
  ``west_live`` stuck at 0. ``west_live`` reaches only the block gate's wake term
  (``lease_tick & block_live`` in the clock control). With 100 a tick no longer opens the
  block gate at once while only banks 0, 1, 4 and 5 hold live lines, and with 90 while only
  banks 0 and 4 do. The bank's own gate still opens for three cycles, but the block gate
  follows two cycles late, through the column and half-strip registers, so the bank gets
  one clock edge instead of three. That edge registers the new lease-clock value, and the
  bank takes the tick only at its next edge, which comes with the next tick. Its scrubber
  then visits its sets two at a time at every second tick. Each set is still visited every
  32 ticks, except when a tick finds the bank already clocked by other work. The pairing
  then changes phase, one gap between two visits of a set grows to 33 ticks, and a line
  that expired just after the first visit is released after the bound. The ``expiry`` run
  now restarts the lease clock with a core reset, at 512 cycles per tick, and acquires one
  line in each set (sets 0 to 15 in bank 0, 16 to 31 in bank 4) within one tick, so that all
  expire at one tick while no other bank holds a line. A device-scope request keeps column
  0 clocked across the eighth tick after the expiry, and the case runs with lease lengths
  of 2 and 3 ticks so that this tick falls on both parities. Every line must be released
  before the lease clock, counted from the reset, is 32 ticks past its expiry, with 4
  cycles for the reset synchronizer. The RTL releases the last line 502 cycles before that
  tick. On both mutants, one line of the second round is released 12 cycles after it.

The remaining survivor changes only what the specification leaves free, so no test was
written for it:

* 23, ``atc_bank_scrub.sv`` line 37, ``!flushing`` stuck at 1 in bank 2. During the BIST
  flush every set step then also counts down the scrubber's tick count, which wraps (0, 3,
  2, 1) and returns to where it started after the 32 sets. A tick that meets a set step in
  the same cycle is kept, because the step's count-down is skipped with it. A tick that
  arrives while the wrapped count reads 3 is dropped by the saturation test, and a flush
  that sees four ticks or more keeps their number modulo 4 instead of 3, so the count after
  the flush is low by up to 3. Each count is one scrub lookup after the flush, which finds
  its set empty, because the flush has invalidated every line and requests are stopped,
  and takes one cycle. The bank therefore starts its march up to 3 cycles earlier, in a
  drain whose length the specification does not fix, and the block reports done only when
  its last bank has finished. The scrubber stands up to 3 sets behind from then on, but
  still visits every set once in 32 ticks, so a line acquired after the run is retired
  within the bound, only at a different tick. In a copy of the RTL with this change in bank
  2, a tick of the ``bist`` run meets a set step in the flush of bank 2, and the run's log
  is the same as on the RTL, cycle for cycle. Only the ``bist`` run was traced.

The bank's own sign-off draws its mutants from the bank's RTL alone and runs the same twelve
runs, so each mutant changes all eight banks. You run its check with::

    taskset -c 13-14 signoff run signoff/cache_bank.toml --only bench,mutants -j 2 --out build/mut/bank

The first row below is run r13. The second was taken with sign-off command 1.6d
(``--only bench,mutants``) on the RTL and testbench as committed here, into
``build/mut/bank``. Both drew the same mutants, and mutants 27, 92 and 110 were proved
equivalent in both.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Over all modules
     - In control logic
     - Survivors
   * - before the case below
     - 28 of 30
     - 18 of 20
     - 5, 17, 97, 107
   * - with it
     - 28 of 30
     - 19 of 20
     - 5, 17, 107

Survivor 97 changes what the specification defines, and the ``expiry`` run now catches it:

* 97, ``atc_bank_slots.sv`` line 210, ``alloc`` stuck at 1 in the logic of
  ``slot_reserve``. The reserve bit of the first free slot is then written in every cycle,
  not only on an allocation. While all four slots are in use, the first free slot reads as
  slot 0, and its bit is set, because a lookup can only forward with a slot free. A
  forwarded request in slot 0 then reserves the way that its lookup chose as a victim,
  although a forward never fills it, and the scrubber skips that way until the result
  returns from L2. The case leases the four ways of set 20 of bank 5 at 64 cycles per tick
  with a lease length of 2 ticks. It then forwards a device-scope request into that set and
  three into other sets of the bank, and L2 holds all four results. L2 returns the three and
  holds the first until every lease of the set is past its bound, 2,604 cycles after its
  grant (the lease, 34 ticks and 300 cycles, as in the L2 model's own check). Each lease
  must have been released by then. The RTL releases the last one 1,249 cycles after its
  grant. On the mutant, the line in the way that the forward chose is still held at its
  bound, and both the case and the L2 model report it.

The other three survivors change nothing that inputs within the specification can reach,
so no test was written for them. Each was traced through all twelve runs in a copy of the
RTL with a monitor beside the changed logic, and in a copy with the change itself in every
bank, whose twelve logs are the same as the RTL's, line for line.

* 5, ``atc_bank_lookup.sv`` line 223, bit 0 of way 3's stored scope read as 1 in the scope
  check. The check decides only for an exclusive line, and a line becomes exclusive only
  through an ACQ_EXCL or UPGRADE response, which stores the scope of the request, 1
  (device) or 2 (system). Bit 0 set leaves 1 as it is and turns 2 into 3, which compares
  alike against a request scope of 1 or 2. Only an exclusive line stored with scope 0
  would be executed where the RTL promotes it. That takes an L2 that answers ACQ_LEASE with
  exclusive data, against the command table, or a tag array bit stuck at 0, which BIST is
  there to report. In the twelve runs, 117 wide lookups matched an exclusive line in way 3
  (in ``random``, ``resets`` and ``scopes``), and the mutated check never gave another
  result than the RTL's.
* 17, ``atc_bank_pending.sv`` line 121, entry 14 of the pending table compares entry 10's
  predecessor when a replayed request is removed. Entry 14 is never used. A new entry always
  takes the lowest free index, and the bank stops taking requests when 12 entries are in
  use, with at most two requests already taken and not yet entered (one in the input
  register and one in the compare stage). At most 14 entries are in use, entries 0 to 13,
  so the ``has_pred`` bit of entry 14 stays 0. The ``workload``, ``partial``, ``misses``,
  ``expiry``, ``resets`` and ``random`` runs each fill 14 entries of some bank, and no run
  makes entry 14 or 15 valid. The bound is argued from the RTL and seen in the runs, but it
  has not been proved.
* 107, ``cache_bank.sv`` line 212, ``bist_run_q`` left out of the core reset, so it
  follows ``bist_run`` in reset too. The top's BIST sequencer takes the core reset through
  three register stages and each bank through four, so ``bist_run`` is already low at the
  bank's first reset edge, and it can rise again only two cycles after the sequencer leaves
  reset. ``bist_run_q`` is therefore low whenever a bank leaves reset, as on the RTL. In
  test mode every stage is bypassed, and a run under way leaves ``bist_run_q`` high after
  the first reset edge only. A bank can leave reset with it high only after a core reset of
  one cycle in test mode, below the four cycles that the specification requires. In a copy
  of the bench with such a pulse during a run in test mode, bank 0 of the mutant kept its
  request input stopped for 3 cycles while the LSU ports were still closed for the
  configuration transfer, and the run's log was the same as on the RTL. The ``resets`` and ``bist`` runs
  also showed no difference from a start of all ones, which the sign-off command uses.

Coverage
--------

The sign-off command's coverage check builds the RTL with line and branch coverage in
Verilator, runs the twelve testbench runs and merges what they reached. Both arms of every
``if`` and ``?:`` and every case item count as branches, and the instances of a module count
as one. Each level must reach 90% of its lines and 90% of its branches. The bank level runs
the same testbench and counts the bank's own modules. You run the check for each level with::

    taskset -c 13-14 signoff run signoff/atomic_cache.toml --only coverage -j 2 --out build/cov/top
    taskset -c 13-14 signoff run signoff/cache_bank.toml --only coverage -j 2 --out build/cov/bank

and read ``report.json`` and ``coverage/uncovered.txt`` in each output folder. The figures
below come from sign-off command 1.6d, on the RTL as committed here, first with the
testbench before the two cases described below and then with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - Lines
     - Branches
   * - top
     - before the cases
     - 99.76% (1,247 of 1,250)
     - 97.93% (708 of 723)
   * - top
     - with the cases
     - 100% (1,250 of 1,250)
     - 100% (723 of 723)
   * - bank
     - before the cases
     - 100% (745 of 745)
     - 99.78% (456 of 457)
   * - bank
     - with the cases
     - 100% (745 of 745)
     - 100% (457 of 457)

Before the cases, the TAP never entered Pause-DR, Exit2-DR, Pause-IR or Exit2-IR, and never
went from Capture to Exit1, because the JTAG driver always went straight through Shift.
The bank's BIST control never waited in its drain state (``atc_bank_bist_control.sv`` line
41). The top raises ``bist_run`` only once the whole block has been quiet for four cycles, so
the bank is busy in its drain cycle only when a lease-clock tick reaches it in the cycles
between the top's drain and its own, and its scrubber starts a lookup. Two cases reach
this code and check its results:

* ``ahb_tap`` reads IDCODE in two parts around three cycles in Pause-DR, reads it again with
  a pause before Update-DR, selects BYPASS with a pause inside Shift-IR and BIST_STATUS with
  a pause before Update-IR, and shifts BYPASS across Pause-DR. An IR scan with no shift must
  select IDCODE, because Capture-IR loads 0001, and a BIST_START scan with no shift updates
  the captured 0 and must start no run. The JTAG driver checks that TDO is low in every
  state outside Shift-DR and Shift-IR.
* ``resets`` cuts BIST runs short with a core reset. Before each run, both ports make dirty
  lines in set 0 and in one other set of every bank. After the start from AHB, both ports
  must drop ready, every line must be written back and released within 600 cycles, and the
  L2 image must match the scoreboard. A core reset then ends the run in the march, and the
  AHB side must read done and fail with all 56 flags set. The lease clock restarts with each
  core reset and ticks every 64 cycles here, so the case repeats the run until the cycle in
  which the ports closed has fallen on each of the 64 phases of a tick (109 runs in
  Verilator, 94 in the four-state simulator). It then checks a run that the TAP started
  alone: the TAP reads done and every flag, and the AHB side, reset before the run, reads
  nothing.

The drain wait is reached in about two of the 64 phases. A copy of the RTL whose bank drain
does not wait for the bank to be idle fails the ``resets`` run, with a line still held 600
cycles after the start, while the ``bist`` run passes on it.

No exclusion is needed, so the sign-off configurations of both levels have no
``[[coverage.exclude]]`` entry. Nothing that the check counts is left uncovered. The check
leaves out 2 points at the top and 1 in the bank that lie in constant functions or in code
that package constants switch off, for example the second ALU pass, which only a build with
fewer than four lanes uses. Note that the check measures lines and branches only. It does
not measure which combinations of conditions or which state transitions were taken, nor
the toggling of signals in procedural RTL.

With the cases, ``resets`` takes 1.2 s of the 7.1 s that the twelve runs take in Verilator
(``make tb``), and all twelve runs pass there and in the four-state simulator (17 s). The
mutant check run afterwards (``--only bench,mutants -j 2``) catches 28 of 30 mutants over
all modules and 17 of 20 in control logic. On this draw the testbench before the cases
catches the same mutants, and the new ``resets`` case catches the AHB side's done flag stuck
at 0 (mutant 12) before the ``bist`` run does. The survivors of this draw are 17, 23, 90,
100 and 107, not those listed under Mutants.

Mutants of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

After the two bank changes of review C4 and C5 the check drew new mutants. On commit
d342148 it left three survivors in the top's draw (0, 22 and 101) and six in the bank's
(5, 19, 20 and 28 over all modules, 98 and 108 in control logic), all in the bank. Each was
rebuilt in a copy of the RTL from the netlist cell that the check changes, and run:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Verdict
   * - top 0
     - bit 1 of ``order[p + 1]`` inverted in bank 6's pending table, position 12
     - test gap: with 14 or more entries in use, a removal at position 12 or earlier loses
       one entry from the replay order, and its request is never answered. Only bank 3's
       table was ever filled.
   * - top 22
     - ``!flushing`` stuck at 1 in bank 2's scrubber
     - equivalent within the specification: it moves the start of the march after a BIST
       flush by up to three cycles, and every set is still visited once in 32 ticks (the
       earlier survivor 23)
   * - top 101, bank 28
     - the condition of the keep-flag update of one set inverted
     - test gap: the set's keep flags never change, so another miss can evict a new line
       before its waiting requests replay
   * - bank 5, 19, 98
     - the keep flag of way 0 not dropped, a drop of way 2 lost, and the set compare of
       set 23 inverted
     - test gap: a kept line is evicted, or a way stays kept and is skipped, or a set
       fills with kept ways and a fifth miss waits for a lease to end
   * - bank 20, 108
     - as before
     - unreachable, traced under Mutants

The ``misses`` run now fills the pending table in every bank, repeats the progress case
briefly on every set, fails a round whose fetched line is released before any waiting ADD
ran on it, and fills every set with four lines and checks that four more misses each evict
the next line in turn within 1,000 cycles. Each of the five test-gap mutants then fails
``misses`` (survivor 5 on testbench seeds 1 to 3 of 5, by one round), and the unmutated RTL
passes every run. In run r17 the bank's check caught 29 of 30 and 19 of 20 (survivors 20
and 108), and the top's caught 29 of 30 and 20 of 20 (survivor 22).

In run r21, on the mended RTL, the bank's check caught 28 of 30 and 18 of 20 and the top's
28 of 30 and 20 of 20. The bank's survivors are 20 (a stored scope bit read as 1 in the
scope check, the change traced as survivor 5 above), 109 (``bist_run_q`` left out of the core
reset, traced as 107 above), and 27 and 108, which stop or invert the load of the lines'
``ended`` age bit. No sign-off run then kept an ended line past 128 ticks. A case of the
``expiry`` run added after run r21 does (see that run's row), and with it the bank's check
(``--only lock,design,bench,mutants``) catches 29 of 30 and 19 of 20, leaving 20 and 109,
and the top's 28 of 30 and 20 of 20, leaving 22 and 23. The top's survivors are 22
(``!flushing`` stuck at 1 in bank 2's scrubber, traced as top 22 of release 1.0; the
scrubber now owes up to 32 ticks, so by reasoning, not simulated, the mutant's extra visits
after a flush last longer and stay invisible at the ports) and 23 (``bank_column_rst_n[0]`` stuck at 0 in the reset of
``rsp_offered``), which was not traced in this run.

Own checks
----------

``make own-checks`` runs every check below on the final layouts and names those that fail.
In run r21, where ``make -k -j2 signoff`` ran them on its own layouts beside the top's
sign-off run, every one passed but the power runs, whose cell models refused the TAP's new
flops with an asynchronous clear. The power runs were run again on the same layouts after
commit e4ac019, which models such flops. The results below that name run r19 or r20 were
not read again in r21. The reset check's power-on order fails on r19's final top netlist
(see *Four-state reset check*). In run r18 three had failed: flat timing
(one pin over its edge limit, mended by the greatest length of the north-row banks' outputs,
see *Run r19*), the cell growth check (its pattern for the bank's SRAM clock buffers, mended
in commit feedbdb) and the timing model check at TT and FF (views at the SS clock edge,
mended in commit f8d399a).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - SRAM enables per run, no enable in idle, BIST SRAM power below full load
     - ``make sram-enables``
     - idle 0 enables, full load 10.69 mW on average over the run, BIST 8.20 mW (run r18)
   * - SLVT share and gated-flop share of a netlist
     - ``make cell-stats``
     - bank 1.3% SLVT and 90.8% gated, top 9.1% SLVT and 96.5% gated (final netlists)
   * - No unknown control output after reset, from an all-unknown start
     - ``make reset-xcheck``, and ``scripts/reset_xcheck.sh`` on the final netlists
     - the joint order passes on the top RTL and on both final netlists; the power-on order
       passes on the RTL and fails on the final top netlist (both ``req_ready`` pins unknown)
   * - Equivalence of the bank's placed netlist to the RTL
     - ``make bank-equivalence``
     - proved
   * - Floorplan and scan targets
     - ``make bank-check``, ``make top-check``
     - pass on both final layouts (bank 53.6% utilized, within 3 points of 52%, channels
       11.968 to 12.000 um)
   * - Scan shift through every chain
     - ``make scan-flush``, ``make scan-flush-selftest``
     - all chains pass; see below
   * - Clock trees, flat timing
     - ``make clock-report``, ``make flat-timing``
     - the clock report passes at both levels (every bank SRAM clock pin at the depth of
       the registers beside it); flat timing passes setup and hold in every mode (setup
       +12.1 ps at SS, hold +11.1 ps at FF) with no pin over a limit
   * - Power runs at TT
     - ``make power-runs``
     - pass; see *Atomic cache power runs*
   * - Cells from synthesis to the final netlist, by cause
     - ``make cell-growth``
     - passes at both levels; the tables are in *Atomic cache implementation plan*
   * - Congestion map of the strip
     - ``make top-congestion``
     - 24 tracks over the router's adjusted capacity in the last global route, all in the
       64 um strip
   * - Hand-off views against their netlist
     - ``make timing-model-check``, ``make timing-model-check-selftest``
     - passes at SS, TT and FF on the run's views, see Hand-off timing model

Four-state reset check
----------------------

The reset check starts the four-state simulator from X, with the kit's cell models and
timing off, and fails when a control output is unknown in any core cycle after reset. You
run it with ``make reset-xcheck`` on the RTL and the synthesized netlists, and ``make
own-checks`` runs it on the final netlists. You can also call ``scripts/reset_xcheck.sh``
with ``TOP_NETLIST`` and ``BANK_NETLIST`` pointing at the netlists of your choice. A netlist
that is not there counts as a failed run, and the top's netlist is run with the bank's
(given a bank netlist path that does not exist, the check reports 2 passed, 2 failed and
exits 1). The stimuli are ``tests/cases/reset_xcheck_top.sv`` and
``tests/cases/reset_xcheck_bank.sv``.

The top is checked in two reset orders, each in a simulation of its own, so that each
starts from X at time 0. The stimulus takes the order from ``+order=`` and prints it, and
the script fails a run whose log does not name the order it was given. Every clock runs
from time 0 (core 1.176 ns, fabric 2.5 ns, TCK 20 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Resets
   * - ``rtl_top``, ``netlist_top``
     - top RTL, top netlist with the bank's
     - all three held for 10 TCK cycles and released together (200 ns)
   * - ``rtl_top_power_on``, ``netlist_top_power_on``
     - top RTL, top netlist with the bank's
     - all three low from time 0, ``core_rst_n`` and ``fabric_rst_n`` released after 20
       core cycles (23.5 and 25.0 ns) and ``jtag_trst_n`` after 6 TCK cycles (120 ns), as in
       the testbench's power-on
   * - ``netlist_bank``
     - bank netlist
     - ``core_rst_n`` held for 8 cycles

The bank has only ``core_rst_n``, so one order covers it. The control outputs are sampled
at every falling core clock edge, from the release of their own domain's reset until 400
core cycles after the last release.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - Top
     - ``lsu0_req_ready``, ``lsu1_req_ready``, ``lsu0_rsp_valid``, ``lsu1_rsp_valid``,
       ``l2_req_valid``, ``l2_fill_ready``, ``ahb_hreadyout``, ``ahb_hresp``, ``jtag_tdo``
   * - Bank
     - ``req_ready``, ``rsp_valid``, ``l2_req_valid``, ``l2_fill_ready``, ``bist_done``,
       ``busy``, ``lease_live``

Note that ``jtag_tdo`` is sampled only from the release of ``jtag_trst_n``. The TAP's reset
is synchronous and lands on the fourth rising TCK edge with the pin low, so TDO is still
unknown when the core leaves reset in the power-on order.

Every run must see control outputs unknown before the first clock edge, which shows that it
started from X. A run fails when the simulator cannot be found, when it exits with an error,
when it times out (900 s, ``XCHECK_TIMEOUT``) or when its log has no verdict line. A missing
netlist skips its runs with a message, so that ``make reset-xcheck`` can run before
synthesis. The script prints the reset steps, every unknown output and the time of each
run, and ends with a verdict for each run.

Note that the RTL runs can miss an unknown that reaches a register through an ``if``.
In RTL simulation an ``if`` on an unknown condition takes its else branch, so a register
keeps its known value where the gates of the netlist would turn it unknown. Only the
netlist runs show the power-on fault below.

The results below were taken on the final netlists of run r19 (``6_final.v`` of the top
with the bank's), with the simulator on 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``rtl_top``
     - pass
     - 0 s
   * - ``rtl_top_power_on``
     - pass, the RTL hides the fault
     - 0 s
   * - ``netlist_bank``
     - pass
     - 0 s
   * - ``netlist_top``
     - pass
     - 2 s
   * - ``netlist_top_power_on``
     - fails, ``lsu0_req_ready`` and ``lsu1_req_ready`` unknown from 38.808 ns (core cycle
       33) to the end of the run
     - 6 s

The lines of the failing run are given under *Scan and BIST on the final netlists*.

In run r20, ``make own-checks`` ran the check on the released netlists, the top after its
ECO with the bank's, and on the patched RTL. All five runs passed (``rtl_top``,
``rtl_top_power_on``, ``netlist_bank``, ``netlist_top`` and ``netlist_top_power_on``, each
from 9 or 7 unknown control outputs at the start, each in 1 s or less).

In run r21, ``make own-checks`` ran it on r21's final netlists, whose TAP is reset
asynchronously from ``jtag_trst_n`` and needs no ECO, and on the RTL. All five runs passed,
each from 9 or 7 unknown control outputs at the start, in 3 s or less.

Scan shift simulation
---------------------

The scan shift simulation flushes a pattern through every scan chain of a layout netlist
in the four-state simulator, and fails on any chain that does not deliver it at its scan
output. You run it with ``make -f scripts/scan.mk scan-flush`` for both levels, or with the
targets ``scan-flush-bank`` and ``scan-flush-top``. It takes the ``6_final`` netlists unless
you set ``SCAN_FLUSH_STAGE`` (``4_cts``, for example), or ``SCAN_TOP_STAGE`` for the top
alone. The top's run loads the bank's netlist for its eight copies. The harness, the simulator's log and a copy of every input go
to ``build/checks/scan_flush``.

The check first traces each chain in the netlist. At the top, the bank's chains are added by
the numbering of *Atomic cache interface* (Scan and test pins), where chain c of bank b is
scan port 4b+c. Each chain is followed from its ``scan_out`` back through buffers, inverters,
scan flops (SI to QN), lockup elements and the bank instances. The trace must end at the
chain's own ``scan_in``, pass the flops of ``scan_chains.txt`` in their listed order, and
find every flop clocked from the chain's clock port. Every scan flop of the level must be on
a chain, and every bit of ``scan_in`` and ``scan_out`` must belong to exactly one chain.
The inversions counted on the way give the polarity expected at ``scan_out``. Note that
SDFHx1 stores through QN alone, so every flop inverts, and the stitching puts an inverter
behind a chain of odd length.

The harness then holds ``scan_en`` and ``test_mode`` at 1 as the shift mode does, so every
clock gate passes the clock. Resets are held inactive and all other inputs at 0. Each chain
clock has its own period (10 ns for ``core_clk``, 14 ns for ``fabric_clk``), so a flop of one
domain on another domain's chain falls out of step. Timing is off. Every chain is given 64
bits, runs of eight, four, two and one 0s and 1s followed by 32 pseudo-random bits seeded by
the chain number, and then X. The chain's clock runs for its length plus 64 cycles. Each
``scan_out`` must stay X until the first bit can arrive, which shows that the run started
from X and that the chain is not shorter than listed. After that it must match the pattern
bit by bit, delayed by the listed length and with the traced polarity.

The check prints one line per chain with its number, clock, length, polarity, verdict and
first mismatch. It exits non-zero when a chain fails, when a listed chain has no port, when
a scan port belongs to no chain, when the scan flop count differs from the chain list, and
when the simulation reports an error, times out or does not finish.

``make -f scripts/scan.mk scan-flush-selftest`` checks two broken copies of the bank netlist.
In one, the first flop of chain 2 has its SI cut. In the other, a flop in the middle of chain
1 has its SE tied low, which only the simulation can see. The target passes only when the
broken chain fails in simulation and no other chain fails.

The results below were taken on the final layouts of run r16 (``make -f scripts/scan.mk
scan-flush`` and ``scan-flush-selftest``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - Bank ``6_final.v``
     - 4 chains of 1,151 and 1,152 flops pass, each with ``scan_out`` in the polarity of
       ``scan_in``
   * - The same, first SI of chain 2 cut (self-test)
     - chain 2 fails with X from shift cycle 1,150 on (64 wrong bits), the others pass
   * - The same, SE low in a flop of chain 1 (self-test)
     - chain 1 fails with known bits before the pattern could arrive and X from shift cycle
       1,150 on, the others pass
   * - Top ``6_final.v`` with the bank's
     - all 49 chains pass in the polarity of ``scan_in`` (32 bank chains of 1,151 and 1,152 flops,
       15 of 1,036 and one of 1,037 on ``core_clk``, one of 150 on ``fabric_clk``)
   * - Top ``5_route.v`` of an earlier layout, first SI of chain 39 cut, and SE low in a
       flop of chain 35
     - only the broken chain fails, each time

A whole top run takes under 20 s, so the four-state simulator serves both levels.

The check has these limits:

* Capture is not simulated, because ``scan_en`` stays high throughout.
* Only the trace checks the order of the flops. Two flops swapped in a chain still shift
  the pattern through unchanged.
* With timing off, shift timing and hold are left to the shift mode's timing analysis.
* A break for the self-test can only be placed in a chain of the level's own flops, so it
  cannot cut a bank's chain inside the top.
* The trace accepts DHL and DLL latches and DFFLQN flops as lockup elements. Any other cell
  on a scan path ends the trace and fails the chain.
* The top's bank chains are found through the instance names ``g_bank[b].u_bank``.

Scan and BIST on the final netlists
-----------------------------------

Two kinds of check show the test structures working on the final netlists of both
levels. BIST is shown by the sign-off command's gate-level runs of ``bist`` and of the
``bist_fault`` run with three faults, on the synthesized and the final netlists from three
random starts and from all ones (``final/test=bist`` and ``final/test=bist_fault,...`` in
its report). The run starts BIST of all 56 macros from the TAP with a stuck-at fault in a
tag array of bank 1, a data array of bank 5 and the pending-table register file of bank 6,
and reads exactly flags 10, 40 and 48 back through the TAP. Run r16 ran the one-fault run
in its place, which passed at both levels.
Scan is shown by ``make scan-flush``, which flushes every chain of the ``6_final`` netlists
of the bank and of the top with its eight banks. In the RTL, a BIST run started from the
TAP on an idle block holds both LSU ports not ready for 28,207 core cycles (33.2 us at
1.176 ns), which is the 28,161 cycles of March C- on the seven macros and 46 cycles for
the start and the end to be handed over. The TAP reads done about 31,000 cycles after its
start scan, because the bench polls every 500 cycles until the end is near and each status
read is an IR scan and a 59-bit DR scan.

Before it replaced the one-fault run among the sign-off command's runs, the run with three
faults was run on the synthesized netlists of both levels (``synth.v`` of the top with the bank's
for its eight copies, in the four-state simulator with the kit's cell models) and passed from three
random starts and from all ones, with the fault paths in the netlist's spelling
(``g_bank_1_.u_bank.u_tag_ram3``), and from one random start with the RTL's. Started from X
instead, both ``bist_fault`` runs fail on that netlist right after reset with ``port 0:
req_ready or rsp_valid unknown after reset``. The sign-off's starts do not show this.

The cause is the testbench's power-on order against the TAP's synchronous reset.
``jtag_trst_n`` passes the three-stage synchronizer ``u_reset`` on TCK in ``atc_tap``, so
the TAP's BIST requester ``u_control.u_tap.u_requester.request_q`` stays unknown until the
fourth rising TCK edge with the pin low (63.4 ns in the testbench). The power-on holds
``jtag_trst_n`` low for 6 TCK cycles but releases ``core_rst_n`` and ``fabric_rst_n`` after
about 20 core cycles (24.1 ns), and the core's synchronizer lets the core out of reset at
26.2 ns. The BIST sequencer (``atc_bist_seq``) takes the TAP's request through a two-stage
synchronizer and starts a run on its rise. With the request unknown, the start is unknown, and ``hold_q``, ``run_q`` and
``ending_q`` hold X through their own loop even after the TAP's reset has landed. Both LSU
ports' ``req_ready`` follow ``bist_hold``, so they stay unknown from core cycle 33 on.

This is a fault of the design, not pessimism of the simulator. The requester powers up in a
random state and can raise its request on a TCK edge before its reset lands. A core that is
already out of reset then starts a BIST run that nobody asked for, and both LSU ports stay
not ready for about 28,207 core cycles. With the input of the sequencer's TAP request
synchronizer forced to 0 while ``jtag_trst_n`` is low, the same start passes, in the
testbench's ``idle`` run on r19's synthesized top and in the reset check on r19's final top
netlist.

The reset check now runs this order (``netlist_top_power_on``, see *Four-state reset
check*), and it fails on run r19's final top netlist:

.. code-block:: text

   Checking netlist_top_power_on
     start: 9 of 9 control outputs unknown
     reset: holding core and fabric resets for 20 core cycles, test reset for 6 test clock cycles
     reset: core released at 23.520 ns
     reset: fabric released at 25.000 ns
     reset: test reset released at 120.000 ns, checking 400 more idle core cycles
     XCHECK lsu0_req_ready unknown in 469 of 482 cycles, first at 38.808 ns
     XCHECK lsu1_req_ready unknown in 469 of 482 cycles, first at 38.808 ns
     6 s

The synthesized top netlist of run r19 (``synth.v``, with the bank's final netlist) gives the
same two unknown outputs. The RTL run of this order passes.

The case is written up in ``tests/cases/power_on_tap_reset_late.txt``. The fix of release
1.1 was the functional ECO of the top (*Atomic cache implementation plan*, Functional ECO of the top),
which holds the TAP's request low while ``jtag_trst_n`` is low. The three-fault
``bist_fault`` run, started from X in the four-state simulator with the kit's cell models,
gave these results on the netlists of run r19 and of the ECO on r19's database:

.. list-table::
   :header-rows: 1

   * - Top netlist, with the bank's
     - Result
   * - r19 ``synth.v`` (bank ``synth.v``)
     - fails, first ``port 0: req_ready or rsp_valid unknown after reset`` at core cycle 33,
       1,636 errors
   * - r19 ``6_final.v`` (bank ``6_final.v``)
     - fails in the same way
   * - the ECO's ``synth.v`` (bank ``synth.v``)
     - passes
   * - the ECO's ``6_final.v`` (bank ``6_final.v``)
     - passes, flags 10, 40 and 48 read back through the TAP at core cycle 32,792 (13 s)

The RTL of run r21 clears the TAP's flops from ``jtag_trst_n`` directly, needs no ECO, and
passes the power-on order on its final netlists (*Four-state reset check*). The ECO runs at
commit a0f6ce0 only.

Power runs
----------

The power runs at TT on the layout netlists, with their figures, are described in *Atomic
cache power runs*.

Clock trees and flat timing
---------------------------

Two checks look at the built clock trees of both levels and at the timing of the whole block
with every bank copy in gates. Both run OpenROAD or OpenSTA sessions of one thread each,
pinned to the cores in ``CLOCKS_CPUS`` (12 and 13), and write under ``build/checks``.

Clock report
~~~~~~~~~~~~

You run ``make -f scripts/clocks.mk clock-report``. For each level, ``openroad`` reads the
stage's DEF, because it can't read the layout tool's database, with the kit's SS Liberty of
RVT, LVT and SLVT, the SRAMs' typical views (the bank's slow view at the top), the functional
constraints with propagated clocks, and the level's ``6_final.spef``. A routed stage without a
SPEF is extracted first, and at ``4_cts`` the wires are estimated from placement with the
flow's settings. The report walks every clock from its port through buffers, inverters and
clock gates to each register, SRAM and bank clock pin, and reads the clock arrival at each pin
midway between early and late, so the 5% derates cancel. For each clock it gives the insertion
delay at the registers, at the SRAMs and at the bank pins (minimum, mean and maximum), the skew
over all registers, among the ungated ones and within each register-group gate, the depth in
buffers and the gated share. The table goes to ``build/checks/clocks/LEVEL.txt``. Set
``CLOCK_STAGE`` for another stage, or ``CLOCK_BANK_DEF``, ``CLOCK_TOP_DEF``,
``CLOCK_BANK_SPEF`` and ``CLOCK_TOP_SPEF`` for other files.

.. list-table:: Clock report checks
   :header-rows: 1

   * - Check
     - Bar
   * - Flops behind a clock gate, over every clock of the level (a bank's flops count at the
       bank)
     - at least 90%
   * - Every clock
     - propagated, with buffers between its port and its registers
   * - Every register clock pin
     - reached from a clock port
   * - Each SRAM clock pin of the bank
     - behind at least one buffer, and within the buffer depths of its ten nearest registers
   * - Each bank clock pin of the top
     - reached through the block gate and a bank gate of its own
   * - The block gate and the eight bank gates
     - fewer buffers from the root than the shallowest register of ``core_clk``, and clocked
       ahead of the earliest one

*Atomic cache implementation plan* (Clocks and resets) gives no depth for the gates, so a
gate counts as near the root when it lies above every register. ``CLOCK_ARGS=--gate-depth N`` sets a firmer bar. The report also gives each
gate's distance from the clock port and each bank pin's arrival against the mean at the top's
registers.

Flat timing
~~~~~~~~~~~

You run ``make -f scripts/clocks.mk flat-timing``. Each of the six pairs of mode (``func``,
``shift``, ``mbist``) and corner (SS, FF) is a ``sta`` session of its own, two at a time. A
session reads the corner's Liberty of RVT, LVT and SLVT with the SRAMs' typical views, reads
the bank's and the top's netlists and links ``atomic_cache``, so that the eight
``g_bank[i].u_bank`` copies resolve to the bank's gates. It reads the top's SPEF and then the
bank's SPEF for each copy (``read_spef -path``), and sources the mode's constraints. The
netlists and SPEF files are the ``6_final`` ones unless ``FLAT_TOP_NETLIST``,
``FLAT_BANK_NETLIST``, ``FLAT_TOP_SPEF`` or ``FLAT_BANK_SPEF`` name others. Where a level has
no ``6_final.spef``, one is extracted from its ``6_final.def`` in ``openroad``.

Two settings are added to the top's constraints:

* The SRAM cells get the 10% derate of the bank's constraints. The top's constraints lack it,
  since the SRAMs are hidden in the bank's timing view there.
* In ``shift``, ``scan_en`` is held at 1 on the scan flops' SE pins instead of at the port.
  OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, which left
  106,000 endpoints of the placed block unconstrained.

Each session writes ``build/checks/flat_timing/MODE_CORNER.rpt``, with the parasitic
annotation, the five worst setup and hold paths with their clock paths expanded, and the
unconstrained endpoints. ``summary.txt`` gives the slack, the violating endpoints and the
worst paths of every session, and whether each path crosses a bank's edge. The check fails on
a negative setup or hold slack, on more than five drivers that have loads but no parasitics,
on a bank copy that is not in gates, on an unconstrained endpoint, on a session that fails or
needs more than 12 GB, and on a run without parasitics.

Note that OpenSTA also lists as unconstrained the endpoints that only a ``set_max_delay``
times, such as the reset synchronizers' first stages. The check counts them as timed. The only
endpoints that may stay unconstrained are the scan-chain heads in ``func`` and ``mbist`` whose
every path starts at a ``scan_in`` port, since those modes cut the scan ports by false path.

Results
~~~~~~~

Both checks were run on the final layouts of run r16, the bank of its clean clone and the
top rebuilt there as r16b (``make own-checks`` with ``CLOCKS_CPUS=8-11``, otherwise the
targets' defaults). Each check copies the files it reads into its build folder first,
because the layout flows can rewrite their results folders during a run. The clock report
passes at both levels. Flat timing passes hold in every session and misses setup at SS by
0.3 ps on one path, and that miss is listed in ``signoff/pending``.

.. list-table:: Clock report on the final layouts (SS, extracted parasitics), in ps
   :header-rows: 1

   * - Figure
     - bank ``core_clk``
     - top ``core_clk``
     - top ``fabric_clk``
     - top ``jtag_tck``
   * - Insertion at the registers, min / mean / max
     - 197.0 / 213.3 / 222.7
     - 507.8 / 526.5 / 545.8
     - 90.2 / 90.9 / 91.3
     - 114.8 / 116.4 / 118.2
   * - Insertion at the SRAM clock pins
     - 226.3 / 231.0 / 237.0
     -
     -
     -
   * - Insertion at the bank clock pins
     -
     - 295.5 / 311.0 / 329.2
     -
     -
   * - Skew over all registers
     - 25.7
     - 37.9
     - 1.1
     - 3.4
   * - Register depth in buffers
     - 4
     - 11 to 15
     - 3
     - 2 to 3
   * - Flops behind a clock gate
     - 4,182 of 4,605 (90.8%)
     - 16,224 of 16,582 (97.8%)
     - 0 of 154
     - 63 of 139
   * - Gated share of the level
     - 90.8%
     - 96.5%
     -
     -

Every SRAM clock pin of the bank hangs four buffers deep, as deep as the registers around it,
and is clocked about 18 ps after their mean. At the top, the block gate stands above the
clock pin in the middle of the south edge, and each bank gate stands under its bank's
clock pin, where the tree reaches it 171 to 186 ps after the edge.

.. list-table:: Flat timing on the final layouts in ps, with violating endpoints in brackets
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Skew over every register
   * - ``func`` SS
     - -0.3 (1)
     - +30.8
     - 56.1
   * - ``func`` FF
     - +262.2
     - +1.5
     - 43.0
   * - ``shift`` SS
     - +5,350.6
     - +31.9
     -
   * - ``shift`` FF
     - +6,611.1
     - +0.9
     -
   * - ``mbist`` SS
     - -0.3 (1)
     - +30.8
     -
   * - ``mbist`` FF
     - +262.2
     - +1.5
     -

The one setup miss runs from ``g_fill_column[0].u_fill_stage.data[62]`` in the strip to
``u_slots.fill_data[62]`` in bank 4, which the top's timing through the bank's views passes
(worst setup +16.7 ps at SS). In the flat block at SS the top's registers are clocked at 509.3
to 548.3 ps and the banks' means lie between 508.6 and 530.3 ps, so the reference over
every register lies 9.9 ps before the top's own mean (3.6 ps in r16a). Each session took about 5 minutes
and at most 4.6 GB. The first top of run r16 (r16a) passed flat timing in every session
(setup +17.9 ps at SS, hold +2.0 ps at FF, 62.8 ps of skew at SS).

In run r19 flat timing passes every session with no pin over a limit: setup +12.1 ps at SS
(``func`` and ``mbist``) and +5,288.8 ps in ``shift``, hold +30.5 ps at SS and +11.1 ps at
FF in every mode, and 56.7 ps of skew over every register at SS (45.8 ps at FF). Each
session took about 6 minutes and at most 4.7 GB. In run r18 one pin was over the kit's
320 ps edge limit at SS, at the strip end of a north-row bank's output that the detailed
router had laid 288 um long (*Run r19*).

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

The port budgets of *Interface* are a contract with the chip, and they count from the mean
clock arrival over every register of the flat block, bank registers included. The chip sees
one block with one ``core_clk`` pin. Its integrator balances the chip's tree against the
block's insertion delay, and every register behind that pin, in the strip or in a bank, is
clocked from it, so the mean over all of them is the edge that the block promises to the
chip. The sign-off command counts the top's budgets from the top's own registers instead,
because the banks' registers are hidden in their timing views at the top. That reference
serves the top's flow and the sign-off run, and flat timing holds the block to the contract
on the same constraints read over the flat netlists. The two references differ by the
difference of the two means (the table of clock arrivals in ``summary.txt``), 3.6 ps and
9.9 ps in the two tops of run r16 and 10.3 ps in a trial of run r17. The top's hold margin
of 10 ps covered it in r16, where the port paths passed hold in the flat read by 30 ps or
more at SS, but not in the trial, where ``l2_fill_valid`` missed by 3.1 ps. The flow's
constraints therefore take the hold side of the core inputs 15 ps early.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Clock report, bank
     - ``--min-gated 95`` on ``6_final``
     - ``FAIL flops behind a clock gate: 3990 of 4412, 90.4% (at least 95%)``
   * - Clock report, bank
     - the placed DEF (``3_5_place_dp``), which has no tree
     - ``FAIL core_clk has a built tree (0 buffers)``, and each SRAM clock pin driven through
       0 buffers
   * - Flat timing, ``func`` FF
     - no SPEF for ``g_bank[3].u_bank`` (``--skip-bank-spef 3``), on the earlier ``6_final``
       of the top
     - ``FAIL func_ff: 26091 unannotated and 709 partially unannotated drivers``, 8 SPEF files
       read, and hold at -21.1 ps in that copy

The checks have these limits:

* One SPEF of each level, extracted at a single RC corner, serves both SS and FF.
* In flat timing the top's constraints take their port budgets from the mean clock arrival
  over every register of the flat block, bank flops and SRAMs included, so the reference pin
  differs from the one that the top's flow and the sign-off command use (see below).
* The gate check of the clock report cannot catch a tree in which every level is deep. An
  earlier ``4_cts`` of the top put its registers 177 buffers deep (5.7 ns of insertion) and
  four bank gates 148 deep, which the report showed but did not fail.
* The SRAM check compares buffer depths only. An SRAM clock pin has no gate by design, while
  most registers beside it have one.
* Flat timing fails on pins over their slew or capacitance limit, which the bank's views hid
  at the bank's input buffers (156 pins of up to 427 ps on run r16). It reads no fanout limit,
  and times SS and FF only.

Hand-off timing model
---------------------

The integrating level times the block through its Liberty views (``atomic_cache_slow.lib``,
``_typ.lib`` and ``_fast.lib``, written by ``make handoff``), each with a hold twin
(``_slow_hold.lib`` and so on) that gives every output's earliest clock-to-output path. ``make timing-model-check`` compares
each view with the netlist it stands for. For each corner (SS, TT, FF) it runs two ``sta``
sessions of one thread each, pinned to ``TIMING_MODEL_CPUS`` (10 and 11):

* The model session reads a wrapper, ``atomic_cache_model``, with one ``atomic_cache`` cell and
  every port wired to a wrapper port of the same name, with the corner's view for setup and
  its hold twin for hold (``read_liberty -max`` and ``-min``), and the kit's cells for the
  constraints' driving cell.
* The netlist session reads ``atomic_cache.v`` with the bank's view and its hold twin in the
  same way, the kit's RVT, LVT and SLVT Liberty of the same corner, and ``atomic_cache.spef``.

Both read the same hand-off constraints (``atomic_cache_func.sdc``, other modes with
``TIMING_MODEL_ARGS='--modes func shift mbist'``). The port budgets of those constraints count
from a register clock pin inside the block (``-reference_pin``), which the wrapper lacks, so
the check removes the reference pin in both sessions. Every budget then moves by the same
latency in both, and the difference is unchanged. The inputs come from ``build/handoff`` and
``build/cache_bank/views`` unless ``TIMING_MODEL_HANDOFF`` or ``TIMING_MODEL_BANK_VIEWS`` name
other folders. The results go to ``build/checks/timing_model/summary.txt``.

For every data port the check takes the worst setup and hold slack of the paths that start or
end there (inputs to registers and outputs from registers), and the worst path from each input
to each output. It subtracts the netlist's slack from the model's, so a positive difference is
optimism of the model. It fails on a difference beyond the bounds below, on a port, clock or
path that one session times and the other does not, on more than five drivers without
parasitics, on a missing file or record, and on any record it cannot read.

How the views are written
~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-views`` and ``make handoff`` write one timing view a corner, each in a session of
its own (``flow/write_views.tcl``), from the routed level's netlist and its SPEF. A session
stops when more than 10 drivers are left without parasitics (the top leaves 4, the bank 7).
It reads the level's view constraints (``views.sdc``: the level's constraints without driving
cells and without derates), times the data inputs at a 320 ps edge for setup and at an ideal
edge for hold, leaves the outputs unloaded, and writes the model. Then:

* Each input's setup and hold arcs move by the derates' share of its slack. A timer derates a
  view's delay arcs as it does any cell's, but never a check arc, and the model gives the same
  check arcs with the derates in force or not (all 716 of the bank's were equal). So the
  session reads the constraints again with the level's derates (5% on cells and nets, 10% on
  the SRAMs), finds each input's worst setup and hold path for rising and falling data, and
  adds to the arc the slack that the derates take, less the change in the input's own
  arrival: that arrival counts from a register clock pin of the level (``-reference_pin``)
  and is derated too, though the integrating level launches it. At SS on a trial of run r18
  the share at ``lsu0_rsp_ready`` is 37.0 ps, for 527 ps of capture clock path and 217 ps of
  data; the netlist, read as the check reads it, needs 37.3.
* Each output's hold twin shifts the clock-to-output tables by the spread between the latest
  and earliest arrival at the output's driver.
* The bank's clock pin gets the mean latency of its registers as its tree path.

The views of run r17 were written from the DEF, in which the top's instances named with a
'/' (flattened hierarchy, such as ``u_l2_port.u_east_buffer/in_ready``) found no parasitics:
31,523 of the top's drivers were unannotated, so those views were timed on estimated wires.
That and the missing derate share are what the check found on run r17 (below). With both
mended, the trial's top view at SS met the netlist within the bounds: output setup -3.6 to
+1.4 ps, output hold +1.0 to +4.3 ps, input hold -12.2 ps at ``lsu0_rsp_ready`` against
an edge share of 14.8 ps.

Bounds
~~~~~~

The views time the data inputs at a 320 ps edge for setup and at ideal edges for hold. Their
delay arcs carry no derate, because the integrating level derates them as it does every
cell; their setup and hold arcs carry the derates' share of each input's slack inside the
block, because no timer derates a check arc (see How the views are written). A setup slack
at an input may therefore fall short of the netlist's by the extra delay of the port's input
buffer at a 320 ps edge, against the edge that the constraints' driving cell
(``BUFx4_ASAP7_75t_R``) gives it, and a hold slack by that buffer's quicker answer to an ideal
edge. The netlist session measures both shares at every port: it assigns 320 ps (setup) and
0 ps (hold) to the input pins on the port's net and reads the slacks again. Nothing else
should make the model pessimistic or optimistic. What remains is covered by a tolerance
of 5 ps at SS, 4 ps at TT and 3 ps at FF, for the driving cell's delay into the view's pin
capacitance instead of the port's wire, the wire's slew degradation and the rounding of the
arcs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Model pessimistic by at most
     - Model optimistic by at most
   * - Input to register, setup
     - the port's edge share plus the tolerance
     - the tolerance
   * - Input to register, hold
     - the port's edge share plus the tolerance
     - the tolerance
   * - Register to output, setup and hold
     - the tolerance
     - the tolerance
   * - Input to output
     - the tolerance
     - the tolerance

The reset ports (``core_rst_n``, ``fabric_rst_n``, ``jtag_trst_n``) are listed but not judged
for setup. Their paths are bounded by ``set_max_delay -ignore_clock_latency``, which drops the
capture clock's latency in the netlist, while the view's setup arc holds it.

At SS on run r16 the edge share ranges from 17.7 ps (``lsu1_req_valid``) to 78.1 ps
(``lsu0_req_tag[10]``), 60 ps on average, mostly the 60 ps of a ``BUFx2`` port buffer at a
320 ps edge.

Results on run r16
~~~~~~~~~~~~~~~~~~

The views of run r16 were written before the 320 ps edge and with the derates of
``top.sdc``, so the check fails on them. Worst differences in ps, model minus netlist:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - +44.9 (``lsu0_rsp_ready``)
     - +53.3 (``lsu1_rsp_ready``)
     - -23.0 (``l2_fill_ready``) to +5.1
     - +285.2 (``ahb_hrdata[1]``)
   * - TT
     - +31.9 (``lsu0_rsp_ready``)
     - +39.8 (``lsu1_rsp_ready``)
     - -16.3 (``l2_fill_ready``) to +5.7
     - +187.2 (``ahb_hrdata[1]``)
   * - FF
     - +22.5 (``l2_req_ready``)
     - +31.5 (``lsu1_rsp_ready``)
     - -12.3 (``l2_fill_ready``) to +5.3
     - +134.8 (``ahb_hrdata[1]``)

The inputs are optimistic on setup, as the ideal edge leads one to expect, and on hold by up
to 53 ps. The outputs are optimistic on hold by far more, because a Liberty arc holds one
table for the earliest and the latest path, and the view gives the clock-to-output delay of
the latest. For ``ahb_hrdata[1]`` at SS the view gives 604.5 ps, while the netlist's earliest
path arrives 326.8 ps after the edge. No path runs from an input to an output. The views are
therefore written with a hold twin, whose output arcs are shifted by the spread between the
latest and the earliest arrival at each output's driver (the earliest path shares the
latest one's output stage), and the check reads it for hold.

Results on run r17
~~~~~~~~~~~~~~~~~~

The views of run r17 are written with the 320 ps input edge, no derate, unloaded outputs,
the clock edge of the hand-off constraints and hold twins. The check still fails, with
2,756 differences beyond the bounds, almost all of them about 10 ps of optimism on input
hold. Worst differences in ps, model minus netlist (the hand-off rebuilt at commit e5d62b2):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - -60.6 (``ahb_haddr[6]``, edge share 79.7) to within bound
     - +36.0 (``lsu1_rsp_ready``)
     - -3.8 to +19.0 (``lsu1_rsp_valid``)
     - -13.0 (``lsu1_rsp_valid``) to +4.4
   * - TT
     - -55.6 (edge share 71.9) to within bound
     - +27.8 (``lsu1_rsp_ready``)
     - -5.1 to +12.9
     - -9.1 to +5.2
   * - FF
     - -43.6 (edge share 57.0) to within bound
     - +24.0 (``lsu1_rsp_ready``)
     - -4.9 to +12.3
     - -8.5 to +5.1

The views' load on the outputs (the constraints' 20 fF counted twice, up to 37 ps) and the
ideal clock edge (up to 25 ps on the outputs) were found by this check on a trial of r17
and removed. The rest was traced on a trial of run r18 to two causes, both mended since
(How the views are written): the views' sessions had read the top from its DEF and left
31,523 drivers without parasitics, and the check arcs carried none of the block's derates.

Results on run r18
~~~~~~~~~~~~~~~~~~

Run r18's hand-off (commit 93ea86e) wrote every view at the SS clock edge. At SS the check
passes; at TT and FF it failed on 1,421 ports, by up to 7 ps of input hold pessimism past
the bound and 5.6 ps on ``jtag_tdo``'s arcs, because the views clocked the block later than
the constraints' driver does at those corners. Commit f8d399a gives each corner's view the
driver's own edge (36, 22 and 16 ps). The hand-off rebuilt on r18's layouts at commit
feedbdb (``make handoff``, then ``make timing-model-check``, after the run) passes at every
corner, and ``make timing-model-check-selftest`` still sees both of its failures. Worst
differences in ps, model minus netlist, on that hand-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup (edge share there)
     - Input hold (edge share there)
     - Output setup
     - Output hold
   * - SS
     - -75.8 (80.1)
     - -10.7 (12.5)
     - -2.7 to +1.3
     - +0.8 to +4.0
   * - TT
     - -70.0 (72.2)
     - -6.1 (8.7)
     - -1.5 to +1.8
     - -0.6 to +2.2
   * - FF
     - -55.4 (57.1)
     - -3.8 (6.2)
     - -1.1 to +1.9
     - -1.0 to +1.6

No input is optimistic on setup or hold beyond 0.0 ps at any corner.

Run r19 wrote its own hand-off inside ``make signoff`` (commit bb6713b) and its check passes
at every corner with the same worst differences in the func mode, to the tenth of a
picosecond, as the table above; the layouts differ from r18's only in the detailed routes
of the north-row banks' outputs.

``make timing-model-check-selftest`` must see the check fail twice: on a view with the
clock-to-output arcs of ``l2_req_addr[29]`` moved 30 ps earlier, and on the slow view given as
the fast one.

Known weaknesses
----------------

* The four-state reset check runs two reset orders of the top. ``tap_trst_no_tck`` pulses
  ``jtag_trst_n`` with TCK stopped, but a reset by TMS alone after power-on without a pulse
  of the pin, and a pin released while TCK runs with TMS low, are not simulated. A TMS
  reset does not clear the TAP's BIST requester, and a release with TMS low on a running
  TCK relies on the host, as IEEE 1149.1 does.
* Mutant 23 of the top's draw in run r21 (``bank_column_rst_n[0]`` stuck at 0 in the reset
  of ``rsp_offered``) survives and was not traced.
* The retire checks of ``rsp_stall_retire`` and ``l2_stall_retire`` allow up to about one
  tick and 72 cycles more than a strict 32 ticks (8 cycles for the install, 64 for other
  banks' messages, and the unknown phase of the lease clock), so a lease started up to
  8 cycles late is not caught. "Written back if dirty" is checked exactly for each line's
  first lease, and later leases through the final comparison of the L2 image. The
  live-grant check assumes no UPGRADE or ACQ_EXCL, since the policy is 0 throughout.
* The power-on case of ``tap_trst_no_tck`` passes on the RTL before the TAP's mend too,
  because the TAP's next-state logic takes the power-on state to Test-Logic-Reset at the
  first TCK edge. Only the pulse cases tell the two apart.
* Three mutants of the bank's own draw (5, 17 and 107) survive every run. They change nothing
  that inputs within the specification reach, as traced under Mutants, so the bank's mutant
  check will keep reporting them.
* The gate-level runs of the sign-off command (every run of the testbench on the
  synthesized and final netlists, from three random starts and from all ones) pass at both
  levels in runs r13 and r14. Their starts hold the design's assertions off until the power-on reset
  has reached the registers, so an assertion cannot see the first cycles after power-on.
* The testbench checks an old word only once no other request to that word is in flight,
  and it orders requests of the two ports by the cycle in which each response was taken.
* The fairness case passes when the waiting port is taken within 64 cycles and four grants
  of the other port.
* LEASE_LEN writes above 64 are tested only with values below 128.
* With a bank's clock gated, its read-slot parity only advances on the bank's own edges,
  so isolated hits after an idle time always wait for the slot. This is why the worst hit
  takes 11 cycles.
* A request waiting on a line could starve while other misses of its set went on: a miss
  that reached the compare stage before the new line's own waiters could only evict the
  new line, and the bank replayed the lowest-numbered waiting entry, not the oldest. With 24
  lines competing, a round of ADDs was still unanswered after 20,000 cycles. The bank now
  keeps an installed line for its waiting requests and replays the oldest first (*Atomic
  cache implementation plan*, Pipeline).
* A request that waited for a slot or a way could be overtaken by every later miss, and at
  LEASE_LEN 1 a line could be fetched again and again before its first request ran
  (``tests/cases/resource_wait_starvation.txt`` and ``short_lease_livelock.txt``). The bank
  now takes no new request while any entry waits for a resource, and a grant lasts at least
  two ticks. The bank bench's resource-wait and short-lease runs check the bounds (226 cycles
  from the first completion, and 249 cycles with at most two fetches); both failed before
  the change. The plan's bound counts the L2 transactions of at most 16 other requests ahead of the
  waiter, with their write-backs. The fixed bank answers
  the waiting request 99 cycles after the first completion in the bench's stream, so the
  226-cycle bound leaves room for about four overtaking misses that it would not catch.
* The full-load run writes LEASE_LEN 64 and LEASE_DIV 65,535, so no lease ends in its
  window. The ``full_load_leases`` run keeps the reset lease and fails its 1.9 check (the
  figure stands above, under the results of ``make tb``). The cause is traced in part to
  the fill port, the banks' hold on a waiting miss and the response entries taken at the
  lookup (*Atomic cache implementation plan*, Power).
* The case of progress in one set allows each round two waits for a resource of one fetch
  limit each, so a bank that delays a waiting miss by less than that passes it.
* The fetch limit counts from the line's last ACQ_LEASE. An ADD that stays in the request
  queue while the bank's table is full, and that then hits the line, could exceed it on a
  correct bank. This has not been seen.
* The interface gives no time for ``l2_fill_ready`` to stay low during an install. The
  fetch limit allows 4 cycles for each, and the most seen from a response's ready cycle to
  its last beat is 43 cycles, against the 44 that the limit allows for beats and installs.
* The wait probe cannot see a tag write or a full data stage. It takes the wake of a slot
  that carried an ACQ or an UPGRADE as the tag write, and leaves out every cycle with the
  bank's ``rsp_ready`` low. The sign-off bench runs without the probe, so only the two
  limits of a round apply there.
* The as-built pipeline model's finished run leaves lease expiry and the scrubber out.
* The top's unit bench uses stand-ins that never report a live line or a BIST failure.
* The specification gives no time for the end of a BIST run to reach BIST_STATUS. The
  BIST check allows 10 cycles of the reading side's clock, as for a configuration write
  (22 core cycles through AHB, 171 through the TAP). The most seen is 5 core cycles
  through AHB and 38 through the TAP.
* Three of the six model cases (pending table full, replay age order, tag change in every
  cycle) have not been seen to fail on a broken design, because earlier checks in the same
  run stopped it first.
