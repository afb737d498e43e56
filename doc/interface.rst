Atomic cache interface
======================

The atomic cache (``atomic_cache``) executes scoped atomic operations for one SM. It
takes requests from two load-store unit (LSU) ports, executes them in eight banks chosen
by address, and returns the old value on two response ports. Lines are leased from L2
over one request port and one fill port. A 32-bit AHB-Lite slave on the fabric clock
holds the configuration, and a JTAG test access port can run the memory BIST.

This document gives what you can see at the ports and in the registers. It is the
reference for the testbench and the reference model. Sizes are constants of the package
``atc_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 850 MHz (1.176 ns). Every LSU and L2 port is synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Hold it low for at least 4 core cycles.
   * - ``fabric_clk``
     - in
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``. The AHB slave runs on it.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low. Hold it low for at least 4 fabric cycles.
   * - ``jtag_tck``
     - in
     - Test clock, at most 50 MHz, asynchronous to both.
   * - ``jtag_trst_n``
     - in
     - Test reset, active low. It resets the TAP at once, with or without TCK. Release it
       with TMS high or with TCK stopped.

``core_rst_n`` and ``fabric_rst_n`` each pass through a synchronizer in their own domain,
and every register of those domains is reset synchronously. A reset reaches its domain's
registers on the 4th rising edge of its clock with the pin low, and the domain leaves reset
on the 4th rising edge after the pin rises (the 1st with ``test_mode`` high).
``jtag_trst_n`` resets the TAP's registers directly, and they leave reset as the pin rises.

Load-store unit ports
---------------------

There are two identical ports, ``lsu0_`` and ``lsu1_``. Each has a request channel and a
response channel with valid/ready handshakes. A transfer takes place on a rising edge of
``core_clk`` where valid and ready are both high. Once valid is high it stays high, with
the payload unchanged, until the transfer, except when the domain of the driving side
enters reset.

