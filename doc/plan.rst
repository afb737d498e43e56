Atomic cache implementation plan
================================

The atomic cache executes scoped atomic operations for one SM of a datacenter GPU. Two
load-store unit ports send requests through a request crossbar to eight banks chosen by
address. Each bank holds 128 lines of 64 bytes (64 KB in the block), executes block-scope
operations under a lease from L2, and sends device-scope and system-scope work to L2 or
executes it under an exclusive grant. A response crossbar returns the old value to the
requesting port. The block is built on ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V and
100 C.

What you can see at the ports and in the registers is specified in *Atomic cache
interface*. This document gives the structure behind it, the sizes and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Own cells (estimate)
     - Macros
   * - top
     - ``atomic_cache``
     - 17,000 first estimated, 50,000 planned at the RTL freeze; 49,852 synthesized and
       80,098 in the final netlist (run r17)
     - 8 x ``cache_bank``
   * - partition
     - ``cache_bank``
     - 24,000 planned; 21,383 synthesized and 27,176 in the final netlist (run r17)
     - 7 SRAMs
   * - block
     -
     - 209,000 placed first estimated; 220,916 synthesized and 297,506 in the final
       netlists (run r17)
     - 56 SRAMs

The bank is hardened once and placed eight times. The top instantiates it with no
parameter override, so every size is a constant of the package ``atc_pkg``. The only size
parameter is ``ALU_LANES``, the 32-bit ALU lanes per bank, accepted from 2 to 4 and
planned at 4. At 4 lanes a bank completes one 128-bit operation every two cycles, so eight
banks can sustain the two operations per cycle that the ports offer. At 2 lanes a bank
needs two ALU passes and completes one every four cycles, so the block peaks at exactly
2.0 per cycle and loses every idle cycle. Three lanes still need two passes. The first
synthesis counts cells at 4 and at 2 lanes, and the count that meets the full-load rate is
kept, which is 4.

The first placement of both levels (runs r02 and r07) comes to about 239,000 placed cells:
eight banks of 22,071 and a top of 62,458. The top's own logic is far above its estimate of
17,000, because its four-entry bank queues hold 6,300 bits and its column buffers, which
register every bank handshake, about 5,400 more. At two lanes each bank is about 1,850
cells smaller at synthesis, which would still leave the block near 224,000 and misses the
full-load rate (run r01). The planned size was therefore corrected to about 239,000 placed
cells, at four lanes. Since the RTL freeze the bank has grown by the keep flags and the
arrival-order list of its pending table, and the top by its wider scan ports. The planned
size is now about 221,000 synthesized cells and about 298,000 placed cells (run r17,
about 290,000 in run r16, before the bank's outputs were sized for 110 fF and the top's
inputs and the paths from the banks were repaired for hold against the flat block's
clock). The first estimate of 209,000 left out the top's queues and column buffers, and the
cells that placement, the clock tree and hold repair add come on top, as the next section
shows.

Where the cells come from
~~~~~~~~~~~~~~~~~~~~~~~~~

In run r16 the block synthesizes to 221,153 cells (eight banks of 21,410 and a top of
49,873), and its final netlists hold 290,181. Each bank gains 5,582 cells between synthesis
and its final netlist, and the top gains 24,372. In run r14, before the clock tree and the
bank's RTL changed, the figures were 209,242 synthesized and 280,595 final, with 5,142
gained in each bank and 30,217 in the top. ``make cell-growth`` sorts every cell that the
layout adds by the name that the flow gives it and by the stage file in which it first
appears, and checks the counts against the stage logs and the final report. Cells are
counted as ``make cell-stats`` counts them, without taps, end caps, fillers and decaps.
*Added* is the number of cells that a cause adds, and *in final* the number of them left in
the final netlist.

.. list-table:: Cells of a bank, ``make cell-growth`` on runs r14 and r16
   :header-rows: 1

   * - Cause
     - Stage in r16
     - r14, in final
     - r16, added
     - r16, in final
   * - Synthesis netlist
     - synthesis
     - 19,854
     - 21,410
     - 21,087
   * - Port buffers
     - global placement
     - 697
     - 701
     - 701
   * - Scan-out drivers
     - scan stitch
     - 4
     - 4
     - 4
   * - Tie cells
     - resized placement
     - 63
     - 63
     - 63
   * - Repair in placement
     - floorplan, global placement
     - 1,016
     - 1,257
     - 1,080
   * - Clock tree buffers and inverters
     - clock tree
     - 858
     - 813
     - 813
   * - SRAM clock pin buffers
     - clock tree
     - 8
     - 8
     - 8
   * - Repair on the tree
     - clock tree
     - 172
     - 269
     - 261
   * - Hold buffers after the tree
     - clock tree
     - 1,892
     - 2,123
     - 2,123
   * - Repair at global route
     - global route
     - -
     - 94
     - 94
   * - Hold buffers at global route
     - global route
     - 506
     - 758
     - 758
   * - Hold buffers after routing
     - detailed route
     - 0
     - 0
     - 0

