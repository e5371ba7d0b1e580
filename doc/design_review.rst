Auriga-SCH design review
========================

The plan was reviewed before design work by reviewers who had no part in it, from the requirements
and the plan alone. Each row gives the failing case they showed, its severity, the fix now in the
plan and the test or run that must show it. A row stays open until that test or run exists and
passes. Runs are named as the benches name them (``sch_shard`` bench ``+test=latency`` is the shard
bench's run ``test=latency``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Core 17 waits for class 2, whose only flow is bound with queued events. Steered on
       ``cls_parked``, it misses at the next D slot, and its round trip through four port registers
       puts the grant 11 to 14 cycles after the release.
     - High
     - A request that only a parked class can serve waits in a one-entry hold register and is
       served in the first D slot after the class's flow joins its list.
     - ``sch_shard`` bench ``+test=latency`` (``FIGURE release_to_grant_cycles``, request before, with
       and after the release, and held); protocol model
     - closed: 8 cycles; protocol model passes
   * - R2
     - Quantum 256 and cost 1,500 with one ready flow: D slots that only add quanta grant nothing,
       and after reset every deficit is 0, so the first request to each class misses.
     - High
     - Refill and pick in the same cycle. A request never misses while an eligible class is ready.
       The quantum is at least the largest cost (see S3).
     - ``sch_shard`` bench ``+test=config`` and ``+test=frame``; pipeline model
     - closed: both runs pass; the model's variant without same-slot refill fails as expected
   * - R3
     - D's new head comes from the link store, so its context write is late and meets the next
       frame's R write on one bank. A's own high-half write and its class-tail link write meet on
       one bank.
     - High
     - Fixed access schedule: context reads in S0, own writes in S3, class-tail link writes in S2,
       link store at fixed stages, one access a port a phase.
     - Pipeline model with bank-matched pairs; RTL assertions that no macro port takes two requests
       in a cycle, active in every bench run
     - closed: model passes, its variants without forwarding fail; no assertion fired
   * - R4
     - Class c holds only flow W. In one frame A pushes idle flow Y (writing W's link) while D pops
       W. D reads the old link, the head becomes null and Y is never reached.
     - High
     - A class-tail link write counts as a write to the tail flow for forwarding. When a push and a
       pop meet on a one-flow list, the pushed flow becomes the head.
     - Pipeline model counterexample as ``tests/cases/r4_push_pop.case``, replayed by ``sch_shard``
       bench ``+test=cases``
     - closed
   * - R5
     - Core 9 is the only waiting core and shards 0 and 1 both have class 2 ready. Both pick core 9,
       which is then bound to two flows.
     - High
     - Exclusive allocation: four rotating groups of 16 cores, one group a shard a cycle.
     - ``auriga_sch`` bench ``+test=one_core``
     - closed
   * - R6
     - After a reset core 5 releases flow 100, now bound to core 9. The flow re-enters and core 12
       gets it while core 9 holds it. A duplicate request or a release of another flow does the
       same.
     - High
     - One entry a core at the top. A request from a core that is not idle is dropped (or kept as
       pending while bound), and a release that does not name the bound flow is dropped. The shard's
       R slot checks the owner again.
     - ``auriga_sch`` bench ``+test=misbehave`` and ``+test=reset``
     - closed
   * - R7
     - A reset clears class sets and quanta to 0. No request is served, the link store fills, both
       links stop, and the configuration that would restart service waits behind events.
     - High
     - Reset values serve traffic (class sets all ones, quantum 16,384). Class-set writes act as the
       word enters the link. A class-set write that leaves a class in no core's set is dropped.
       Ingress is queued per shard.
     - ``auriga_sch`` bench ``+test=reset`` (line rate, no configuration after it) and
       ``+test=config`` (dropped class-set write)
     - closed
   * - R8
     - Two in-order link FIFOs with their heads on one full shard leave the other shards' A slots
       empty, and misses and refill slots lose D slots, so the workload reads 1.0 to 1.06 G.
     - High
     - Each link FIFO is four 32-entry queues, one a shard. R1 and R2 remove the lost D slots.
     - ``auriga_sch`` bench ``+test=workload`` (``FIGURE mevents_per_s`` at least 1,190) and
       ``+test=skew``
     - closed: 1,190.5 M events/s, 5 of 40,000 slots lost in the window
   * - R9
     - The bus has no ready, so a bus reset that zeroes the stages drops words already taken.
     - Medium
     - The bus has no reset. Its two stages are a fixed delay line.
     - ``auriga_sch`` bench ``+test=reset``, which checks every bus word across the scheduler reset
     - closed
   * - R10
     - A shard's own IR check feeds its M5 straps over their whole length, but the top feeds them
       only at via stacks. A regfile under the bus band drops about 7% and neither level sees it.
     - Medium
     - Via stacks on a fixed pitch, the bus band included, with M6 tracks reserved. The shard's check
       takes the via stack positions as its feed points.
     - Shard sign-off ``ir`` with those feed points, and the record of the stack pitch against the
       top's grid
     - closed: 0.62% with the via stacks as feed points (``runs/shard_route_1.rst``)
   * - R11
     - Macros alone draw 96 mW, about 1.3 W/mm2. One feed point a bump on a 50 um array reads 2.7%
       at 1.6 W/mm2, above the top's 2.0% share.
     - Medium
     - Each bump feeds every M9 strap under its 16 um pad. The split stays 2.0% and 1.0%.
     - Top and shard sign-off ``ir``, and the flat drop check over both levels
     - closed: the top's sign-off reads 1.36% (VDD) and 1.45% (VSS) at the end-cap FIFOs with every
       shard loaded at the via stacks, the shard 0.62%, and the flat check 1.65% and 1.76% over both
       levels (``runs/signoff_3.rst``). Before the shard's supply pins were given at the via stacks,
       the top's sign-off drew each shard at one row of its pins and read 6.92%
       (``runs/top_ir_1.rst``)
   * - R12
     - Two-entry skids on all 32 grant paths are 3,520 flops, and the 10 um north strip is about 67%
       full before buffers, with about 470 wires crossing it.
     - Medium
     - A two-entry queue a shard and one output register a link in ``gnt_xbar``. North strip 14 um.
     - Top placement of the trial netlist, with the strip's utilization and global-route overflow
     - closed for routing: no gcell edge short of tracks and 0 router violations, also with the
       440 flops of the grant skid registers (``runs/top_route_2.rst``, run 8); the strip's own
       utilization was not measured

Second review
-------------

These cases were found later by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Core 5 offers its release and its next request on separate links. The release waits behind
       other releases to its shard, the request finds the core still bound and is dropped, and the
       core waits for a grant that never comes.
     - High
     - A request accepted while the core is bound sets a pending bit, and the release then leaves the
       core waiting.
     - ``auriga_sch`` bench ``+test=rel_req``; protocol model; reference model unit test
     - closed
   * - S2
     - Cores 0 to 31 serve only class 0, whose flow stays bound with queued events. Parked-only
       requests fill the hold register and the two-entry request queue, so class 1 gets about one
       grant in 64 cycles and the NIC links stop.
     - High
     - The top keeps at most one parked-chosen request outstanding a shard. A shard returns a second
       parked-only request as a miss at once while its hold register is in use.
     - ``auriga_sch`` bench ``+test=parked``; ``sch_shard`` bench ``+test=hold``
     - closed
   * - S3
     - Quantum 2,048 and costs 8,192 and 1,024 on two always-ready classes give a 4:1 share, and the
       costly class's deficit falls by 6,144 a round until its register wraps.
     - High
     - Reset quantum 16,384, quantum writes below 16,383 (the largest cost) ignored, deficit 19 bits
       signed. Release 1.3 changed the rule for such writes, which now set the quantum to 16,383
       (see Release 1.3 quantum clamp review).
     - ``sch_shard`` bench ``+test=config`` (equal service for costs 16,383 and 1,024); reference
       model unit test
     - closed
   * - S4
     - The top's IR check carries no load for the four shards, so both levels can pass at 2.0% and
       1.0% while the real sum is above 3%.
     - Medium
     - The top's check loads each shard with the power of its own sign-off run at its supply pins,
       and a script adds the two levels' drops against 3%.
     - Top sign-off ``ir``, the flat drop check over both levels and the target script
     - closed: the flat drop of the top and its four shards, each cell with its own level's power,
       reads 1.65% (VDD) and 1.76% (VSS) at worst, against 3% (``runs/flat_ir_2.rst``). With the
       shard's supply pins given where the top's via stacks land, the top's own check loads each
       shard there and reads 1.36% (VDD) and 1.45% (VSS) against 2.0% (``runs/top_ir_1.rst``)

Third review
------------

The last register changes of the top (an input register on each release link, a skid register on
each shard's add port and on each grant link, a ninth ``sched_clk`` scan chain) were reviewed from the
requirements, the specification and the changed RTL by a reviewer who had no part in them, working
cases through cycle by cycle with a harness around ``rel_xbar`` and the top bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - Cores 0, 1 and 2 of link 0 release flows of shard 0 while its ``rel_ready`` is 0. The third
       release is taken while the second still waits for the shard, where the specification said
       ``core_rel_ready`` stays 0.
     - Medium
     - The RTL is kept and the specification now states it: a link holds at most two releases, and
       a release that fails the owner check is dropped at its first check.
     - ``auriga_sch`` bench, every run (no run asserts the two-release bound)
     - closed in the text
   * - T2
     - The top scan testbench still declared 42 scan ports for 43 chains, so chain 42 was driven 0 and
       read as high impedance.
     - Medium
     - Ports widened to 43.
     - Scan shift simulation of the routed top, 43 chains
     - closed
   * - T3
     - A reset in mid-traffic: in the cycle after the synchronized reset falls, ``nic_ready`` and the
       core readies still hold 1, so a NIC word is taken and then cleared by the same edge. The bench
       began checking six cycles after the pin fell.
     - Medium
     - The synchronizer output masks every ready and ``core_gnt_valid`` at the top's ports. The
       specification gives the edge from which the ports are closed.
     - ``auriga_sch`` bench ``+test=reset`` and every run's opening reset, checking from that edge
     - closed: the bench passes, and failed 7 of 16 items on the RTL before the mask
   * - T4
     - Two grants for link 0 with ``core_gnt_ready`` 0: the second core is bound while its grant is in
       the skid register, before it can see it. Also the plan's flop counts and this table lagged
       the change.
     - Low
     - The specification states that a link holds at most two grants and that a core is bound from
       the cycle its grant enters the link's output stage. Counts updated.
     - ``auriga_sch`` bench ``+test=backpressure``
     - closed in the text

Release 1.3 quantum clamp review
--------------------------------

Release 1.3 raises a quantum write below 16,383 to a class below ``NUM_CLASSES`` to 16,383, as a
metal-only ECO on release 1.2's shard layouts. The change was reviewed independently of its design,
from the requirements, the specification, the integration notes, the RTL patch of ``sch_drr`` and
the gate-level patches for 893 MHz and 950 MHz. Cases were simulated on the patched RTL of the shard
and of the top. Each gate-level patch was applied to its grade's final shard netlist, and the logic
in front of every class's quantum flops and quantum clock gate was evaluated against the patched
RTL. Class shares were computed with the reference model. Rows Q5 to Q11 are cases that showed no
fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - After reset, link 1 alone sends one event to shard 1. Both NIC links then write class 3's
       quantum in one cycle, 20,000 on link 0 and 30,000 on link 1. The top's dispatch passes the
       two words to each shard by that shard's own link round robin, so shard 1 applies 20,000 and
       then 30,000, while shards 0, 2 and 3 apply 30,000 and then 20,000. Shard 1 keeps 30,000 and
       the other shards 20,000 until the next write to class 3. The specification says only that the
       order between links is free, and the integration notes say that the Quantum writes section
       gives every case.
     - Medium
     - The specification's Quantum writes section states that each shard orders the two links'
       writes on its own, so the shards can end with different quanta, and that writes sent on one
       link are applied in their order at every shard. The integration notes tell firmware to send
       every quantum write on one NIC link. The RTL stays as it is.
     - The quantum_clamp test of the top bench, with both links writing one class in one cycle (each
       shard ends with one of the two values) and with one link (all four shards equal)
     - closed in the text
   * - Q2
     - The integration notes advise quanta 131,064, 65,532, 32,766 and 16,383 for the weights
       8:4:2:1. With classes 0 to 3 always ready, costs spread evenly from 0 to 16,383, and three
       requests in four carrying the class set {0, 1, 2, 3} and one in four {3}, the reference model
       gives shares of 28.5%, 14.2%, 7.1% and 50.2% over 400,000 grants. Of the full-set requests'
       own service, class 3 takes 33.5% instead of 6.7%, because every request for class 3 alone
       refills it when its deficit runs out and moves the pointer to it. With two classes at 16,383,
       cost 1,000 and the sets {0, 1}, {0, 1}, {0, 1} and {1}, class 0 gets 6.6%. The specification
       states without a condition that each always-ready class receives service in proportion to its
       quantum.
     - Medium
     - The specification and the integration notes state that service follows the quanta only when
       every request that one of the classes can serve carries all of them in its class set. The
       notes show the mixed-set case above, so that firmware sets class sets and quanta together.
       Weighted shares across different class sets would need another arbiter, an architecture
       change that a metal-only ECO cannot make.
     - Reference model unit tests ``test_mixed_class_sets_shift_the_shares`` and
       ``test_shares_follow_quanta_with_full_class_sets``
     - closed in the text
   * - Q3
     - A quantum write of 60,000 to class 3 is offered at a shard's add port in the first cycle in
       which ``rst_n`` is low. ``add_ready`` is a register and still reads 1 in that cycle, so the
       handshake completes at the next edge, which also clears the add queue. The write is lost, and
       class 3's quantum is 16,384 after the sweep. The specification says that every ready and
       valid output of a shard is 0 from the cycle its own reset is low. ``req_ready``,
       ``rel_ready`` and ``gnt_valid`` are registers too and behave in the same way. At the top no
       word reaches a shard in that cycle, because the top's own registers reset one cycle earlier.
     - Low
     - The specification states that a shard's readies and valids are 0 from the second cycle in
       which ``rst_n`` is low, and that a transfer at the first rising edge with ``rst_n`` low is
       discarded, as the shard bench already counts it. The RTL stays as it is.
     - ``sch_shard`` bench ``+test=reset``, and the quantum_clamp test of the shard bench (a write
       offered in the first reset cycle, quantum 16,384 after the sweep)
     - closed in the text, the port stays as it is
   * - Q4
     - The rule for a quantum write is given in full three times in the specification: in the
       Ingress word section, in the deficit round robin paragraph and in the Quantum writes section.
       The requirements ask that a rule that verification needs be given once, and the three copies
       can drift apart in the next change.
     - Low
     - The Quantum writes section keeps the rule and its table, and the other two places refer to
       it.
     - Text only
     - closed in the text
   * - Q5
     - Quantum writes of 0, 16,382, 16,383, 16,384 and 131,071 to classes 0 to 4, and of 0, 20,000,
       16,382 and 131,071 to classes 12 to 15, then one event of cost 100 and one request in each of
       classes 0 to 4. The quanta read 16,383, 16,383, 16,383, 16,384 and 131,071, classes 5 to 11
       keep 16,384, and the deficits after the refill and the charge read 16,283, 16,283, 16,283,
       16,284 and 130,971.
     - None
     - None needed. The stored quanta match the Quantum writes table, and each refill adds the
       stored quantum to a deficit of 0.
     - The quantum_clamp test of the shard bench
     - no fault
   * - Q6
     - A quantum write issues only in the A slot and a refill only in the D slot, so the two never
       fall in one cycle. A write in the A slot followed by the D slot of the same frame refilled
       class 5 with the new quantum (40,000, deficit 36,384 after a cost of 3,616). The charge of a
       grant falls in the A slot two cycles after its D slot, so a charge and a write of one class
       can fall in one cycle. Class 5, refilled to 16,384 and charged 16,383 in the cycle in which a
       write of 0 issued, ended with deficit 1, and a later write set its quantum to 40,000.
     - None
     - None needed. The Quantum writes section gives both outcomes, the write and the charge change
       different registers, and the RTL gives those outcomes.
     - The quantum_clamp test of the shard bench
     - no fault
   * - Q7
     - At the top, a quantum write of 100 to class 2, held valid on link 0 while ``sched_rst_n``
       fell, was not taken during the reset and was taken in the first cycle in which ``nic_ready``
       was 1 after the sweep. All four shards then stored 16,383. A write of 50,000 taken just
       before the reset was never applied. At a shard, a write of 0 to class 3 offered from the
       first cycle after ``rst_n`` rose was taken when ``add_ready`` rose after the sweep and stored
       16,383. During reset every class's quantum clock gate is open and loads 16,384, whatever the
       add port holds.
     - None
     - None needed. This is the behaviour that the Scheduler reset section gives, apart from the
       first reset cycle at a shard (Q3).
     - ``auriga_sch`` bench ``+test=reset``, and the quantum_clamp tests of the top bench and of the
       shard bench
     - no fault
   * - Q8
     - Class 5 is at the pointer and is picked in the D slot. A write to class 5 cannot fall in the
       D slot, and it changes neither the deficit, the positive flag nor the pointer that the pick
       reads. With the write placed 0 to 3 cycles ahead of the request, every run picked class 5 and
       granted flow slot 8, and only the refill amount depended on the order of the write and the
       refill (Q6).
     - None
     - None needed. The pick reads a quantum only through a refill in the same cycle, and the
       Quantum writes section states which refill adds the new quantum.
     - The quantum_clamp test of the shard bench
     - no fault
   * - Q9
     - In each gate-level patch, quantum bits 0 to 6 pass an OR2 with BELOW, and bits 7 to 13 a
       NAND2 of the inverted bit with ABOVE, which is the same function. BELOW is 1 for a quantum
       below 16,384 (bits 16 to 14 at 0), which gives the same result as below 16,383, because
       16,383 already has bits 13 to 0 set. Bits 16 to 14 need no change. Bit 14's flop still resets
       to 1 and the AND2s still apply the reset after the clamp, so the reset quantum stays 16,384.
       Tying input A of the OR5 (``_16146_`` at 893 MHz, ``remap1989`` at 950 MHz) removes the AND4
       compare (``_16145_``, ``_16759_``) from the write enable. The changed cells reach only the
       204 quantum flops and the twelve quantum clock gates. That logic was evaluated for all
       131,072 quantum values with classes 0 to 15 and reset high and low, and on 16,384 random
       states of the add queue, frame phase and sweep. It matched the patched RTL in every bit and
       class at both grades. The same check of the unpatched netlists failed in all twelve classes.
     - None
     - None needed. Neither patch misses a bit or a class.
     - The ECO's sign-off equivalence check at both grades, and the quantum_clamp test of the shard
       bench on the ECO's netlists
     - no fault
   * - Q10
     - With every quantum at least 16,383, the lowest deficit before a refill is 1 - 16,383 =
       -16,382, so a refill leaves every eligible deficit at 1 or more, and the D slot never misses
       while an eligible class is ready. In the reference model, 400,000 grants with costs up to
       16,383 and quanta down to 16,383 picked a class with a positive deficit every time, and the
       deficits stayed between -16,379 and 131,064, inside the plan's -16,382 to 131,071. A quantum
       write takes one A slot at each shard and holds its NIC link for four cycles, as in release
       1.2.
     - None
     - None needed. The throughput figures and the 19-bit deficit hold with the new floor.
     - ``auriga_sch`` bench ``+test=workload``, ``sch_shard`` bench ``+test=config``
     - no fault
   * - Q11
     - The integration notes' shares were recomputed. Quanta 32,768, 16,384, 8,192 and 4,096 give
       53.3%, 26.7%, 13.3% and 6.7%. Release 1.3 holds 32,768, 16,384, 16,383 and 16,383, which give
       40.0%, 20.0%, 20.0% and 20.0%, within 0.01% of release 1.2's shares with 16,384. Quanta
       131,064, 65,532, 32,766 and 16,383 give 8:4:2:1, and 131,071 to 16,383 is 8.0004 to 1. The
       reference model gave the same shares with every request carrying all four classes.
     - None
     - None needed for the figures. The advice needs the conditions of Q1 and Q2.
     - The quantum_clamp test of the shard bench (the 16,383 floor)
     - no fault
