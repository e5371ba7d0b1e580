Auriga-SCH plan
===============

Auriga-SCH is the DPU's atomic-flow event scheduler. It tracks 2,048 flows hashed over four
identical shards and binds a ready flow to a core that asks for work, granting that flow's oldest
event. The block is built in two levels: the top, ``auriga_sch``, holds ingress, the request, grant
and release crossbars, configuration and the pass-through bus, and four copies of one hardened
partition, ``sch_shard`` (``u_shard0`` to ``u_shard3``), each own 512 flows. What you see at the
ports is given in :doc:`interface`. This document gives the implementation, its sizes and its
margins.

Rate and clock
--------------

Both 400GbE ports at minimum-size packets (64 bytes plus 20 bytes of preamble and gap, 672 bits)
deliver 2 x 400 Gb/s / 672 b = 1,190.5 M events/s. A shard completes one add, one dequeue and one
release in every frame of three cycles, so four shards carry 4/3 events a cycle and the clock must
be at least 1,190.5 x 3 / 4 = 892.9 MHz. The scheduler clock is therefore 893 MHz (1.1198 ns),
giving a capacity of 1,190.7 M events/s. The margin is 0.02%, so the frame may lose no slot in
steady state. Every unit is built to issue in every slot it owns.

Speed grades
~~~~~~~~~~~~

A faster grade of the same block runs ``sched_clk`` at 950 MHz (1.0526 ns). Its four shards carry
4/3 x 950 = 1,266.7 M events/s (316.7 a shard), 6.4% above the packet rate of both ports, from the
same RTL and the same frame. Every other target holds unchanged, and the port budgets outside the
block stay in ps, so only the inside share shrinks (Port budgets). The 893 MHz grade is the default
build. ``make ... GRADE=950`` builds and checks the 950 MHz grade under ``build/grade950`` and signs
it off as ``sch_shard-950`` and ``auriga_sch-950``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup / hold uncertainty
     - Registers
   * - ``sched_clk``
     - 1.1198 ns (893 MHz)
     - 10 ns
     - 34 ps / 8 ps
     - all but the bus
   * - ``bus_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps / 8 ps
     - the two bus stages

The two clocks are asynchronous and no functional signal crosses between them. ``sched_rst_n`` is
asynchronous at the pin and is synchronized by two flops (``rst_sync``). Every register resets
synchronously, because the kit's scan flops have no asynchronous reset. The shards get the
synchronized reset registered once more in the top. The bus has no reset: its two stages are a
fixed delay line with nothing to clear, and a reset there could only drop words that the port had
already taken, since the bus has no ready.

There are two modes. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 by case analysis and
both clocks run at 100 MHz from their own pins. Chains never mix clocks.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_rst_sync``
     - ``rst_sync``
     - Two-flop reset synchronizer
   * - ``u_ing0``, ``u_ing1``
     - ``ing_link``
     - Input register, decode, tag hash, 128 x 128 bit FIFO in two ``ram_2p_128x64`` as four
       32-entry queues, one a shard, with a staging register for each queue head
   * - ``u_dispatch``
     - ``ing_dispatch``
     - One add a shard a cycle, round robin between the links, with a skid register a shard so
       that ``add_ready`` only loads registers
   * - ``u_cfg``
     - ``cfg_dec``
     - Class-set table (64 x ``NUM_CLASSES``, clock-gated) and its coverage check
   * - ``u_req_xbar``
     - ``req_xbar``
     - Per-core table, exclusive allocation of waiting cores to shards
   * - ``u_gnt_xbar``
     - ``gnt_xbar``
     - Two-entry queue a shard, an output register and a skid register a cluster link, misses
       consumed
   * - ``u_rel_xbar``
     - ``rel_xbar``
     - Input register, owner check, one holding register a link, round robin into each shard
   * - ``u_pbus``
     - ``pbus_pipe``
     - Two 576-bit register stages on ``bus_clk``

Every shard port is registered on both sides, so each crossing of a shard edge runs from a flop to
a flop through at most a little steering logic.

Allocation is exclusive without any comparison between shards. The 64 cores form four groups of
16, and in cycle n shard s only looks at group ``(s + n) mod 4``. A request whose class set contains a
class parked at a shard and no class that is ready at any shard is sent to that shard only while no
other such request is outstanding there, so that parked requests cannot fill the shard's two-entry
request queue and hold off requests for ready classes.

A request that arrives while its core is still bound (its release is behind other releases to the
same shard) sets the core's pending bit instead of being dropped. The release then leaves the core
waiting. Without it the core would see both handshakes complete and wait for ever.

