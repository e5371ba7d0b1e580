Spare cells on release 1.3's layouts
====================================

The plan (section Spare cells) puts every logic cell within 16 um of a group of its kind, measured
to the centre of the group's cells. On the layouts of commit 7cfebaf, the first with both release
1.3 changes and the top placed for wire length alone, the targets check missed that at both
grades. These runs looked for the cause and tried three changes to the flow. None met the target
at both levels and both grades with timing and routing closed, so the flow stays as at 7cfebaf and
the target stays open. Timing figures are those of the flow's final stage unless a sign-off run is
named.

What the targets check found
----------------------------

The check now also fails a group whose cells stand more than 8 um from their centre (commit
c0e9274), since the reach is measured from that centre. On the layouts of 7cfebaf, built in the
clone of ``signoff_7``:

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Farthest logic cell
     - Widest group
     - Result
   * - ``sch_shard``, 893 MHz
     - 12.8 um
     - 3.6 um
     - pass
   * - ``auriga_sch``, 893 MHz
     - 20.5 um (``_26345_``, an inverter of link 1's ingress)
     - 11.7 um
     - fail
   * - ``sch_shard``, 950 MHz
     - 27.1 um
     - 2.9 um
     - fail
   * - ``auriga_sch``, 950 MHz
     - 15.6 um
     - 129.1 um (group 61)
     - fail

Causes
------

Two causes were read from the databases of each stage of the 893 MHz top.

- The placement's timing repair (``3_6_place_repair_timing``, repair and legalization after detailed
  placement) moved cells after the groups were placed. ``_26345_`` stood at (306.7, 3.9) beside group
  8 after global placement and detailed placement, and at (321.9, 3.8) after the repair, 15 um
  along the south strip. Its neighbours in link 1's ingress logic moved 12 to 13 um. The groups aim
  2.5 um inside the reach (13.5 um at the top, 14 um in the shard), which covered the moves of the
  runs with spare cells before, but not these.
- Global placement leaves a few cells over the shards and in the bus channels' fences, and a group
  was sited among them (groups 59 and 61 of the 950 MHz top serve 1 and 2 such cells). No row is
  free for logic there, so legalization took the group's cells to the nearest free rows, some
  60 um apart, and the group's tie cell 70 um from its gates.

Attempts
--------

Each attempt changed ``flow/scripts/spare_cells.tcl`` or its hook and ran ``make layout`` at both
grades in a scratch checkout, from placement on, with the same thread counts.

.. list-table::
   :header-rows: 1

   * - Attempt
     - 893 MHz
     - 950 MHz
   * - 1. Count a cell that global placement left over a shard's or memory's footprint at the
       nearest point outside its halo, 2.5 um and a row beyond, before siting the groups (top only)
     - 397 cells moved off the shards; top final setup +54.1 ps, 0 router violations; farthest cell
       25.6 um (``_26345_``), a group sited in channel 3's bus fence spread over 130.8 um
     - top stopped before detailed routing: setup -87.2 ps at global routing
       (``u_req_xbar.parked_classes[9]`` to ``core_state[69]``), -103.4 ps at the route stage's
       gate of -100 ps
   * - 2. Site the groups after the placement's timing repair, in the hook after that step, and
       legalize them there, both levels
     - shard farthest 13.8 um, widest group 2.9 um; top 97 logic and 12 bus groups, farthest
       13.8 um, widest 3.6 um; top final setup +18.2 ps, hold at FF +9.8 ps, 0 router violations
     - shard farthest 13.4 um, widest 3.5 um, final setup +27.8 ps; top stopped before detailed
       routing: setup -55.9 ps after the tree and -133.5 ps at global routing
       (``u_req_xbar.phase[1]`` to ``core_state[91]``)
   * - 3. As 2, and repair the placement's timing again after legalizing the groups
     - shard stopped: the router left 4 violations, M4 spacing at the pins of context banks 2 and 3
       on one repair net, after three rounds
     - shard farthest 26.4 um; top setup +21.0 ps after the tree and -48.8 ps at global routing,
       0 router violations, final setup -10.0 ps over 6 endpoints
       (``u_req_xbar.parked_classes[38]`` to ``req_set[31]``), widest group 8.3 um

Attempt 2 met the target wherever it finished, and removed both causes. At 950 MHz the groups in
the crowded north strip moved the request crossbar's repaired cells, whose paths keep little margin
at that grade since the parked-hold mend (``top_route_3``), and no repair after the tree or the
global routes took it back. Attempt 3 took most of it back at the top but moved shard cells out of
reach again, and in the 893 MHz shard it left routing that the router could not close.

What stays open
---------------

The spare-cell target is missed at three of the four level and grade pairs of 7cfebaf's layouts,
which ``signoff_7`` signs off. Attempt 2's placement of the groups is the best found. The next
attempt should keep it and give the 950 MHz top's request crossbar the margin that the groups take,
rather than change the groups again. These runs were judged on the flow's own reports and on the
targets check alone; no sign-off run was made on their layouts, and none of them is committed.
