Atomic cache power runs
=======================

The block's power is measured at TT on the netlists of both levels: the top netlist with
eight copies of the bank netlist, each level with its own SPEF. Four testbench runs are
measured, each over a window in which the block is in a steady state.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Window
   * - ``workload``
     - full load, two requests per cycle over all 1,024 lines
     - the 4,000 cycles over which the run measures its rate, less one cycle at the start
       and two at the end
   * - ``partial``
     - one request every four cycles
     - the same, over the run's 4,000 measured cycles
   * - ``idle``
     - clocks running, no requests
     - the same, over the 6,000 idle cycles
   * - ``bist``
     - the first BIST run, started from AHB
     - the first stretch of SRAM enables in which every bank enables the same macro in the
       same cycles, ended by a gap of more than 64 cycles

You run them with ``make power-runs``. The report is written to ``build/checks/power/report.txt`` and
printed, and the command exits non-zero on any failed limit and on any input that is missing
or could not be read. A full run takes about 75 minutes on two cores: 22 minutes to build the
gate-level bench, 25 minutes of simulation, and about 25 minutes in the timer.

How a run is made
-----------------

Each run is first simulated on the RTL with the SRAM enable log (the check behind ``make
sram-enables``), which gives the run's window in cycles and the SRAM power over it. SRAM power
is the specification's figure for each enabled and each disabled cycle of every macro,
weighted by the enables of the RTL run. The Liberty power of the SRAM macros, and the
switching of the nets that they drive, are left out of every figure.

The netlists are then simulated in Verilator with the same testbench, from reset to the end
of the window, with cell models written at run time from the functions in the kit's TT
Liberty files. The kit's own Verilog models use primitive tables, which Verilator does not
read. The bound module ``atc_power_window`` dumps SAIF from the falling edge inside the
window's first cycle for exactly the window's cycles, and then stops the simulation. The dump
is rewritten for the timer: the time before the window is removed, instance names are
escaped as the timer names them, and a net that stays high through the window loses the
transition that the simulator counts when the dump opens. The timer's SAIF reader cannot
name a cell whose name holds a ``/``, which the top's flattened modules give to about 31,000
cells, so the pins of those cells are set one by one with ``set_power_activity``.

OpenSTA reads the TT NLDM libraries of RVT, LVT and SLVT and the SRAM views, links the top
with the bank netlist, reads the clocks of the top's SDC without its driving cells (which
name the slow library), propagates the clocks, and reads the top SPEF and the bank SPEF once
for each ``g_bank[i].u_bank`` with ``read_spef -path``. It then reads each run's activity in
turn. Standard-cell power is the timer's total less its macro group, and the check confirms
that the macro group is exactly the 56 SRAMs. The bank's typical view
(``cache_bank_typ.lib``) is not read, because OpenSTA links a Liberty cell ahead of a netlist
module of the same name, and would then reduce each bank to its view.

Activity comes from the gate-level simulation, not from the RTL, for two reasons. Every pin
of the netlist gets its own simulated activity, so the timer estimates no combinational
activity. And the clock gates decide the idle power, so the gated clock nets must follow the
gates. The report counts the clock-gate outputs that never toggle in each window, and lists
two stopped and two running clock-gate outputs of bank 0 with their transitions per cycle in
the dump and as the timer uses them. A difference of more than 2% fails the run.

When a level's SPEF is missing, one is extracted from its database with the layout tool and
the flow's RC rules (``rcx_patterns.rules``) into ``build/checks/power``. With
``POWER_BANK_PARASITICS=placement`` or ``POWER_TOP_PARASITICS=placement`` the parasitics are
estimated from the placement instead, which is meant for placed stages only.

Limits
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - idle standard-cell power against full load's
     - at most 15%
   * - partial-load total power against full load's
     - at most 40%
   * - SRAM enables in the idle window, in the RTL log and on the netlist's enable pins
     - none
   * - block SRAM power while each bank macro is under BIST, against full load's
     - at most 100% for each of the seven macros

The BIST limit is that of review finding B1 in *Atomic cache design review*. A macro's
phase runs from its first to its last enable in the BIST window.

A run also fails in these cases:

* fewer than 90% of the netlist's pins are annotated from the simulation (the dump holds
  every pin of every cell, so a lower share means that names did not match and the timer
  propagated activity in their place)
* drivers without parasitics exceed 1% of the instances
* the netlist run reports a testbench error inside the window, or opens its window in
  another cycle than the RTL run
* a simulation, the layout tool or the timer fails, times out or leaves a report unread

A testbench error before the window and a progress line that differs from the RTL run are
listed in the report without failing it. Registers without reset start from other values
on the netlist, so these can differ without a fault in the netlist.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``POWER_STAGE``
     - ``6_final``
   * - ``POWER_BANK_NETLIST``, ``POWER_BANK_SPEF``, ``POWER_BANK_DB``, ``POWER_BANK_SDC``
     - that stage in the bank's result folder
   * - ``POWER_TOP_NETLIST``, ``POWER_TOP_SPEF``, ``POWER_TOP_DB``, ``POWER_TOP_SDC``
     - that stage in the top's result folder; ``POWER_TOP_NETLIST=rtl`` simulates the
       top's RTL and reports the banks alone, which always fails the check
   * - ``POWER_BANK_PARASITICS``, ``POWER_TOP_PARASITICS``
     - ``spef``, or ``placement``, or ``none``, which fails the check
   * - ``POWER_THREADS``, ``POWER_PIN``
     - 2 threads, ``taskset -c 10-11``
   * - ``POWER_SIMULATOR``, ``POWER_TIMER``, ``POWER_LAYOUT_TOOL``
     - ``verilator``, ``sta``, the layout tool of ``tools/tools.mk``