Shard
-----

Frame and pipeline
~~~~~~~~~~~~~~~~~~

The frame has three slots in a fixed order: release (R, phase 0), add (A, phase 1) and dequeue
(D, phase 2). Each slot issues from its own queue (release 4 entries, add 4, request 2) and the
request hold register. Every operation passes four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Context read address to the macros (the slot's phase). D also picks the class.
   * - S1
     - Context data (218 ps after the edge), forwarding merge, update. D sends the head event address
       to the link store.
   * - S2
     - Class-tail link writes. D receives the event and loads the grant register.
   * - S3
     - Own context write.

The flow context table (512 x 128 bits) is eight ``fakeregfile_128x64``: four banks by slot bits
[1:0], a low and a high half in each. The low half holds state, owning core, class, configured
class, event head, tail and count, and the tail event's cost. The high half holds the tail event's
descriptor and the ready-list link. Because the context keeps a copy of the tail event, linking a new
event rewrites the old tail entry without reading the link store.

The accesses of a frame are placed so that no macro port is used twice in a cycle, whatever banks
the three operations hit:

.. list-table::
   :header-rows: 1

   * - Access
     - Stage
     - Phase (R = 0, A = 1, D = 2)
   * - Context reads, all three slots
     - S0
     - 0, 1, 2
   * - Own low-half writes
     - S3
     - 0, 1, 2
   * - A's own high-half write (tail descriptor)
     - S3
     - 1
   * - Class-tail link writes of R and A (masked)
     - S2
     - 2, 0
   * - Link store: A writes the new entry
     - S0
     - 1
   * - Link store: A rewrites the old tail entry
     - S1
     - 2
   * - Link store: D reads the head entry
     - S1
     - 0

Operations in flight are merged by field-level forwarding from every later stage. A class-tail link
write counts as a write to that tail flow, so a pop in flight sees it. When a push and a pop meet on
a list whose head is its tail, the pushed flow becomes the head.

Read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~

The loop that sets the clock runs from the context macro's clock through its read data, the
forwarding merge and the update logic into the S2 register, and from there back through the merge
of the next operation.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,119.8
   * - Setup uncertainty
     - -34
   * - Macro read, 218 ps with the 10% derate of a typical-only view
     - -240
   * - Register setup and clock-to-output margin
     - -60
   * - Left for forwarding merge and update logic
     - 786

The macro's write setup (50 ps) is met from the S2 register, which holds the whole update a cycle
before the write.

Release to grant
~~~~~~~~~~~~~~~~

With a request waiting at the shard, in its queue or its hold register, and no contention:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t0
     - Release accepted at ``rel_*``
   * - t0+1 to t0+3
     - R slot issues (tR), context address to the macros
   * - tR+1
     - Context read, the flow joins its class list, ready bit set
   * - tR+2
     - D slot, class pick, head flow's context address
   * - tR+3
     - Context read, head event address to the link store
   * - tR+4
     - Event read, grant register loaded
   * - tR+5
     - ``gnt_valid`` at the port

The worst case is t0+8, one cycle inside the required nine.

Deficit round robin
~~~~~~~~~~~~~~~~~~~

The pick, the refill of every eligible class and the pointer update take one cycle, in the D slot's
S0. The cost of the granted event is known in S2 and is taken from the deficit before the next D
slot three cycles later. The reset quantum is 16,384, and a quantum write below 16,383, the largest
cost, sets the class's quantum to 16,383 (release 1.2 ignored such a write, and the class kept its
quantum). With any smaller quantum an event can cost more than one refill, the class keeps its
share only through a growing negative deficit, and equal quanta give unequal service (costs 8,192
and 1,024 with a quantum of 2,048 give a 4:1 share and a deficit that falls without bound).
With quantum at least the largest cost, one refill makes every eligible deficit positive, the
deficit stays within -16,382 to 131,071, and a 19-bit signed register holds it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Place
   * - Flow context, 4 banks x 2 halves a shard
     - ``fakeregfile_128x64``
     - 32
     - 8.36 x 33.6
     - shard, two columns of four on the west and east edges
   * - Event link store, 2 banks a shard
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - shard, one at the north end of each column
   * - Ingress FIFO, 2 a link
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - top, two stacked in each end cap

