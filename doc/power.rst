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

The figures below come from ``make power-runs`` on the final layouts of run r16 (the top
rebuilt as r16b; both ``6_final`` netlists with the flow's SPEF files). The check passed.
*Clock tree* is the part of the standard cells that the timer puts in its clock network
group, the tree's buffers and the clock gates; in run r14 it was 26.04 mW at full load and
1.26 mW idle.

.. list-table:: Power in mW at TT
   :header-rows: 1

   * - Run
     - Window (cycles)
     - Cells, internal
     - Cells, switching
     - Cells, leakage
     - Cells
     - Of which clock tree
     - SRAM
     - Total
   * - ``workload``
     - 13,140 to 17,137
     - 32.59
     - 33.04
     - 0.18
     - 65.82
     - 25.39
     - 23.91
     - 89.72
   * - ``partial``
     - 12,844 to 16,841
     - 12.19
     - 9.91
     - 0.20
     - 22.30
     - 12.96
     - 5.52
     - 27.82
   * - ``idle``
     - 510 to 6,507
     - 0.99
     - 0.67
     - 0.24
     - 1.90
     - 1.23
     - 2.80
     - 4.70
   * - ``bist``
     - 1,227 to 29,375
     - 16.42
     - 14.04
     - 0.23
     - 30.69
     - 22.73
     - 9.03
     - 39.72

.. list-table:: Limits
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - idle standard-cell power against full load's
     - 2.9%
     - at most 15%
   * - partial-load total power against full load's
     - 31.0%
     - at most 40%
   * - SRAM enables in the idle window
     - none in the RTL log, none on the netlist
     - none
   * - block SRAM power with a tag way, a data array or the pending table under BIST
     - 18.0%, 44.8% and 21.4% of full load's 23.90 mW
     - at most 100%

Every pin of the netlist was annotated from the simulation in each run. All 6,808
clock-gate outputs stayed still through the idle window, against 3,557 at full load. The netlist runs start from random state, so their progress can differ a little from the
RTL's, and the check only reports the difference.

What was not run or checked
---------------------------

* Glitch power. The simulation has no delays, so combinational switching is a lower bound.
* The SRAM enables of the netlist runs are compared with the RTL log only in the idle run.
* The BIST run's standard-cell power covers the whole first BIST run. Only its SRAM power is
  split by the macro under test.
* A net that is high when the dump opens and later toggles keeps one transition too many.
* The lower full-load count on the netlist was not traced to its cause. It lies outside the
  checks that fail a run.
