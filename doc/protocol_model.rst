Protocol models
===============

The ordering rules of the hazard table are checked in two Murphi models.
They were written from the specification while the hazard table's RTL was
being written, not before it, and their findings changed the RTL's priority
order and its retire check afterwards. The message
model (``formal/messages.m``) treats each step of a message as one atomic
event. The pipeline model (``formal/hazard_pipeline.m``) advances one
``core_clk`` edge per step and holds every register that the release
decision reads or writes. Both are checked by rumur, and ``make model``
runs them.

Message model
-------------

The message model has two line addresses, the three classes and a hazard
table of two entries. Each class queue holds two messages. A request may
carry a payload (``WriteBack``), a response may carry one
(``SnpRespData``) and a snoop never does. Each payload region has one slot,
and a message arrives only while every class queue has room and every
region has a free slot, so a queued payload stops the shared input as it
does in the block. Each class has a header channel of two headers, and the
payload channel holds two payloads. The request credit limit can be written
to 1 or 2 at any time, and the other classes keep a limit of 2.

.. list-table::
   :header-rows: 1

   * - Event
     - Enabled when
     - Effect
   * - arrive
     - every queue has room and every region a free slot
     - the message joins the tail of its class queue
   * - set credit
     - always
     - the request credit limit becomes 1 or 2
   * - release
     - the class head matches no valid entry, its class holds fewer entries
       than its limit, its header channel has room, a payload finds room in
       the payload channel, and an entry is free
     - the entry is allocated with retire-pending set, and payload-pending
       set for a payload; the header and payload are queued east with the
       entry index
   * - take header
     - the class header channel is not empty
     - the engine opens its record of the entry
   * - take payload
     - the payload channel is not empty
     - the engine joins the payload to the entry's header, before or after
       the header; payload-pending is cleared
   * - retire
     - the engine holds the header and has not retired it
     - retire-pending is cleared
   * - retire on both lanes
     - as retire
     - lane 0 retires and lane 1 repeats its index
   * - retire in error
     - the index is out of range, or the entry is not retire-pending
     - nothing may change

An entry is freed once retire-pending and payload-pending are both clear.
Which free entry a release takes is left open, so every choice is explored.

Pipeline model
--------------

The pipeline model has the same two lines and two entries. Each class has
its head register, which is loaded at any edge at which it is empty or its
head is released, so a second header on the same line can follow its
predecessor in the next cycle. The other registers are those of the
specification (sections Pipeline, Header queues, Hazard table and Egress):

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - table entry
     - valid, class, line, retire-pending, payload-pending, and a bit that
       marks allocation at the last edge
   * - priority order
     - the three classes in this cycle's order
   * - header slice
     - two headers and their entries per class
   * - payload read register
     - the payload read issued at the release edge, one cycle of latency
   * - egress payload buffer
     - two payloads and their entries
   * - retire register
     - two lanes, sampled from the retire pins
   * - payload-done register
     - the entry of the payload handshake at the last edge

In every cycle the head of each class, taken in the priority order, is
released unless its line matches a valid entry, a head ahead of it has the
same line, its class holds as many entries as its credit limit (1 for
requests, 2 otherwise), its header slice holds two headers, it carries a
payload and the payload channel has no room or a head ahead of it carries a
payload, or no candidate entry is left for it. The decision reads flip-flops
only. At the edge, the retire register and the payload-done register clear
their bits and free the entries with both bits clear, the handshakes move
headers and payloads to the engine, each released head is written into its
candidate entry and its header into its slice, and the retire pins are
sampled. A retire sampled at edge R therefore frees at R+1, and the entry
can be allocated again at R+2.

The engine may raise the ready of any channel that holds an item in any
cycle. Retire lane 0 is idle or retires an entry whose header the engine
took at an earlier edge. Lane 1 is idle, retires a second such entry,
repeats lane 0, or retires an entry that is not retire-pending.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - No line has more than one message outstanding, counted from release
       until the engine has retired it and taken its payload. No two valid
       entries hold one line. An erroneous retire changes no entry.
     - The same, and an erroneous retire lane is never judged good and a
       valid entry is never allocated.
   * - data
     - A payload is joined only to the header of its own message, whether
       it arrives before or after that header. No header arrives on an entry
       whose previous message the engine still holds.
     - The same, and neither a slice nor the payload buffer overflows, and
       at most one payload is read a cycle.
   * - order
     - No header is delivered while an older header of its class that it
       passed still waits.
     - Headers of a class reach the engine in release order.
   * - deadlock
     - From every reachable state a state can be reached with nothing
       queued, in flight, allocated or held by the engine.
     - From every reachable state, with no new headers and an engine that
       answers at once, some work is done in every cycle until nothing is
       left. A legal retire is never refused. A head is passed over by
       released heads ahead of it at most twice before its own release.

