Protocol and pipeline models
============================

The L2 message protocol and the bank pipeline that reads and writes its state are checked
in Murphi models, each at the smallest size at which requests collide. The models
are run by rumur (Debian package ``rumur``), which turns a model into a C verifier that
searches every reachable state.

.. code-block:: sh

   make model           # every model, fails on any error trace
   make model-mutants   # broken variants, each of which must fail

The ``model`` target installs nothing. It stops with a message when rumur is missing,
compiles each verifier with ``cc -O2 -mcx16`` and runs it on 4 threads with a time limit
of 300 s. Every product and log is written to ``build/model/``, and an error trace is in
``build/model/NAME.log``.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time (4 threads)
   * - ``model/protocol.m``
     - 2 lines, 1 data bit, lease clock modulo 8, 2 core resets
     - 8,515,200
     - 50,926,208
     - 163 to 179 s, most of it in the liveness check
   * - ``model/pipeline.m``
     - 1 set of 2 ways, 3 lines, 2 pending entries, 1 L2 slot, 6 operations per batch
     - 393,358
     - 878,140
     - 5 s
   * - ``model/pipeline_built.m``
     - 1 set of 2 ways, 3 lines, 3 pending entries, 2 L2 slots, 3 operations per batch
     - 2,040,005
     - 4,639,751
     - 55 s on 3 threads

Protocol model
--------------

The protocol model contains this block's bank, the L2 directory and one other SM, which
stands for every other SM. The bank sends its commands to the L2 on one ordered queue
(up to 8 messages), and the L2 answers on one response slot per line and epoch, so
responses to different lines arrive in any order. Each line of the bank is invalid,
leased or exclusive (device scope), with a dirty bit, one data bit and an 8-value expiry.
Every operation is an increment of its line's word, of block or device scope. The device
scope policy can be written at any time.

The bank follows the outcome table of the interface specification:

* A block-scope operation on a live line executes in the bank. On an absent line it
  sends ACQ_LEASE and executes when the fill arrives.
* With policy 0, a device-scope operation writes back and releases a held line, then
  sends ATOMIC.
* With policy 1, it executes on a live exclusive line, promotes a live leased line
  (WRITEBACK if dirty, then UPGRADE) and sends ACQ_EXCL for an absent line.
* The scrubber retires every expired line (WRITEBACK if dirty, then RELEASE).
* A core reset drops every line and request, flips the epoch, restarts the lease clock
  and counts the responses still owed. Responses are dropped while that count is
  nonzero, and then RELEASE_ALL is sent before any other command.

The L2 takes the queue in order. An acquire or ATOMIC for a line that the other SM holds
waits at the head of the queue until that SM releases it. The other SM acquires a free
line, executes increments on its copy and releases it with its data, or has an ATOMIC
executed at the L2.

The lease clock counts modulo 8, which keeps the proportions of the 8-bit clock. A line
is live while ``(expiry - now) mod 8`` lies in 1 to 3, the lease length is 2 ticks (a
quarter of the range) and the scrubber retires a line within 1 tick of its expiry (an
eighth). The clock does not advance while a line has been expired for that long, which
models the scrubber's bound.