.. list-table:: Cells of the top, ``make cell-growth`` on runs r14 and r16
   :header-rows: 1

   * - Cause
     - Stage in r16
     - r14, in final
     - r16, added
     - r16, in final
   * - Synthesis netlist
     - synthesis
     - 47,530
     - 49,873
     - 48,987
   * - Port buffers
     - global placement
     - 813
     - 890
     - 779
   * - Scan-out drivers
     - global placement
     - 8
     - 17
     - 17
   * - Tie cells
     - detailed placement
     - 1
     - 1
     - 1
   * - Repair in placement
     - floorplan, global placement, detailed placement
     - 12,619
     - 12,360
     - 10,775
   * - Clock tree buffers and inverters
     - clock tree
     - 3,231
     - 3,104
     - 3,104
   * - Bank clock pin buffers
     - clock tree
     - -
     - 8
     - 8
   * - Repair on the tree
     - clock tree
     - 861
     - 1,142
     - 1,037
   * - Hold buffers after the tree
     - clock tree
     - 6,300
     - 3,417
     - 3,414
   * - Repair at global route
     - global route
     - 6,078
     - 4,837
     - 4,837
   * - Hold buffers at global route
     - global route
     - 2,247
     - 1,155
     - 1,155
   * - Repair after routing
     - detailed route
     - 77
     - 116
     - 116
   * - Hold buffers after routing
     - detailed route
     - 270
     - 15
     - 15

The top's flow writes no netlist after resized placement, so its repairs before detailed
placement are counted at detailed placement. The repairs also take synthesis cells out,
mostly buffers that they replace and, in the top, the gates of the logic cones that setup
repair rebuilds. Apart from these counts, run r14's final bank held 1,973 taps and end caps and
34,739 fillers and decaps, and the final top 3,154 and 137,044.

Port buffers, scan-out drivers and tie cells are inherent to the design. The flow puts a
buffer on every port bit except the scan outputs, so that each port sees one known load
and the logic behind it one known driver. Timing-driven placement in the top takes some of
them out again for buffer trees of its own. Each scan chain ends in a scan-out driver that
the stitch adds and keeps whole for the chain's polarity. The bank's new tie cells hold the
write mask of the pending-table SRAM high, one beside each mask pin, because a single tie
would carry the wire along the whole macro edge.

The clock tree buffers follow from the number of registers and the fanout of the tree's
leaves. The bank adds one more buffer beside each SRAM clock pin, so that no leaf net of
the register tree carries the wire to a macro.

Repair and hold cells come from the implementation, and they are where the block can
shrink. Repair buffers hold the slew, capacitance and length limits on long wires
(``rebuffer``, ``load_slew``, ``max_length``), and setup repair also rebuilds logic cones
(``remap``). Most of them are in the top, whose strip carries nets across the die. Hold
buffers make up for clock skew. From run r14 to run r16 the top's hold buffers fell from
8,817 to 4,587 and its repair at global route from 6,078 to 4,837 cells, because the tree
now starts in the middle of the strip and the banks' views give their trees' real latency,
so that the strip's registers and the banks' lie within 56 ps of each other (123 ps
before). Each bank's hold buffers rose from 2,398 to 2,881, because its inputs now keep a
hold budget of 30 ps for strip registers clocked ahead of the bank's. Scan inputs also
take hold buffers, where a chain joins neighbouring flops with no logic between them, and
the top's chains now keep the flops of one clock gate together to need fewer.

Pipeline
--------

A request moves through registers at fixed places, so that every long wire starts at a
register.

.. list-table:: Block-scope hit
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - LSU port
     - request taken on the rising edge at the end of the cycle
   * - 1
     - top, port
     - request in the pin register, bank decode, queue write or bypass
   * - 2
     - top, queue head
     - trunk from the strip to the bank's pins
   * - 3
     - bank input
     - pending-table match, tag SRAM read
   * - 4
     - bank tag stage
     - 4-way compare, lease and scope check, set bypass, data address register
   * - 5
     - bank data stage
     - data SRAM read (even cycles only)
   * - 6
     - bank output
     - old value into the response register, ALU stage 1
   * - 7
     - top, column buffer
     - response into the two-entry buffer under the bank's column
   * - 8
     - top, response chain
     - 8-to-1 selection along the strip, response output register
   * - 9
     - LSU port
     - response valid at the pins

The data SRAMs are read on even cycles and written on odd ones, so a read that falls on an
odd cycle waits one cycle. An uncontended hit therefore takes 9 or 10 cycles, and one more
when it wakes the block clock gate, against the limit of 12. The column buffer at cycle 7
is the first of the retiming registers that the budget allows. The testbench measures
hits at both parities of the read slot and reports the worst.

The ALU has two stages, because FP32 add does not fit one cycle after an SRAM read at SS.
The new word is written back in the first odd cycle after stage 2, three cycles after the
read at 4 lanes. A read of a word whose new value is still in the ALU or in the write
register takes the value from the write register, so back-to-back operations on one word
(a counter or a lock) run at the full rate.

The tag stage takes one lookup per cycle, and a new request is followed by one free
lookup slot, because it may need the pending table's write port for four cycles. New
requests therefore enter a bank at most every two cycles, which is the data stage's rate.
Valid and dirty bits, and the ways held by outstanding L2 requests, are flops read live in
the compare cycle, so a state change made by one lookup (lease grant, promotion,
invalidation, allocation of a way on a miss) is seen by the lookup one cycle behind it
without a bypass path through the tag SRAM. A tag SRAM write (a line installed or an
upgrade granted) takes the lookup slot of its cycle, so no tag write buffer is needed.
A victim is invalidated when it is chosen. Requests to the victim line then miss and wait
behind its write-back, which stays correct because each bank's L2 messages leave in order.
Operations to a line that is being fetched, upgraded or written back wait in the
pending-atomic table and are replayed in arrival order, ahead of new requests, when the
line is ready. The bank stops taking requests when 15 of the 16 entries are in use, so the
table fills all 16 entries and never overflows. Only a new request takes an entry: a
replayed operation keeps its own, also when it misses again, and fills and write-backs take
none. An entry joins the count in the cycle of its first row write, when the compare stage
inserts it, and the other three rows follow. Both ports reach the bank through its one
request queue. ``req_ready`` in cycle 1 is
loaded from the count of cycle 0, which misses at most one request taken earlier: one that
enters the compare stage in cycle 1 or one already in it in cycle 0, never both, because no
lookup follows a new request in compare. The request taken in cycle 1 holds ``req_ready``
low until it leaves the input register. If the request ahead of it enters the table in
cycle 1, its row writes hold the lookup until cycle 5, and the new request enters the table
in cycle 6, five cycles after it was taken. The count read for the next request includes
the first, and the second is then the one it may miss. With at most 14 entries in use in
cycle 0, at most 16 are ever in use, and 16 are reached when both requests wait. Fill beats
are written straight into the data arrays in the odd slots.

