Spare cells in both levels
==========================

Release 1.1 had no spare cells. This record covers the runs that put the spare groups of the
Auriga-SCH plan (section Spare cells) into both levels at both speed grades, and the changes that kept every
target with them in. Each figure names the layout run that made it. Timing figures are those of the
flow's final stage, which equals sign-off's to 0.01 ps (``timing_correlation_1``), unless a
sign-off run is named.

Placement of the groups
-----------------------

The first script split the logic in two at the median of its longer side until every part lay
within reach of its middle cell. That gave 89 groups in the 893 MHz shard at 16 um, far more than
the reach needs, because halves of a region rarely fit a diamond of that size. Adding a group at the
cell farthest from every group instead, and then moving each group to the middle of the cells it
serves where they all stay within reach, needed 28 groups on the same placement.

The first top run counted every cell that global placement left, including 16,232 buffers that
timing-driven placement keeps on long wires, and placed 188 logic groups (2,444 spares). The groups
now serve the synthesized netlist alone, without the buffers that placement adds on ports and long
wires.

In that run the bus groups ended at the channels' south ends, in the south strip, up to 82.4 um
from the bus flops. Legalization keeps every cell outside a fence that is not in its group, and
the bus flops stand in the fences of channels 1 and 3. A group now joins the fence of the cell that
it stands beside.

On the final layouts a cell lay up to 18.1 um from its group at the top (893 MHz, aim 16 um) and
16.1 um in the shard (aim 15 um), against the plan's 16 um, because repair and legalization move
cells after global placement. Groups now aim at 14 um, and the farthest cell of the final layouts
is 12.6 to 13.8 um.

Utilization of the 950 MHz shard
--------------------------------

The 950 MHz shard of release 1.1 filled 52.91% of its core, against the band of 51% to 53%, and its
first runs with spare cells filled 53.32% and 53.18%. Its room came from area recovery, tried in
this order on the same placement where the record says so:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Kept
   * - Power recovery (``repair_timing -recover_power``) after the tree, at setup margins of 0, 15
       and 40 ps, on the tree's database of one run
     - 7, 3 and 3 um2 less area
     - no
   * - Hold padding once, on the global routes only, in place of padding after the tree and again
       on the global routes
     - 1,033 hold buffers at 950 MHz against 1,157 in release 1.1, and 1,049 at 893 MHz against
       943, where the shard's FF hold fell to +1.1 ps by the flow's old report
     - no
   * - Slack beyond each repair's target given back as area (Tools, section Repair
       settings)
     - 1,991 to 1,979 um2 of cells (52.74% to 52.63%), SLVT cells 10.9% to 18.1%, in two runs that
       differed in this alone
     - yes
   * - The kit's delay cells ``HB1xp67`` to ``HB4xp67`` freed for hold padding, which the platform
       bars with every xp cell
     - hold buffers 1,082 (strings of ``BUFx2``, 86.9 um2) to 581 delay cells, cells 2,048 to
       1,979 um2, 53.27% to 52.63%, FF hold +4.1 to +8.3 ps
     - yes

In the hold padding of the run before the delay cells were freed, 713 of the 1,082 buffers stood in
strings of two to six in front of logic, 194 in strings in front of memory pins and 140 in front
of scan inputs. At FF a ``BUFx2`` gives 12.8 ps for 0.073 um2 and an ``HB4xp67`` 33.8 ps for 0.102
um2, about twice the delay for its area.

Slew after hold padding
-----------------------

The 893 MHz shard's first sign-off with spare cells failed ``electrical`` by one pin::

    slew/func/SS: 1 pins over; worst hold3021/A 0.322 ns (at most 0.32)

The net (``_05900_``) carries write data to three context memories along the west column, and the
hold buffer stands at its far end, 12 um beyond the last memory pin. Hold padding follows the
flow's design repair on the global routes, so nothing repaired the net after it grew. The shard now
repairs slew and capacitance once more after the padding, with a margin of 10%, and pads hold again
where that repair took it (``flow/scripts/grt_design.tcl``).

Route gate of the top
---------------------

