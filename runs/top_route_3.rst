Top global routing with the request crossbar's mend
===================================================

The crossbar's mend (:doc:`parked_ready_1`) added 258 cells to the top's netlist, and the top's
layout, unchanged otherwise, then failed global routing at both grades. This record gives the
diagnosis, the attempts judged at global routing, and the change that release 1.3 keeps. Every
run used the default 4 threads and the shard of release 1.3 (the quantum rule in ``sch_drr``).

The failure
-----------

At 893 MHz, with the flow of commit 2adca5e::

    [WARNING GRT-1285] 1755 nets must cross the edge of the area from (188.1, 167.0) to
    (241.7, 182.0) um, but at these settings the router counts 1622 tracks across it, so the route
    can't finish. Macros there: u_shard2.
    [INFO GRT-9038] Overflow: 18316 tracks on 14976 gcell edges, 49 edges short of tracks.
    [ERROR GRT-0116] Global routing finished with congestion.

The 950 MHz top failed in the same way (1,803 nets across the same strip above ``u_shard2``). The
same flow on the top of a2c719e, which has release 1.2's top RTL, routed: its tightest gcell was
137% of what detailed routing can fill, and no gcell edge was short of tracks.

.. list-table::
   :header-rows: 1

   * - 893 MHz, same flow
     - Before the mend (a2c719e)
     - With the mend (2adca5e)
   * - Cells after synthesis
     - 25,067
     - 25,325
   * - Cells and cell area after placement
     - 46,563, 6,251 um2
     - 48,876, 6,532 um2
   * - Global placement's wire estimate
     - 814,640 um
     - 884,720 um
   * - Global routes' wire length
     - 1,069,344 um
     - 1,199,694 um
   * - Overflow after global routing (adjusted capacity)
     - 12,435 tracks, no edge short of tracks
     - 19,010 tracks, 49 edges short of tracks

The congestion lies in the north strip from x = 100 to 260 um, heaviest above ``u_shard2``, and at
both mouths of channel 2. Channel 2 held about 6,400 cells in both placements (class-set flops,
the crossbar's picks and their buffers), so the class sets and the picks, which the plan puts in
the north strip, stood in channel 2 and reached the strips through its mouths. Synthesis mapped
the mend's compares into the same logic and remapped much of it: the netlist with the mend holds
1,478 ``OA332x1`` cells against 648, and 379 ``OAI22x1`` against 128, both cells with many pins.
Timing-driven global placement then added 1,080 um2 of buffers (28% of the movable area) and
weighted the crossbar's nets, which drew the picks together in channel 2 and the north strip.

Attempts
--------

Each line is one run to global routing at 893 MHz unless it names the other grade; "short" counts
gcell edges whose demand exceeds their tracks, which stops the flow.

.. list-table::
   :header-rows: 1

   * - Change to the flow of 2adca5e
     - Global routing
   * - None
     - 49 short; 43 short after 100 negotiation rounds instead of 30
   * - Placement density 0.55 (from 0.60)
     - 71 short
   * - Placement density 0.65, and 0.70
     - 2,675 short, and 297 short
   * - Placement with the router's congestion (``-routability_use_grt``)
     - the same result to the track as no change
   * - Soft placement blockage over all of channel 2
     - routed, no edge short; setup -144.7 ps at SS on the global routes (grant crossbar), past
       the route gate's limit of -100 ps
   * - Soft blockages over both mouths of channel 2 (30 um south, 20 um north)
     - 45 short, 49,000 tracks of overflow
   * - Soft blockage over the southern 60%, and over the southern 30 um, of channel 2
     - 433 short, and 4,197 short
   * - Layer adjustment of M6 and M7 at 0.10 (from 0.25)
     - 75 short at the south mouth of channel 2, overflow 3,100 tracks
   * - Grant pins west of channel 2, request and release pins east of it
     - 3,082 short; 59 short at 950 MHz
   * - Class-set flops fenced into channel 2, its upper part or all of it
     - tightest gcell 304% and 372%
   * - Placement for wire length and routes alone (``GPL_TIMING_DRIVEN = 0``)
     - routed at both grades, no edge short, tightest gcell 123% and 120%; setup -76.5 ps and
       -51.4 ps at SS on the global routes

Some of these were combined (the layer adjustment with the blockages, the pins and density 0.65),
and none of the combinations routed. The last change is the one that release 1.3 keeps
(``flow/auriga_sch/config.mk``): placed without timing weights, the top holds 42,572 cells and
5,996 um2 after placement at 893 MHz, fewer than before the mend, and the repairs after placement,
after the tree and on the global routes bring its timing back.