A line installed by a fill or granted by an upgrade is kept for the requests that wait on
it, and a kept way is not chosen as a victim. The keep is dropped when the request at the
tail of the line's chain leaves the pending table (it executes or is forwarded), and when
the line is retired: a forwarded request finds it resident, a request or the scrubber finds
its lease ended, or a BIST run clears the bank. A retired way is invalid and therefore free
for the next miss at once, kept or not, because the keep guards valid ways only.

A request waits for a resource whenever its lookup needs an L2 slot or a way and does not
get one. A miss waits when it finds no free slot, or every way of its set reserved or
kept, and an UPGRADE (a promotion) or a forwarded ATOMIC waits when it finds no free slot
while its line is resident. Every completion wakes all such waits, and a dropped keep wakes
them one cycle later, since no fill may follow. A wakeup reserves no slot and no way.
Instead, the bank takes no new request while any entry of the pending table waits for a
resource (``req_ready`` is held low), whichever kind of wait it is. An entry's resource
flag is set in the compare stage of the lookup that found nothing free. The wakeup clears
only its waiting bit, so the hold stays through the woken replays, and ``req_ready`` does
not rise between them. The flag is cleared when the entry's replay passes the compare stage
with another outcome (it takes its slot or way, executes or is forwarded), or when the
entry leaves the table. A replay that again finds nothing free keeps it. The hold only
lowers ``req_ready``, so the count rule above still fills all 16 entries. Completions,
write-backs and the replays of entries that wait on their lines go on while it is held,
which frees every reserved and every kept way in time.

The hold bounds the wait of such a request, R, by a count of L2 transactions ahead of it,
not by a number of cycles. Because ``req_ready`` is loaded from the table of the cycle
before, one more request can be taken as the hold begins, and after that no request joins
the table until R has its resource. The requests that can go ahead of R are therefore at
most the 15 other entries of the table and that one request. Any of them can take a freed
slot or way first. An entry whose line is ready is replayed ahead of every resource wait
and may need an upgrade or a new fetch. A younger waiter, replayed after R, can take a
slot that R could not use because R still lacks a way of its own set, and a way freed in
another set is of no use to R. Each of these requests sends at most one ACQ_LEASE,
ACQ_EXCL, UPGRADE or ATOMIC before it leaves the table, and one more each time the lease
of its line ends before it runs, which the progress argument under the wait after a fill
bounds. Ahead of such a message the bank may write back a dirty victim or retire the
request's own line. A write-back takes 4 reads in the data stage and then sends 4
WRITEBACK messages and a RELEASE, all ahead of the acquire in the bank's L2 order. R's
own message therefore leaves after at most 16 other slot transactions, their write-backs
and the fetches repeated after lease ends, and R is then answered within its own
write-back, its L2 round trip and its replay span (at most 233 + *W* + 2 *B* cycles, as
given below for the wait after a fill). L2 sets the time that each transaction takes, not
the bank, so the bound becomes a number of cycles only for a given L2 latency.

The bank unit bench keeps ``tests/cases/resource_wait_starvation.txt`` as a regression
case. With the case's L2 (first beat 62 cycles after the message, one answer every 20
cycles), the waiting request must be answered within 226 cycles of the first completion
after it was taken, which adds the case's L2 times to the rows of the wait after a fill.
The bank answers it after 99 cycles. Before the hold it was answered only when the stream
of new misses ended.

Hits are held back as well while a request waits for a resource. The bank's 4-entry
request queue in the strip then fills, and because each LSU port sends its requests in
order, a port stalls for every bank once its head request goes to the held bank. Under
full load both ports stop soon after the queue fills, so a shortage of slots or ways in
one bank stops the whole block until the wait ends (see Power).

Requests to one line keep their order through a chain in the pending table. A new request
that matches a waiting entry is linked behind the youngest entry of its line, and it cannot
be replayed before that entry has left the table, whatever the state of its line. Only the
head of a chain can be replayed, so a younger request never runs ahead of an older one of
its line, also when the older one waits for a slot and the line is resident. Among the
heads that can be replayed, the bank takes the oldest one that waits for its line, and the
oldest one that waits for a resource only when no such head is eligible.

The wait after a fill is bounded at the ports. You count it from the edge at which the last
beat of the fill (or the grant) is taken to the first cycle in which ``rsp_valid`` shows
the response, with ``rsp_ready`` and ``l2_req_ready`` held high. The *j*-th request that
waits on the line has these parts in its span.

