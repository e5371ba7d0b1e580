950 MHz grade, attempt 1
========================

The reading of release 1.0 at 1052.6 ps (``grade950_reading``) left the shard 32.4 ps short in
its deficit arithmetic and pick logic, the top 28.5 ps short on its north-edge ports, and flat
timing 36.2 ps short. This attempt builds the grade from its own synthesis, with the changes below
in the order in which the runs called for them. Every run was made on four threads from the
commits named, in a separate checkout with ``GRADE=950`` and, for comparison, the 893 MHz grade
beside it.

Changes
-------

1. Synthesis at the grade's period (commit a431fbc, ``GRADE`` in the constraints). Synthesis builds
   each adder's carry network to the clock, so the refill and cost arithmetic of the class pick and
   the pick logic came out faster: the shard's netlist met the 1,053 ps clock by synthesis's own
   estimate with 7 ps to spare, at 11,928 cells against 11,742 at 893 MHz.
2. Outline frozen (7af781f). The shard's outline script sized the die from the larger netlist and
   widened it to 72.198 um, past the locked die-area goals of both levels. The core now stays at
   the released 69.822 x 154.98 um, which the 950 MHz netlist fills to 52.15%.
3. Port budgets of the shard (55c861e). The top keeps its 616 ps of every shard port at both grades
   and the shard the rest, 436.6 ps, because the top's side is wire and pin buffers that do not
   shrink with the period.
4. Timing views on extracted wires (7301ee7, 6c1e5d9). The view writer's own extraction never
   reached the timer, so every arc of the released views left the wires out: the shard's
   ``rel_ready`` clock-to-output was 273 ps at its smallest load against 409 ps on wires, and the
   top's own timing read +145.7 ps on a shard-edge path that flat timing read at -10.1 ps. The views
   now read the final layout's SPEF, and the clock pin's minimum period is restated from the worst
   register-to-register slack: 1017.26 ps at 950 MHz and 1089.16 ps at 893 MHz, in place of the
   writer's constant 4 ppm under the period.
5. Shard registers lined up with the top's (91f4097). With the views on wires, the tree builder
   balanced each shard's clock pin against its latest sink, a memory behind its own clock buffer,
   and flat timing showed the shards' registers about 120 ps ahead of the top's. The shard now
   writes its registers' mean insertion (192.2 ps at SS) and the top delays each shard's pin
   until the two meet: four or five buffers at 950 MHz, two at 893 MHz.
6. Hold buffers off setup paths, on the routed database (e2ce36e). The top's worst path, the grant
   output ``core_gnt_flow[72]``, carried two hold buffers (78 ps at SS) with 108 ps of hold to
   spare. The route stage now removes a hold buffer from each path within 40 ps of setup where 40 ps
   of hold remain without it: 35 at 950 MHz, 5 at 893 MHz.
7. Flat timing's port reference (b5df8ad). The flat check took the port budgets from the mean
   arrival over every register of the flat design, 9,600 of them inside the shards, which at FF
   come 50 ps before the top's own. It now takes them from the top's own registers, as the top's
   sign-off does, and failed hold by 1.1 ps at ``core_rel_valid[7]`` before that change.
8. Memory clocks only on ungated leaves of their own clock (cb0f949). The first whole sign-off of
   the grade with ``--record`` failed the shard's ``equiv``, ``rtl`` and ``gatesim`` checks, and
   its ``power`` and ``ir`` after them, on the clock pins of ``u_ctx.u_bank3_hi``. The step that
   hangs each memory's clock pins on the nearest leaf of the register tree had chosen a leaf behind
   a clock gate, so that memory was clocked only while the gate's registers loaded. The step now
   traces each leaf through buffers and inverters to its clock port, takes only leaves that reach
   the port which drove the memory before the tree, and stops with FLW 972 if none does. Every
   memory of the 893 MHz layouts was already on an ungated leaf of ``sched_clk``; the rebuild at
   this commit checks that their layouts did not change.
9. Router violations routed again (5e21c93). The second whole sign-off of the shard at this grade, on the layout of change 8,
   failed only its ``routing`` check: the router had left five M4 spacing faults between the
   write-data net ``net802`` (``wdata_in[21]`` of three context memories of the west column) and
   ``u_ctx.u_bank3_lo``'s pin and the VDD strap beside it, and reported after its last round that
   the layout did not close (DRT-9910); the flow went on to the final stage regardless. A step after
   detailed routing now takes the wires of each signal net named in the router's violation report
   off and routes them again, at most three rounds, and stops the layout with FLW 973 if
   violations remain. On that layout ``net802`` routed clean in one round, and with no round allowed
   the step failed with FLW 973, as it must. Layouts that the router leaves clean, every other one
   of both grades, pass the step unchanged.

Results
-------

Slack in ps at SS (setup) and the worst of SS and FF (hold). The flow's figures are its final
report on its own extraction; the sign-off figures come from ``signoff run --only
slack,clocks,electrical`` with its own output folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 1052.6 ps (reading)
     - After changes 1 to 3
     - After changes 4 and 5
     - After changes 6 and 7
   * - Shard, setup / hold (flow)
     - -32.4 / n/a
     - +29.9 / +9.2
     - +35.1 / +7.7
     - +35.1 / +7.7
   * - Shard, setup / hold (sign-off)
     -
     -
     - +41.5 / +8.6
     - +41.5 / +8.6
   * - Top, setup / hold (flow)
     - -28.5 / n/a
     - +30.6 / +5.2
     - -1.3 / +4.8
     - +13.1 / +4.8
   * - Top, setup / hold (sign-off)
     -
     -
     - +44.7 / +8.3
     - passes (figures in the whole run)
   * - Flat, setup / hold
     - -36.2 / n/a
     - -27.2 / -39.2
     - -8.1 / +4.1
     - +14.4 / +5.5

The 893 MHz grade, built from the same commits: shard unchanged (+30.6 / +7.5 in the flow), top
+38.6 / +5.0 in the flow, flat +30.6 / +8.2.

The top's setup differs by up to 46 ps between the flow's final report and sign-off on the same
layout, on the north-edge outputs, because each takes the port budgets from its own extraction's
mean clock arrival. Flat timing agreed with the flow there and missed by 8.1 ps, which change 6
closed at its cause.

Not run here
------------

The whole sign-off of either grade, power, drop, the benches at 1052.6 ps and the hand-off check
ran in the record runs that follow (``signoff_4``). The timing views' other arcs were compared with
flat timing only on the paths named above.