A head is passed over in a cycle in which only heads ahead of it in the
order hold it back (by line, by payload or by candidate entry) and one of
those heads is released.

Each model also names the situations that a run must reach, so that a
property cannot pass for want of traffic. An unreached one fails the run.
Among them are a payload before its header, a retire before the payload, a
retire and a payload handshake that free one entry in one cycle, two heads
on one line in one cycle, a head that waits only for a candidate entry, a
full slice and a full payload channel, two good retires in one cycle, a
repeated lane, an erroneous retire of an entry allocated at its sampling
edge, and a head passed over twice.

Sizes and omissions
-------------------

Two lines are the fewest at which messages collide and pass one another,
and two entries the fewest at which an entry is reused by another line.
Both models leave out the parser, the queue banks, the payload contents,
the counters, the register interface and the resets. The message model
explores credit changes at run time and out-of-range retire indices, which
the pipeline model leaves out. The pipeline model keeps only the head of
each queue, assumes a payload whole when its header reaches the head, and
never makes lane 0 erroneous. Its payload buffer holds two payloads where
the block needs three, so that the full payload channel is reached. At two
lines and two entries a full table holds both lines, so a head that waits
for a free entry alone is reached only through the candidate rule.

Results
-------

The runs used rumur v2025.02.02 with four threads, and each checker was
compiled with ``gcc -std=c11 -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - message model
     - 312,498
     - 2,032,932
     - 9
     - every property holds, every situation reached
   * - pipeline model
     - 3,124,743
     - 23,726,854
     - 145
     - every property holds, every situation reached

Each property was seen to fail on a copy of a model in which one constant
selects a fault. The copies are made in ``build/formal`` and never kept in
the repository. With several threads the first error found can change from
run to run, so a fault is accepted when the first error belongs to one of
the properties listed for it. The last column is the run recorded above.

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Accepted
     - First error, states
   * - message 1: entry freed by its retire alone
     - data or ownership
     - ownership, 1,519
   * - message 2: head matched only against retire-pending entries
     - ownership
     - ownership, 4,162
   * - message 3: free entry chosen by a clear retire-pending bit
     - data or ownership
     - data, 846
   * - message 4: message released past its waiting head
     - order
     - order, 5,270
   * - message 5: payload-pending set for every header
     - deadlock
     - deadlock, 420,390 (29 s)
   * - message 6: retire index taken modulo the table size
     - ownership
     - ownership, 94
   * - message 7: engine retires an entry whose header it has not taken
     - ownership
     - ownership, 1,218
   * - message 8: payload tagged with the entry of the previous release
     - data
     - data, 6,634
   * - pipeline 1: entry freed by its retire alone
     - data or ownership
     - ownership, 74,728
   * - pipeline 2: no head-versus-head check
     - ownership
     - ownership, 136
   * - pipeline 3: allocation seen by the check one cycle late
     - ownership
     - ownership, 228
   * - pipeline 4: header slice skid select swapped
     - order
     - order, 50,744
   * - pipeline 5: no free when retire and payload handshake land in one cycle
     - deadlock
     - deadlock, 156,251
   * - pipeline 6: priority order rotated every cycle
     - deadlock
     - deadlock, 1,529,064 (53 s)
   * - pipeline 7: retire judged against the table after its sampling edge
     - ownership
     - ownership, 469
   * - pipeline 8: payload channel given to two heads in one cycle
     - data
     - data, 546

Faults 6 and 7 of the pipeline model are the rules as the specification
first stated them. The make target checks every row on every run, and a
fault number with no listed property fails it.

Findings
--------

The priority order that rotates every cycle does not keep a head from
starvation. The engine chooses the cycle in which a line frees, and so can
free it whenever the order puts the waiting head behind another class. The
model found a response passed over three times in a row (first a snoop on
its line, then a ``WriteBack`` that took the payload channel, then a second
snoop on its line). With the limit raised to four, it was passed over five
times (6,266,235 states, 264 seconds), and nothing in the rule stops the
pattern from repeating. The models therefore order the classes by their
last release, as stated below, and with that order no head is passed over
more than twice.

A retire that is judged in the cycle after its sampling edge can free an
entry that was allocated at that same edge. The engine retires a free entry
in error, the block gives that entry to a released header at the edge that
samples the retire, and in the next cycle the retire finds the entry
retire-pending and clears it. The next message on the line is then released
while the first is still on its way to the engine. The fix is one bit per
entry that marks allocation at the last edge.

A retire of an entry whose header the engine has not yet taken, such as a
late second retire of an index, is a good retire to the block and frees
the entry's next holder. The block can count it as an error only while the
entry is not retire-pending, so the engine rule must forbid it.

Decisions for the specification
-------------------------------