The 950 MHz top's run after the shard's delay cells stopped at the route gate, at -93.6 ps on the
global routes against the limit of -80 ps. Its worst paths ran inside the grant crossbar
(``u_gnt_xbar.queue_head[54]`` to ``queue_head[188]``), eighteen levels with three long wires and
the capture register clocked 65 ps before the launching one. Routed with the gate at -100 ps, the
same database gave +15.2 ps at SS after extraction, and the 893 MHz top went from -27.8 ps at the
gate to +47.6 ps. The gate is now at -100 ps.

The next two 950 MHz tops, on the shard with the delay cells and then on the shard with the slew
repair, passed the gate (-72.5 and -44.6 ps) and still missed setup after extraction, by 39.8 and
17.2 ps, on the release input paths (``core_rel_valid`` to ``u_rel_xbar.taken_core`` and
``taken_flow``). Those paths carried four to seven hold buffers from the tree stage. The route
stage now judges which hold buffers can go on sign-off's extraction, in rounds
(``timing_correlation_2``), and the same database closed at +9.4 ps.

Checks of the spares
--------------------

The floorplan check counts the spares apart from the scan flops. On a copy of the 893 MHz shard's
placed DEF with one spare input (``spare_logic_0_nand2xp5_0/A``) moved from its tie net onto a
logic net, it failed::

    FAIL spare_cells: 476 spare cells, 34 of them flops, none on a chain; untied: ['spare_logic_0_nand2xp5_0/A on _03040_']
    12 passed, 1 failed

The scan check traces every chain and now also fails a scan flop that no chain reaches. On a copy of
the 893 MHz shard's final netlist with chain 3 cut in the middle::

    chains: FAIL, chain 3 ends at _00035_ after 148 flops
    chains: FAIL, 148 scan flops on no chain, such as \s1[0]$_SDFF_PP0_, \s2_core[0]$_SDFF_PP0_, \s2_core[1]$_SDFF_PP0_
    chains: 34 spare flops, on no chain

The targets check gives the spares' area and the farthest logic cell from a group of each kind,
and fails beyond the plan's 16 um. It failed the top at 18.1 um and the shard at 16.1 um in the runs
above, before the groups aimed inside the reach.

Before and after
----------------

Release 1.1's figures are from its clean-clone run (``release_1_1``). The figures with spare cells
are sign-off's, from the run record ``signoff_5`` at commit d963e02.

.. list-table::
   :header-rows: 1

   * - Figure
     - 893 MHz, release 1.1
     - 893 MHz, ``signoff_5``
     - 950 MHz, release 1.1
     - 950 MHz, ``signoff_5``
   * - Shard utilization
     - 52.44%
     - 52.70%
     - 52.91%
     - 52.66%
   * - Shard setup at SS, hold at FF (ps)
     - +34.8, +7.6
     - +37.0, +7.3
     - +40.4, +8.9
     - +33.1, +8.3
   * - Top setup at SS, hold at FF (ps)
     - +35.0, +10.3
     - +89.2, +7.6
     - +29.0, +9.0
     - +9.4, +9.6
   * - Flat setup, hold (ps)
     - +33.6, +7.1
     - +37.0, +7.7
     - +30.4, +5.2
     - +10.2, +9.6
   * - Minimum period of the shard's view at the top (ps)
     - +30.6
     - +28.6
     - +35.8
     - +24.6
   * - Shard hold buffers
     - 943
     - 872
     - 1,157
     - 622
   * - SLVT share, shard and top
     - 11.8%, 17.1%
     - 11.5%, 18.2%
     - 16.1%, 22.0%
     - 18.1%, 19.5%
   * - Power at the workload, top (mW)
     - 342.6
     - 342.5
     - 359.0
     - 358.6
   * - Drop at the top, VDD and VSS
     - 1.36%, 1.45%
     - 1.36%, 1.45%
     - 1.44%, 1.52%
     - 1.43%, 1.52%
   * - Spare cells with ties, shard and top
     - none
     - 476, 1,951
     - none
     - 462, 1,941

The hold buffer counts are those of the final DEFs. The 950 MHz top lost most of its setup margin,
and its worst path moved from the release input links to an ingress path; the release input paths
now keep +9.4 ps or more after the route stage's rounds.