.. list-table:: Wait after a fill
   :header-rows: 1

   * - Part
     - Cycles
   * - Last beat to the tag write. The beat is registered, written into the data array in
       the next even cycle, and the tag write follows.
     - 3
   * - Tag write to the compare stage of the line's first request. The request starts its
       replay at most 2 cycles after it is woken and reaches the compare stage 6 cycles
       later, and one new request with its 4 row writes or one other replay can go first.
     - 16
   * - Each later request of the line, from its predecessor's compare stage to its own. It
       starts at most 2 cycles after that, and again one new request or one other replay
       can go first.
     - 14 each, *j* - 1 in all
   * - Each older entry whose line is ready, replayed twice (the second time after its
       upgrade).
     - 12 each, 16 - *j* in all
   * - Compare stage to ``rsp_valid``: the data read in the next even cycle, the response
       register and the response queue.
     - 4
   * - Each other tag write in the span, which takes the lookup slot of its cycle.
     - 1 each, *W* in all
   * - Each beat of another fill in the span, which takes the write slot of the data
       arrays ahead of a read.
     - 2 each, *B* in all

The span is at most 7 + 16 + 14 (*j* - 1) + 12 (16 - *j*) + *W* + 2 *B* = 201 + 2 *j* + *W* + 2 *B*
cycles, which is 233 + *W* + 2 *B* cycles for the 16th request. Compared with the count of
2 + 14 *j* + 12 (16 - *j*) cycles from the tag write to the compare stage, it adds the 3
cycles before the tag write, the 4 cycles after the compare stage, and the other tag writes
and fill beats.

The bound holds under four conditions:

* No request of the line needs an upgrade or is forwarded in the span. An upgrade waits for
  an L2 grant, whose latency the bank does not set. The requests behind it wait for the
  grant, and the bound then applies again from the grant. A forwarded request retires the
  line, and the requests behind it fetch it again.
* The lease does not end in the span. When it ends, the next request of the line retires
  it and fetches it again, and the bound applies again from that fill. For the *j*-th
  request the span up to its compare stage can outlast the lease (at *j* = 1 with 15 older
  ready entries it is 2 + 14 + 12 x 15 = 196 cycles plus *W* and 2 *B*, about three ticks
  at LEASE_DIV 64), so a fill is not always used before the line is fetched again.
* No victim write-back is in the data stage ahead of the line's requests. Its 4 reads hold
  the data stage, and a full data stage holds the lookup.
* No earlier operation writes its new word into the data array of the last beat in the
  cycle that the beat would take. Each such write delays the tag write by 2 cycles.

Progress under lease ends follows from the oldest entry of the table. When the oldest
entry's line is installed, no other entry is older, so it is the first to be replayed. It
reaches the compare stage within the 16 + *W* + 2 *B* cycles of the table above and the
stalls derived below, which fit in the time for which the line is live (see Leases and
coherence) except in the case left open below. It then executes, is forwarded, or waits
for a slot, which the resource hold bounds. New requests are always younger than every
entry in the table, so the set of entries older than a given request never grows. Each entry therefore runs after a bounded number of fetches of its line,
also at LEASE_LEN 1.

The figure for the oldest entry is derived from the table above. At its tag write at most
3 other slots are outstanding, and before it reaches the compare stage at most one other
lookup (the new request or replay that can go first) can send a message, so *W* is at
most 4 and *B* at most 16, and the rows give 16 + 4 + 32 = 52 cycles. A victim write-back
that this lookup starts holds the data stage for its 4 reads, about 8 cycles, since reads
take even cycles only. Each ALU write that takes the write slot that a beat needs adds 2
cycles. At LEASE_DIV 64 the line is live in every compare stage up to 63 cycles after its
tag write. Without a write-back the margin is 11 cycles, which covers five colliding ALU
writes. With one write-back the sum is 60 cycles, and two colliding ALU writes bring it to
64, so at LEASE_DIV 64 the one-tick step is not shown for that case and stays open.
Write-backs that the scrubber starts in the span are not counted either. At LEASE_DIV 128
or more the line is live for at least 127 cycles, more than twice the 60 cycles above.

The bank unit bench keeps ``tests/cases/short_lease_livelock.txt`` as a regression case
at LEASE_LEN 1 and LEASE_DIV 64, and runs it again with LEASE_LEN written as 0. Over L2
latencies of 2 to 68 cycles each request must be answered within 5 + 2 (3 + *L* + 6 + 3 +
16 + 14 + 4) + 64 cycles of being taken (*L* the L2 latency, 249 cycles at 44), and the
line may be fetched at most twice. The bank meets both bounds with one fetch. Before the change the line
was fetched 94 times in 6,000 cycles at a latency of 44 and never used.

Request crossbar
~~~~~~~~~~~~~~~~

Each bank has a four-entry request queue in the top strip under its column. Both ports can
write it in the same cycle, so a port stalls only when the queue of its head request's bank
is full. With one register per port instead, the two head requests would pick the same
bank in one cycle of eight and the block would accept at most 1.875 requests per cycle.
When both ports write one queue in the same cycle, port 0's request is placed first. When
one slot is free and both ports want it, the grant alternates between the ports, so a port
that streams requests to one bank cannot starve the other.

Response crossbar and L2 request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's responses first enter a two-entry buffer in the strip under the bank's
column, whose registered ready is the bank's ``rsp_ready``. A grant that travelled from the
strip to a north-row bank and back in the same cycle missed timing by about 400 ps after
placement (run r03). Each LSU port has an arbiter that grants one column buffer per cycle.
The selection is a chain along the strip in which each column merges its two banks into
the passing bus. The port's response FIFO feeds the output
register, whose load is controlled by ``lsuK_rsp_ready`` directly. A registered ready would
either lose a response or return it twice, or halve the rate. The L2 request bus has the
same column buffers, an arbiter and a two-entry buffer for each half of the strip, and a
final arbiter at the east end in front of the L2 output register. Fill beats are held
under each bank's column for one cycle on their way from the fill port at the east end.
The synchronized core reset reaches the far registers through a register under each
column and one at each bank's pin, each with its own test-mode bypass.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per bank
     - Organization
   * - tag array
     - ``fakeram_32x46``
     - 4, one per way
     - 32 sets x {tag 34, state 2, scope 2, expiry 8}
   * - data array
     - ``fakeram_256x128``
     - 2
     - words 0 and 1 of each line in one, words 2 and 3 in the other
   * - pending-atomic table
     - ``fakeregfile_64x64``
     - 1
     - 16 entries x 4 rows, with the 16-entry match array in flops