.. list-table:: Protocol checks
   :header-rows: 1

   * - Check
     - Kind
   * - Every old value, in the bank, at the L2 or in the other SM, equals the serial
       value (a ghost copy of each line's word, updated by every executed increment).
     - assertion
   * - A line valid in the bank is held by the block in the L2 directory (single holder).
     - invariant
   * - A clean valid line holds the serial value.
     - invariant
   * - The wrapped lease test agrees with a ghost tick count that does not wrap.
     - invariant
   * - No message arrives that its receiver does not expect: an acquire or ATOMIC from
       the holder, a WRITEBACK, RELEASE or UPGRADE from a non-holder, a fill or result
       that the bank is not waiting for, a second response for one id.
     - assertion
   * - From every state a state is reachable where every request has completed and the
       drain has ended.
     - liveness
   * - No state is without a rule that changes it.
     - deadlock (stuttering)

The model leaves out system scope (its promotion from a device grant follows the same
messages), more than one bank, the 4-word split of WRITEBACK and of the fill (each is one
message here), changes of the lease length, BIST, and more than one operation per line in
flight in the bank, whose order the pipeline model covers. The lease length and the
lease clock's division are fixed.

Pipeline model
--------------

The pipeline model follows one set of one bank, cycle by cycle. It has 2 ways (the RTL
has 4), 3 line addresses, a pending-atomic table of 2 entries (the RTL has 16), one L2
slot, a one-entry tag write buffer and a victim register. A request waits in the bank's
input register until the lookup stage takes it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Work in the model
   * - Lookup
     - Reads the tag SRAM, with the write buffer's entry in place of its way.
   * - Compare
     - Replaces the way written by the operation one cycle ahead (the bypass) with
       its whole new entry. Then matches the pending table, and executes a hit,
       allocates a way on a miss or parks the operation in the pending table. A
       change it makes is registered at the end of the cycle into the bypass and the
       write buffer.
   * - Write buffer
     - Written into the tag SRAM in a cycle without a lookup.
   * - Victim
     - A replaced valid line is busy from its selection until the data stage reads its
       write-back data, at any later cycle.
   * - Fill
     - The returned line takes the lookup stage like a request and installs its tag in
       the compare stage. The operations waiting for the line are then replayed.

A new lookup is chosen in this order: a fill, the oldest pending entry that can make
progress, a new request. A tag entry holds the line, a dirty bit and a fetching bit, so a
miss, a fill and the first write to a clean line each write the tag. Operations are
numbered per line as they are issued, and a batch of 6 operations starts again once all
have completed.

.. list-table:: Pipeline checks
   :header-rows: 1

   * - Check
     - Kind
   * - The compare stage's view of the set equals the current tags (SRAM and write
       buffer), so no lookup uses a stale tag.
     - assertion
   * - Every operation executes exactly once and in issue order per line.
     - assertion
   * - Every executed operation reads the serial value of its line.
     - assertion
   * - A way is not refilled before its victim's write-back data has been read.
     - assertion
   * - No line is in two ways. A resident line holds the serial value. An absent line's
       serial value is in L2.
     - invariant
   * - The write buffer and the pending table never overflow.
     - assertion
   * - From every state a state is reachable where every issued operation has completed.
     - liveness

The model leaves out lease expiry and the scrubber, scopes, forwarding and promotion
(their tag writes are of the same kind as the ones modelled), the data stage's timing,
the two ports and the request queue, and more than one outstanding miss. With one L2
slot and one victim register, a second miss waits in the pending table until the first
is filled, so the case of two misses one cycle apart is covered only by the stale-tag
check, and the victim-busy rule is never needed (removing it still passes). A model
with two L2 slots is the next step if the RTL keeps several misses per set in flight.

As-built pipeline model
-----------------------

The as-built model follows the bank RTL cycle by cycle, with the sizes of the pipeline
model except for 3 pending entries and 2 L2 slots, so that two misses of one set overlap.
It has no bypass and no tag write buffer. The valid and dirty bits and the reserved ways
are read in the compare cycle, and the tag array content used by the compare is the one
read in the lookup cycle. The rules below are taken from the RTL.

.. list-table:: Mechanisms
   :header-rows: 1

   * - Mechanism
     - Model
   * - Lookup hold
     - No lookup behind a new request in compare, during the first 3 row writes of a new
       pending entry, in a tag write cycle, or when the data stage queue (2 operations)
       would overflow.
   * - Input register
     - ``req_ready`` is registered and low while a replay is eligible or loading, while
       any entry waits for a resource, or while fewer than 2 entries are free (2 of 16 in
       the RTL). A replay is loaded over 4 cycles and starts only with the register empty,
       ``req_ready`` low and no row write.
   * - Pending table
     - The match is made at lookup. A new entry is linked behind the youngest entry of its
       line and waits for an L2 slot, for any completion or release (no slot or no
       victim) or for its predecessor. An entry whose line is ready is replayed ahead of
       a resource wait. The RTL takes the oldest, and the model lets the replay take any
       of them, which covers that order.
   * - Victim
     - The expired line itself, else the lowest free way, else the next valid way from the
       rotating pointer that is neither reserved nor kept. A retired victim is invalidated
       at once and its way is reserved by the slot.
   * - Fill
     - Each response has 2 beats, beats of the 2 slots interleave, and every beat is
       written straight into the data array. The last beat registers the tag write,
       which sets the valid bit, keeps the way, frees the slot and wakes its waiters.
       The last request of the line to leave the table releases the way, and the
       resource waits are woken in the next cycle.
   * - Data stage and L2
     - Operations leave the compare stage in order. An action sends one message for the
       write-back and release of its victim and one for the acquire, in order, on a
       channel of 2 messages. The L2 answers each slot when it takes the acquire.

