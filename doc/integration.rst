Atomic cache integration
========================

The atomic cache is delivered as one hard block, ``atomic_cache``, of 592 um x 296 um. It
holds eight placed copies of the partition ``cache_bank``, and the banks hold the 56 SRAM
macros. Every signal pin lies on the south or the west edge, the block routes its signals
on M1 to M7, and its supply comes in on M9 from bumps over the whole block. This page gives
what you need to place the block, connect it and time it in the chip. The ports and
registers themselves are specified in *Atomic cache interface*.

The figures on this page come from run r21, which laid both levels out again from the RTL
with the TAP's asynchronous reset, the bank's retirement mends and ``core_clk`` on the west
edge. The way the timing views are written, below, is that of commit f8d399a and later, whose
views pass the timing model check on the layouts of run r21. Release 1.0's views were written from the DEF and without the
derates' share in their setup and hold arcs, and the last item of What the views leave out
applies to them.

Hand-off views
--------------

You build the views with ``make handoff``. It takes the final layouts of both levels (the
``6_final`` results of the top and the bank) and writes the views to ``build/handoff``.
The views are never committed, so build them again after every layout run. Each Liberty
view and the abstract are written in a session of their own from the routed top, and each
mode's constraints are written with every value resolved against the routed top.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner and mode
     - Use
   * - ``atomic_cache.gds``
     - the routed top with the bank's layout, and the SRAMs by name only
     - every corner
     - chip assembly and DRC
   * - ``atomic_cache.lef``
     - abstract: the 592 um x 296 um outline, 1,238 signal pins, VDD and VSS as M9 straps,
       obstructions on M1 to M9 over the whole outline
     - every corner
     - floorplan, placement and routing
   * - ``atomic_cache_slow.lib``
     - timing model at SS, 0.63 V, 100 C
     - ``func`` and ``mbist``
     - setup
   * - ``atomic_cache_typ.lib``
     - timing model at TT, 0.70 V, 25 C
     - ``func`` and ``mbist``
     - typical timing
   * - ``atomic_cache_fast.lib``
     - timing model at FF, 0.77 V, 0 C
     - ``func`` and ``mbist``
     - hold
   * - ``atomic_cache_slow_hold.lib``, ``_typ_hold.lib``, ``_fast_hold.lib``
     - the same models with each output's earliest clock-to-output
     - ``func`` and ``mbist``
     - hold, read with ``read_liberty -min``
   * - ``atomic_cache.v``, ``cache_bank.v``
     - final netlists of the top, with eight instances of the bank, and of the bank
     - every mode
     - gate-level simulation, equivalence, timing of the block in gates
   * - ``atomic_cache.spef``, ``cache_bank.spef``
     - parasitics of the routed top and of the routed bank, one extraction each
     - SS, TT and FF
     - timing the netlists, the bank's SPEF read for each of the eight instances
   * - ``cache_bank_slow.lib``, ``_typ.lib``, ``_fast.lib`` and their hold twins
     - the bank's timing views, as the top's flow and sign-off read them
     - ``func`` and ``mbist``
     - timing the top's netlist with the banks as cells
   * - ``atomic_cache_func.sdc``, ``atomic_cache_shift.sdc``, ``atomic_cache_mbist.sdc``
     - each mode's constraints for the block on its own, with drivers, loads, derates and
       the reference register of each clock resolved
     - one mode each
     - timing the netlists and SPEF on their own

The Liberty views are written from the functional constraints, with ``scan_en`` and
``test_mode`` held at 0. The ``mbist`` mode has the same constraints at the top, so the
views serve it too. No view models scan shift. You time shift on the netlists with
``atomic_cache_shift.sdc``.

View settings
~~~~~~~~~~~~~

The timing views of both levels, the top's in the hand-off and the bank's that the top's
flow and sign-off read, are written as follows:

* A data input's setup time is given at an input transition of 320 ps, and its hold time
  at an ideal edge.
* Every input pin carries a ``max_transition`` of 320 ps, the kit's limit, and every output
  pin a ``max_capacitance``. Your timer checks them as it checks the pins of a cell.
* The views' delay arcs (clock to output, and the clock pins' tree paths) carry no derates.
  Apply your own on-chip variation to them, as you do to your own cells. The setup and hold
  arcs of the inputs do carry the block's own: a timer derates a cell's delay arcs but never
  its check arcs, so each input's setup and hold values include what the block's derates
  (5% early and late on cells and nets, 10% on the SRAMs) take from the slack of its paths
  inside the block, measured when the view is written.