That is 44 macros and no ``fakeram_256x128``. The memory release withdraws the 256x128 shape
that held each flow table in two macros. The table moves to eight two-port 128x64 macros with no
added read cycle, and the kit set-up script deletes the 256x128 views from its copy of the platform,
so any such instance fails the build. Each macro is reached through a wrapper (``ram_2p_128x64``,
``ram_1p_256x64``). The project writes its own behavioral model of each macro, because the shipped
models have other pins. :doc:`rebank` lists every macro instance.

Floorplan
---------

Four shards stand in one row west to east, because every shard talks to the north crossbars and to
south ingress alike, and the bus runs west to east across them.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Shard x 4
     - 71.98 x 157.14
     - ``sch_shard``, pins north (requests, grants, releases, class status) and south (adds)
   * - Channels 1 and 3
     - 11.83 wide
     - Bus stage 1 and stage 2 flops
   * - Channel 2
     - 11.83 wide
     - Bus repeaters, clock and reset distribution
   * - North strip
     - full width x 14
     - Request, grant and release crossbars, per-core table, class sets
   * - South strip
     - full width x 10.8
     - Dispatch, configuration decoder
   * - End caps
     - 20.3 wide
     - West NIC link 0, east NIC link 1, each with its FIFO pair at the south end

The die is 364.01 x 181.98 um (2.00:1).

The shard's size follows from its 52% utilization and the 2:1 outline. The plan first took a shard
of 24,000 cells, about 3,400 um2 of cells, in 75 x 180 um. Synthesis gave 11,742 cells (see Sizes),
whose area after scan, repair growth and taps is 1,973 um2. With the ten macros (8 x 280.9 +
2 x 702.2 = 3,652 um2) the core needs (1,973 + 3,652) / 0.52 = 10,817 um2. For a shard die of
w x h the top is about (4w + 76) x (h + 24.8) um, so 2:1 needs h = 2w + 13.2. The shard core is
therefore 69.82 x 154.98 um (574 rows) and its die 71.98 x 157.14 um. The layout record
``runs/shard_place_2.rst`` gives the steps.

A column of four context macros is 134.5 um high with its gaps and cannot also carry a 42 um link
store macro in a 155 um core. The context macros stand in two columns on the west and east edges,
facing the pipeline between them (low halves west, mirrored), from 3.24 um above the core's south
edge. The two link store macros stand at the north between the columns' upper ends, facing each
other across an 8 um channel under the grant pins, because a grant's descriptor is read from the
link store. Rows remain below and above each column, so the M5 supply straps over the macros reach
the standard-cell rails inside the shard.

Shards route and carry supply on M1 to M5 only. The top routes on M1 to M7. The bus uses M6 and M7
over the shards' middle band, away from the crossbar wiring in the north strip and the northern
20 um of the shards. Bus flops stand only in channels 1 and 3, which puts about 100 um of wire
before stage 1 and after stage 2. The outline is fixed at RTL freeze.

RTL freeze
----------

RTL freeze is declared at commit 7d722db, the last change to ``rtl/``. Its final changes came from the
first full pass: the release input register, the skid registers of the add ports and the grant
links (flat timing and the top's sign-off, ``runs/top_route_2.rst``), the ninth scan chain that they
made necessary, and the reset mask of the top's ports (third review, T3). From freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit, and coverage
runs in CI at both levels.

The outline is fixed at freeze, derived as in the floorplan section above.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``auriga_sch``
     - 364.01 x 181.98 (2.00:1)
     - 66,243
     - 361.85 x 179.82
     - 65,069
   * - ``sch_shard``
     - 71.98 x 157.14
     - 11,311
     - 69.82 x 154.98 (574 rows)
     - 10,821

The shard's cells, taps and macros fill 52.44% of its core (5,674 of 10,821 um2). Each sign-off
configuration holds its die area as a goal, so a larger outline fails sign-off.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay (ps)
     - Left inside (ps)
   * - Core request, grant, release (north)
     - ``sched_clk``
     - 615
     - 1,119.8 - 615 - 34 = 470.8
   * - NIC ingress (south)
     - ``sched_clk``
     - 450
     - 1,119.8 - 450 - 34 = 635.8
   * - Pass-through bus (west in, east out)
     - ``bus_clk``
     - 450
     - 1,000 - 450 - 30 = 520

At 950 MHz the same budgets leave 1,052.6 - 615 - 34 = 403.6 ps inside at the north edge and
568.6 ps at the south edge. The bus keeps its own clock and its 520 ps.

Each shard port meets a register of the top, flop to flop. The top's side of that crossing (its
register, the wire across the channel and the pin buffer) is given 616 ps at both grades, because
none of it shrinks with the period, and the shard keeps the rest: 504 ps at 893 MHz and 436.6 ps at
950 MHz, where the shard's worst port path kept +11.7 ps on the released layout (``grade950_reading``).

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF. Every core and NIC port meets a
register in the strip next to its edge, so 470.8 ps is ample for the pin buffer and 10 um of wire.
The bus crosses about 95 um from the west edge to channel 1 and from channel 3 to the east edge, which
repeaters on M6 and M7 cover well inside 520 ps.

