Reading of release 1.0 at 950 MHz
==================================

Before any layout run of the 950 MHz grade, the routed layouts of release 1.0 were timed at the
grade's period of 1052.6 ps at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 34 ps setup
uncertainty), with sign-off's own extracted parasitics of the release run (``signoff_3``) and the
functional constraints read with ``GRADE=950``. The script is ``scripts/grade_reading.tcl``. It
wrote every endpoint below +15 ps and the 40 worst paths in full for the shard alone, for the top
with the shard's slow timing view, and for the flat netlist of the top and its four shards. The
shard's port budget was the released 616 ps outside. Hold was not read, because it does not move
with the period.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup (ps)
     - TNS (ps)
     - Endpoints below +15 ps
   * - ``sch_shard``
     - -32.4
     - -286.9
     - 101
   * - ``auriga_sch``, shard by its view
     - -28.5
     - -86.9
     - 33
   * - Flat, top and four shards
     - -36.2
     - -1,602.2
     - 476

These are the released figures less the 67.2 ps by which the period shrinks (shard +34.8, top
+38.7 and flat +31.3 ps at 893 MHz), so no new path appears, only the old margins run out.

Failing paths by class
----------------------

The slack to gain is the class's worst slack. Skew is the launch clock's latency less the capture
clock's, so a positive figure costs setup slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Failing endpoints
     - Worst (ps)
     - Worst path
     - Cause as read from the path
   * - Deficit arithmetic of the class pick
     - shard
     - 4
     - -32.4
     - ``u_drr.g_class[1].quantum[0]`` to ``u_drr.g_class[1].deficit[18]``
     - The refill (deficit plus quantum) is a ripple chain of 16 full-adder cells, 720 ps of the
       path. The quantum registers sit behind a clock gate and launch 43.7 ps after the deficit
       registers capture.
   * - Link store read into the deficits (the granted event's cost)
     - shard
     - 8
     - -24.2
     - ``u_link.u_bank1`` read data bit 41 to ``u_drr.positive[8]``
     - The link store's clock pin is 93.3 ps later than the deficit registers', behind a BUFx3
       with a 133 ps slew on 25 fF. Twelve full-adder cells follow.
   * - D-slot pick to the context read address
     - shard
     - 14
     - -21.4
     - ``u_select.u_queue.second_entry[4]`` to ``u_ctx.u_bank2_hi`` read enable
     - About 30 cells of request match, class pick and head-flow selection, with two hold
       buffers near the end. The request queue's register is behind a clock gate (skew +14.1 ps).
   * - Context read data and forwarding into the class lists
     - shard
     - 2
     - -5.4
     - ``u_ctx.u_bank0_lo`` read data bit 7 to ``u_lists.g_class[4].parked_count[9]``
     - The context macro's clock pin is 83.3 ps later than the class list registers'.
   * - D-slot pick to the pipeline registers
     - shard
     - 1
     - -1.0
     - ``u_select.u_queue.second_entry[4]`` to ``s1[93]``
     - The same pick logic as above.
   * - North-edge ports into the release crossbar
     - top
     - 7
     - -28.5
     - ``core_rel_valid[3]`` to ``u_rel_xbar.taken_flow[33]``
     - Four hold buffers (153 ps) sit on the path after a 14-way split; the port has 437.6 ps
       inside its 615 ps budget.
   * - South-edge NIC ingress
     - top
     - 1
     - -10.7
     - ``nic_valid[1]`` to ``u_ing1.nic_ready``
     - The ready register's input logic across the east end cap.
   * - Shard edge, shard register to top register
     - flat
     - 2
     - -10.1
     - ``u_shard0/u_rel_queue.in_ready`` to ``u_rel_xbar.rel_slot[3]``
     - 703 ps on the top's side, four repeaters from the west shard to the release crossbar. The
       top's own timing reads +145.7 ps on the same path, because the shard's slow view gives
       the ready output 116 ps less clock-to-output than the flat netlist, and a faster slew.
   * - Shard paths timed flat
     - flat
     - 142
     - -32.4
     - as in the shard, in each of the four copies
     - The same classes, with each shard's clock tree hung on the top's.

The shard's ports pass at the 616 ps outside budget: the worst, ``rel_valid`` to
``u_rel_queue.in_ready``, has +11.7 ps. The crossbars' long wires inside the top show no failing
path of their own at the top level. Clock-tree skew is part of three shard classes: gated branches
launch about 40 ps late, and the macros' clock pins are 83 to 93 ps later than the registers that
read their data.

What follows
------------

- The released netlists were synthesized at 1119.8 ps. Synthesis builds adders to the clock, so
  the first attempt synthesizes both levels again at 1052.6 ps and lays them out with repair at
  that period. That addresses the deficit arithmetic and the pick logic at their cause.
- The macro clocks' late arrival and the hold buffers on the north ports are layout matters, left
  to the second attempt if the first leaves them failing.
- The shard's view gives clock-to-output arcs that are faster than the flat netlist, so the top's
  own sign-off cannot see the shard-edge paths. Flat timing, an own check, does.
