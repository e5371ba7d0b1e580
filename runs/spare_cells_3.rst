Spare cells: groups legalized alone
===================================

This record follows ``spare_cells_2``, whose second attempt met the spare-cell target (the plan,
section Spare cells) wherever it finished, but moved the 950 MHz top's repaired crossbar cells when
the groups were legalized. The fourth attempt kept that attempt's siting and changed only the
legalization. It did not close the target at both levels and grades either, so the flow stays as at
commit 7cfebaf and release 1.3 is made from that flow with the target pending (``signoff/pending``,
row ``spare_cells``). No sign-off run was made on these layouts, and none of them is committed.
Timing figures are those of the flow's own stage reports; the final stage times on sign-off's
extraction.

Change
------

The groups are sited in the hook after the placement's timing repair
(``POST_REPAIR_TIMING_POST_PLACE_TCL``), as in attempt 2. Every other placed cell is then set
``LOCKED`` for one ``detailed_placement``, so that only the groups' cells move, and set ``PLACED``
again after it. The buffers that the repair adds on hold paths (``hold*``) join the buffers that
the groups do not serve, as in the targets check. Both levels were laid out from synthesis at both
grades, four threads a run.

The legalization took the groups to free sites beside their aims and moved nothing else: in the
893 MHz shard the largest move was 2.3 um, over the groups' cells alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Spare cells (targets check on the final DEF)
     - Timing
   * - ``sch_shard``, 893 MHz
     - 32 groups, farthest cell 13.7 um, widest group 3.4 um: pass
     - final setup +47.1 ps, hold at FF +10.2 ps
   * - ``sch_shard``, 950 MHz
     - 33 groups, farthest cell 26.1 um (``_12808_``), widest group 3.5 um: fail
     - final setup +40.1 ps
   * - ``auriga_sch``, 893 MHz
     - not reached
     - stopped at the route gate: setup -103.0 ps on the global routes, -86.5 ps in the stage
       report, ``u_req_xbar.phase[1]`` to ``core_state[35]``
   * - ``auriga_sch``, 950 MHz
     - 91 logic and 10 bus groups, farthest cell 13.6 um, widest group 5.1 um: pass
     - final setup -32.1 ps (``nic_data[12]`` to ``u_ing0.nic_ready``), -1.9 ps in the crossbar

Causes
------

The 950 MHz shard's inverter ``_12808_`` stood at (18.95, 109.89) um after the placement's repair
and at (13.93, 127.71) um after the tree stage, 22.8 um away, and stayed there. The tree stage's
setup repair moves cells as well as sizing and buffering them; its log gives::

    [INFO RSZ-9496] Moved 7 cells off the supply rails that sag most.
    [INFO RSZ-9496] Moved 10 cells off the supply rails that sag most.

The inverter stood beside the west column of context memories, whose rails sag most. Every repair
after the groups are sited can move a cell so, which no siting of the groups can foresee.

The 893 MHz top missed the route gate on the crossbar's pick paths, which start at the group
rotation register ``phase``. At global routing its clock arrives 505.9 ps after the edge, and the
capturing ``core_state[35]`` flop's at 435.8 ps, so the path loses 70 ps to skew before its
1,058 ps of logic and wire. The same paths stopped attempt 2 at 950 MHz.

Group status registers, tried and not kept
------------------------------------------

To take ``phase`` off those paths, the request crossbar's status registers were indexed by the
group that meets each shard in the next cycle, and loaded from that shard's ports, so that each
group's pick starts at registers of its own. The ports' behaviour does not change (the top bench's
``lock``, ``design`` and ``bench`` checks passed, with an assertion that each group's copy of the
parked hold equals its shard's). With attempt 4's flow:

.. list-table::
   :header-rows: 1

   * - Grade
     - After the tree
     - Global routing
     - Final
   * - 893 MHz
     - setup +103.7 ps, worst paths now at the ports
     - failed: 12 gcell edges short of tracks, the tightest area at 148% over ``u_shard2``
       (210.9, 156.2 um)
     - not reached
   * - 950 MHz
     - setup +36.1 ps
     - setup -60.7 ps, tightest area 126%
     - setup -8.2 ps over 5 endpoints (``core_state[123]`` to ``req_core[0]``); spare cells pass,
       farthest 13.8 um, widest group 5.4 um

Placement put the new registers in channel 2 at y = 85 to 110 um, half way down the die, from
where their loads reach the north strip over the shards on M6 and M7. Global routing used 13% more
track length than with the released RTL at 893 MHz. The change was not kept.

What stays open
---------------

The target is pending with the figures of release 1.3's layouts (``spare_cells_2``). Attempts 2
and 4 met it wherever the top's timing closed, so what limits it is the request crossbar's margin
at the top and the repairs' cell moves after the groups are sited. A next attempt would keep
attempt 4, let the repairs after the tree move no cells, and place the crossbar's status
registers in the north strip.