.. list-table:: As-built checks
   :header-rows: 1

   * - Check
     - Kind
   * - The tag read at lookup equals the array in the compare cycle, and the compare
       hits exactly the way that holds its line.
     - assertion
   * - Every operation is decided exactly once and in issue order per line, and reads
       the serial value of its line.
     - assertion
   * - A write-back reads the serial value, and no fill beat is written into a way
       whose write-back is still queued.
     - assertion
   * - The L2 receives no acquire for a line the block holds and no release for a line
       it does not hold, and a retired line is current in the L2.
     - assertion
   * - The pending table and the data stage queue never overflow.
     - assertion
   * - No line is in two ways or fetched twice, and a valid line holds its serial value.
     - invariant
   * - No line is chosen as a victim while a request that was in the table at its tag
       write is still there, and no such request waits again.
     - assertion
   * - A kept way holds a valid line with a request waiting on it.
     - invariant
   * - From every state a state is reachable where every operation has completed.
     - liveness

The run finds no error. The two review cases are within its reach, but no cover
statement confirms that they were reached: a replayed miss that evicts a dirty line while
a request to that line is in lookup, and two misses of one set in flight at once. New
requests from the input register are at least 2 cycles apart, so a lookup one cycle
behind a miss is a replay or a scrub.

Before installed lines were kept, the victim check failed on a new request of the set
that reached the compare stage while the other way was reserved by a fill, and it evicted
the line whose request had just been woken. With 3 operations per batch the model cannot
show the starvation itself, which takes an endless stream of misses, so it checks the
rule that prevents it instead.

The model holds new requests while any entry waits for a resource, as the RTL does. A
wakeup clears only the entry's waiting bit, and its resource flag changes only when its
replay passes the compare stage or the entry leaves the table. The model has no promotion
or forwarding, so only misses raise the hold in it. With the hold the model passes
``make model``.

The model leaves out scopes, promotion and forwarding, the grant's tag write, illegal
requests, the timing inside the data stage (read slots, ALU latency and write forwarding)
and the response queue. Lease ends and the scrubber are in the model, but the constant
``EXPIRIES`` is 0 in the ``model`` run. With one lease end per batch the run explored
57 million states in 290 s without an error and did not finish, so that path is not
proved. The margin of ``req_ready`` cannot be tested at this size, because 3 operations
per batch cannot fill 3 entries past it.

Decisions
---------

These points are open in the specification and were fixed as follows for the models.

* An acquire or ATOMIC for a line that another SM holds waits at the head of the L2's
  queue for this bank. Leases are time-bounded, so the holder always releases and this
  cannot deadlock. Because RELEASE_ALL follows every command sent before the reset, the
  drain is needed to keep the 1-bit epoch apart, not for the directory.
* While the count of owed responses is nonzero, every response is dropped whatever its
  epoch. No request of the new epoch is sent before the count reaches zero, so nothing
  else can arrive.
* The scrubber skips a line with an UPGRADE outstanding, and the grant sets a new expiry.
* Promotion of a dirty leased line sends WRITEBACK and then UPGRADE. The line stays
  valid and clean meanwhile, and later operations to it wait in the pending table.
* Dirty data lost in a core reset is the specified behaviour, so the serial value of such
  a line is set to the value that the L2 will hold.
* The wrap rule, derived at modulus *M* with a live window of 1 to *M*/2 - 1, is: the lease
  length is at most *M*/2 - 1 and the scrubber's bound at most *M*/2. The model passes at
  lease 3 and bound 4 and fails at bound 5 (modulus 8). The specification's 64 and 32
  ticks of 256 lie well inside.
* The dirty bit is part of the tag entry, so the first write to a clean line is a tag
  write.
* The pending-table match is made in the compare stage, against the table as it stands
  in that cycle. An entry is freed when its operation executes, and keeps its age while
  it is replayed. A replayed operation that finds its line busy again returns to its own
  entry.
* A pending entry is replayed only when its line is not busy and it can make progress
  (the line is resident, or the L2 slot and the victim register are free), and never
  ahead of an older waiting entry for the same line.
* The victim is the lowest invalid way, else the lowest way that is not being fetched.

