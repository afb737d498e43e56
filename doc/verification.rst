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
port, and every request must be answered exactly once. You run it with ``make tb``, and the
sign-off command runs the same twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review items
   * - ``workload``
     - Full load over all 1,024 lines, a quarter FP32 add. Prints ``FIGURE ops_per_cycle``
       and fails below 1.9.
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
       requests to lines being written back.
     - O1
   * - ``expiry``
     - A clean lease past the 256-tick wrap, a dirty line written back while the block is
       idle, exclusive grant expiry, LEASE_LEN and LEASE_DIV changes.
     - O3, L2
   * - ``resets``
     - Each reset alone in mid-traffic with an access in the first cycle after it, fills
       across one and two core resets, a joint reset, and the resets in test mode.
     - L1, R5
   * - ``ahb_tap``
     - Registers, saturation, ERROR responses, IDCODE, IR capture, BYPASS, BIST_STATUS.
     -
   * - ``bist``
     - A clean run from AHB, a run during traffic, AHB and TAP together, a run after
       lease ticks, and each domain reset alone after a run.
     - L3
   * - ``bist_fault``
     - A stuck-at fault in bank 2's data array found from the TAP, and only that flag set.
     - L3
   * - ``random``
     - Mixed traffic with collisions, illegal requests, random ready and L2 latency, policy
       changes, and the fairness case with CAS streams on one bank.
     - R3, R4

Results on the RTL at the commit that adds this page: all twelve runs pass in Verilator
(8 s together) and in the four-state simulator (13 s). ``bench_ops_per_cycle`` is 1.946 and
``bench_hit_latency_cycles`` is 11.

Each counterexample of the models (``tests/cases/model_*.txt``) is a directed case inside a
run: an expired held line retired before it is acquired again (``expiry``), a fill before
its victim is read, a full pending table, replay in age order and a tag change in every
cycle (``misses``), and a system reset during a drain (``resets``).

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
     - 12 configurations of directed and random requests against a word-level model
   * - Control unit
     - ``tb/unit/ctl/run.sh``
     - 113 checks on AHB, configuration crossing, lease clock, BIST handshakes, TAP
   * - Top
     - ``tb/unit/top/run.sh``
     - queue order and fairness, no lost response, epoch drain, latencies through the
       strip, with stand-ins for the bank and the control unit

Mutants
-------

The sign-off command's mutant check passes: 28 of 30 mutants are caught over all modules
(the bar is 26) and 18 of 20 in control logic (the bar is 14). Four mutants survive. None
of them changes anything that the specification defines at the ports, so no test was
written for them:

* ``atc_bank_bist_control.sv`` line 74, ``clear`` never asserted (18) or asserted one cycle
  early (108). The drain has already emptied every valid bit and the pending table when
  the run starts, so only the replacement pointer keeps its value. The specification
  leaves the replacement order free.
* ``atc_bank_scrub.sv`` line 37, ``!flushing`` stuck at 1 (23). The scrubber's tick count
  may wrap during a BIST flush, which moves the start of the run by up to three cycles and
  the scrubber's next set. Neither has a specified value.
* ``atc_bank_data.sv`` line 220, the reset of ``read_pending`` lost (111). The register
  reloads from logic that is zero from the second reset edge, and every legal reset gives
  the bank at least three edges.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - SRAM enables per run, no enable in idle, BIST SRAM power below full load
     - ``make sram-enables``
     - idle 0 enables, full load 17.44 mW average, BIST 8.17 mW
   * - SLVT share and gated-flop share of a netlist
     - ``make cell-stats``
     - bank 5.9% SLVT and 90.4% gated after placement
   * - No unknown control output after reset, from an all-unknown start
     - ``make reset-xcheck``
     - passes on the top RTL and on the bank's synthesized netlist
   * - Equivalence of the bank's placed netlist to the RTL
     - ``make bank-equivalence``
     - proved
   * - Floorplan and scan targets
     - ``make bank-check``, ``make top-check``
     - see the run records

Known weaknesses
----------------

* Coverage and gate-level simulation have not been run.
* The testbench checks an old word only once no other request to that word is in flight,
  and it orders requests of the two ports by the cycle in which each response was taken.
* The fairness case passes when the waiting port is taken within 64 cycles and four grants
  of the other port.
* LEASE_LEN writes above 64 are tested only with values below 128.
* With a bank's clock gated, its read-slot parity only advances on the bank's own edges,
  so isolated hits after an idle time always wait for the slot. This is why the worst hit
  takes 11 cycles.
* Other misses in one set could keep evicting a newly installed line before its waiting
  requests replay. No case has shown it.
* The as-built pipeline model's finished run leaves lease expiry and the scrubber out.
* The top's unit bench uses stand-ins that never report a live line or a BIST failure.
* The ``bist`` run's check that both ports stay not ready during a run reads BIST_STATUS
  and then ``req_ready`` some cycles later, so a run that ends in between would be flagged.
  It failed once when the run's random stream shifted, and passed again on the stream
  that the committed bench uses. Whether the check or the RTL is at fault has not been
  settled.
* Three of the six model cases (pending table full, replay age order, tag change in every
  cycle) have not been seen to fail on a broken design, because earlier checks in the same
  run stopped it first.