Power
-----

M8 and M9 carry the top's mesh. Supply enters from bumps over the block, on a 50 um array for each
rail. Each bump is modelled as feed points on every M9 strap under its 16 um pad, because a pad
spreads its current over the straps beneath it. The top joins each shard's M5 straps through via
stacks on a fixed pitch, the bus band included, where M6 tracks are reserved for them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top straps (width / pitch, um)
     - Role
   * - M9
     - 4.0 / 10.8, vertical
     - Mesh under the bumps
   * - M8
     - 1.7 / 5.4, horizontal
     - Mesh, carries the end caps' current from the nearest bump columns
   * - M7
     - 0.544 / 10.8, vertical
     - Over each shard, placed within 0.5 um of the shard's edge straps
   * - M6
     - 0.576 / 5.4, horizontal
     - One via stack on every shard strap it crosses (383 VDD and 382 VSS a shard)
   * - M5
     - 0.12 / 5.4 in the channels and end caps, 0.12 / 2.7 over the FIFO macros
     - Joins the rails and the FIFO macros' M4 pins
   * - M6 and M7 over the FIFO macros
     - 0.288 and 0.544 / 2.7
     - Carry each FIFO's current up to M8, because the end caps lie beyond the last bump column

The shards' straps nearest their edges feed the flow-context macro columns, so their current must
not run along M6 from an M7 strap 5 um away. The top's own M7 straps keep their 10.8 um pitch,
because M7 at 5.4 um took enough routing from the north part of the shards to cost 100 ps in the
request crossbar.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add: 2.0%
for the top, from the bumps to the via stacks on the shard straps and its own cells, and 1.0% for a
shard, from those via stacks to its cells. The shard's own check takes the via stack positions as its
feed points, so the run along its M5 straps is counted. Macros are counted at 3 mW for each 256x64
and 2 mW for each 128x64: 64 mW of flow context, 24 mW of link store and 8 mW of FIFO, 96 mW in all.

The sum over both levels is measured on the flattened layout (``scripts/flat_ir.py``): the top's and
the four shards' cells and supply wiring in one grid, each cell loaded with its own level's sign-off
power and the rails fed at the bump points. The top's sign-off check also loads each shard with its
own run's power, but draws that current at one node on each of the shard's supply pins, on the row
through the shard's centre, so its figure for the top is far above what the flat grid shows.

Test
----

Every flop is a scan flop except the first stage of the reset synchronizer and the spare flops
(Spare cells), which stay off the chains. Chains hold at most 600
flops and one clock each. A shard has eight chains on its own scan ports, wired straight to top
ports. The top has nine ``sched_clk`` chains and two ``bus_clk`` chains (1,152 bus flops). Clock gates
(``clk_gate``, an ICG whose test enable is ``scan_en``) gate configuration registers, the class-set
table and queue storage. Scan flops replace the plain ones after the floorplan and are stitched by
location after global placement.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can be made in the metal and
via layers alone. Spares stand in groups. Each group has one tie cell (``TIELOx1``) that holds every
input of its spares low, and the spares' outputs are open. A metal-only change takes a spare's
inputs off the tie net and wires the spare into the new logic (:doc:`integration`, section ECOs).

Cell mix
~~~~~~~~

The mix follows what the levels' netlists use most. In release 1.1's final netlists:

.. list-table::
   :header-rows: 1

   * - Function
     - Shard
     - Top
     - Spare
   * - Inverter
     - 2,667
     - 7,215
     - ``INVx1``, two
   * - Flop (scan flop in the design)
     - 2,371
     - 6,373
     - ``DFFHQNx1``
   * - Buffer
     - 1,633
     - 16,391
     - ``BUFx2``
   * - AND2
     - 781
     - 1,061
     - ``AND2x2``, two
   * - NOR2, NAND2, OR2
     - 433, 84, 284
     - 273, 221, 418
     - ``NOR2xp33``, ``NAND2xp5``, ``OR2x2``
   * - AO21, AOI21, OAI21
     - 311, 75, 25
     - 414, 76, 110
     - ``AO21x1``, ``AOI21xp5``, ``OAI21xp5``
   * - XOR2, XNOR2, full adder
     - 31, 52, 442
     - 36, 19, 65
     - ``XOR2xp5``
   * - AO32, AO221, OR3, AND3 to AND5 and the other wider cells
     - 4,261
     - 9,958
     - none, each is built from two or three of the cells above

