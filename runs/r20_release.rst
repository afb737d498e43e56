Run r20: release 1.1
====================

Run r20 builds both levels and the top's functional ECO from a clean clone of main and
signs all three off for release 1.1. The frozen layouts are those of run r19, rebuilt by
``make``. The ECO holds the TAP's BIST request low while ``jtag_trst_n`` is low, because a
four-state run from X showed that a core leaving reset before the TAP's synchronous reset
had landed could start a BIST run (*Verification*, Scan and BIST on the final netlists).
The run also adds the power-on order to the four-state reset check and the testbench run
``full_load_leases``, and the own checks and hand-off views now read the top after its ECO.

The clone was made at commit a0f6ce0 with ``build/`` a link under /var/cache, and ran
``make -k -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` from 21:55 UTC. The layout
flows ran on 8 threads pinned to cores 0 to 7, and each sign-off run on 7 threads. The
release runs followed on the same build: ``make release-bank`` once the bank's run with
``--record`` had ended, beside the top's and the ECO's, ``make release-top`` after the top's
run with ``--record``, and ``make release-eco`` after the ECO's.

Release 1.1
-----------

Release 1.1 hands the block over with the same set of views as release 1.0: the GDS, the
LEF abstract, Liberty timing views at SS, TT and FF with hold twins, the netlists and SPEF of
both levels, the bank's views, and each mode's stand-alone constraints. At its commit,
``make handoff`` builds them into ``build/handoff`` from the top after its ECO, and its
*Atomic cache integration* tells you how to use them. The views of release 1.0 are
superseded: replace all of them, the bank's included.

These are the changes from release 1.0.

* Views. The timing views of both levels are written from the netlists with SPEF, one
  corner a session, with the derates' share in their check arcs and each corner's own clock
  edge. Release 1.0's top views were written from the DEF, where most of the top's wires
  had no parasitics, and carried no derates.
* Layout flow. The bank's SRAM clock pins hang at the depth of their neighbouring
  registers, the north-row banks' outputs are kept to a greatest length in detailed
  routing, and the layout tool's own commands stand behind procedures of ``tools/``. The
  frozen layouts are run r19's, which ``make`` rebuilds byte for byte.
* ECO. ``eco/tap_request_reset.patch`` holds the TAP's BIST request low while
  ``jtag_trst_n`` is low. Before it, a core that left reset before the TAP's synchronous
  reset had landed could start a BIST run that nobody asked for (found by the four-state
  reset check's power-on order). ``make eco`` puts one AND2 beside the request synchronizer
  on the frozen top's routed database and routes three nets again, and
  ``signoff/atomic_cache_eco.toml`` signs it off against that database (its *Atomic cache
  implementation plan*, Functional ECO of the top).
* Power-on. The specification says what every port presents from power-on until each
  reset ends, and release 1.1's integration notes ask the chip to hold ``jtag_trst_n`` low
  at power-on until TCK has given four rising edges.
* Checks. The four-state reset check runs the testbench's power-on order too, and the
  testbench measures the full-load rate across lease ends.

The ECO removes the fault that the four-state check found for every chip that keeps the
rule for ``jtag_trst_n`` in release 1.1's *Atomic cache integration*, which release 1.0's
notes already gave (low over at least 4 TCK cycles with TCK running). Its review found that
it turns a release of the pin without those edges into a possible BIST start, that a reset
by TMS alone still leaves the TAP's requester undefined, and that the gate joins two
asynchronous sources ahead of a synchronizer. Release 1.1 therefore keeps the chip rule for
``jtag_trst_n``. Run r21's layouts mend the cause instead: the pin resets the TAP
asynchronously (*Run r21*).

``bash .ci/run`` passed from a clean clone at 202e0c1. Release 1.1 is commit a0f6ce0,
which you check out to rebuild it. The tag ``v1.1`` was set on it, but the repository has
not kept tags, so the commit, not the tag, names the release.

What happened
-------------

* The bank, the frozen top and the ECO reached GDS by 22:10 UTC. The final DEFs of the
  bank and of the frozen top, and the bank's slow and fast views, equal run r19's byte for
  byte, and the ECO's DEF equals that of the trial of the ECO on r19's database.
* The bank's run with ``--record`` gave SIGNOFF PASS. The top's and the ECO's runs then
  started side by side.
* The kernel stopped two processes for lack of memory, a sign-off process of 12.5 GB at
  22:34 and the ECO's run with ``--record`` at 22:36 (exit status 137, and ``make`` then
  ended with status 2). A trial sign-off of the ECO in a second build, the top's run, the
  ECO's run and flat timing were all loaded, and the sign-off command holds about 14 GB for
  a top. The trial was stopped by hand at 22:41, and the ECO's run was started again by hand
  at 23:07 with the Makefile's own command line. The top's run went on unharmed.
* The ECO's release run, started at 00:29 beside the top's release run and a second
  reading of flat timing, was stopped by the kernel for lack of memory at 00:42 as well
  (17 GB held by the sign-off command). It was started again at 01:34, alone and on 14
  threads. Since commit 74189bd ``make signoff`` runs the ECO's sign-off after the top's,
  and the release runs of the two tops are to be run one at a time.
* ``make own-checks`` passed on the ECO's layout. Its clock report read the frozen top's
  SPEF as older than the ECO's DEF and extracted the DEF itself (mean insertion 519.9 ps,
  verdict pass). It was run again by hand with the ECO's own SPEF (499.9 / 515.1 / 537.4
  ps, as in r19), and ``own-checks`` names that SPEF since commit 4f857da.
* The testbench run ``full_load_leases``, which is not among the sign-off command's runs,
  fails its rate check (1.445 operations per cycle across lease ends, against 1.9). It is
  listed in ``signoff/pending`` under ``full_load_lease_rate``.

The ECO
-------

``eco/tap_request_reset.patch`` changes ``atc_tap``: the requester's request passes an AND
with the ``jtag_trst_n`` pin on its way to the core. ``make eco`` applies it to a copy of the
RTL, synthesizes the copy (49,849 cells against 49,824, the synchronizer's first stage now
recognized as a register with a synchronous reset), and changes the frozen top's database
in 23 s:

.. code-block:: text

   [INFO FLW-1070] ECO start: 213930 cells, PLACED 210759 LOCKED 3162 FIRM 9
   [INFO FLW-1073] ECO: request net _12536_ into u_control.u_bist_seq.u_request_sync.stage1\[1\]$_DFF_P_, test reset net net38
   [INFO FLW-1074] ECO: eco_tap_request_hold placed at 21.816 2.97 um
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1076] ECO end: 213931 cells, PLACED 210760 LOCKED 3162 FIRM 9

.. image:: ../doc/layout/eco_change.png
   :width: 480
   :alt: The ECO's gate, filled, with the three nets that were routed again

The picture (``make eco-picture``) shows the control column's south-west corner, 26 um x
20 um: the gate, filled, beside the synchronizer's first stage, ``net38`` from the input
buffer at the west edge past the TAP's reset synchronizer to the gate on M2 to M5, and the
request net ``_12536_``.

The sign-off command's ``frozen`` check against the frozen top's DEF keeps ports, clock
tree, placement, pins, pin order and outline, with no exception, and its figures meet the
ECO's goals: 1 cell added, none removed, resized or moved, 3 nets rerouted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run with ``--record``
     - Release run
     - Setup / hold
     - Notes
   * - bank ``cache_bank``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (``record`` within 2%)
     - +18.4 / +8.1 ps
     - IR drop 0.25%, mutants 29 of 30 and 19 of 20
   * - frozen top ``atomic_cache``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``record`` within 2%)
     - +25.1 / +15.3 ps
     - IR drop 1.32% (VDD), mutants 29 of 30 and 20 of 20
   * - top after its ECO ``atomic_cache-eco``
     - SIGNOFF PASS, 30 checks (``frozen`` and the ECO's goals included)
     - SIGNOFF PASS, 31 checks (``record`` within 2%)
     - +25.1 / +15.3 ps
     - IR drop 1.32% (VDD), 191.39 mW, the same slacks as the frozen top to 0.1 ps

The three-fault ``bist_fault`` run, started from X in the four-state simulator with the
kit's cell models on r20's final netlists (the top after its ECO with the bank's), reads
flags 10, 40 and 48 back through the TAP at core cycle 32,792 and passes, where the same
run on r19's final netlists fails at core cycle 33.

The last lines of the release runs:

.. code-block:: text

   SIGNOFF PASS cache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS atomic_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atomic_cache-eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks on the released layouts (``make own-checks``, the top after its ECO):

.. code-block:: text

   pass  scan-flush (4 bank chains, 49 top chains), scan-flush-selftest (each broken chain
         fails alone), clock-report (36 of 36 checks at the top), flat-timing, power-runs
         (idle 2.9%, partial 30.8%), sram-enables, cell-stats, cell-growth,
         bank-views-check, top-congestion, timing-model-check (SS, TT and FF), bank-check,
         top-check, reset-xcheck (rtl_top, rtl_top_power_on, netlist_bank, netlist_top,
         netlist_top_power_on)
   Own checks passed

The clock report and flat timing were run again by hand with the ECO's own SPEF, as
``own-checks`` does since commits 4f857da and acca470. The clock report gave 499.9 / 515.1 /
537.4 ps at the top's registers with its verdict pass, and flat timing gave the same worst paths as the first reading (setup +12.1 ps at SS,
hold +11.1 ps at FF, skew 56.7 ps at SS, no pin over a limit) with its verdict pass.

Worst paths
-----------

The paths below come from the sign-off command's reports of r20 and from flat timing.
You can print the whole table, TT included, with::

   scripts/worst_paths.py --signoff build/signoff/cache_bank --signoff build/signoff/atomic_cache \
       --signoff "atomic_cache, ECO=build/signoff/atomic_cache-eco" --flat build/checks/flat_timing

Slacks are in ps. The core clock period is 1,176 ps in ``func`` and ``mbist`` and 10 ns in
``shift``. At both levels and in flat timing, ``func`` and ``mbist`` report the same paths
with the same slacks at every corner, and ``shift`` reports the same hold paths as
``func``. *No port* is the worst path that starts at neither a port nor a bank pin, listed
where the worst path starts at an input. *Output* is the worst path to an output port. The
cell counts are those of the full path reports, which hold the five worst paths of each
path group. The frozen top gives the same paths and slacks as the top after its ECO, and
every figure equals run r19's.

Bank
~~~~

.. list-table:: ``cache_bank``, run r20
   :header-rows: 1

   * - Modes
     - Corner
     - Check
     - Slack
     - Start and end
     - Path
   * - func, mbist
     - SS
     - setup
     - 18.4
     - ``core_rst_n`` to ``now[1]$_SDFF_PP0_/D``
     - core reset pin into the synchronous reset of the bank's lease-clock register,
       12 cells
   * - func, mbist
     - SS
     - setup, no port
     - 33.7
     - ``u_alu.g_lane[3].u_lane.fp_sticky`` to ``u_alu.out_new[123]``
     - ALU lane 3, FP32 add stage 2 (normalize and round) into the ALU result register
   * - func, mbist
     - SS
     - setup, output
     - 72.3
     - ``u_response_queue.out_data[53]`` to ``rsp_data[34]``
     - response queue's output register to the response data pins
   * - all
     - SS
     - hold
     - 30.2
     - ``u_lookup.t_request[160]`` to ``u_l2_queue.entry[1][17]/SI``
     - tag stage's request register into the L2 queue, scan-in hold
   * - all
     - SS
     - hold, output
     - 172.0
     - ``u_l2_queue.out_data[159]`` to ``l2_req_line[13]``
     - L2 queue's output register to the L2 request line pins
   * - func, mbist
     - FF
     - setup
     - 225.5
     - ``core_rst_n`` to ``u_bist_control.state[2]/D``
     - core reset pin into the synchronous reset of the BIST controller's state
   * - func, mbist
     - FF
     - setup, no port
     - 423.6
     - ``u_data_ram0.u_macro/rd_out[3]`` to ``u_alu.g_lane[0].u_lane.held_value[4]``
     - data SRAM 0 read into ALU lane 0's first stage (integer result)
   * - func, mbist
     - FF
     - setup, output
     - 240.0
     - ``u_input.req_ready`` to ``req_ready``
     - input register's ready flag to its pin
   * - all
     - FF
     - hold
     - 8.1
     - ``scan_in[1]`` to ``u_response_queue.entry[1][10]/SI``
     - scan input 1 into the head of its chain in the response queue
   * - all
     - FF
     - hold, no port
     - 10.8
     - ``u_lookup.t_illegal`` to ``u_input.in_replay/SI``
     - tag stage's illegal flag into the input register's replay flag, scan-in hold
   * - all
     - FF
     - hold, output
     - 81.6
     - ``u_l2_queue.out_data[159]`` to ``l2_req_line[13]``
     - as at SS
   * - shift
     - SS
     - setup
     - 7,542.4
     - ``core_rst_n`` to ``now[1]$_SDFF_PP0_/D``
     - as in ``func``, with the 10 ns clock and the 2.0 ns shift budget
   * - shift
     - FF
     - setup
     - 7,749.5
     - ``core_rst_n`` to ``u_bist_control.state[2]/D``
     - as in ``func``

Top
~~~

.. list-table:: ``atomic_cache`` after its ECO, run r20
   :header-rows: 1

   * - Modes
     - Corner
     - Check
     - Slack
     - Start and end
     - Path
   * - func, mbist
     - SS
     - setup
     - 25.1
     - ``lsu0_rsp_ready`` to ``u_response0.u_fifo.room/D``
     - LSU 0 response ready into the response FIFO's room flag, 14 cells
   * - func, mbist
     - SS
     - setup, no port
     - 31.1
     - ``req_offered[4]`` to ``g_bank[4].u_queue/out_data[47]``
     - bank 4's request take (offered and ready seen) loading the next request into
       the queue's head register, 19 cells
   * - func, mbist
     - SS
     - setup, output
     - 122.0
     - ``u_fill_port.u_skid.in_ready`` to ``l2_fill_ready``
     - fill port's registered ready to its pin
   * - all
     - SS
     - hold
     - 49.7
     - ``g_bank[1].u_l2_buffer/spare_data[145]`` to ``out_data[148]/SI``
     - bank 1's L2 column buffer, scan-in hold
   * - all
     - SS
     - hold, output
     - 121.8
     - ``u_response1.u_fifo.out_data[76]`` to ``lsu1_rsp_data[58]``
     - LSU 1 response output register to its data pin
   * - func, mbist
     - FF
     - setup
     - 244.3
     - ``l2_req_ready`` to ``clockgate$_68/ENA``
     - L2 request ready into the enable of a clock gate of the L2 output register
   * - func, mbist
     - FF
     - setup, no port
     - 494.8
     - ``u_port0.spare_valid`` to ``g_bank[7].u_queue/slot_data[2][116]``
     - LSU 0 skid's spare flag selecting the request written into slot 2 of bank 7's
       queue
   * - func, mbist
     - FF
     - setup, output
     - 332.1
     - ``u_l2_port.u_fifo.out_data[181]`` to ``l2_req_addr[37]``
     - L2 request output register to the address pins
   * - all
     - FF
     - hold
     - 15.3
     - ``g_bank[1].u_l2_buffer/spare_data[145]`` to ``out_data[148]/SI``
     - as at SS
   * - all
     - FF
     - hold, output
     - 56.8
     - ``u_response1.u_fifo.out_data[76]`` to ``lsu1_rsp_data[58]``
     - as at SS
   * - shift
     - SS
     - setup
     - 6,503.8
     - ``scan_in[31]`` to ``g_bank[7].u_bank/scan_in[3]``
     - scan input 31 along the strip into bank 7's chain 3, 10 cells
   * - shift
     - SS
     - setup, output
     - 6,519.5
     - ``g_bank[7].u_bank/scan_out[3]`` to ``scan_out[31]``
     - the same chain's way back from bank 7 to its pin, 14 cells
   * - shift
     - FF
     - setup
     - 7,105.0
     - ``scan_in[31]`` to ``g_bank[7].u_bank/scan_in[3]``
     - as at SS (output 7,140.2 on the way back)

Flat timing
~~~~~~~~~~~

.. list-table:: Both levels' netlists together, run r20
   :header-rows: 1

   * - Modes
     - Corner
     - Check
     - Slack
     - Start and end
     - Path
   * - func, mbist
     - SS
     - setup
     - 12.1
     - ``req_offered[0]`` to ``g_bank[0].u_queue/out_data[166]``
     - bank 0's request take loading the next request into the queue's head register,
       20 cells
   * - all
     - SS
     - hold
     - 30.5
     - ``g_bank[7].u_bank/u_lookup.t_request[160]`` to ``.../u_l2_queue.entry[1][17]/SI``
     - the bank's own worst hold path (tag stage into the L2 queue, scan-in), with the
       same slack in each of the five banks listed
   * - func, mbist
     - FF
     - setup
     - 247.6
     - ``l2_req_ready`` to ``clockgate$_68/ENA``
     - as in the top's sign-off
   * - all
     - FF
     - hold
     - 11.1
     - ``g_bank[6].u_bank/u_datapath.second[150]`` to ``.../u_lookup.t_request[167]/SI``
     - bank 6's second data-stage operation into the tag stage's request register,
       scan-in hold
   * - shift
     - SS
     - setup
     - 5,288.8
     - ``scan_en`` to ``g_bank[7].u_l2_buffer/clockgate$_42/SE``
     - scan enable into the test enable of a clock gate in bank 7's L2 column buffer,
       26 cells
   * - shift
     - FF
     - setup
     - 6,571.6
     - ``scan_en`` to ``g_bank[7].u_l2_buffer/clockgate$_42/SE``
     - as at SS

What limits the frequency
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank is limited by its input budget. At SS in ``func`` its worst setup path starts at
``core_rst_n``, which the budget lets arrive 700 ps after the clock, and ends at the
synchronous reset of the lease-clock register ``now[1]`` with 18.4 ps in hand (1.6% of the
1,176 ps period). Six of its 12 cells are hold buffers. The next four paths run from
``req_valid`` into the input register (18.5 to 21.6 ps). The worst path that starts
inside the bank is stage 2 of the FP32 add in ALU lane 3 (33.7 ps), and the worst that
starts at an SRAM is the tag SRAM 0 read into the data stage's head register (37.7 ps, from
``sta.tsv``). The SRAM read into the ALU becomes the worst internal path at TT and FF.
Note that the report marks every path through the SRAMs as an estimate, because their
timing views are typical only.

The top is limited by the ready inputs that load their output registers directly. At SS
in ``func`` ``lsu0_rsp_ready`` reaches the room flag of port 0's response FIFO with
25.1 ps in hand (2.1% of the period), after an input delay of 470 ps. ``l2_req_ready`` and
``lsu1_rsp_ready`` follow at 28.3 and 29.0 ps into the room flags of the L2 port and of
port 1. The first internal path is the request queue's head register after a take
(31.1 ps in bank 4's queue, 31.5 ps in bank 0's).

In the flat timing the same queue head path of bank 0 is the worst of the block, with
12.1 ps. This is 19.4 ps less than the top's sign-off gives it. Its data arrive 14.5 ps
later (1,584.5 ps against 1,570.0 ps) and its required time is 4.9 ps earlier. This cause
was not traced. The flat run reads the flow's SPEF of each level and the bank's full
netlist, so a guess is that the wire delays differ from the sign-off's own extraction.
The ready input paths are not among the flat timing's five worst setup paths, which are
all queue head paths of banks 0 and 4.



Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.0)
     - r19
     - r20 (release 1.1)
   * - bank setup / hold, sign-off
     - +27.4 / +10.2 ps
     - +18.4 / +8.1 ps
     - +18.4 / +8.1 ps
   * - top setup / hold, sign-off
     - +15.4 / +10.9 ps
     - +25.1 / +15.3 ps
     - +25.1 / +15.3 ps, after the ECO and frozen alike
   * - flat timing, worst setup / hold
     - +19.7 / +11.0 ps
     - +12.1 / +11.1 ps
     - +12.1 / +11.1 ps, no pin over a limit
   * - top registers' insertion, min / mean / max (clock report)
     - 524.5 / 544.7 / 568.3 ps
     - 499.9 / 515.1 / 537.4 ps
     - 499.9 / 515.1 / 537.4 ps
   * - skew over the flat block at SS
     - 78.6 ps
     - 56.7 ps
     - 56.7 ps
   * - hold buffers at the top (tree, global route, routed)
     - 6,366 (4,245, 1,413, 708)
     - 7,610 (3,747, 3,267, 596)
     - 7,610 (3,747, 3,267, 596)
   * - global-route overflow before detailed routing
     - 42 tracks
     - 24 tracks
     - 24 tracks
   * - cells, synthesized / final
     - 220,916 / 297,506
     - 220,880 / 298,023
     - 220,880 / 298,023, and one gate of the ECO
   * - power at TT, full / partial / idle cells
     - 91.1 mW / 31.5% / 3.8%
     - 90.73 mW / 30.8% / 2.9%
     - 90.73 mW / 30.8% / 2.9%
   * - static IR drop, bank / top VDD
     - 0.25% / 1.33%
     - 0.25% / 1.32%
     - 0.25% / 1.32%
   * - top timing views
     - from the DEF, no derates in the check arcs
     - from the netlist with SPEF
     - from the netlist with SPEF, of the top after its ECO
   * - four-state reset check, power-on order
     - not run
     - fails (both ``req_ready`` unknown from core cycle 33)
     - passes
   * - ``bist_fault`` from X, final netlists
     - not run
     - fails at core cycle 33
     - passes (flags 10, 40 and 48)
   * - full-load rate, resident lines / across lease ends
     - 1.945 / not measured
     - 1.945 / not measured
     - 1.945 / 1.445 (testbench run ``full_load_leases``)

The frozen layouts of r20 are r19's, so every figure of the layout flow repeats. What
changed is the ECO's gate, the views and checks that read the top after it, and the two new
measurements.

Full-load rate across lease ends
--------------------------------

The testbench run ``full_load_leases`` on the RTL of this release (``make tb``) gave these
figures.

.. list-table:: Run ``full_load_leases`` (testbench, ``make tb``, reset lease), release 1.1's RTL
   :header-rows: 1

   * - Figure
     - Value
   * - Window
     - 51,200 cycles, cycles 12,956 to 64,156 of the run
   * - Operations per cycle
     - 1.445
   * - Lease ends
     - 3,061, on all 1,024 lines (2 or 3 each), the first 3,480 cycles into the window
   * - Renewals (ACQ_LEASE of a line after its lease ended)
     - 3,061
   * - L2 messages
     - 3,061 ACQ_LEASE, 12,244 WRITEBACK and 3,061 RELEASE, and no other kind
   * - Operations per cycle in the 1,000-cycle stretches without a lease end
     - 1.941, over 4,000 cycles
   * - Operations per cycle in the stretches with lease ends
     - 1.403, over 47,200 cycles

In the window the block took 12,244 fill beats and left a beat offered and not taken in
another 23,610 cycles, about one beat every 2.9 cycles. Some bank held its requests in
7,193 cycles of the window, while the two ports waited to be taken in 13,913 and 14,479
cycles. The rate also fell in stretches in which no bank held (1.484 in one such 1,000
cycles).

Not checked
-----------

* The ECO was checked on r19's database only. A rebuild of the frozen top with other
  settings would need the ECO script to find its cells and nets again by name, and it stops
  with an error where it does not.
* The four-state reset check covers two reset orders of the top. The starts that the
  ECO's review named (``jtag_trst_n`` low with TCK stopped, a release of the pin with TCK
  stopped, a reset by TMS alone, a short pulse, a TAP reset in mid-run) are not simulated.
  The review (*Design review*, C6) rejected the ECO: a release of the pin before the TAP's
  reset has landed can start a BIST run, which the frozen design would not start with TCK
  stopped. This stays open under ``tap_request_eco`` in ``signoff/pending``.