.. list-table:: Request channel (``lsuK_req_``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``valid``
     - in
     - 1
     - A request is offered.
   * - ``ready``
     - out
     - 1
     - The block accepts a request on this edge. Driven from a register.
   * - ``addr``
     - in
     - 48
     - Byte address. Bits [3:0] are ignored: an operation covers one 16-byte word.
   * - ``operand``
     - in
     - 128
     - Operand word, element *i* in bits [32i+31:32i].
   * - ``opcode``
     - in
     - 5
     - Operation, see below.
   * - ``mask``
     - in
     - 4
     - Element mask, bit *i* for 32-bit element *i*.
   * - ``scope``
     - in
     - 2
     - 0 block, 1 device, 2 system. 3 is illegal.
   * - ``tag``
     - in
     - 16
     - Returned with the response. The block does not read it.

.. list-table:: Response channel (``lsuK_rsp_``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``valid``
     - out
     - 1
     - A response is offered. Driven from a register.
   * - ``ready``
     - in
     - 1
     - The LSU takes the response on this edge.
   * - ``data``
     - out
     - 128
     - The whole 16-byte word as it was before the operation. Zero for an illegal
       request.
   * - ``tag``
     - out
     - 16
     - The request's tag.
   * - ``status``
     - out
     - 2
     - 0 executed in the block, 1 executed at L2 (forwarded), 2 illegal request (not
       executed), 3 never returned.

A response always returns on the port that took the request. Responses may return in any
order, so use the tag to match them. The LSU may hold ``rsp_ready`` low for as long as it
likes. Both ports' responses pass through each bank's output, so holding one port's
responses can stop the other port too. Take each port's responses without waiting for the
other's. ``lsuK_rsp_ready`` controls the load of the response output register directly, so
that one response can be taken in every cycle. This is the one exception, with
``l2_req_ready``, to the rule that every input drives a register first.

Addresses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - [47:14]
     - Tag, 34 bits
   * - [13:9]
     - Set, 32 sets of 4 ways in each bank
   * - [8:6]
     - Bank
   * - [5:4]
     - Word within the 64-byte line
   * - [3:0]
     - Ignored

Operations
~~~~~~~~~~

The opcode gives the operation in bits [3:0] and the element size in bit 4 (0 for 32-bit
elements, 1 for 64-bit elements). A 64-bit element *j* occupies bits [64j+63:64j] and is
selected by mask bits 2j and 2j+1 together.

.. list-table::
   :header-rows: 1

   * - Opcode [3:0]
     - Name
     - New element value
   * - 0x0
     - ADD
     - old + operand, modulo 2^32 or 2^64
   * - 0x1
     - SMIN
     - signed minimum
   * - 0x2
     - SMAX
     - signed maximum
   * - 0x3
     - UMIN
     - unsigned minimum
   * - 0x4
     - UMAX
     - unsigned maximum
   * - 0x5
     - AND
     - old & operand
   * - 0x6
     - OR
     - old | operand
   * - 0x7
     - XOR
     - old ^ operand
   * - 0x8
     - XCHG
     - operand
   * - 0x9
     - CAS
     - see below
   * - 0xA
     - FADD
     - binary32 sum, 32-bit elements only

Every selected element is updated, and unselected elements keep their value. A request
with an all-zero mask is legal. It changes nothing and returns the word, so you can use it
as a load.

CAS works on exactly one element. For 32-bit CAS the mask must have exactly one bit set.
The compare value is ``operand[95:64]`` and the new value ``operand[31:0]``, whatever
element the mask selects. For 64-bit CAS the mask must be 0x3 or 0xC, the compare value is
``operand[127:64]`` and the new value ``operand[63:0]``. The element is written only when
its old value equals the compare value. Compare the returned word with your compare value
to see whether the swap took place.

FADD adds in IEEE 754 binary32 with round to nearest, ties to even. Subnormal inputs are
taken as zero of the same sign, and a subnormal result is flushed to zero of the same sign.
Any NaN result is the quiet NaN 0x7FC00000. The sum of +0 and -0 is +0, and inf + -inf is
the quiet NaN.

A request is illegal, and is answered with status 2 and zero data without touching the
line, when any of these holds:

* ``opcode[3:0]`` is above 0xA, or FADD has bit 4 set.
* ``scope`` is 3.
* A 64-bit operation has a mask pair that is neither 00 nor 11.
* A CAS does not select exactly one element.

Scopes
~~~~~~

A line in a bank is held under a *lease* or an *exclusive grant* from L2, each with an
expiry time on the lease clock. Only one SM holds a line at a time: L2 grants a line again
only after the holder has released it. A lease allows block-scope operations. An
exclusive grant carries the scope (device or system) for which it was granted, and allows
operations of that scope and narrower.

The scope policy register sets, for device and for system scope separately, whether such
operations are forwarded to L2 (policy 0) or executed in the block under an exclusive
grant (policy 1).

.. list-table:: Outcome of an operation
   :header-rows: 1

   * - Scope and policy
     - Line state in the bank
     - Outcome
   * - block
     - leased or exclusive, live
     - Executed in the bank (status 0).
   * - block
     - absent or expired
     - An expired line is first retired (written back if dirty, then released). The
       line is then acquired with ACQ_LEASE, and the operation executed (status 0). A
       line becomes dirty when a request with a nonzero mask executes on it, a CAS whose
       compare fails included.
   * - device or system, policy 0
     - absent
     - Forwarded to L2 as ATOMIC (status 1).
   * - device or system, policy 0
     - leased or exclusive
     - The line is written back if dirty and released, then the operation is forwarded
       (status 1).
   * - device or system, policy 1
     - exclusive for this scope or wider, live
     - Executed in the bank (status 0).
   * - device or system, policy 1
     - leased, or exclusive for a narrower scope, live
     - Promotion: written back if dirty, UPGRADE to exclusive for this scope, then
       executed (status 0).
   * - device or system, policy 1
     - absent or expired
     - An expired line is first retired. The line is then acquired with ACQ_EXCL, and
       the operation executed (status 0).

A grant sets the expiry to the lease clock's value plus the lease length, and a lease
length of 1 acts as 2. An operation never extends a lease. A line is live while
``(expiry - now) mod 256`` lies in 1 to 127 and fewer than two 64-tick steps of the lease
clock (multiples of 64 of ``now``) have passed since its grant. It therefore stays live for
at least one full tick after it is installed, and for at most max(LEASE_LEN, 2) ticks, and
once ended it stays ended however long its retirement waits.
Every bank retires each line whose lease or grant has ended within 32 lease-clock ticks of
its expiry: dirty data is written back and the line is released, whether it was dirty or
clean. The bound grows by every cycle in which L2 holds ``l2_req_ready`` low with a message
offered, and by 6 cycles for each line that ended earlier and is not yet retired. Held
responses (``rsp_ready`` low) do not extend it.

L2 ports
--------

.. list-table:: L2 request channel (``l2_req_``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``valid``
     - out
     - 1
     - A message is offered. Driven from a register.
   * - ``ready``
     - in
     - 1
     - L2 takes the message on this edge. Controls the output register directly.
   * - ``addr``
     - out
     - 48
     - Byte address, bits [3:0] zero. Bits [5:4] give the word for WRITEBACK and ATOMIC,
       and are zero otherwise.
   * - ``data``
     - out
     - 128
     - Write-back data or atomic operand. Zero for other commands.
   * - ``opcode``
     - out
     - 8
     - Command in bits [7:5], atomic opcode in bits [4:0] for ATOMIC, else zero.
   * - ``mask``
     - out
     - 4
     - Element mask of an ATOMIC, 0xF for WRITEBACK, else zero.
   * - ``scope``
     - out
     - 2
     - Scope of an ATOMIC, ACQ_EXCL or UPGRADE, else zero.
   * - ``id``
     - out
     - 6
     - {epoch, bank[2:0], slot[1:0]} for commands with a response, else zero.

.. list-table:: L2 fill channel (``l2_fill_``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``valid``
     - in
     - 1
     - A response beat is offered.
   * - ``ready``
     - out
     - 1
     - The block takes the beat on this edge. Driven from a register.
   * - ``data``
     - in
     - 128
     - Line word, or the old word of an ATOMIC.
   * - ``id``
     - in
     - 6
     - The id of the request.
   * - ``kind``
     - in
     - 2
     - 0 lease data, 1 exclusive data, 2 grant of an UPGRADE (no data), 3 ATOMIC result.
   * - ``last``
     - in
     - 1
     - Last beat of the response.

.. list-table:: L2 commands
   :header-rows: 1

   * - Command
     - Code
     - Meaning
     - Response
   * - ACQ_LEASE
     - 1
     - Lease the line at ``addr``.
     - 4 beats of kind 0, words 0 to 3 in order, ``last`` on the fourth.
   * - ACQ_EXCL
     - 2
     - Grant the line exclusively for ``scope``.
     - 4 beats of kind 1, as above.
   * - UPGRADE
     - 3
     - The holder of a clean leased line asks for an exclusive grant for ``scope``.
     - 1 beat of kind 2 with ``last``.
   * - WRITEBACK
     - 4
     - One word of a dirty line held by this block. A line is written back as 4 such
       messages, words 0 to 3.
     - none
   * - RELEASE
     - 5
     - The block no longer holds the line. It follows any write-back of that line.
     - none
   * - ATOMIC
     - 6
     - Execute the operation at L2.
     - 1 beat of kind 3 with the old word and ``last``.
   * - RELEASE_ALL
     - 7
     - The block holds no line (sent after a core reset).
     - none

The L2 must process the messages of one bank (the same ``addr[8:6]``) in the order they
were sent. Beats of one response arrive in order, but responses to different ids may
interleave. A bank has at most 4 requests with a response outstanding, one for each slot.
``l2_fill_ready`` may stay low for some cycles while a bank installs a line.

The epoch bit of the id flips at the end of every core reset alone, and is 1 after a
system reset. After a core reset, the block
sends no request until it has received, and dropped, the last beat of every response to a
request made before the reset. The count of such responses is kept through a core reset
and cleared only when both the core and the fabric domain are in reset together. Such a
reset is a system reset, and L2 must be reset with it, so that L2 owes the block no
response afterwards. The block
then sends RELEASE_ALL and resumes normal traffic. A fill whose epoch differs from the
current one is also taken and dropped.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. Registers are at word offsets.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer. IDLE and BUSY are answered OKAY.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits). Other sizes are answered with an ERROR response.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, one cycle after the address phase.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer has ended.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low in the first cycle of an ERROR response, and while the fabric domain is in
       reset. Otherwise every transfer ends with no wait state.
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR, for two cycles as AHB-Lite requires.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41540100
     - Block identifier.
   * - 0x004
     - LEASE_LEN
     - RW
     - 16
     - [6:0] lease length in lease-clock ticks. A write of 0 stores 1, and a write above
       64 stores 64. A stored 1 reads back as 1, and a lease length of 1 acts as 2 (see
       Scopes). Bits above the field are ignored, and the rule applies to the field's
       value.
   * - 0x008
     - LEASE_DIV
     - RW
     - 1024
     - [15:0] core cycles per lease-clock tick. A write below 64 stores 64. Bits above the
       field are ignored, and the rule applies to the field's value.
   * - 0x00C
     - SCOPE_POLICY
     - RW
     - 0
     - [0] device-scope policy, [1] system-scope policy: 0 forward to L2, 1 exclusive in
       the block.
   * - 0x010
     - POWER_CTRL
     - RW
     - 0x0803
     - [0] allow the block clock gate to close, [1] allow the bank clock gates to close,
       [15:8] idle cycles before the block gate closes (values below 4 act as 4).
   * - 0x014
     - BIST_CTRL
     - W1S
     - 0
     - [0] write 1 to start a BIST run. Reads 1 while the start waits for the run to
       end.
   * - 0x018
     - BIST_STATUS
     - RO
     - 0
     - [0] busy (a run is under way, started by either side), [1] done (a run that this
       side started or joined has ended since its last start), [2] fail (any flag set).
   * - 0x01C
     - BIST_FAIL_LO
     - RO
     - 0
     - Fail flags 31 to 0.
   * - 0x020
     - BIST_FAIL_HI
     - RO
     - 0
     - [23:0] fail flags 55 to 32.

Other offsets read as zero, and writes to them or to RO registers are ignored. Fail flag
7b+m belongs to macro *m* of bank *b*: 0 to 3 are the tag ways, 4 and 5 the data arrays
(words 0 and 1, words 2 and 3), and 6 the pending-atomic table.

The configuration (LEASE_LEN, LEASE_DIV, SCOPE_POLICY, POWER_CTRL) reaches the core domain
by a repeated handshake, so a write takes effect within 40 core cycles plus 10 fabric
cycles of the write's data phase. The core keeps the last value it received. After a core reset it holds both LSU
ports not ready until it has received the configuration once.

Test access port
----------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register and no boundary register.
``jtag_tdo`` changes on the falling edge of TCK, and is driven 0 outside Shift-IR and
Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0A7C0001. Selected in Test-Logic-Reset.
   * - BIST_START
     - 1000
     - 1 bit. Update-DR with a 1 starts a BIST run, as a write to BIST_CTRL does.
   * - BIST_STATUS
     - 1001
     - 59 bits, captured in Capture-DR: [0] busy, [1] done, [2] fail, [58:3] the fail
       flags, each as in the AHB register BIST_STATUS. Shifted out LSB first.
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0.

Capture-IR loads 0001.

Scan and test pins
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable for every chain. Also holds every clock gate open.
   * - ``test_mode``
     - in
     - 1
     - Makes the resets controllable from their pins (synchronizers bypassed).
   * - ``scan_in``
     - in
     - 49
     - Chain inputs: 4b+c is chain c of bank b, 32 to 47 the top's core-clock chains, 48
       its fabric-clock chain.
   * - ``scan_out``
     - out
     - 49
     - Chain outputs, numbered alike.

The TAP and the synchronizers' first stages are on no chain. Chains are stitched by the
layout flow, so the RTL drives ``scan_out`` low.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both ports offer requests to one line in the same cycle, and both are taken.
     - Port 0's executes first. Port 1's response returns the word as port 0 left it.
   * - One port sends several requests to one line.
     - They execute in the order they were taken, also when an earlier one waits for an
       L2 slot or an upgrade while the line is resident. Their responses may return in any
       order.
   * - Two ports send requests to one line in different cycles.
     - Each executes once and sees the effect of every request that executed before it.
       The order between the two ports is free.
   * - Requests to different lines.
     - Order free, except where they compete for an L2 slot or a way of one set (next
       row).
   * - A request waits for an L2 slot or a way of its set in its bank: a miss, an UPGRADE
       or a forwarded ATOMIC.
     - The bank takes no new request until the wait ends, so at most one request taken
       after the wait began can go ahead of it. Of the requests taken before, any can take
       a freed slot or way first, older or younger. The bound is given under Performance.
   * - Both ports want the last free entry of one bank's queue.
     - They take it in turn, so a port waits for at most one other grant, or two when its
       request was taken in the same cycle as one of the other port's to that bank.
   * - A fill arrives for a line while new requests to it come in.
     - New requests wait in the pending-atomic table behind those already waiting, and
       all run in the order they were taken once the line is installed. No other line
       takes its way before the last of them has run, unless one of them is forwarded or
       the lease ends first, which retires the line.
   * - A request names a line that is being written back or fetched.
     - It waits for the line and then runs as a request to the line in its new state.
   * - A BIST run is started while traffic flows.
     - Both request ports go not ready. Every request already taken completes and
       returns its response, dirty lines are written back and every line is released.
       The run then takes place, and afterwards the cache is empty, as after reset.
   * - AHB and TAP both start BIST.
     - One run takes place. A start during a run joins that run, and both sides see it
       done. Each side's done and fail flags show only the runs that side started or
       joined. busy shows any run under way.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core register is reset. Requests in flight are lost without response, every
       line is dropped (dirty data is lost), and the lease clock restarts at 0. Both LSU
       request ports and the L2 fill port are not ready, and no response or L2 message
       is offered. After reset, the block drains old L2 responses and sends RELEASE_ALL,
       as given under L2 ports, and opens the LSU ports once the configuration has been
       received.
   * - ``fabric_rst_n`` alone
     - The AHB registers return to their reset values, and the core takes them at its
       next configuration transfer. Leases already granted keep their expiry. A BIST run
       that is under way completes, and no new run is started. ``ahb_hreadyout`` is low
       during the reset. The AHB side's done and fail flags read 0 until its next start.
   * - ``jtag_trst_n`` alone
     - The TAP goes to Test-Logic-Reset with IDCODE selected, at once, with or without
       TCK, and its BIST requester is cleared. No BIST run is stopped, and none is started.
       The TAP's done and fail flags read 0 until its next start.
   * - five TCK cycles with TMS high
     - The TAP goes to Test-Logic-Reset with IDCODE selected. Its BIST requester keeps its
       state with its done and fail flags, and no BIST run is stopped.
   * - ``core_rst_n`` during a BIST run
     - The run ends, also while it drains, and a start made during the reset counts as such
       a run. Each side that started it sees it done, with every fail flag set, and no run
       follows the reset.
   * - ``core_rst_n`` and ``fabric_rst_n`` together
     - A system reset, with L2 reset too. As a core reset alone, and the count of
       outstanding L2 responses is cleared, so the block sends RELEASE_ALL without
       waiting. At power-on, and for every system reset, hold ``core_rst_n`` and
       ``fabric_rst_n`` low together for at least 16 ``core_clk`` cycles and 8
       ``fabric_clk`` cycles with both clocks running. Only such a reset clears the count
       of owed L2 responses, which is unknown from power-on. Without it the block may never
       send RELEASE_ALL.

A request may be offered in the first cycle after a reset ends. It is taken as soon as
ready rises, and executes normally.

From power-on, each domain's registers hold unknown values until its reset reaches them,
on the 4th rising edge of its clock with the pin low (see Clocks and resets).
``jtag_trst_n`` resets the TAP as soon as it is low. The table gives what each port
presents from power-on until its domain's reset ends.

.. list-table:: Ports from power-on
   :header-rows: 1

   * - Ports
     - Before the reset has reached the domain
     - While the reset is held
     - After the reset ends
   * - ``lsu0_req_ready``, ``lsu1_req_ready``
     - unknown
     - low
     - low until the configuration has crossed from the fabric domain, then high unless
       BIST holds the ports. Requests taken before RELEASE_ALL wait for it.
   * - ``lsu0_rsp_valid``, ``lsu1_rsp_valid``, ``l2_req_valid``, ``l2_fill_ready``
     - unknown
     - low
     - as in normal operation (RELEASE_ALL is the first L2 message)
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - unknown
     - ``ahb_hreadyout`` low, ``ahb_hresp`` low
     - high and low, as in normal operation
   * - ``jtag_tdo``
     - unknown
     - low
     - low outside Shift-IR and Shift-DR
   * - ``scan_out``
     - unknown
     - the last register of each chain, which a reset may leave unknown
     - the same, outside scan shift

Hold ``jtag_trst_n`` low at power-on, so that the TAP's BIST requester starts cleared. A run
then starts from the TAP only on a BIST_START scan. A reset by TMS alone does not clear the
requester, so without a low pulse of the pin after power-on it can start a run.

BIST
----

Every bank has a BIST engine that runs March C- on its seven macros, one macro at a time,
all banks together. Accesses come in bursts of four consecutive cycles, each followed by
12 idle cycles, so a macro is enabled in one cycle of four on average and still sees
back-to-back writes and reads. A burst of a read-write element is read, write, read, write
on two neighbouring addresses, and a burst of a write-only or read-only element covers
four addresses. A run of the seven macros takes 28,161 core cycles. A run is destructive:
afterwards every line is invalid and the pending table is empty.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Block-scope hit latency, no contention
     - 9 cycles, or 10 when the data read waits for its slot, and one more when the
       request wakes the block clock gate; at most 12.
   * - Sustained rate, both ports busy, addresses spread over resident lines
     - at least 1.9 operations per cycle
   * - One bank, 128-bit operations
     - one every 2 cycles
   * - Request that waits for an L2 slot or a way
     - answered after at most the L2 transactions of 16 other requests, each an acquire,
       UPGRADE or ATOMIC and one more for each lease end before it runs, with their
       write-backs, and then its own write-back, L2 round trip and replay after the fill
       (bounded in *Atomic cache implementation plan*, Pipeline)

Latency counts from the rising edge where the request is taken to the first rising edge
where its response is offered (valid high).

The 16 other requests are the other entries of the bank's pending table (at most 15) and
one request taken as the wait begins. A write-back takes 4 WRITEBACK messages and a
RELEASE ahead of the acquire. L2 sets how long each transaction takes, so the bound is a
number of cycles only for a given L2 latency. While any request of a bank waits for a slot
or a way, the bank takes no new request, hits included. Its 4-entry queue then fills, and
a port whose head request goes to that bank stalls, so one bank's wait can stop both
ports. The sustained rate above holds while every line is resident and no lease ends.
Because a lease is never extended, every line is fetched again once per LEASE_LEN x
LEASE_DIV cycles, and a dirty line is written back and released first. At the reset
values (16,384 cycles) the rate across lease ends is 1.386 operations per cycle, measured
over 51,200 cycles in which every line of the full set ended its lease two or three times
(testbench run ``full_load_leases``, ``make tb``, run r21's RTL).

Partition ports
---------------

The bank partition ``cache_bank`` is hardened once and placed eight times. All its signal
pins are on its south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - The bank's gated clock from the top.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous.
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - Request handshake. ``req_ready`` is driven from a register and is low in the
       cycle after a transfer, because the top sees it one cycle late. It is also low
       while fewer than 2 pending-table entries are free, while a replay is eligible or
       loading, while any pending entry waits for an L2 slot or a way, and during a BIST
       run.
   * - ``req_line``
     - in
     - 39
     - Address bits [47:9].
   * - ``req_word``
     - in
     - 2
     - Address bits [5:4].
   * - ``req_operand``, ``req_opcode``, ``req_mask``, ``req_scope``, ``req_tag``
     - in
     - 128, 5, 4, 2, 16
     - As at the LSU port.
   * - ``req_port``
     - in
     - 1
     - LSU port that sent the request.
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - Response handshake. ``rsp_ready`` is driven from a register of the top's
       buffer under the bank's column.
   * - ``rsp_data``, ``rsp_tag``, ``rsp_status``, ``rsp_port``
     - out
     - 128, 16, 2, 1
     - Response fields, all from registers.
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1, 1
     - L2 message handshake. ``l2_req_ready`` is driven from a register of the top's
       buffer under the bank's column.
   * - ``l2_req_line``, ``l2_req_word``
     - out
     - 39, 2
     - Address bits [47:9] and [5:4]. The top inserts the bank number.
   * - ``l2_req_data``, ``l2_req_opcode``, ``l2_req_mask``, ``l2_req_scope``
     - out
     - 128, 8, 4, 2
     - As at the L2 port.
   * - ``l2_req_slot``
     - out
     - 2
     - Slot of a request with a response. The top adds epoch and bank.
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - in, out
     - 1, 1
     - Fill handshake. ``l2_fill_ready`` is driven from a register and is low in the
       cycle after a transfer.
   * - ``l2_fill_data``, ``l2_fill_slot``, ``l2_fill_kind``, ``l2_fill_last``
     - in
     - 128, 2, 2, 1
     - Fill beat of the current epoch for this bank.
   * - ``cfg_lease_len``
     - in
     - 7
     - Lease length, 1 to 64.
   * - ``cfg_scope_policy``
     - in
     - 2
     - Scope policy.
   * - ``cfg_lease_now``
     - in
     - 8
     - Lease clock. The bank sees a tick when the value differs from the one it last saw.
   * - ``bist_run``
     - in
     - 1
     - Raised by the top's BIST sequencer. The bank drains, runs March C- and then raises
       ``bist_done``.
   * - ``bist_done``
     - out
     - 1
     - The run has ended. Stays high until ``bist_run`` falls.
   * - ``bist_fail``
     - out
     - 7
     - Fail flag of each macro, valid while ``bist_done`` is high.
   * - ``busy``
     - out
     - 1
     - The bank has work in flight, so its clock must run. It must be high by the second
       cycle after a request, a fill beat or a lease-clock tick that leaves work behind.
       The top also keeps the bank clocked while it offers ``rsp_valid`` or
       ``l2_req_valid``.
   * - ``lease_live``
     - out
     - 1
     - The bank holds a valid line, so it must be clocked at each lease-clock tick.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The bank's four chains.
