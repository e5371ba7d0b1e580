Models
======

Three models stand ahead of the RTL. A Python reference model gives the outcome of any sequence of
operations at the shard and the top. Two Murphi models, checked with rumur, cover the message
protocol between cores, the top and a shard, and the shard's three-cycle frame pipeline cycle by
cycle. Each counterexample they gave is kept as a directed shard case in ``tests/cases/``.

You run them with two targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Time
   * - ``make model-test``
     - The reference model's unit tests (pytest), which also replay every case file
     - about 5 s
   * - ``make model``
     - Both Murphi models and their variants, into ``build/models/``
     - about 8 minutes, half of it compiling the verifiers

``make model`` stays outside CI. It fails when a model reports an error, when a run takes more than
five minutes, and when a variant that must show a counterexample passes.

Reference model
---------------

``model/shard.py`` executes R, A and D one at a time in issue order, with the class lists, the
deficit round robin (refill and pick in one step), the two-entry request queue, the hold register
with its 64-cycle limit, the link store limit of 512 events and the 128-cycle sweep. ``cls_parked``
comes from a count, for each class, of the bound flows that have events, as the RTL can keep it,
and a test holds that count to its definition. The ``step`` method advances one cycle and issues
the slot of the cycle's phase, so a sequence of port transfers gives the grants and misses in
order. Port timing inside the shard is not modelled. An operation
accepted in cycle c issues in the first slot of its kind from cycle c+1 on, and the grant appears
in the cycle of the D slot.

``model/top.py`` holds the ingress decode, the tag hash, the class-set table with its coverage
check, the per-core table with its pending bit, request dispatch by the rotating groups of 16 cores,
and grant and miss return. It is a transaction model and is not cycle exact.

``model/drr.py`` is the deficit round robin alone. Its tests show that two always-ready classes with
equal quanta and costs 16,383 and 1,024 get equal service, and that a quantum write of 2,048 sets
the quantum to 16,383, so the 4:1 share of a quantum below the largest cost cannot arise (release
1.2 ignored such a write).

Protocol model
--------------

``model/murphi/protocol.m`` has two cores, the top's per-core table, one shard, two flows and two
classes. Each core sends requests and releases and takes grants. The top takes releases from the
port, checks them against the table, sends them to the shard, dispatches waiting cores as
ready-chosen or parked-chosen requests (at most one parked-chosen outstanding), and returns grants
and misses. The shard executes R, A and D with the request queue and the hold register. The NIC
adds events (at most two a flow) and flow class writes, and a class-set write may change a core's
set. One scheduler reset may occur anywhere. Every message is handled with a switch on the
receiver's state, and a message that the state does not expect is an error.

It checks:

* Ownership. A flow is held by at most one core, a held flow is bound to that core at the shard,
  and the table never binds one flow to two cores.
* Data and order. Each grant carries the flow's next event number, so no event is lost, repeated
  or reordered.
* Requests and releases. The request of a core that has none outstanding, or the release of its
  bound flow, is never dropped, and every class stays in some core's set.
* Progress, as two liveness properties. From every reachable state, a state can be reached in
  which no request is outstanding at the shard, and one in which every added event has been
  granted.

Rumur's own deadlock check is off, because a quiet state in which every core waits and no event is
queued is legal. The liveness properties take its place.

The release of a core can reach the top after its next request, which then sets the pending bit,
and the request can reach the shard ahead of the release, where it waits in the hold register.
Both orders are explored.

Decisions made for the model:

* The shard's operations are atomic, because the pipeline model shows that the pipeline keeps the
  sequential outcome.
* The class pick is free among the eligible classes, because the deficit round robin is checked in
  the pipeline model.
* The 64-cycle limit of the hold register is free: a held request may time out at any D slot that
  cannot serve it.
* The top reads ``cls_ready`` and ``cls_parked`` when it sends a request. Their delay is covered by
  the request queue, in which the shard's state may change arbitrarily.
* Each core is on its own cluster link, so the links' round robins are not modelled.
* A core withdraws a release that it has offered but not handed over when it sees a scheduler
  reset. The variant below shows why.

It leaves out the other three shards and the group rotation, the ingress queues, quantum writes,
the link store limit, and class sets that are empty.

Pipeline model
--------------

``model/murphi/pipeline.m`` runs one shard cycle by cycle. Each cycle issues the op of its phase
(R at 0, A at 1, D at 2) or nothing, and every op passes stages S0 to S3. The state is the context
macros (two flows at slots 1 and 5, both in bank 1, so every access pair is bank-matched), a link
store of two entries (three in a run with one core), the free bitmap, the list registers of two
classes and the deficits. A macro read returns the contents at the start of the cycle, so a write
in the same cycle is not seen.

.. list-table::
   :header-rows: 1

   * - Stage
     - R
     - A
     - D
   * - S0
     - Context read
     - Context read, entry taken from the bitmap, new entry written
     - Class pick, head flow's context read, a one-flow list emptied
   * - S1
     - Owner check, push on the class list
     - Old tail entry rewritten from the tail copy, push if the flow was idle
     - Head entry read, new list head from the flow's link
   * - S2
     - Class-tail link write
     - Class-tail link write
     - Entry freed, deficit charged
   * - S3
     - Own low-half write
     - Own low-half and tail-copy writes
     - Own low-half write

The forwarding is only what the specification states. An op's view of its flow, taken in S1, is
the read data with the write of every older op still in flight laid over it, field by field, the
youngest last. That includes the write that landed in the cycle of the read. A class-tail link
write counts as a write of the tail flow's link. When the D slot pops a list that holds one flow
and the A slot pushes on it in the same cycle, the pushed flow becomes the head. D's class pick
also sees the push of the A slot in the same cycle, so a flow that A makes ready is eligible in the
D slot of that frame.