Every macro sits behind a wrapper that holds its BIST multiplexer and its enable. No
macro is enabled in a cycle without an access. Valid bits are kept in flops (128 per
bank) and cleared by reset, so reset needs no tag sweep and the idle run enables no SRAM.
The fakeram views are typical only, so timing through them carries a 10% derate and their
power figures are estimates. The kit's model of ``fakeregfile_64x64`` does not match its
LEF pins, and the kit's fakeram models OR new data into old, so the project has its own
models in ``models/``.

Leases and coherence
--------------------

L2 has no probe channel to the cache. L2 grants a line to one SM at a time, as a lease or
an exclusive grant, and grants it again only after the holder has released it. The holder
releases every line it retires, clean or dirty, after writing back dirty data. Leases and
grants are also bounded in time, so that another SM waits at most max(LEASE_LEN, 2) ticks
and the scrub time for a line, except across a core reset, whose dropped lines are released
by RELEASE_ALL after the reset and the drain. Two SMs therefore never write back the same line, and dirty
data is never written back after another SM has been given the line.

Leases expire after the lease length, counted by the lease clock at the top. A grant sets
the expiry to the lease clock's value plus the lease length, and a lease length of 1 acts
as 2. The value is taken from the bank's register of ``cfg_lease_now`` in the cycle in
which the last beat is written or the grant is taken, and it is written with the tag in
the next cycle. That register is loaded in every cycle in which the bank is clocked, and
the bank is clocked while it has an L2 slot outstanding, so the value is current. The
last-seen value by which the bank detects ticks for its scrubber is not used. A tick ends
only when its cycle count reaches LEASE_DIV - 1, and LEASE_DIV is never below 64, so every
tick lasts at least 64 cycles. This holds for the tick in which LEASE_DIV is written as
well, since a smaller divisor ends that tick at once only if it has already lasted as
long. A line is therefore live in every compare stage up to 63 cycles after its tag write,
one full tick, and for at most max(LEASE_LEN, 2) ticks. A grant of one tick could end a
few cycles after the tag write, before the requests waiting for the line reach the
compare stage, and at LEASE_LEN 1 the line could be fetched again and again without being
used (``tests/cases/short_lease_livelock.txt``).

The lease clock runs in the always-on group, outside the block clock gate. The expiry
field is 8 bits and wraps, so the lease length is limited to 64 ticks, a quarter of the
range, and a line is live while ``(expiry - now) mod 256`` lies in 1 to 127. Each bank's
scrubber visits one set per tick, so it retires every ended line within 32 ticks. A visit
that waits on the L2 port holds the scrubber, which then owes up to one round of 32 ticks
and catches up once the port moves. A retirement held that way can pass the 128 ticks
after which an expired entry would look live again, so each line also has a 2-bit age in
flops beside its valid and dirty bits. The age clears at the line's tag write and counts the
64-tick steps of the lease clock up to two. A line two steps old has ended, since no grant
is longer than 64 ticks, and below that the modulo test is exact. The scrubber runs while
any line in the bank is valid, and the top opens the bank's clock at each tick for it. A
bank with no valid line is not woken.

A request takes a response entry of its bank as it enters the lookup, from a count that
covers the requests in flight and the responses in the bank's queue, and is not selected
while every entry is taken. The entry returns when the compare stage sends the request to
the pending table, or when its response leaves the queue, and a forwarded request keeps its
entry while it is at L2. A hit in the data stage and a forwarded result therefore never
wait for room in the response queue, so held responses stop only the requests. The
scrubber's retirements, fills and their tag writes go on, and a forwarded result never
holds the top's one-beat fill path for the other banks.

After a core reset alone, L2 may still answer requests made before the reset. The id of
every L2 request carries an epoch bit that flips at the end of each core reset. Because two
core resets in a row would bring the old epoch back, the top also keeps a count of
outstanding responses that a core reset alone does not clear, sends nothing to L2 until
every old response has arrived and been dropped, and then sends RELEASE_ALL, since the
lines that the reset dropped were never released.

The message protocol and the bank pipeline are model-checked in Murphi before the bank's
RTL is written (``make model``). The models, what they leave out and what they found are
given in *Atomic cache models*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func`` and ``mbist``
     - Period in ``shift``
   * - ``core_clk``
     - south pin, mid-edge
     - 1.176 ns
     - 10 ns
   * - ``fabric_clk``
     - west pin
     - 2.5 ns, asynchronous
     - 10 ns
   * - ``jtag_tck``
     - west pin
     - 20 ns, asynchronous
     - 20 ns

Uncertainty is 35 ps for setup and 8 ps for hold in every mode, with 5% derates early and
late on cells and nets, and 10% on the typical-only macros.