A flop comes with its reset. The design's registers reset synchronously, through an AND2 in front
of D, so each group holds one ``DFFHQNx1`` and one ``AND2x2`` for its reset beside a second ``AND2x2``
for logic. ``DFFHQNx1`` has only QN, as the design's ``SDFH`` flops have, so a new register keeps the
polarity that the netlist gives it. Every spare is RVT, the threshold of 74% of the shard's cells
and 68% of the top's. A threshold cannot change in a metal-only fix, and SLVT spares would count
against the SLVT share.

A group is thirteen spares and the tie cell, 85 sites in one row (4.59 um) and 1.24 um2.

The top's bus stages get groups of their own on ``bus_clk``: two ``DFFHQNx1``, one ``INVx1`` and one
``BUFx2`` and the tie cell (0.74 um2). The bus is a fixed pipe of two register stages, so the fix
that it can need is a register on its own clock, for example a bit whose stage was left out or
crossed with another. ``bus_clk`` is asynchronous to ``sched_clk``, so no ``sched_clk`` spare can
serve there.

Reach
~~~~~

Every logic cell lies within 16 um (Manhattan) of a group of its kind, measured to the centre of
the group's cells, and every cell of a group lies within 8 um of that centre. That is the wire that one gate delay allows at SS. A ``NAND2xp5`` of the mix
drives about 9.6 kohm (its Liberty adds 13.8 ps per 1.44 fF at SS), and a signal wire is about
0.173 fF and 32.3 ohm a um. A 16 um wire then adds 9.6 x 0.173 x 16 + 0.5 x 0.0323 x 0.173 x
16\ :sup:`2` = 27.3 ps, the gate's own delay at a fanout of about four (27.1 ps at 1.44 fF and a
20 ps input slew). A spare within reach therefore costs at most about one more gate delay than a
cell placed where the logic is.

Groups are placed after global placement, when scan is stitched (``flow/scripts/spare_cells.tcl``).
The script takes the cells of the synthesized netlist, without the buffers that placement adds on
ports and long wires, since a functional change does not start there. It puts a group at the
middle of the logic, then adds a group at the cell farthest from every group until every cell is
within 14 um of one (13.5 um at the top), and then moves each group to the cell nearest the median
of the cells it serves wherever they all stay within that distance. What is left of the 16 um is
for the cells that move after global placement. On release 1.2's layouts repair and legalization
moved a shard cell at most 1.1 um and a top cell 2.5 um farther from its group, but on release
1.3's the placement's timing repair moved some cells 12 to 15 um (section Figures below). The bus groups
follow the bus flops alone and join their channels' placement fences. The result spreads through the shard's logic between and beside the memory columns, and at the top
through the north strip, the south strip, the end caps with the ingress and configuration logic and
the channels, where logic lies.

The groups of the 893 MHz layouts, drawn alone beside the macros and ports (``make layout`` draws
them for each level and grade):

.. image:: images/sch_shard_spares.png
   :width: 220
   :alt: Spare groups of the shard between and beside the memory columns

.. image:: images/auriga_sch_spares.png
   :width: 560
   :alt: Spare groups of the top in the north and south strips, the end caps and the channels

Clocks, ties and test
~~~~~~~~~~~~~~~~~~~~~

A spare flop is wired to its clock's root net before the tree is built, and is left free, so that
the tree builder clocks it as it clocks every register. A spare flop that was held untouchable
would stop the tree builder. A metal-only change then wires only D and QN. Its D is tied low and
its QN is open, so it starts no path and ends none, and timing repair leaves it as it is. The
spare gates and the tie nets are held untouchable, so repair neither sizes nor removes them, and
fill goes round them as round every placed cell. No spare is on a scan chain. The floorplan check
and the scan check count the spares apart, and the scan check still traces every stitched flop.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Groups
     - Spare cells with ties
     - Area (um2)
     - Share of the level's logic area
     - Farthest logic cell (um)
     - Widest group (um)
   * - ``sch_shard``, 893 MHz
     - 33
     - 462
     - 40.9
     - 2.07%
     - 12.8
     - 3.6
   * - ``sch_shard``, 950 MHz
     - 32
     - 448
     - 39.7
     - 2.02%
     - 27.1, missed
     - 2.9
   * - ``auriga_sch``, 893 MHz
     - 132 logic, 16 bus
     - 1,928
     - 175.5
     - 2.91%
     - 20.5 logic, missed; 13.4 bus
     - 11.7, missed
   * - ``auriga_sch``, 950 MHz
     - 157 logic, 15 bus
     - 2,273
     - 205.7
     - 3.48%
     - 15.6 logic, 10.6 bus
     - 129.1, missed