Findings
--------

Each finding below came from an error trace. Each has a testbench case in
``tests/cases/`` and a variant in ``make model-mutants`` that shows the trace again.

**Acquire of an expired line that is still held** (``model_acquire_expired_line.txt``).
The outcome table sends ACQ_LEASE (or ACQ_EXCL) for an expired line. When the scrubber
has not yet retired it, the block still holds the line, and the L2 receives an acquire
from the holder, which it never grants. The rule: an operation that finds its line valid
but expired waits until the line is retired (WRITEBACK if dirty, RELEASE), and then
acquires it. The outcome table should read "absent, or expired and retired".

**Epoch reuse after a joint reset** (``model_joint_reset_epoch.txt``). A core reset with a
response owed flips the epoch and starts the drain. A reset of the core and fabric
domains together before that response arrives flips the epoch back and clears the count,
so the old response carries the current epoch and is taken for a new request. The rule:
the count is cleared only when the L2 owes the block no response, for example at a
system reset that also resets the L2. The specification must state this condition for
the joint reset. The model keeps the count through every reset.

**Tag write buffer overflow** (``model_write_buffer_full.txt``). With a lookup in every
cycle, the one-entry buffer is never written into the SRAM, and the next tag change to
another way has no room. The rule: no request enters the lookup stage in a cycle in which
the write buffer is full (counting the change registered at the end of the previous
cycle), so the buffered write reaches the SRAM in that cycle. This costs one lookup slot
after each tag change.

**Fill before the victim's write-back read** (``model_fill_before_victim_read.txt``). A fill
that arrives quickly installs the new line's data in the victim's way before the data
stage has read the victim's dirty word, and the write-back then carries the new line's
data. The rule: a fill for a way whose victim has not been read waits (``l2_fill_ready``
low) until the read.

**Pending table overflow** (``model_pending_table_full.txt``). Requests to a busy line
enter the lookup and compare stages before they know they must wait, and with every
entry taken the one in compare has nowhere to go. The rule: a new request enters the
lookup stage only while the table has more free entries than there are new requests in
the lookup and compare stages. Replayed operations keep their own entries.

**Replay order** (``model_replay_age_order.txt``). When the lowest free entry is taken by a
newer operation to a line that already waits in a higher entry, a replay in entry order
runs them out of order. The RTL must replay by age, and a younger entry never overtakes
an older waiting entry for the same line.

The stale-tag case of the plan (a miss that takes a way holding a leased dirty line, and
a hit on that line one cycle later) passes with the bypass as specified. It fails when
the bypass is removed or matches on line address instead of replacing the whole way
entry (variant ``pipeline_no_bypass``).

Broken variants
---------------

``make model-mutants`` builds each variant from the model with one change and requires an
error trace. The run takes about 60 s on 3 threads.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Reported
   * - ``protocol_long_lease``
     - lease length 4 of 8
     - wrapped lease test disagrees with time
   * - ``protocol_no_writeback``
     - retirement and promotion send no WRITEBACK
     - L2 executed on stale data
   * - ``protocol_acquire_expired``
     - an expired held line is treated as absent
     - acquire of a line the block holds
   * - ``protocol_no_release_all``
     - RELEASE_ALL never sent
     - liveness violated
   * - ``protocol_joint_reset``
     - joint reset clears the count
     - unexpected fill or result
   * - ``pipeline_no_bypass``
     - no bypass into the compare stage
     - compare used a stale tag
   * - ``pipeline_no_buffer_stall``
     - no lookup stall for the write buffer
     - tag write buffer overflow
   * - ``pipeline_fill_first``
     - fill does not wait for the victim read
     - way reused before its write-back was read
   * - ``pipeline_no_reserve``
     - no pending entry reserved
     - pending table overflow
   * - ``pipeline_no_match``
     - no pending-table match for new requests
     - operation out of order or repeated
   * - ``pipeline_built_no_write_stall``
     - no lookup hold in a tag write cycle
     - compare used a stale tag
   * - ``pipeline_built_no_link``
     - a new entry is not linked behind its line's entries
     - one way per line
   * - ``pipeline_built_no_keep``
     - a kept way can be chosen as a victim
     - line evicted before the requests waiting on it replayed
   * - ``pipeline_built_no_retry``
     - the release of a kept way wakes no resource wait
     - deadlock

The protocol variants run with one line to keep them short.