The core clock has three levels of gating. The block gate at the root stops everything
except the port input registers, the control unit (configuration, lease clock, BIST
sequencer) and the wake logic. A gate for each bank, below the block gate, feeds the
bank's clock pin. Its enable is registered one cycle ahead of the bank's first
request and held while the bank reports ``busy``, so the arbiter's enable does not race
the early clock at the gate. Register-group gates inside both levels are inferred by
synthesis from the registers' load enables. At least 90% of flops must be behind a gate.
Every gate is held open while its domain is in reset and while ``scan_en`` is high.

Each domain has its own reset pin and a reset synchronizer, and registers use synchronous
resets, because no ASAP7 scan flop has an asynchronous reset. ``test_mode`` bypasses the
synchronizers. Configuration crosses from fabric to core by a repeated four-phase
handshake with qualified data. BIST start and done cross as four-phase request and
acknowledge levels, and each edge detector takes its synchronized level during its own
reset, so a reset of one domain alone never starts a run or reports one done. The TAP is
the exception to the synchronous resets: as IEEE 1149.1 requires, ``jtag_trst_n`` clears
its controller, instruction register and BIST requester at once, with or without TCK, and
releases them directly. The TAP is on no scan chain, so these registers use the kit's
flop with an asynchronous clear (DFFASRHQNx1), and the host releases the pin with TMS high
or TCK stopped. A reset by TMS alone does not clear the requester.

Test
----

Every functional flop is a scan flop, stitched after placement by location. Each bank has
four chains, of 1,217 flops in run r21 since the lines' age flops were added (1,151 or 1,152
before, and 1,103 before the keep flags and the arrival-order list). The top's chains must be no longer than the bank's. Its 16,577 core-clock
flops were cut into 16 chains (16,577 / 1,103 rounded up) of 1,036 or 1,037 flops, and
its 150 fabric-clock flops form one chain, 49 chains in all. A scan load takes 1,217 shift
cycles, 12.17 us at the 100 MHz shift clock, set by the banks (run r21).
Every chain stays within one clock domain, and no chain ends on a synchronizer's first
stage. ``scan_en`` drives every clock gate's test enable. The TAP (IEEE 1149.1 with
IDCODE, BYPASS and the BIST registers, no boundary register) stays out of the chains.

A BIST engine in each bank runs March C- on its seven macros one at a time, all banks
together. It enables its macro in bursts of four consecutive cycles followed by twelve idle
cycles. The average duty of one in four is a data SRAM's duty at full load, so BIST draws
no more SRAM power than full load does (one macro per bank every cycle would draw 34.4 mW
against about 24.6 mW). The bursts still give back-to-back writes and reads, as normal
operation does. BIST start holds the ports not ready, drains the pipelines and the L2
transactions, and writes back and releases every line.

Floorplan
---------

.. list-table:: Die arithmetic
   :header-rows: 1

   * - Dimension
     - Parts
     - Total
   * - height
     - strip 64 + 2 banks x 108 + channel 12 + north margin 4
     - 296 um
   * - width
     - 4 banks x 128 + 3 channels x 11.968 + 2 side margins x 22.048
     - 592 um

The outline is 592 um x 296 um (175,232 um2), a 2:1 rectangle. The banks stand in two rows of four with
channels of at most 12 um. Bank *b* for *b* from 0 to 3 is in the south row, west to east, and bank
*b* + 4 stands above it, so each column holds two banks. The top's logic is in a strip
along the south edge, between the pins and the first row. It holds the port registers,
both crossbars, the L2 interface, and the request queues and column buffers under each
bank column. The control unit (AHB slave, TAP, BIST sequencer) sits at the west end of the strip beside
its pins. Banks in the north row are
reached on M7 over the south row, since the partitions route on M1 to M6 only. A bank's
pins are spread over its south edge, 8 um short of each corner, so that the north bank's
wires take no more than half of the M7 tracks over the bank below.
A north-row bank's outputs cross the south row driven by the bank's own output buffers
alone, since no cell can stand on the crossing, so each gets a greatest length in detailed
routing, 1.25 times the distance from its pin to its farthest load and 20 um. Without it
the detailed router moved nine of them over 250 um of wire, one off its guide to 288 um with
an edge of 327.5 ps at its strip end at SS, over the kit's 320 ps limit (runs r18 and r19).

The columns stand 139.968 um apart, which is 81 times 1.728 um, the least common multiple
of the site width and the M1 to M7 track pitches. Each bank is moved onto the tracks of its
pins when it is placed, and with this pitch every bank moves by the same amount, so the
channels stay 11.968 um wide. At a pitch of 140 um the banks moved by different amounts,
and two channels came out 16 nm wider than 12 um (run r13).

The clock tree is laid out from this floorplan. ``core_clk`` enters at the west edge with
the other clocks, at the south end of the west pins, and the block gate stands in the
middle of the strip at the die's centre, so that no register is more than about 300 um from
the gate. The 300 um from the pin to the gate take 4 buffers and 158.9 ps, which every
register's insertion carries (run r21). Each bank gate and
its enable register stand at the strip's north edge under the bank's clock pin, which is
in the middle of the bank's south edge, and an LVT BUFx16f beside the gate drives the pin.
A north-row pin is 120 um up, across the south-row bank, where no cell can stand, and that
wire is kept to M6 and M7. The tree is built of LVT buffers with its trunk buffers at most
100 um apart, and its nets of 40 um or more are kept to M6 and M7, whose resistance is
under two thirds of M4's and M5's. The banks' views give the mean latency of their
registers as the clock pin's tree path, and the tree gives each bank pin the insertion
that its own tree needs. In the top of run r21 its registers are clocked at 613.8 to 647.8 ps
(mean 629.2), the bank pins at 411.7 to 448.4 ps, and every register of the flat block lies
within 47.7 ps at SS (``make clock-report``, ``make flat-timing``). With the pin in the
middle of the south edge (run r16b) the top's mean was 526.5 ps.