The figures come from the final layouts of commit 7cfebaf at both grades, the layouts of the run
record ``signoff_7``, as the project's targets check gives them. Three of the four miss the
target. The placement's timing repair moved cells up to 15 um after the groups were placed, and
groups sited among the few cells that global placement leaves over a shard or in a bus channel's
fence were scattered by legalization (:doc:`../runs/spare_cells_2`). The share is of the level's own
cell area without the spares, the shards and the memories.

Release 1.3
-----------

Release 1.3 changes two outcomes at the ports from release 1.2, and is a new layout of both levels
at both grades.

* A quantum write below 16,383 sets the quantum to 16,383 (:doc:`interface`, section Quantum
  writes). ``sch_drr`` drops the minimum compare from its write enable and stores the larger of the
  written quantum and 16,383.
* A waiting core is held for a class parked at a shard only when no class of its set is ready at
  any shard (:doc:`interface`, section Requests, grants and releases). ``req_xbar`` registers the
  union of the four shards' ``cls_ready`` beside its copies of them (``ready_anywhere``), and each
  group's parked pick leaves out a core whose class set meets it. In release 1.2 the shard that the
  rotation reached first could take the core for its parked class while the class was ready at
  another shard, and hold it for 64 cycles a time for as long as the parked flow stayed bound.

The quantum change was first made as a metal-only ECO on release 1.2's shard,
``eco/quantum_clamp``: a 17-gate patch on spare cells that signed off at both levels and grades
(:doc:`../runs/eco_quantum_clamp_1`, :doc:`../runs/signoff_6`). Its scripts and patches stay in the
tree and run at commit 2acd0a3, whose RTL is release 1.2's. The parked rule cannot be made that
way. It tests each of the 64 cores' 12-bit class sets against the union, at least eight gates a
core even with the spares' AOI21 and OAI21 cells, in the request crossbar's corner of the top,
while every spare group holds one cell of each function and the ECO stage reaches 16 um
(:doc:`../runs/parked_ready_1`).

Sizes
-----

The estimates were 24,000 cells a shard and 17,000 for the top's own logic. ``NUM_CLASSES`` could be
set between 6 and 12 after the first synthesis to come nearest 24,000 a shard, without changing
throughput. Synthesis of the full RTL gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_CLASSES``
     - Cells
     - Flops
   * - ``sch_shard``
     - 6
     - 9,261
     - 1,927
   * - ``sch_shard``
     - 8
     - 10,226
     - 2,075
   * - ``sch_shard``
     - 10
     - 11,089
     - 2,223
   * - ``sch_shard``
     - 12
     - 11,742
     - 2,371
   * - ``auriga_sch``, own logic, first full RTL
     - 12
     - 22,787
     - 5,550
   * - ``auriga_sch``, own logic, at RTL freeze
     - 12
     - 25,652
     - 6,374

``NUM_CLASSES`` is therefore 12, the size nearest 24,000 a shard. The top grew by 824 flops after
its first layout: an input register on each release link (120) and a skid register on each shard's
add port (264) and on each grant link (440), which keep the ports' readies out of deep logic. Its
5,221 ``sched_clk`` scan flops take nine chains of at most 600.

The planned sizes are therefore corrected to about 12,000 cells a shard and 25,600 for the top's own
logic, about 73,600 over all levels, against the first estimate of 113,000. The shard is about half
its estimate at twelve classes because its large state is in the macros: the 64 kbit flow context
and the 32 kbit link store. What remains in flops is the pipeline, the three input queues, the
512-bit free map and the per-class lists, deficits and quanta, 2,371 flops in all. The classes are
the only part that scales, and six more of them add only 2,481 cells (9,261 at six, 11,742 at
twelve), so no class count within the permitted 6 to 12 comes near 24,000. The top is about a third
above its estimate, mostly in the per-core table, the grant path and the 1,152 bus flops. Neither
level was padded or cut. The shard's outline follows from its real area at 52% utilization, as the
floorplan section derives.
