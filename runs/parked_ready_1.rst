Parked hold with a class ready elsewhere: the request crossbar's mend
=====================================================================

A waiting core was taken by a shard for a class parked there while the same class was ready at
another shard. The shard held the request for 64 cycles and returned a miss, the core came back in
the same phase of the group rotation, and the same shard took it again, for as long as the parked
flow stayed bound. This record gives the fault, the mend, the tests before and after it, and why
release 1.3 carries the mend as a new layout instead of a metal-only ECO.

The cause
---------

In ``req_xbar`` each group's parked pick took a waiting core whose class set met
``parked_classes[shard]`` of the shard that the rotation offered the group to, whenever no member
met that shard's ready classes. A class of the core's set that was ready at another shard was not
looked at. The mend (commit 56fe2f8) registers the union of the four shards' ``cls_ready`` beside
the existing copies, ``ready_anywhere``, and leaves a core out of the parked pick when its class
set meets it::

    meets_ready_anywhere[member] = (member_set[member] & ready_anywhere) != '0;
    meets_parked[member] = waiting[member] && !parked_busy[shard] &&
                           !meets_ready_anywhere[member] &&
                           (member_set[member] & parked_classes[shard]) != '0;

``ready_anywhere`` is loaded from the shard ports in the same cycle as ``ready_classes``, so it is
always their union, and the mend changes no outcome other than this one. The reference model
(``model/top.py``) follows the same rule, and its new unit test fails on the earlier model
(1 failed, 107 passed) and passes now (108 passed).

The test
--------

``+test=parked_ready`` of the top bench takes the case from reset values: flow F of class c at
shard B is bound by core k, which keeps it with two events queued; core j gets the class set {c};
flow G of class c gets one event at shard A. About 250 cycles after reset j asks, and j must be
granted G's event within 24 cycles while F stays with k. The bound is three cycles of rotation and
the top's three register stages on each of the request and grant paths (18 cycles), with margin,
and lies far below the 64-cycle hold. Four cases of (c, A, B, j, k), (3, 1, 0, 5, 40),
(11, 0, 2, 37, 18), (6, 2, 3, 58, 9) and (0, 3, 1, 20, 63), each run with the request 0, 1, 2 and
3 cycles later, cover every phase of the rotation.

.. list-table::
   :header-rows: 1

   * - c, A, B
     - Before the mend (a2c719e), offsets 0 / 1 / 2 / 3
     - After the mend (2adca5e), offsets 0 / 1 / 2 / 3
   * - 3, 1, 0
     - 13 / 12 / 86 / 13
     - 13 / 12 / 14 / 13
   * - 11, 0, 2
     - 10 / 162 / 161 / 13
     - 10 / 15 / 14 / 13
   * - 6, 2, 3
     - no grant / no grant / no grant / 10
     - 13 / 12 / 11 / 10
   * - 0, 3, 1
     - 10 / 162 / 161 / 13
     - 10 / 15 / 14 / 13

Cycles from the request's transfer to the grant; "no grant" means none within 200 cycles, after
which the test releases F. 86 cycles is one 64-cycle hold at B and a miss, 161 and 162 are two.
Before the mend the bench run ``+test=parked,link_order,parked_ready`` failed::

    FAIL  bench        15 of 16 items passed, 123 s
            fail run/test=parked,link_order,parked_ready: BENCH FAIL test=parked,link_order,parked_ready
            cycle 874: 8 requests with their class ready at one shard waited past 24 cycles while it
            was parked at another, after: parked_ready: 8 of 16 requests granted later than 24 cycles

After it, at 2adca5e, with the lock, design, bench, coverage and mutants checks of the top::

    PASS  bench        16 of 16 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 606 s

Every other bench run of the top passed unchanged with the mend (lock, design and bench at 56fe2f8,
16 of 16, 1,190.6 M events/s at the workload).

That mutants run left two survivors among the 30 mutants of the whole draw::

    note: survivor 0 (all): rtl/shard/sch_class_lists.sv:82: bit 0 of a constant inverted in
          'parked_count - 1'b1', in the logic of u_shard1.u_lists.g_class[10].parked_count
    note: survivor 2 (all): rtl/top/req_xbar.sv:244: u_shard2.u_lists.cls_ready[8] stuck at 1 in
          'cls_ready[0] | cls_ready[1] | cls_ready[2]', in the logic of u_req_xbar.ready_anywhere

The first leaves a class parked at a shard for ever once it has been parked there, and the second
keeps a core with that class from being held for it. ``+test=parked_classes`` (commit e6a4071)
takes every class at every shard: a core with that class alone is held for the class parked at the
shard and must get the flow within 15 cycles of its release (the top's 14 cycles from the
release's transfer, sampled one edge later), and once nothing is parked it must get an event of
the class at another shard within 32 cycles (the ingress path to the add slot and the 24 cycles of
``parked_ready``). On the design the worst figures were 14 and 24 cycles. With it the mutants
check caught 30 of 30 mutants of the whole draw and 20 of 20 of the control draw, mutant 0 in 3
of the 48 rounds (53 cycles from a release, 65 from an event) and mutant 2 in 4 (23 cycles from a
release). The bench passed 16 of 16 at both grades. The same faults put by hand at other classes
and shards (outside ``rtl/``, on copies) were caught too. The release bound leaves one cycle, so
a change that adds a cycle to the release path fails it, and a stuck-at-0 bit of
``ready_anywhere`` is covered by ``parked_ready`` for classes 0, 3, 6 and 11 only.

Why not a metal-only ECO
------------------------

The integration notes' ECO route would chain the mend after ``quantum_clamp`` on release 1.2's top
with spare cells and metal alone. Synthesis of the top at a2c719e (release 1.2's top RTL) and at
56fe2f8 (with the mend), both with the same shard view, gave:

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Cells
     - Flops
   * - Before the mend
     - 25,067
     - 6,374
   * - With the mend
     - 25,325
     - 6,386

The mend takes 12 flops and about 246 gates, one 12-bit compare of a class set against the union
for each of the 64 cores. These gates sit with the class sets and the crossbar's picks, which the
top's placement puts in channel 2. In the placement of the top at a2c719e, 16 spare groups lie in
channel 2 or within 6 um of it, which gives 16 flops and 16 gates of each spare function (32 AND2
and 32 inverters), about 200 gates of fixed functions in all, and the ECO stage reaches 16 um from
a gate's pins. The mend does not fit on them, and taking them all would leave no spare there for
a later ECO. Release 1.3 is therefore a new layout of both levels, with the quantum rule and this
mend in ``rtl/``, and the ECO folder ``eco/quantum_clamp`` stays in the tree, runnable at commit
2acd0a3. The new layout is :doc:`top_route_3`.