The crossbar trunks run along the strip, where M2, M4 and M6 run horizontally. Per-bank
buses would put about 2,500 wires across the cut between the middle columns. With requests
and fills broadcast past every column and the responses and L2 requests merged column by
column, the cut carries about 1,040 wires.

.. list-table:: Strip cut
   :header-rows: 1

   * - Bus
     - Wires
   * - two request buses (address 41, operand 128, opcode, mask, scope, tag, port, valid)
     - 2 x 198
   * - fill bus
     - 135
   * - two response chains
     - 2 x 148
   * - L2 request chain
     - 190
   * - grants, ready and control
     - about 25
   * - total
     - about 1,040

In 48 um the strip has 1,000 M4 tracks at 0.048 um and 750 M6 tracks at 0.064 um, and at
60% of those 1,050 wires fit, which is why the first floorplan had a 48 um strip. The
first global routes showed that the cut is not the limit (run r05). Each column's queues,
buffers and gates are fenced under the column, and about 5,000 nets cross each fence's
edge, so the strip has to carry the local wiring of the units as well as the buses. At 48
um the global route overflowed by 75,094 tracks, at 56 um by 7,675, and at 64 um by 1,156,
so the strip is 64 um high (run r07). The side margins follow from the 2:1 outline.

A bank is 128 um x 108 um. Its pins and input logic are in the middle of its south edge.
The tag SRAMs and the pending-table SRAM sit just above the input logic. The data SRAMs
stand at the west and east edges with their pins facing inward, and the ALU lanes fill the
centre. Every macro keeps a halo for the hold buffers its pins need (about five per input).

The partition utilization target is 52% (cells and macros over the bank's area, on the
finished bank). The finished bank's cells take 3,846 um2 and its macros 3,315 um2 (run
r09), so the bank needs 7,161 / 0.52 = 13,771 um2, and 128 um x 108 um (13,824 um2) is
the nearest outline on the row and track grids. The first outlines, 120 um x 104 um and
124 um x 106 um, finished at 57.4% and 54.5%. The die follows from the bank, the 12 um
channels and the 64 um strip.

RTL freeze and outline
----------------------

The RTL is frozen at commit 2009350, then the last change to ``rtl/``, ``design.json`` and
``designs/``. The first full pass (runs r09 to r14) called for no RTL change. The outline is
fixed from it at 52% partition utilization and the 64 um strip that the global route of
run r10 confirmed. Five changes followed the freeze, each for a named finding. The bank's
request stop moved from 13 to 15 entries in use, because a review found that entries 14
and 15 of the pending table were never used (see Pipeline). The top's scan ports grew from
40 to 49, because the top's seven core-clock chains of up to 2,369 flops had set the shift
time at more than twice the bank's (see Test). The bank keeps an installed line for its
waiting requests and replays the oldest first, because a testbench case showed a request
starving while other misses of its set went on (see Pipeline). Each of these three was
reviewed against the requirements (*Design review*, changes after the freeze). The two
faults that the review of the last one left open were then fixed. The bank takes no new
request while any request waits for a slot or a way, because new misses could overtake
such a request without bound (see Pipeline). A lease length of 1 acts as 2, because a
grant of one tick could end before its line was used, and the line could then be fetched
forever (see Leases and coherence). These two changes add about 120 cells to the bank.
The cell counts, scan-chain lengths and shift time given in this plan come from run r16
and predate both changes. After release 1.1, three faults changed the RTL again, and run r21
laid both levels out anew: the TAP is reset asynchronously from ``jtag_trst_n`` (see Test),
each request takes a response entry at the bank's lookup, and each line carries a 2-bit age
(see Leases and coherence). The bank's synthesis grew from 21,390 to 22,551 cells.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Size
   * - bank (partition)
     - 128 um x 108 um, 13,824 um2
   * - die
     - 592 um x 296 um, 175,232 um2, 2:1
   * - channels between banks
     - 12 um
   * - strip
     - 64 um

After the freeze, an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason.

Functional ECO of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.1 the layout of run r19 was frozen too, and a change to the logic was made as
a functional ECO on the routed top, described here as it runs at commit a0f6ce0. Run r21
mends the same fault at its cause in the RTL and lays the top out again, so the ECO's files
stay in the tree out of the build. The frozen RTL and flow stay as they are, so that
``make`` rebuilds run r19's databases at that commit. The RTL change is a patch in ``eco/``, which ``make eco-rtl``
applies to a copy of ``rtl/`` under ``build/eco``, with a design file that names the copy.
``make eco-synth`` synthesizes the copy with the top's settings, and sign-off compares the
changed layout with that netlist. ``make eco`` runs ``flow/atomic_cache/eco.tcl`` on the
frozen top's final database: it takes out the fill, makes the change, places the new cells
with every other cell locked, routes again only the nets whose pins changed, fills again
and writes the variant ``eco`` of the top, whose final report and GDS follow as for the
frozen top. ``signoff/atomic_cache_eco.toml`` signs it off with the same locked limits,
a ``[frozen]`` table against the frozen top's DEF and goals of its own on the size of the
change.

The one ECO, ``eco/tap_request_reset.patch``, holds the TAP's BIST request low while
``jtag_trst_n`` is low. The TAP's reset was then synchronous, so its BIST requester is
unknown until the fourth rising TCK edge with the pin low, and the four-state reset check
showed that a core leaving reset before then could take that level as a BIST start (see
*Verification*, Four-state reset check). On the routed top the change is one
``AND2x2_ASAP7_75t_R`` between the requester's output and the first stage of the core's
request synchronizer, placed beside that stage, with ``net38`` (the buffered
``jtag_trst_n``) as its second input.

