Auriga-SCH interface
====================

Auriga-SCH binds atomic flows to cores. Events arrive on two NIC ingress links and are queued on
their flow. A core asks for work, is bound to a ready flow and is granted that flow's oldest event.
A flow is bound to at most one core at a time, and a core to at most one flow. When the core
releases the flow, the flow goes back to its class list if it still has events.

This document gives what you see at the ports of the top, ``auriga_sch``, and of the hardened
partition, ``sch_shard``, in enough detail to verify either level from it. Every figure here is
part of the specification. Sizes are set by the package ``sch_pkg`` (``NUM_CLASSES`` is 12).

Conventions
-----------

Every link is valid/ready. A transfer takes place on a rising clock edge at which both valid and
ready are 1. A ready never depends on the valid of its own link in the same cycle. Once valid is
asserted, the sender holds valid and data until the transfer. All ports except the clocks,
``sched_rst_n`` and the pass-through bus are synchronous to ``sched_clk``.

A core number is 6 bits (0 to 63). Core ``c`` is core ``c mod 8`` of cluster link ``c / 8``. A
flow number is 11 bits: bits [1:0] select the shard and bits [10:2] are the slot inside it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sched_clk``
     - in
     - 1
     - Scheduler clock, 893 MHz (1.1198 ns)
   * - ``bus_clk``
     - in
     - 1
     - Pass-through bus clock, 1.0 GHz, asynchronous to ``sched_clk``
   * - ``sched_rst_n``
     - in
     - 1
     - Scheduler reset, active low, asynchronous at the pin
   * - ``core_req_valid``, ``core_req_ready``
     - in, out
     - 8, 8
     - Request handshake, one bit a cluster link
   * - ``core_req_core``
     - in
     - 24
     - Requesting core inside the cluster, bits [3l+2:3l] for link l
   * - ``core_gnt_valid``, ``core_gnt_ready``
     - out, in
     - 8, 8
     - Grant handshake, one bit a cluster link
   * - ``core_gnt_core``
     - out
     - 24
     - Granted core inside the cluster, 3 bits a link
   * - ``core_gnt_flow``
     - out
     - 88
     - Granted flow number, bits [11l+10:11l]
   * - ``core_gnt_desc``
     - out
     - 320
     - Granted event descriptor, bits [40l+39:40l]
   * - ``core_rel_valid``, ``core_rel_ready``
     - in, out
     - 8, 8
     - Release handshake, one bit a cluster link
   * - ``core_rel_core``
     - in
     - 24
     - Releasing core inside the cluster, 3 bits a link
   * - ``core_rel_flow``
     - in
     - 88
     - Released flow number, 11 bits a link
   * - ``nic_valid``, ``nic_ready``
     - in, out
     - 2, 2
     - Ingress handshake, one bit a NIC link
   * - ``nic_data``
     - in
     - 256
     - Ingress word, bits [128l+127:128l] for link l
   * - ``pbus_in``
     - in
     - 576
     - Pass-through bus input, sampled on ``bus_clk``
   * - ``pbus_out``
     - out
     - 576
     - Pass-through bus output, driven on ``bus_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 43, 43
     - Scan chains: [8:0] top ``sched_clk``, [10:9] top ``bus_clk``, [11+8k+7:11+8k] shard k

``scan_out`` is 0 in the RTL. The chains are inserted and stitched in the layout, so their contents
are defined by the netlist and tested by the scan shift simulation.

Ingress word
------------

Bits [127:126] of a word hold the operation code. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Fields
   * - 0
     - Event
     - tag [31:0], descriptor [71:32], cost [85:72]
   * - 1
     - Flow class write
     - tag [31:0], class [35:32]
   * - 2
     - Class quantum write
     - class [3:0], quantum [20:4]
   * - 3
     - Core class-set write
     - core [5:0], class set [17:6] (bit 6+c is class c)

The flow number of a tag is the XOR fold