These rules were fixed in the models and are stated here so that they can
be carried into the specification and the interface description.

1. The priority order lists the classes by their last release, least
   recent first. At every edge the classes whose heads were released move
   behind the others and keep their relative order. After reset the order is
   request, snoop, response. A waiting head is then passed over at most twice.
2. A retire is judged against the table as it stood at the edge that
   sampled it. An entry allocated at that same edge is not retire-pending for
   it, so the retire is an error and frees nothing.
3. The engine retires each entry exactly once for each header that it takes,
   and at an edge after the one at which it took the header.
4. A head ahead of another in the priority order holds it back when the two
   share a line, or when both carry payloads, whether or not the first head
   is released. The candidate entry of a head is the k-th free entry, where
   k is the number of valid heads ahead of it, so a head also waits when
   fewer free entries are left.
5. A line stays busy until its entry is free, so the next message to that
   line also waits for the payload handshake of the previous one. Credit
   counts every valid entry of the class, including one that waits only for
   its payload.
6. The payload handshake at edge P is registered and clears payload-pending
   at edge P+1, as a retire sampled at P would. A handshake and a good retire
   of one entry at the same edge free it at the next edge.
7. The header slice room and the payload room are flip-flops loaded with the
   occupancy after the edge, this edge's handshake included, so a class can
   release a header in every cycle. The payload room counts the reads in
   flight, and the egress payload buffer holds two payloads plus one for each
   cycle of read latency (three with one cycle).

Testbench cases
---------------

Edges are counted from the edge at which the headers named first reach
their head buffers, four edges after the beat that carries them. A message
on a line is said to be released when its header is valid on the east pins.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - retire at the allocation edge
     - From reset, one ``SnpRespData`` on line A reaches its head at edge 1
       and is allocated entry k at edge 2. The engine drives a retire of k
       (free when driven) so that it is sampled at edge 2, and a
       ``SnpShared`` on line A follows. The index k is read from an
       identical run without the retire.
     - ``RETIRE_ERRORS`` counts one. The snoop is released no earlier than
       two edges after the engine's real retire of k and the payload
       handshake.
   * - starvation of a waiting head
     - From reset, ``SnpShared`` S1 and ``SnpRespData`` R on line A in one
       beat (heads at edge 1). The engine takes S1 and retires it so that
       entry frees at edge 6, with a ``WriteBack`` Q on line B at its head
       at edge 6 and ``SnpShared`` S2 on line A at edge 7. Repeat with the
       retire and the later beats moved by one and by two edges.
     - In every variant R is passed over at most twice. In the first, the
       order on the east pins is S1, Q, R, S2.
   * - payload after retire
     - ``SnpRespData`` on line A with ``ce_pld_ready`` low. The engine takes
       the header and retires it, then a message on line A and a message on
       line B follow.
     - Neither reuses the entry and the line A message waits until two edges
       after the payload handshake.
   * - retire with the payload handshake
     - ``SnpRespData`` on line A. The retire of its entry is sampled at the
       edge of its payload handshake, and a message on line A waits.
     - The entry frees one edge later and the waiting message is released
       at the edge after that.
   * - two heads on one line
     - ``SnpShared`` and ``SnpRespData`` on line A in one beat.
     - One is released, the other after the first one's entry is free.
   * - back-to-back on one line
     - Two responses on line A in one beat.
     - The second waits until the first one's entry is free.
   * - slice order under back-pressure
     - Two responses on lines A and B, released at edges 2 and 3, with
       ``ce_rsp_ready`` low until edge 4.
     - They leave in arrival order.
   * - one payload a cycle
     - ``WriteBack`` on line A and ``SnpRespData`` on line B in one beat.
     - They are released in different cycles, and the payloads leave in
       release order, each with its header's entry.
   * - passing a waiting head
     - ``ReadShared`` Q1 on line A, ``SnpShared`` on line A, then
       ``ReadShared`` Q2 on line B. The snoop goes first.
     - Q2 does not leave before Q1.
   * - out-of-range index
     - A retire of index k + 32 (with 32 entries) while entry k is
       retire-pending.
     - ``RETIRE_ERRORS`` counts one and entry k stays allocated.

The bench's engine model keeps the engine rules, including the third
decision above, so that the cases check the block and not the engine.

Running the models
------------------

``make model`` needs rumur (the Debian package of that name), gcc,
``timeout`` and ``flock``, and stops with a message when one is missing. It
copies each model, and each fault copy, into ``build/formal``, translates
it, compiles the checker and runs it. Checks run one at a time, and
``make -j4 model`` compiles side by side and took six minutes. A
model must pass with every situation reached, and a fault copy must fail on
one of its listed properties. A run that ends without a verdict within 300
seconds, crashes or fails in another way fails the target. The log of each
run, with its counterexample trace, is kept beside the checker.