.. list-table:: ECO of the top against the frozen layout (run r19's database)
   :header-rows: 1

   * - Item
     - Kept or changed
   * - ports, pins and their order, outline
     - kept
   * - clock tree (cells, places and sinks)
     - kept
   * - placement (no cell moved or removed)
     - kept; the fill is taken out and placed again, which the check does not count
   * - cells
     - 1 added (``eco_tap_request_hold``), none removed or resized
   * - routing
     - 3 nets routed again (``_12536_``, ``net38`` and the new ``eco_tap_request_held``)

Port budgets
------------

The top's port budgets are the specification's: 470 ps in and out for the LSU ports, 640
ps for the L2 ports, 1.0 ns for the AHB slave on the fabric clock, and 5 ns for the TAP.
Every LSU and L2 input drives a register first and every output comes from a register,
except ``lsuK_rsp_ready`` and ``l2_req_ready``, which control their output register's load
directly. That leaves about 670 ps inside the block on each side of a port register.

The bank's budgets follow from the top floorplan. Every bank input comes from a register
in the strip under the bank's column, at most about 200 um away (M7 over the south row for
the north banks). Every bank output goes into the response or L2 chain or to the bank's
gate logic, which run along the strip.

.. list-table:: Bank port budgets (core_clk, 1.176 ns)
   :header-rows: 1

   * - Ports
     - Budget
     - Reason
   * - every input
     - arrive 0.70 ns after the clock
     - register in the strip, trunk of up to 200 um
   * - other outputs, ``rsp_valid`` and ``l2_req_valid`` among them
     - valid 0.75 ns before the edge
     - column registers and buffers in the strip
   * - every port in ``shift``
     - 2.0 ns of the 10 ns period
     - as the top

Power grid and IR drop
----------------------

The bank's grid runs on M1 to M6, with M6 straps as its supply pins, M5 pairs every
2.7 um over the core and every 1.08 um over each SRAM. The top adds M7 straps that land on
the banks' M6, and 2 um M8 and M9 straps (the kit's widest) 1 um apart, for power only.
Bumps are on a 50 um grid over the whole block, VDD and VSS alternating, and each bump is
modelled as the M9 feed points under a 20 um pad, on the three straps of its net there.

Static IR drop must be at most 3% per rail at 1.25 times the full-load power. Drop scales
with current, so at the full-load power itself the limit is 3% / 1.25 = 2.4%. The levels'
drops add, so the limit is shared: 0.7% inside a bank and 1.7% from the bumps to the bank
pins and the top's cells.

Power
-----

Power is measured at TT on the final netlists with extracted parasitics, from three
testbench runs: full load (two requests per cycle, a quarter of them FP32 add, addresses
spread over all resident lines), partial load (one request every four cycles) and idle
(clocks running, no requests). SRAM power is the specification's figure for each enabled
cycle (256x128 4.0 mW, 32x46 0.8 mW, 64x64 1.2 mW) and 0.05 mW for each disabled one,
weighted by each macro's enable count in the run. Idle standard-cell power must be at most
15% of full load's, and partial-load total power at most 40% of full load's. The full-load
run is the sign-off workload, and must complete at least 1.9 operations per cycle.

Leases are never extended, so every line is fetched again once per LEASE_LEN x LEASE_DIV
cycles, 16,384 at the reset values. A run under full load that lasts longer meets these
misses, and whenever a bank then has more than 4 of them outstanding, or a set with every
way reserved or kept, that bank holds its requests and stops both ports (see Pipeline).
The full-load run writes LEASE_LEN 64 and LEASE_DIV 65,535 before its warm-up, so no lease
ends in it, and its rate holds for resident lines only.

The rate across lease ends is measured by a second run, ``full_load_leases``, which keeps
the reset lease and otherwise offers the same load over the same 1,024 lines, with an L2
latency of 4 to 12 cycles. Its warm-up
takes about 12,300 cycles, shorter than a lease, so the window opens 400 cycles after it,
before the first lease can end. The window lasts a lease, the 32-tick retire bound and two
ticks more, so every line is released inside it even if no request reaches it after its
expiry. The run counts a RELEASE as a lease end when it comes at least 15 ticks after the
line's ACQ_LEASE, and it fails unless every line ends a lease in the window.

At the reset lease the run falls short of the 1.9 goal. Its figures stand in the targets
table of *Kepel-ATC atomic cache* and in *Run r21*, and the shortfall is listed in
``signoff/pending`` as ``full_load_lease_rate``. The warm-up fetches every line within
about 12 ticks, so the renewals come in waves of about that length, one per lease. Each
renewal of a dirty line takes 4 WRITEBACK messages, a RELEASE and an ACQ_LEASE whose 4 fill
beats pass the block's fill port one at a time. Misses then wait for a slot or a way, a
bank that holds a waiting miss takes no new request, and a bank whose responses wait holds
its requests at the lookup, where each request takes a response entry. What else lowers
the rate has not been traced. A reservation of the freed slot or way for the oldest waiter
has not been tried.

Layers and threshold voltages
-----------------------------

The banks route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power. RVT is the
base threshold voltage and gives the flops and clock buffers, and LVT and SLVT are used for
timing repair. SLVT must be at most 32% of the cells at each level. Timing is signed off at
SS and FF with extracted parasitics and 5% OCV, and power at TT.
