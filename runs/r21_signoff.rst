Run r21: both levels laid out again for the TAP reset, the retirement mends and the west clock pin
===================================================================================================

Run r21 lays out both levels from the mended RTL and signs them off. Three faults of the RTL
were mended at their cause. The TAP was reset through a synchronizer on TCK, so a pulse of
``jtag_trst_n`` with TCK stopped did nothing and a rise of the pin could start a BIST run. A
bank whose responses were held stopped its scrubber and its tag writes, because two hits
waiting for room in the response queue held the lookup. And a retirement held by the L2
port for more than 128 ticks let an ended line look live again. The run also puts
``core_clk`` on the west edge, loads the bank's outputs at 110 fF in its sign-off, and takes
the top's functional ECO of release 1.1 out of the build, since the new layout holds the
mend in its RTL.

The run was made in the working clone at commit 89e2016 with ``build/`` a link under
/var/cache, as ``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` from 21:17
UTC on 22 December 2026, after a first start at 21:14 had stopped at the bank's slow view.
It is not a clean clone, but every result comes from committed files.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Testbench run, before and after
   * - ``jtag_trst_n`` reset the TAP only after 4 rising TCK edges
     - the pin clears the TAP's controller, instruction register and BIST requester at
       once and releases them directly (``atc_tap``, ``atc_fourphase_requester``)
     - ``tap_trst_no_tck``: IDCODE read as 0x00000000 after every pulse, then 0x0A7C0001
   * - held responses stopped retirement and tag writes
     - each request takes a response entry at the lookup, returned when it goes to the
       pending table or its response leaves the queue (``atc_bank_lookup``,
       ``atc_bank_data``, ``atc_bank_slots``)
     - ``rsp_stall_retire``: 16 and 30 lines held past the bound, then none
   * - an ended line looked live after 128 ticks
     - a 2-bit age per line, and the scrubber owes up to 32 ticks (``atc_bank_lookup``,
       ``atc_bank_scrub``)
     - ``l2_stall_retire``: 25 of 64 lines held and 4 requests on ended leases, then none

The mends cost 1,161 cells in each bank at synthesis (22,551 against 21,390) and lower the
full-load rate across lease ends from 1.445 to 1.386 operations per cycle (listed miss
``full_load_lease_rate``). The full-load rate is 1.952 and the hit latency 11 cycles.

Changes since release 1.1
-------------------------

These changes are in run r21's layouts, laid out again from the RTL at both levels.

* TAP reset. ``jtag_trst_n`` resets the TAP's controller, instruction register and BIST
  requester at once, with or without TCK, as IEEE 1149.1 requires, and releases them
  directly. A pulse of the pin with TCK stopped now leaves the TAP in Test-Logic-Reset with
  IDCODE selected, and a rise of the pin can no longer start a BIST run, so the chip no
  longer needs 4 TCK edges before the pin rises, which release 1.1's integration notes
  asked for.
* Retirement while responses are held. Each request takes a response entry of its bank as
  it enters the lookup, so a held ``rsp_ready`` stops only requests. The scrubber's
  retirements, fills and their tag writes go on, and a forwarded result no longer holds the
  fill path of the other banks.
* Retirement while L2 holds messages. Each line has a 2-bit age beside its valid bit, so an
  ended line stays ended however long its retirement waits, and the scrubber owes up to a
  whole round of ticks and catches up once L2 takes messages again.
* ``core_clk`` is on the west edge with the other clocks, as the requirements ask, and the
  floorplan check holds it there.
* The bank's sign-off loads its outputs with 110 fF, the load that they are sized for.
* The four-state reset check fails when a netlist is missing. The view writer leaves drivers
  whose nets have no load out of its count of drivers without parasitics, and the power
  runs model the TAP's new flops with an asynchronous clear.
* The testbench has three new runs for the mended faults (``make tb``), and the sign-off
  bench's ``expiry`` run keeps ended lines on their tags past the 128-tick wrap.
* The top's functional ECO of release 1.1 is not needed by these layouts and is out of the
  build and CI. Its files stay in the tree, and they run at commit a0f6ce0.

What happened
-------------

* The first start stopped at the bank's slow view: the view writer allowed at most 10
  drivers without parasitics, and the mended bank has 11, all on nets without a load
  (unused carry outputs and a tie cell). Commit 89e2016 leaves such drivers out of the
  count; with a SPEF cut at its 3,000th net the writer still stops (26,159 drivers with
  loads unannotated).
* A trial of the top at the new pin order (commit 43fc372) failed the sign-off's
  ``electrical`` check: the placement's port buffering had passed over ``l2_req_ready``.
  Commit 326d4a0 buffers every input with logic loads that the port buffering leaves out
  (40 scan inputs in that trial).
* The bank reached GDS in about 2 minutes and the top in about 12. The bank's run with
  ``--record`` gave SIGNOFF PASS at 21:46 and the top's at 22:44.
* ``own-checks`` failed one check, the power runs, whose cell models refused the TAP's
  flops with an asynchronous clear. Commit e4ac019's change of ``scripts/power_runs.py``
  models them, and ``make power-runs`` was run again by hand on the same layouts
  (results below). Every other own check passed.
* The sign-off bench of this run has no case that keeps an ended line past 128 ticks, so
  two mutants of the age logic survived the bank's mutant check (27 and 108). A case of
  the ``expiry`` run added after the run catches them: the bank's check on the new bench
  (``--only lock,design,bench,mutants``) gives 29 of 30 and 19 of 20 (*Verification*,
  Mutants).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run with ``--record``
     - Setup / hold (ps)
     - Notes
   * - bank ``cache_bank``
     - SIGNOFF PASS, 27 checks
     - +27.0 at SS / +10.3 at FF
     - outputs at 110 fF, IR drop 0.25%, mutants 28 of 30 and 18 of 20
   * - top ``atomic_cache``
     - SIGNOFF PASS, 29 checks
     - +25.0 at SS / +15.7 at FF
     - IR drop 1.33% (VDD), 192.5 mW, DRC over 360 windows, mutants 28 of 30 and 20 of 20
   * - flat timing, both netlists
     - pass
     - +18.4 at SS / +10.8 at FF
     - no pin over a limit, skew 47.7 ps at SS

.. code-block:: text

   SIGNOFF PASS cache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS atomic_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's clock tree with the pin on the west edge:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (pin in the middle of the south edge)
     - r21 (pin on the west edge)
   * - block gate arrival
     - not recorded
     - 158.9 ps, 4 buffers over 297 um
   * - top registers, min / mean / max
     - 499.9 / 515.1 / 537.4 ps
     - 613.8 / 629.2 / 647.8 ps
   * - skew over every register (flat, SS)
     - 56.7 ps
     - 47.7 ps
   * - hold buffers at the top
     - 7,610
     - 6,464 (4,364 after the tree, 1,559 at global route, 541 after routing)
   * - global-route overflow
     - 24 tracks
     - 63 tracks, detailed routing clean

``make power-runs``, run again by hand after commit e4ac019, passes: the idle standard cells
take 3.1% of full load (2.091 mW against 67.563 mW), the partial load 31.3% (28.670 mW
against 91.578 mW), the whole BIST run 44.8%, and the idle run enables no SRAM.

The port budgets count from the mean arrival at the registers, so the later tree costs no
port slack. The mean insertion misses the aim of 500 ps by more than before, and stays in
``signoff/pending``.

Full-load rate across lease ends
--------------------------------

The testbench run ``full_load_leases`` (*Atomic cache implementation plan*, Power) is not
among the sign-off command's runs. ``make tb`` at commit a420205, whose RTL is run r21's,
gives these figures for it; the run fails its rate check and is listed in
``signoff/pending`` as ``full_load_lease_rate``.

.. list-table:: Run ``full_load_leases`` (testbench, ``make tb``, reset lease), r21's RTL
   :header-rows: 1

   * - Figure
     - Value
   * - Window
     - 51,200 cycles, cycles 12,956 to 64,156 of the run
   * - Operations per cycle
     - 1.386
   * - Lease ends
     - 3,062, on all 1,024 lines (2 or 3 each), the first 3,477 cycles into the window
   * - Renewals (ACQ_LEASE of a line after its lease ended)
     - 3,060
   * - L2 messages
     - 3,060 ACQ_LEASE, 12,248 WRITEBACK and 3,062 RELEASE, and no other kind
   * - Fill beats
     - 12,240 taken, and a beat offered and not taken in another 23,402 cycles
   * - Cycles in which some bank held new requests
     - 9,089
   * - Cycles in which each port waited to be taken
     - 15,225 and 16,232
   * - Operations per cycle in the 1,000-cycle stretches without a lease end
     - 1.945, over 3,000 cycles
   * - Operations per cycle in the stretches with lease ends
     - 1.351, over 48,200 cycles

On release 1.1's RTL the run gave 1.445 (*Run r20*). Since r21's RTL each request takes a
response entry of its bank at the lookup, and a bank whose responses wait holds its
requests there. A trial in a scratch copy of a420205 with 7 response entries in each bank
and in the top's response path instead of 4 (``RSP_FIFO_DEPTH`` 7, the bank's count of
taken entries widened to 4 bits) gave 1.420, with some bank holding in 8,159 cycles, so the
entries account for part of the fall from 1.445 and not all of it. The trial was not kept.

Not run
-------

The release runs (``--release``) were not made for these layouts. The four-state
``bist_fault`` run from X on the final netlists, the eight-seed variants of the new
testbench runs, and a second clean-clone rebuild were not run.