Results
-------

On the final layouts of run r21, laid out again from the mended RTL, ``make power-runs``
passes with the idle standard cells at 3.1% of full load (2.091 mW against 67.563 mW), the
partial load at 31.3% (28.670 mW against 91.578 mW), the whole BIST run at 44.8% (41.065 mW)
and no SRAM enable in the idle run. *Atomic cache integration*, Power, gives r21's table. The
rest of this section was not rewritten for r21.

The figures below come from ``make power-runs`` on the final layouts of run r20, the
release run of release 1.1 (the bank's ``6_final`` netlist and the top's netlist after its
ECO, each with the flow's SPEF file), and the check passed. Every figure in this section is
from run r20. The report gives the standard cells with their clock tree and, apart, the
clock tree alone, which is the timer's clock network group (the tree's buffers and the clock
gates). The standard cells outside the tree are the difference of the two. The SRAM figures
are estimates, because they are the specification's figures for each cycle and the SRAM
views are typical only.

.. list-table:: Power in mW at TT, with each part's share of its full-load figure
   :header-rows: 1

   * - Run
     - Window (cycles)
     - Standard cells outside the tree
     - Clock tree
     - SRAMs (estimate)
     - Total
   * - ``workload`` (full load)
     - 13,145 to 17,142
     - 41.819
     - 24.950
     - 23.964
     - 90.733
   * - ``partial``
     - 12,849 to 16,846
     - 9.574 (22.9%)
     - 12.851 (51.5%)
     - 5.518 (23.0%)
     - 27.943 (30.8%)
   * - ``idle``
     - 510 to 6,507
     - 0.731 (1.7%)
     - 1.174 (4.7%)
     - 2.800 (11.7%)
     - 4.704 (5.2%)
   * - ``bist``
     - 1,227 to 29,375
     - 8.021 (19.2%)
     - 22.250 (89.2%)
     - 9.030 (37.7%)
     - 39.301 (43.3%)

.. list-table:: Standard cells in mW at TT, clock tree included
   :header-rows: 1

   * - Run
     - Internal
     - Switching
     - Leakage
     - Total
     - Against full load
   * - ``workload``
     - 33.202
     - 33.338
     - 0.228
     - 66.769
     - 100%
   * - ``partial``
     - 12.248
     - 9.924
     - 0.252
     - 22.424
     - 33.6%
   * - ``idle``
     - 0.981
     - 0.625
     - 0.299
     - 1.904
     - 2.9%
   * - ``bist``
     - 16.027
     - 13.960
     - 0.283
     - 30.271
     - 45.3%

In the idle run every clock-gate output stays still. What remains is the tree above the
gates, the registers that no gate stops, leakage, and the disabled cycles of the SRAMs.

.. list-table:: Against the limits
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - idle standard-cell power, clock tree included, against full load's
     - at most 15%
     - 2.9% (1.904 mW against 66.769 mW)
   * - partial-load total power against full load's
     - at most 40%
     - 30.8% (27.943 mW against 90.733 mW)
   * - SRAM enables in the idle run
     - none
     - none, in the RTL log and on the netlist's SRAM enable pins
   * - block SRAM power while each bank macro is under BIST, against full load's
     - at most 100% for each macro
     - see below

.. list-table:: Block SRAM power by the macro under BIST, against full load's 23.964 mW (estimates)
   :header-rows: 1

   * - Macro under test
     - Cycles
     - SRAM power (mW)
     - Against full load
   * - ``u_tag_ram0``
     - 1,227 to 2,495
     - 4.31
     - 18.0%
   * - ``u_tag_ram1``
     - 2,507 to 3,775
     - 4.31
     - 18.0%
   * - ``u_tag_ram2``
     - 3,787 to 5,055
     - 4.31
     - 18.0%
   * - ``u_tag_ram3``
     - 5,067 to 6,335
     - 4.31
     - 18.0%
   * - ``u_data_ram0``
     - 6,347 to 16,575
     - 10.71
     - 44.7%
   * - ``u_data_ram1``
     - 16,587 to 26,815
     - 10.71
     - 44.7%
   * - ``u_pending_ram``
     - 26,827 to 29,375
     - 5.11
     - 21.3%

Every pin of the netlist was annotated from the simulation in each run. All 6,808
clock-gate outputs stayed still through the idle window, against 3,557 at full load and
4,777 at partial load. The netlist runs start from random state, so their progress can
differ a little from the RTL's, and the check only reports the difference. In run r20 the
full-load run gave 1,948 responses in a thousand cycles on the netlist where the RTL gave
1,963.

The sign-off command reports its own power figure for the full-load run, 191.39 mW for the
block (its run on the top after the ECO) and 21.61 mW for each bank in run r20. It counts
the SRAMs at the power of their Liberty views (18.66 mW in each bank) instead of the
specification's figures that these runs use. Take the block's power from this page.

What was not run or checked
---------------------------

* Glitch power. The simulation has no delays, so combinational switching is a lower bound.
* The SRAM enables of the netlist runs are compared with the RTL log only in the idle run.
* The BIST run's standard-cell power covers the whole first BIST run. Only its SRAM power is
  split by the macro under test.
* A net that is high when the dump opens and later toggles keeps one transition too many.
* The lower full-load count on the netlist was not traced to its cause. It lies outside the
  checks that fail a run.
* The clock tree draws 89.2% of its full-load power during BIST, although 6,735 of the 6,808
  clock-gate outputs stay still through the BIST window. Which part of the tree draws it was
  not traced.
* The power is not split by bank or by rail.