A sequential reference, with no entries or links, executes each op when it retires, in issue order.
When an op retires, its result (grant, miss, release taken or dropped) and the context of its flow,
with the flow's events read through the link store, must equal the reference's. When the pipeline
is empty, the whole state must match: every flow, every class list read through the links, the
deficits, the pointer and the number of entries in use. Each cycle, no macro port may take two
accesses. A D slot that misses while the reference has an eligible ready class is an error.

Decisions made for the model:

* A one-flow list is emptied by the pop in S0, from the list registers, and a longer list gets its
  new head in S1 from the head flow's link. Both pushes happen in S1. This is the only way the pop
  and a push meet in one cycle, so the push and pop rule covers it.
* Own low-half writes write the whole half from the merged view. A's high-half write is masked to
  the tail copy, so it never touches the link.
* Fields that no op reads (the owner of a flow that is not bound, the head and tail of a flow with
  no events, the link and tail copy of a popped flow, freed entries) hold fixed values in the model
  only, so that equal states compare equal.
* The D slot serves or misses its request at once. The request queue and the hold register are in
  the protocol model.
* Event values are 0 or 1 with cost value + 1 and quantum 2, which keeps the rule that the quantum is
  at least the largest cost.

The main run has two cores and two entries and picks the lowest eligible class. The deficit round
robin and a third link store entry each have a run of their own with one core, because they
multiply the states. A third flow ran past five minutes (over 75 million states), and so did three
entries with two cores (over 70 million), so both are left out. The model also leaves out the sweep, quantum writes,
grant back-pressure, and the stall of A on a full link store, which appears only as A not issuing.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (4 threads)
   * - ``protocol``
     - No error, both liveness properties hold
     - 3,703,960
     - 109 s
   * - ``pipeline``
     - No error
     - 2,657,060
     - 40 s
   * - ``pipeline-round-robin``
     - No error
     - 6,795,648
     - 78 s
   * - ``pipeline-three-entries``
     - No error
     - 3,603,648
     - 40 s

Counterexamples
---------------

Each variant changes one constant of the model. ``make model`` requires each to report the error
below, and the case file repeats its ops at the shard ports. The variants run on one thread, so the
search is breadth first and each trace is a shortest one.

.. list-table::
   :header-rows: 1

   * - Variant
     - What it showed
     - Case
   * - No own-write forwarding (R3)
     - An add and a dequeue of one idle flow in one frame. D reads the context before A's write
       lands and finds the flow idle in the list.
     - ``r3_same_frame.case``
   * - No forwarding of the write that lands in the cycle of the read (R3)
     - An event, then a flow class write of the same flow in the next frame. The class write reads
       during the event's write, and its own write puts back an idle flow with no events, so the
       event is lost.
     - ``r3_lost_write.case``
   * - No push and pop rule (R4)
     - Class 0 holds only slot 1. In one frame A pushes idle slot 5 and D pops slot 1. The list
       head becomes null with slot 5 as its tail, and slot 5 is never reached.
     - ``r4_push_pop.case`` (last block)
   * - No forwarding of the class-tail link write (R4)
     - A release re-enters slot 1 behind slot 5, and D of the same frame pops slot 5. D reads slot
       5's link in the cycle that R writes it, takes the old value and loses slot 1.
     - ``r4_tail_link.case``
   * - D's pick does not see A's push of the same cycle (R2)
     - An add and a dequeue of one idle flow in one frame. The dequeue misses although the flow is
       ready.
     - ``r3_same_frame.case``
   * - Refill without a pick (R2)
     - The first request after reset, with every deficit 0, misses.
     - ``r2_refill_pick.case``
   * - A release kept at the core's port across a reset
     - Core 0 offers the release of flow 0, a reset occurs, and after it core 0 is granted flow 0
       again. The old release is then taken and names the bound flow, so the top accepts it and
       frees the flow while core 0 works on it.
     - None, see below

The last counterexample cannot be caught by the top or the shard, since the old release names the
core's bound flow exactly. The model therefore assumes that a cluster withdraws a release that it
has not handed over when the scheduler resets, and the integration notes must state that. The shard
sees only legal operations in it, so it has no shard case. It belongs to the top bench's reset run.

``r1_hold.case`` was written from the protocol model's hold register rules rather than from a
counterexample. It holds one parked-only request, misses a second one at once, and serves the held
one in the frame of the release.

Case files
----------

A case file lists shard port operations, one a line, and its expected results as comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``<cycle> rel <core> <slot>``
     - Release at ``rel_*``
   * - ``<cycle> add <slot> <desc_hex> <cost>``
     - Event at ``add_*`` (``add_op`` 0)
   * - ``<cycle> req <core> <set_hex>``
     - Request at ``req_*``
   * - ``<cycle> cfg_class <slot> <class>``
     - Flow class write (``add_op`` 1)
   * - ``<cycle> cfg_quantum <class> <quantum>``
     - Quantum write (``add_op`` 2)
   * - ``# expect gnt <core> <slot> <desc_hex>``
     - Next result on ``gnt_*`` is this grant
   * - ``# expect miss <core>``
     - Next result on ``gnt_*`` is a miss for this core

Other lines that begin with ``#`` are comments. Cycle 0 is the first cycle in which ``add_ready`` is
1 after reset. You present each operation from its cycle on and hold it until it is taken, and you
keep ``gnt_ready`` at 1. The ops of one frame stand on consecutive cycles, release at 3f, add at
3f+1 and request at 3f+2, so they issue in one frame for any fixed latency from port to slot and any
frame alignment. The unit tests replay every case at latencies of 1, 2 and 3 cycles and at all three
alignments, and all nine give the expected results.