* The views are written with no load on the outputs, so their delay tables count the load
  that your netlist puts there and nothing else.
* Each Liberty view has a hold twin (``atomic_cache_slow_hold.lib`` and so on) in which
  every output's clock-to-output arcs give the earliest path instead of the latest. Read
  the view for setup and its twin for hold (``read_liberty -max`` and ``-min``). The twin's
  arcs are shifted by the spread of arrivals at each output's driver, because the earliest
  path shares the latest one's output stage.
* The bank's outputs are sized for a load of 110 fF, since the top cannot buffer the wires
  of the north row's outputs over the bank below them.

Pins
----

The pin order is kept in ``flow/pins/atomic_cache.pins``, which ``scripts/pin_order.py``
writes from the port list of ``rtl/top/atomic_cache.sv``. The layout flow spreads each
edge's pins evenly over its span (``flow/atomic_cache/pins.tcl``), with the layers set in
``flow/atomic_cache/config.mk``. Every bus is placed LSB first, which is west-most on the
south edge and south-most on the west edge.

The south edge carries the wide buses on M5, in the order request 0, response 0, request 1,
response 1, L2 request and L2 fill. The span runs from the east end of the control unit to
the east edge of the last bank column.

.. list-table:: South edge, west to east, M5, pins 0.48 um apart (positions from the DEF of run r21)
   :header-rows: 1

   * - Group
     - Ports, in order
     - Pins
     - x (um)
   * - request 0
     - ``lsu0_req_valid``, ``ready``, ``addr``, ``operand``, ``opcode``, ``mask``,
       ``scope``, ``tag``
     - 205
     - 52.956 to 150.876
   * - response 0
     - ``lsu0_rsp_valid``, ``ready``, ``data``, ``tag``, ``status``
     - 148
     - 151.356 to 221.916
   * - request 1
     - ``lsu1_req_`` as for port 0
     - 205
     - 222.396 to 320.316
   * - response 1
     - ``lsu1_rsp_`` as for port 0
     - 148
     - 320.796 to 391.356
   * - L2 request
     - ``l2_req_valid``, ``ready``, ``addr``, ``data``, ``opcode``, ``mask``, ``scope``,
       ``id``
     - 198
     - 391.836 to 486.396
   * - L2 fill
     - ``l2_fill_valid``, ``ready``, ``data``, ``id``, ``kind``, ``last``
     - 139
     - 486.876 to 553.116

The west edge carries the clocks, the resets, the AHB slave, the TAP and the test pins on
M4, beside the control unit at the west end of the strip. The span runs from 2 um
above the die's south edge to 2 um below the strip's north edge.

.. list-table:: West edge, south to north, M4, pins 0.288 um apart (positions from the DEF of run r21)
   :header-rows: 1

   * - Ports, in order
     - Pins
     - y (um)
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - 4
     - 4.092 to 4.956
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 86
     - 5.244 to 29.724
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - 5
     - 30.012 to 31.164
   * - ``scan_en``, ``test_mode``
     - 2
     - 31.452 to 31.740
   * - ``scan_in``
     - 49
     - 32.028 to 45.852
   * - ``scan_out``
     - 49
     - 46.140 to 59.964

To change the order, edit the groups in ``scripts/pin_order.py``, write the pins file
again and rebuild the top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func`` and ``mbist``
     - Period in ``shift``
     - Reset
   * - ``core_clk``
     - west edge
     - 1.176 ns (850 MHz)
     - 10 ns
     - ``core_rst_n``
   * - ``fabric_clk``
     - west edge
     - 2.5 ns (400 MHz), asynchronous
     - 10 ns
     - ``fabric_rst_n``
   * - ``jtag_tck``
     - west edge
     - 20 ns (50 MHz), asynchronous
     - 20 ns
     - ``jtag_trst_n``

Uncertainty is 35 ps for setup and 8 ps for hold on every clock. The clock domains cross
only through handshakes with synchronizers, and the constraints bound each crossing by one
core period with the clock latency ignored.

Balance the chip's ``core_clk`` tree against the mean clock arrival over every register of
the block, bank registers included. In the flat timing of run r21 at SS this mean is
632.3 ps, 2.5 ps before the mean of the top's own registers (634.8 ps in that read), and
at FF 385.8 ps, 3.1 ps before it (388.9 ps). The top's Liberty views give ``core_clk`` the
clock-tree paths that the model finds, which are not this mean. The other two clocks reach
their registers at a mean of 91.4 ps (``fabric_clk``) and 137.2 ps (``jtag_tck``) at SS
(clock report, run r21).