``flow = tag[10:0] ^ tag[21:11] ^ {1'b0, tag[31:22]}``

so tags that fold to one flow number share that flow and its ordering. A flow class write whose
class is ``NUM_CLASSES`` or more is dropped. A quantum write is sent to all four shards, which
apply it as the section Quantum writes gives. Set bits of a class set
at ``NUM_CLASSES`` and above are ignored.

Normal operation
----------------

Ingress
~~~~~~~

Each NIC link has an input register and four 32-entry queues, one for each shard. An event or a flow
class write enters the queue of its flow's shard. A quantum write enters all four queues of its
link, one a cycle. A class-set write is applied to the class-set table in the cycle after it leaves
the input register, ahead of anything queued. When both links carry a class-set write in the same
cycle, link 0's is applied first and link 1's one cycle later. Whenever both links hold a class-set
write, link 0's is applied first, so link 1's waits while link 0 sends one in every cycle.

``nic_ready`` is 0 while the input register holds a word that cannot yet be written, that is, while
its queue is full or a quantum write still has queues to enter. ``nic_ready`` is 1 in the cycle in
which the held word is written, so after a quantum write it is 0 for three cycles when the four
queues have room. Words already queued for other shards keep moving while a link waits. Order is kept for each link and shard, which keeps every flow
in order for each link. The order between the two links is free.

Requests, grants and releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps one entry for each core. Its state is idle, waiting, sent to a shard, or bound with
the flow number, and it has a pending bit.

.. list-table::
   :header-rows: 1

   * - Event
     - Entry before
     - Entry after
   * - Request accepted
     - idle
     - waiting
   * - Request accepted
     - bound, pending 0
     - bound, pending 1
   * - Request accepted
     - waiting, sent, or bound with pending 1
     - unchanged (request dropped)
   * - Request sent to a shard
     - waiting
     - sent
   * - Grant passed to the output stage of the core's link
     - sent
     - bound with the granted flow
   * - Miss returned by a shard
     - sent
     - waiting
   * - Release accepted, naming the bound flow
     - bound, pending 0
     - idle
   * - Release accepted, naming the bound flow
     - bound, pending 1
     - waiting, pending 0
   * - Release accepted, any other case
     - any
     - unchanged (release dropped)

A request accepted at the edge at which the core's grant enters the output stage finds the entry
bound and sets pending. A core must not send a request before it has taken the grant of its
previous one.

``core_req_ready`` is 1 whenever the block is out of reset, because every request is either taken
or dropped at once. A request and a release of one bound core in the same cycle leave the entry
waiting. A dropped request or release has no other effect. Misses are never passed to a core. The
core stays waiting and is offered to the shards again.

Each link has an input register and a holding register for releases. A transferred release is
registered and checked against the core's entry in the next cycle. A release that fails the check
is dropped at once. A release that names the core's bound flow changes the entry and moves to the
holding register when that register is empty, and otherwise waits in the input register, where it
is checked again in each cycle. From the holding register it reaches the shard of flow bits [1:0].
``core_rel_ready`` of a link is 0 in the cycle after each transfer and while the input register holds
a waiting release, so a link holds at most two releases. Releases from the eight links to one shard are taken round
robin.

Each cycle every shard may take one request. The 64 cores form four groups of 16 (cores 16g to
16g+15), and shard s offers to group ``(s + n) mod 4`` in cycle n, so no core is offered to two
shards at once. Inside its group the shard takes, round robin, a waiting core whose class set
contains a class that is ready at that shard. Failing that it takes a waiting core whose class set
contains a class that is parked at that shard and no class that is ready at any shard, but only
while no other such request to that shard is outstanding. A class is parked at a shard while a
bound flow of that class there has queued events. The round robin moves past a core when its
request is sent to a shard, whether the shard serves it or returns a miss.

Grants from the four shards to one cluster link are taken round robin into the link's output
stage, an output register and a skid register, so a link holds at most two grants while
``core_gnt_ready`` is 0. A grant is taken only while the skid register is empty, and the core's
entry becomes bound in the cycle its grant enters the output stage, which may be before the core
sees it. A grant gives the core number inside the cluster, the flow number and the event
descriptor. The core must later release that flow number on ``core_rel``. A grant that its link
cannot take holds up its shard's later grants to every link, so a link that keeps
``core_gnt_ready`` at 0 stops the grants of the whole block until it takes its grants.

Shard operation
~~~~~~~~~~~~~~~

Each flow has a context: state (idle, ready or bound), owning core, class, configured class, event
count and its list of events in arrival order. A ready flow is in the list of its class. Each
shard has one list for each class, a quantum and a signed deficit for each class, and at most 512
queued events (the link store).

A shard runs a frame of three cycles with one slot each for a release (R), an add (A) and a dequeue
(D), in that order. The outcome is exactly that of executing the operations one at a time in the
order they issue.

* R: the release of flow F by core k takes effect only if F is bound to k. F then becomes ready
  and joins the tail of the list of its configured class if it has events, else it becomes idle.
* A: an event is appended to F's events. An idle F becomes ready and joins the tail of the list of
  its configured class. A flow class write sets F's configured class only, which takes effect the
  next time F joins a list. A quantum write sets the class's quantum (see Quantum writes). An
  event waits in its queue while the link store is full, and the other slots go on.
* D: serves one request. Deficit round robin picks a class (below), the flow at the head of that
  class's list is bound to the requesting core, and its oldest event is granted and leaves the
  link store. The event's cost is taken from the class's deficit.

The deficit round robin keeps a pointer p. The eligible classes are those that are ready (list not
empty) and in the request's class set. If an eligible class has a deficit above 0, the first such
class from p onwards (p, p+1 and so on, wrapping) is picked. Otherwise every eligible class's
quantum is added to its deficit and the first eligible class after p (p+1 onwards, wrapping, p last)
is picked. The pointer then moves to the picked class. Every quantum is at least 16,383, the
largest cost (see Quantum writes). One refill therefore makes every eligible deficit positive, and
a request is never missed while an eligible class is ready. Over time each always-ready class
receives service (the sum of its granted costs) in proportion to its quantum, as long as every
request that one of these classes can serve carries all of them in its class set. A request that
carries only some of them refills and picks among those alone, so with mixed class sets the shares
follow the mix of requests as well as the quanta. For instance, with quanta of 131,064, 65,532,
32,766 and 16,383 on classes 0 to 3, costs spread evenly up to 16,383, and one request in four
carrying class 3 alone, class 3 received 50.2% of the service in the reference model instead of
6.7%.

``cls_ready`` bit c is 1 while class c's list is not empty. ``cls_parked`` bit c is 1 while some
bound flow of class c has queued events.

The D slot handles its two-entry request queue and a one-entry hold register in this order:

#. The hold register's request, if its class set meets ``cls_ready``: it is served.
#. The hold register's request, if its class set meets neither ``cls_ready`` nor ``cls_parked``, or
   if it has waited 64 cycles: a miss is returned.
#. The first queued request whose class set meets ``cls_ready``: it is served.
#. Otherwise the queue head. If its class set meets ``cls_parked`` and the hold register is empty,
   it moves to the hold register with no output. If not, a miss is returned at once.

A held request is therefore served in the first D slot after a flow of one of its classes joins a
list.

Quantum writes
~~~~~~~~~~~~~~

A quantum write (ingress code 2, or ``add_op`` 2 at a shard) to a class below ``NUM_CLASSES`` sets
that class's quantum to the written quantum or to 16,383, whichever is larger. 16,383 is the largest
event cost and so the smallest quantum for which one refill makes every eligible deficit positive.
A quantum write to a class of ``NUM_CLASSES`` or more is ignored.

.. list-table::
   :header-rows: 1

   * - Class
     - Quantum written
     - Class's quantum after the write
   * - Below ``NUM_CLASSES``
     - 0
     - 16,383
   * - Below ``NUM_CLASSES``
     - 16,382
     - 16,383
   * - Below ``NUM_CLASSES``
     - 16,383
     - 16,383
   * - Below ``NUM_CLASSES``
     - 16,384
     - 16,384
   * - Below ``NUM_CLASSES``
     - 131,071
     - 131,071
   * - ``NUM_CLASSES`` or more (12 to 15)
     - Any
     - Unchanged, the write is ignored

Release 1.3 changed the outcome of a quantum below 16,383: release 1.2 ignored such a write, and the
class kept its quantum. The other rows are as in release 1.2, and the reset quantum stays 16,384.

A shard applies a quantum write in the A slot that issues it, whether or not the quantum is raised.
The new quantum is stored at the end of that cycle, so a refill in the D slot of the same frame
and every later refill add the new quantum. A refill in an earlier D slot added the old one. The
write changes neither the class's deficit nor the round-robin pointer, so a deficit refilled
before the write keeps its value and is charged as before. The write does not wait on a full link
store, but it waits behind any add ahead of it in the shard's add queue. At the top the write
enters the four queues of its link one a cycle and travels with that link's adds, so each shard
applies it in its own A slot, and the four shards may apply it in different cycles. A write to a
class of ``NUM_CLASSES`` or more still enters all four queues and takes an A slot at each shard.

Writes sent on one link are applied in their order at every shard. Each shard takes the two links'
words by its own round robin, so two writes to one class from both links in one cycle can be
applied in a different order at different shards, and the shards then keep different quanta for
that class until the next write to it.

Reset values
------------

.. list-table::
   :header-rows: 1

   * - State
     - After reset
   * - Core entries
     - idle, pending 0
   * - Class set of every core
     - all ones
   * - Flow contexts
     - idle, no events, class 0, configured class 0
   * - Quantum of every class
     - 16,384
   * - Deficit of every class, round-robin pointers
     - 0
   * - Queues, hold registers, grant and release registers
     - empty

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Release to grant, no contention, request waiting at the shard or in its hold register
     - ``gnt_valid`` at most 9 cycles after the cycle the release is accepted at ``rel_*``
   * - Release to grant at the top, no contention, request waiting at the shard or in its hold
       register
     - ``core_gnt_valid`` at most 14 cycles after the release's transfer on ``core_rel``
   * - Shard throughput, every queue kept full
     - one grant every 3 cycles, 297.7 M events/s at 893 MHz
   * - Top throughput, every shard saturated
     - 1,190.7 M events/s (at least 1,190 required)
   * - Pass-through bus
     - ``pbus_out`` equals ``pbus_in`` of exactly two ``bus_clk`` cycles earlier

The throughput figure holds while every shard has events queued. Hashed traffic at the line rate of
both ports loads every shard's add slot to its limit, so it is carried only while the stores hold a
reserve, and a shard that falls behind stops the link.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Add, dequeue and release of one flow in one frame
     - Executed in the order R, A, D. A release that unbinds F is seen by the add and the dequeue
       of the same frame.
   * - A push and a pop on one class list in one frame
     - Executed in slot order. When the list holds one flow, the pop takes it and the pushed flow
       becomes the head.
   * - Two NIC links to one shard
     - Round robin between the links. The order between links is free.
   * - Four shards to one cluster link
     - Round robin between the shards. The order of grants to different cores is free.
   * - A core's release and its next request
     - Either order or the same cycle: the core is waiting after both are accepted.
   * - Two shards and one waiting core
     - Only the shard whose group rotation holds the core may take it in a cycle.
   * - Configuration write against queued events of that flow
     - Queued events stay. The new class is used when the flow next joins a class list.
   * - Class-set write that would leave a class in no core's set
     - Dropped.
   * - Class-set writes on both links in one cycle
     - Link 0 first, link 1 one cycle later.
   * - Class-set writes on both links in consecutive cycles
     - Whenever both links hold a class-set write, link 0's is applied first, so link 1's waits
       while link 0 sends one in every cycle.
   * - Full link store
     - Adds wait in their queues. Releases and dequeues go on, and each grant frees one entry.
       Before ``nic_ready`` falls the block takes 552 events for one shard from one link, and 586
       from both: 518 for the shard (512 in its link store, 4 in its add queue, and the dispatch's
       add register and skid register) and 34 a link (32 in its queue, the queue's staging
       register and the input register).
   * - A link that keeps ``core_gnt_ready`` at 0
     - Its grants wait at the heads of the shards' grant queues, and each shard's later grants to
       every link wait behind them, so the grants of the whole block stop until the link takes its
       grants.
   * - Request that only a parked class can serve, hold register in use
     - Miss returned at once.

Scheduler reset
---------------

``sched_rst_n`` is synchronized by two flops in the top, and every shard gets the synchronized reset
one cycle later. A scheduler reset clears every queue, the core entries, the class sets and the
quanta to their reset values, and then each shard sweeps its flow contexts to idle (128 cycles).
The sweep starts when the reset ends, so every ready is 1 again from the 135th rising edge of
``sched_clk`` after ``sched_rst_n`` rises, whatever the length of the reset. Hold ``sched_rst_n``
low for at least two rising edges of a running ``sched_clk``. A shorter pulse, or a reset while
``sched_clk`` is stopped, may leave the block as it was. Every ready and every valid output of the top is 0 from the second rising edge of ``sched_clk``
after ``sched_rst_n`` falls, the edge at which the synchronized reset goes low, until the sweep has
ended, so no port of the top takes a transfer while the logic behind it is in reset. Every ready
and valid output of a shard is 0 from the second cycle in which its own ``rst_n`` is low, because
those outputs are registers. A transfer that completes at a shard port at the first rising edge
with ``rst_n`` low is discarded with the queue it enters. The top never offers one there, because
its own registers reset one cycle before the shards'. Events in flight are lost, and a core must treat the reset as the loss of its binding. A
release of a flow granted before the reset is dropped, because the core's entry is idle. A release
that a core was holding valid when the reset began is taken in the first cycle ``core_rel_ready``
is 1 again, before the core can be bound anew, and so it is dropped. A core must not offer such a
release later than that. The block cannot tell it from a release of a new binding of the same
flow, because releases carry no generation number. The reset
values serve traffic without any configuration, so a reset in mid-traffic never leaves queued events
that no request can reach. The first transfer accepted after the reset, in the first cycle a ready is
1, is handled as any other.

The pass-through bus has no reset and keeps running through a scheduler reset.

Shard ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sched_clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous active-low reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - Request handshake
   * - ``req_core``, ``req_set``
     - in
     - 6, ``NUM_CLASSES``
     - Requesting core and its class set
   * - ``gnt_valid``, ``gnt_ready``
     - out, in
     - 1, 1
     - Grant or miss handshake
   * - ``gnt_miss``
     - out
     - 1
     - 1 for a miss, whose slot and descriptor are 0
   * - ``gnt_core``, ``gnt_slot``, ``gnt_desc``
     - out
     - 6, 9, 40
     - Core, bound flow slot and granted descriptor
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1, 1
     - Release handshake
   * - ``rel_core``, ``rel_slot``
     - in
     - 6, 9
     - Releasing core and flow slot
   * - ``add_valid``, ``add_ready``
     - in, out
     - 1, 1
     - Add handshake
   * - ``add_op``, ``add_slot``, ``add_data``
     - in
     - 2, 9, 54
     - Operation, flow slot and data
   * - ``cls_ready``, ``cls_parked``
     - out
     - ``NUM_CLASSES`` each
     - Class status
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan

Every shard output is driven from a register.

.. list-table::
   :header-rows: 1

   * - ``add_op``
     - Operation
     - ``add_data``
   * - 0
     - Event
     - descriptor [39:0], cost [53:40]
   * - 1
     - Flow class write
     - class [3:0]
   * - 2
     - Quantum write
     - class [3:0], quantum [20:4]
   * - 3
     - Reserved, ignored
     -

The shard's queues hold 4 releases, 4 adds and 2 requests.