Every reset pin is active low and asynchronous to its clock. ``core_rst_n`` passes through
two synchronizer stages and a third stage beside its loads, and ``fabric_rst_n`` through
three stages, in their own domains. A reset reaches its domain's registers on the 4th rising
edge of its clock with the pin low, and the domain leaves reset on the 4th rising edge after
the pin rises (the 1st with ``test_mode`` high). Hold ``core_rst_n`` and ``fabric_rst_n``
low for at least 4 cycles of their clocks.

At power-on, and for every system reset, hold ``core_rst_n`` and ``fabric_rst_n`` low
together for at least 16 ``core_clk`` cycles and 8 ``fabric_clk`` cycles with both clocks
running. Only such a reset clears the count of owed L2 responses, which is unknown from
power-on. Without it the block may never send RELEASE_ALL. After that overlap the two
resets may end in any order, and each domain may later be reset alone. With
``test_mode`` high the synchronizers are bypassed and each reset acts straight from its pin.
``jtag_trst_n`` resets the TAP's controller, instruction register and BIST requester as
soon as it is low, with or without TCK, and releases them as it rises. Release it with TMS
high or with TCK stopped, as IEEE 1149.1 expects.

At power-on, hold ``jtag_trst_n`` low (a pull-down on the chip's TRST pin serves). Where no
debugger drives TCK, leave the pin low for good: the TAP then requests nothing. A reset by
TMS alone does not clear the TAP's BIST requester, so a chip that never pulls the pin low
after power-on can see a BIST run that nobody asked for: both LSU request ports go not
ready for about 28,200 core cycles and the cache is emptied. Each reset pin is timed by a
maximum delay of one period of its own clock and has no hold check.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core register is reset. Requests in flight are lost without a response, every
       line is dropped with its dirty data, and the lease clock restarts at 0. After the
       reset the block drops the L2 responses still owed to it, sends RELEASE_ALL and
       opens the LSU request ports once it has received the configuration from the fabric
       domain.
   * - ``fabric_rst_n``
     - The AHB registers return to their reset values, and the core takes them at its next
       configuration transfer. Granted leases keep their expiry. A BIST run under way
       completes, and no new run starts.
   * - ``jtag_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. No BIST run is started or
       stopped.
   * - ``core_rst_n`` and ``fabric_rst_n`` together
     - A system reset, with L2 reset too. As a core reset, and the count of L2 responses
       still owed is cleared, so the block sends RELEASE_ALL at once.

No port accepts a transfer while the logic behind it is in reset. During a core reset both
LSU request ports and the L2 fill port are not ready, and no response or L2 message is
offered. During a fabric reset ``ahb_hreadyout`` is low. During a TAP reset the TAP stays in
Test-Logic-Reset. Note that after a core reset the LSU request ports stay closed until the
configuration has crossed from the fabric domain, so ``fabric_clk`` must run and the fabric
domain must be out of reset before the block takes requests.

Port budgets
------------

The port budgets are the time that the chip may use outside the block, given as input and
output delays of each port's clock. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
     - Output load
   * - ``lsu0_*``, ``lsu1_*``
     - ``core_clk``
     - 470 ps
     - 10 fF
   * - ``l2_*``
     - ``core_clk``
     - 640 ps
     - 20 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.0 ns
     - 10 fF
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 5 ns
     - 10 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in ``func`` and ``mbist``
     - ``core_clk``, chain 48 ``fabric_clk``
     - 2.0 ns, the scan ports cut by false path
     - 10 fF
   * - every port in ``shift``
     - its domain's clock
     - 2.0 ns
     - 10 fF

Every input is driven by a BUFx4_ASAP7_75t_R in the stand-alone constraints, and every
output has a ``max_transition`` of 100 ps. Every LSU and L2 input drives a register first
and every output comes from a register, except ``lsu0_rsp_ready``, ``lsu1_rsp_ready`` and
``l2_req_ready``, which load their output registers directly. These are the tightest ports.
In run r21 the worst output paths of the top end at ``l2_fill_ready`` (setup +163.6 ps at
SS) and ``lsu0_rsp_tag[14]`` (hold +57.5 ps at FF). The top's worst setup path starts at
``l2_req_ready`` (+25.0 ps at SS), and its worst hold path lies inside it (+15.7 ps at FF).
These slacks come from the top's sign-off run.

The budgets count from the mean clock arrival over every register of the block, bank
registers included, because the chip clocks all of them from the one ``core_clk`` pin. The
sign-off command counts them from the top's own registers instead, since the bank registers
are hidden in the bank's views at the top. The stand-alone constraints keep that reference
and name one register near the top's mean for each clock
(a register in the strip for ``core_clk``). The two references differ by the 2.5 ps given
under Clocks and resets. The top's flow repairs hold
at the LSU and L2 inputs against a clock 15 ps before its own mean, and keeps 10 ps of hold
margin besides. Flat timing of both netlists holds the block to the budgets from the mean
over every register, and in run r21 every path passes hold by 29.5 ps or more at SS and
10.8 ps or more at FF, the worst of them inside the banks.

Power grid and bumps
--------------------

The bumps stand on a 50 um grid centred on the die, 12 columns by 6 rows, with the first
at (21, 23) um. VDD and VSS alternate along each row and column, and the south-west bump is
VDD, so each net has 36 bumps. Each bump is modelled as a 20 um pad over the three M9
straps of its net under it. The feed points are listed in ``signoff/atomic_cache.toml``,
which ``scripts/bump_sources.py`` writes from the die and the grid.

The top's grid ends in 2 um M8 and M9 straps, the kit's widest, 1 um apart, so each net has
a strap every 6 um on both layers. M7 straps (0.544 um on a 10.8 um pitch) land on the
banks' M6 supply straps, and M1 and M2 rails feed the strip's cells. The abstract gives VDD
and VSS as their M9 straps. M8 and M9 carry power only.

Static IR drop must be at most 3% per rail at 1.25 times the full-load power, which is 2.4%
at full load. The block takes that budget from the bumps to its cells, with ideal supplies
at the bumps, and shares it between its levels. The drop from the chip's supply to the
bumps is not part of it, so the package and the chip's grid above the bumps need their own
budget.

.. list-table:: Static IR drop at full load (estimates, run r21)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - bank, inside its M6 pins
     - 0.7%
     - 0.25%
     - 0.24%
   * - top, from the bumps to the bank pins and the top's cells
     - 1.7%
     - 1.33% (9.32 mV at bank 7)
     - 1.04% (7.28 mV at bank 4)

The drops are estimates, because the SRAMs' power comes from their typical-only views.

Power
-----

Power is measured at TT on the final netlists with their SPEF, from gate-level activity of
four testbench runs. *Atomic cache power runs* gives the method, the split into standard
cells, clock tree and SRAMs, and the limits.

.. list-table:: Power at TT in mW (``make power-runs`` on run r21)
   :header-rows: 1

   * - Run
     - Standard cells
     - SRAMs (estimate)
     - Total
     - Against full load
   * - full load
     - 67.563
     - 24.014
     - 91.578
     - 100%
   * - partial load, one request every four cycles
     - 23.152
     - 5.518
     - 28.670
     - 31.3%
   * - idle, clocks running
     - 2.091
     - 2.800
     - 4.891
     - 5.3%
   * - BIST, the whole first run
     - 32.035
     - 9.030
     - 41.065
     - 44.8%

Test access
-----------

Scan
~~~~

Every functional flop is a scan flop on one of 49 chains, and each chain stays within one
clock domain. The TAP and the synchronizers' first stages are on no chain.

.. list-table:: Chains (``make scan-flush`` on run r21)
   :header-rows: 1

   * - Scan ports
     - Chains
     - Clock
     - Flops
   * - 0 to 31 (4b + c is chain c of bank b)
     - 32
     - ``core_clk``
     - 1,217
   * - 32 to 47
     - 16
     - ``core_clk``
     - 1,036, one of 1,037
   * - 48
     - 1
     - ``fabric_clk``
     - 150

To shift, set ``test_mode`` and ``scan_en`` to 1 and hold the resets inactive. ``test_mode``
takes the resets from their pins, and ``scan_en`` holds every clock gate open. Clock
``core_clk`` and ``fabric_clk`` at 10 ns. A load of every chain takes 1,217 shift cycles,
12.17 us, set by the bank chains. In run r21 a flush of every chain returned its pattern at
``scan_out`` after the chain's length, in the polarity of ``scan_in``.

Memory BIST
~~~~~~~~~~~

A BIST run tests the 56 SRAMs with March C-, the seven macros of each bank one after
another and all banks together. A start closes both LSU request ports, lets every request
already taken complete, writes back and releases every line, and then runs the test. The
drain takes as long as the dirty lines and the L2's answers take. The test takes 28,161
core cycles, 33.1 us at 850 MHz. A run is destructive, and afterwards the cache is empty,
as after reset. The end of a run reaches the status of the side that reads it through that
side's synchronizer.

.. list-table:: BIST from the AHB slave
   :header-rows: 1

   * - Step
     - Access
     - Expected
   * - start
     - write 0x1 to BIST_CTRL (0x014)
     - BIST_CTRL reads 1 while the start waits for a run to end
   * - wait
     - read BIST_STATUS (0x018) until bit 1 (done) is set
     - 0x1 (busy) during the run
   * - result
     - read BIST_STATUS, BIST_FAIL_LO (0x01C) and BIST_FAIL_HI (0x020)
     - 0x2 (done, no fail), 0x00000000 and 0x00000000

Fail flag 7b + m belongs to macro m of bank b, with the tag ways as macros 0 to 3, the data
arrays as 4 and 5 and the pending-atomic table as 6. BIST_STATUS bit 2 is set when any flag
is set.

The TAP has a 4-bit instruction register, shifted LSB first, and no boundary register.
``jtag_tdo`` changes on the falling edge of TCK and is driven 0 outside Shift-IR and
Shift-DR.

.. list-table:: BIST from the TAP
   :header-rows: 1

   * - Step
     - Instruction and data
     - Expected
   * - reset
     - ``jtag_trst_n`` low, or 5 TCK cycles with TMS high
     - Test-Logic-Reset, IDCODE selected
   * - identify
     - scan 32 bits of DR
     - 0x0A7C0001
   * - start
     - IR 1000 (BIST_START), then a 1-bit DR scan of 1, which starts the run at Update-DR
     - the captured IR 0001 on ``jtag_tdo`` during Shift-IR
   * - wait
     - repeat the result scan below until bit 1 (done) is set. The test alone takes about
       1,656 TCK cycles at 20 ns.
     - bit 0 (busy) 1 during the run
   * - result
     - IR 1001 (BIST_STATUS), then a 59-bit DR scan, LSB first
     - bit 0 (busy) 0, bit 1 (done) 1, bit 2 (fail) 0, bits 58 to 3 (the fail flags) 0

A start during a run joins that run. Each side's done and fail flags show only the runs
that it started or joined, and busy shows any run under way. A core reset during a run ends it, and each side that started it then reads done
with every fail flag set.

What the views leave out
------------------------

* The SRAM layouts. The GDS references ``fakeram_256x128``, ``fakeram_32x46`` and
  ``fakeregfile_64x64`` by name only, because the kit has no layout for them, and the
  sign-off DRC took them as their LEF pins. The chip's layout needs the memories' own
  layouts in their place.
* The SRAM simulation models. Simulate the netlists with the project's models in
  ``models/``, because the kit's model of ``fakeregfile_64x64`` does not match its LEF
  pins and the kit's fakeram models OR new data into old.
* Power. The Liberty views hold no power figures. The power of the SRAMs is the
  specification's figure for each enabled and each disabled cycle, so every SRAM figure on
  this page and in *Atomic cache power runs* is an estimate.
* SS and FF timing of the SRAMs. The SRAM views are typical only, and the bank's SS and FF
  timing through them carries a 10% derate. The top's SS and FF views, and the bank's
  sign-off slack in run r21 (setup +27.0 ps, hold +10.3 ps), rest on them and are
  estimates on paths through an SRAM.
* A separate extraction for each corner. One set of RC rules serves SS, TT and FF.
* Scan shift in the Liberty views, and the capture cycle in every mode. No mode times
  ``test_mode`` high with ``scan_en`` low, capture was never simulated, and no test
  patterns are delivered.
* Full DRC and LVS. The top's DRC in run r21 covered 360 of the die's 1,800 windows. The kit has no LVS deck, so the metal was traced to the cells' pins
  without device extraction. The kit has no antenna rules either.
* Fanout limits, which neither the kit's Liberty nor the constraints set.
* In release 1.0's views, part of the block's timing at its inputs. Against the netlist with
  SPEF under the same constraints, those views read the hold of most inputs about 10 ps
  kinder, and up to 36.0 ps at ``lsu1_rsp_ready`` at SS (24.0 ps at FF), and some
  clock-to-output arcs up to 19.0 ps early at SS (``make timing-model-check``, run r17).
  With them, time hold at the block's inputs on the netlists with SPEF, which the hand-off
  holds, or add that much margin there. Views of commit f8d399a and later meet the netlist
  within the check's bounds at every corner on run r21's layouts, where their input hold is
  up to 10.5 ps pessimistic at SS (the view's ideal input edge) and never optimistic.
