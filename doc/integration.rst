Integration notes
=================

Auriga-SCH is delivered as one hard block, ``auriga_sch``, with four copies of the hardened
partition ``sch_shard`` inside it. You place it as a macro and connect it as described here. The
port behaviour is in :doc:`interface` and the implementation in :doc:`plan`. Each measured figure
names the run it comes from: a layout run, the clean sign-off run of both levels for release
1.0 (``signoff_3``), which also ran the project's own checks and the flat drop check on the same
layouts, or the run record of both speed grades (``signoff_4``). Figures without a grade are those
of the 893 MHz grade.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/`` from a clean checkout,
after ``make signoff``, whose parasitics and slacks it takes. It stops when the sign-off run is
missing or was made on other layouts. Views are built, never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Made by
   * - GDS, shard
     - ``sch_shard.gds``
     - the shard's final layout stage
   * - GDS, top, with the four shards merged in
     - ``auriga_sch.gds``
     - the top's final layout stage; ``scripts/handoff_gds.py`` checks the merge
   * - LEF abstract
     - ``sch_shard.lef``, ``auriga_sch.lef``
     - the shard's final layout stage; ``make handoff-views`` for the top
   * - Gate-level netlist
     - ``sch_shard.v``, ``auriga_sch.v``
     - each level's final layout stage
   * - Parasitics, each sign-off corner
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - ``make signoff``, copied by ``make handoff-views``
   * - Liberty, slow, typical and fast
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - one session a corner, from constraints without the port drivers; the shard's in its final
       stage, the top's in ``make handoff-views``
   * - Constraints, each mode and sign-off corner
     - ``<level>_func_SS.sdc``, ``_func_TT``, ``_func_FF``, ``<level>_shift_SS.sdc``, ``_shift_TT``,
       ``_shift_FF``
     - ``scripts/handoff_sdc.py`` in ``make handoff-views``
   * - Check of the constraints against sign-off
     - ``build/handoff_check/``
     - ``scripts/handoff_check.py`` in ``make handoff-check``

The kit has one set of extraction rules, so the three parasitic files of a level are the same.

The project's constraints count the port budgets from the mean clock arrival at the port registers,
which a helper of the sign-off installation finds in the layout. The hand-off constraints stand
alone: the generator times the final layout one corner at a time, as sign-off does, and writes
every port budget against a named register clock pin, the one that sign-off takes at that corner:
``-max`` delays count from its late arrival and ``-min`` delays from its early arrival. Each corner
has its own file, because the register nearest to the mean arrival differs between corners; the
files of a mode differ only in that pin. Release 1.0's hand-off constraints held one file a mode,
with ``-max`` delays against one register and ``-min`` delays against another, but OpenSTA keeps
one reference pin for each port and clock edge, the last one given, so its ``-min`` delays counted
from the ``-max`` register as well. The check passed there within 0.704 ps; at 950 MHz the same
form missed by 3.2 ps of hold at TT, and the files of one corner match sign-off exactly.

``make handoff-check`` reads each level's hand-off views alone in a fresh timer session for every
mode and sign-off corner, and compares the worst setup and hold slack with the sign-off run's. Every
one of the twelve sessions of each grade was within 0.001 ps in the release runs of releases 1.1
1.2 and 1.3 (``release_1_1``, ``release_1_2``, ``release_1_3``), and the check failed as required on a copy of the shard's constraints with one
port budget taken out. Time the block as
sign-off does:

- Load a copy of the kit's sequential Liberty with the ``when`` condition of the clock gate's
  clock-to-output arc removed (``scripts/handoff_liberty.py`` writes it). With the kit's own file,
  the timer passes no edge through a clock gate whose enable is held, and the registers behind it
  go untimed.
- Turn on recovery, removal and clock-gating checks, which are timer settings, not constraints.
- Load the ``fakeram_256x64`` Liberty at the top as well, since the top's constraints derate it for
  flat timing of the whole block.

The kit set-up script (``flow/kit_setup.sh``) copies the ASAP7 platform into the build folder and
deletes the withdrawn ``fakeram_256x128`` views. Run it as ``make kit`` before your own flow, and
use the same copy, so that no 256x128 instance can enter the chip. :doc:`rebank` lists every memory
macro.

Speed grades
------------

The block comes in two speed grades of ``sched_clk``, built from the same RTL: 893 MHz
(1.1198 ns), the default build and the grade of release 1.0, and 950 MHz (1.0526 ns), built with
``GRADE=950`` into ``build/grade950/`` and signed off as ``sch_shard-950`` and ``auriga_sch-950``.
Each grade has its own synthesis and layout, so take the views of the grade that you integrate:
``make handoff GRADE=950`` writes them to ``build/grade950/handoff/`` under the same names.
``bus_clk``, the shift period, the port budgets outside the block, the outline, the pins, the bumps
and the scan chains are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 893 MHz
     - 950 MHz
   * - ``sched_clk`` period
     - 1.1198 ns
     - 1.0526 ns
   * - Throughput, required and measured
     - at least 1,190, 1,190.6 M events/s
     - at least 1,266, 1,266.6 M events/s
   * - Left inside the block, ``core_*`` ports
     - 470.8 ps
     - 403.6 ps
   * - Left inside, ``nic_*`` and the ``sched_clk`` scan bits
     - 635.8 ps
     - 568.6 ps
   * - ``sched_rst_n`` maximum delay to the synchronizer
     - 1,119.8 ps
     - 1,052.6 ps
   * - Mean ``sched_clk`` arrival at the port registers, SS
     - 396.0 ps, port register skew 16.1 ps
     - 343.5 ps, port register skew 12.2 ps
   * - Mean ``bus_clk`` arrival at the bus registers, SS
     - 233.9 ps
     - 201.2 ps
   * - Top's sign-off, setup (SS) and hold (FF)
     - +4.7 ps (``u_req_xbar.parked_classes[46]``), +9.1 ps (``u_gnt_xbar.queue_head[220]``)
     - +6.1 ps (``u_req_xbar.parked_classes[2]``), +10.2 ps (``u_req_xbar.ready_classes[14]``)
   * - Flat timing across the hierarchy, setup (SS) and hold (FF)
     - +4.2 ps, +9.1 ps
     - +5.4 ps, +9.9 ps
   * - Shift mode setup at SS (``sched_rst_n``)
     - +1,065.5 ps
     - +974.9 ps
   * - Power at the workload
     - 342.6 mW, 71.75 mW a shard
     - 356.9 mW, 74.85 mW a shard
   * - Static drop, top's sign-off check
     - 1.37% (VDD), 1.51% (VSS)
     - 1.42% (VDD), 1.51% (VSS)
   * - Static drop over both levels, flat
     - 1.646% (VDD), 1.806% (VSS)
     - 1.719% (VDD), 1.835% (VSS)

Both columns come from the release runs of release 1.3 (``release_1_3``), which give the figures
of the run record ``signoff_7`` on the same layouts. The clock arrivals are
sign-off's ``clocks`` check. The sections below
give the 893 MHz grade's figures of release 1.0 (``signoff_3``, ``top_route_2``) where they name
those runs; the top's later layouts differ from release 1.0's through the changes
of ``grade950_attempt_1`` (timing views on wires, the shards' clocks lined up with the top's, hold
buffers taken off setup paths), of ``spare_cells_1`` (spare cells) and of ``top_route_3`` (the top
placed for wire length alone), so for release 1.3 its figures are those of the table above.

The throughput figures hold while every shard has events queued. Hashed traffic at the line rate of
both ports loads every shard's add slot to its limit, so it is carried only while the stores hold a
reserve, and a shard that falls behind stops the link.

Inside the block, each shard's ports keep 616 ps for the top's wires and pin buffers at both
grades, and the shard has the rest of the period: 503.8 ps at 893 MHz and 436.6 ps at 950 MHz.
The top delays each shard's clock pin so that the shard's registers and the top's meet in time.

The Liberty views of both levels state on each clock pin the minimum period that the level's own
register paths allow at that corner, on the final layout's wires: the period less the worst setup
slack of those paths. Port paths are left out, because you time them through the views' setup and
clock-to-output arcs. The shard's slow view states 1,083.57 ps at 893 MHz and 1,027.12 ps at
950 MHz, so the top's minimum-period item passes by 36.2 ps and 25.5 ps. The top's slow view
states 1,119.84 ps on ``sched_clk`` and 825.93 ps on ``bus_clk`` at 893 MHz, and 1,048.68 ps and
806.49 ps at 950 MHz (``make handoff`` of each grade in ``signoff_7``; the 893 MHz figures again
in ``release_1_3``). At 893 MHz the stated
``sched_clk`` figure is 0.04 ps above the period, because the views are timed on the
place-and-route tool's own extraction of the final layout, where the worst register path reads
-0.04 ps. On sign-off's extraction the same path reads +4.20 ps and the minimum period 1,115.60 ps,
and sign-off gives it +4.7 ps. A minimum-period check of the top's view at 893 MHz will therefore
fail by 0.04 ps, and this stays open. Release 1.0's views stated the period
less 4 ppm, a figure of the view writer's own (``shard_views_1``).

Outline and pins
----------------

The block is 364.014 x 181.98 um (2.00:1), with its origin at the lower-left corner. The final
layout of top layout run 8 (``top_route_2``) places the pins as follows:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - Core clusters
     - ``core_req_*``, ``core_gnt_*``, ``core_rel_*`` (616 pins)
     - North
     - M5
     - x = 40.6 to 327.9
   * - NIC ingress
     - ``nic_valid``, ``nic_ready``, ``nic_data`` (260 pins)
     - South
     - M5
     - x = 1.8 to 169.9 (link 0), 194.0 to 363.2 (link 1)
   * - Pass-through bus
     - ``pbus_in`` (576 pins)
     - West
     - M6
     - y = 40.1 to 137.9
   * - Pass-through bus
     - ``pbus_out`` (576 pins)
     - East
     - M6
     - y = 40.1 to 137.9
   * - Clocks, reset, scan
     - ``sched_clk``, ``bus_clk``, ``sched_rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (90 pins)
     - South
     - M5
     - x = 13.5 to 356.5
   * - Supply
     - ``VDD`` (33 straps), ``VSS`` (34 straps)
     - Whole block
     - M9
     - 4 um wide on a 10.8 um pitch, 179.8 um long

The clock and reset pins lie near the middle of the south edge: ``sched_rst_n`` at x = 178.092 um,
``bus_clk`` at 181.452 um and ``sched_clk`` at 185.292 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Functional period
     - Shift period
     - Uncertainty, setup / hold
     - Mean arrival at the port registers, SS (``signoff_3``)
   * - ``sched_clk``
     - All but the bus
     - 1.1198 ns (893 MHz)
     - 10 ns
     - 34 / 8 ps
     - 384.4 ps, skew 17.9 ps over 809 registers
   * - ``bus_clk``
     - The two bus stages
     - 1.000 ns
     - 10 ns
     - 30 / 8 ps
     - 230.4 ps, skew 2.9 ps over 1,152 registers

The two clocks are asynchronous, and no signal crosses between them, so you need no synchronizer
outside the block. The constraints declare no clock group, so that a path added between the clocks
by mistake would be timed and fail. The top's sign-off finds no unlisted crossing and one listed
one, the reset input (``signoff_3``).

Reset
-----

``sched_rst_n`` is active low and asynchronous at the pin. It enters only the two-flop reset
synchronizer, every register resets synchronously from its output, and each shard gets the
synchronized reset one cycle later. Hold ``sched_rst_n`` low for at least two rising edges of a
running ``sched_clk``. A shorter pulse, or a reset while ``sched_clk`` is stopped, may leave the
block as it was. A reset clears every queue, the core entries, the class sets
and the quanta, and then each shard sweeps its flow contexts to idle in 128 cycles. Every ready and
every valid output of the top is 0 from the second rising edge of ``sched_clk`` after
``sched_rst_n`` falls, the edge at which the synchronized reset goes low, until the sweep has ended.
Events in flight are lost, and a core must treat the reset as the loss of its binding, as the
Scheduler reset section of :doc:`interface` describes. ``bus_clk`` has no reset, and the bus keeps
running through a scheduler reset.

The pin is timed to the first synchronizer flop with a maximum delay of one functional period
(1,119.8 ps) and no hold requirement, and has +1,065.3 ps of slack at SS (top layout run 8, final
report, ``top_route_2``). The reset simulation holds ``sched_rst_n`` low for 16 cycles and passes on
the RTL and the synthesized netlists (``signoff_3``). A shorter reset was not simulated.

Class quanta in release 1.3
---------------------------

Release 1.3 changes one outcome at the ports from release 1.2. A class quantum write (ingress code
2) to a class below ``NUM_CLASSES`` (12) whose quantum is below 16,383 sets that class's quantum to
16,383. Release 1.2 ignored such a write, and the class kept its quantum without any sign. 16,383 is
the largest event cost and the smallest quantum for which one refill makes every eligible deficit
positive. A quantum of 16,383 or more is still written as given, a write to class 12 to 15 is still
ignored, the reset quantum is still 16,384, and the write still reaches all four shards through the
ingress queues. The Quantum writes section of :doc:`interface` gives every case.

Over time each always-ready class gets service (the sum of its granted costs) in proportion to its
quantum, so quanta act as class weights, and weights below the floor all collapse to the same
share. For example, firmware that gives four always-ready classes the weights 8:4:2:1 as quanta
32,768, 16,384, 8,192 and 4,096 expects shares of 53%, 27%, 13% and 7%. Release 1.3 holds quanta
32,768, 16,384, 16,383 and 16,383, which give shares of 40%, 20%, 20% and 20%. Release 1.2 left the
last two classes at their earlier quanta (16,384 after a reset), which gives the same shares to
within 0.01%. Neither release reports this, and no port reads a quantum back.

Scale the weights so that the lightest class gets at least 16,383. Quanta 131,064, 65,532, 32,766
and 16,383 give the 8:4:2:1 shares in both releases. With the 17-bit quantum field the largest
ratio between two classes is therefore 131,071 to 16,383, just over 8:1, and a set of weights with
a wider spread cannot be expressed.

The shares follow the quanta only among requests that carry all of the classes concerned in their
class sets, so you set the cores' class sets together with the quanta (the deficit round robin
paragraph of :doc:`interface` gives a mixed case). Send every quantum write on one NIC link. The
four shards then apply writes in the order they were sent, while writes to one class from both
links in one cycle can leave the shards with different quanta for that class.

Port timing
-----------

Input and output delays count from the mean clock arrival at the block's port registers, given in
the Clocks section, and your side must meet the same split. Every input is timed with a
``BUFx4_ASAP7_75t_L`` driver and every output with a 4 fF load, under 5% on-chip variation. Each
port has a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay, func
     - Maximum delay, shift
     - Left inside, func
   * - ``core_*``
     - ``sched_clk``
     - 615 ps
     - 615 ps
     - 470.8 ps
   * - ``nic_*``
     - ``sched_clk``
     - 450 ps
     - 450 ps
     - 635.8 ps
   * - ``pbus_in``, ``pbus_out``
     - ``bus_clk``
     - 450 ps
     - 450 ps
     - 520 ps
   * - ``scan_in``, ``scan_out`` bits 9 and 10
     - ``bus_clk``
     - 450 ps
     - 450 ps
     - 520 ps
   * - ``scan_in``, ``scan_out``, other bits
     - ``sched_clk``
     - 450 ps
     - 450 ps
     - 635.8 ps
   * - ``sched_rst_n``
     - ``sched_clk``
     - 1,119.8 ps to the synchronizer, no hold
     - the same
     -
   * - ``scan_en``
     -
     - held at 0
     - held at 1
     -

The top's sign-off meets setup with +38.7 ps (``core_rel_valid[3]``) and hold with +8.3 ps at FF
(``pbus_in[575]``) (``signoff_3``). Flat timing across the hierarchy counts the budgets from
the mean arrival over every register, the shards' included, and reads setup +31.3 ps at SS and hold
+2.9 ps at FF (``signoff_3``).

Pass-through bus
----------------

``pbus_in`` is sampled on ``bus_clk`` into stage 1, 576 flops in channel 1 between ``u_shard0``
and ``u_shard1``. Stage 2, in channel 3 between ``u_shard2`` and ``u_shard3``, drives ``pbus_out``.
``pbus_out`` therefore equals ``pbus_in`` of exactly two ``bus_clk`` cycles earlier. The bus has no
valid, no ready and no reset, and both neighbours count on exactly that latency. About 95 um of
wire, repeated on M6 and M7, lies between each edge and its stage. Setup slack is +188.0 ps from
stage 1 to stage 2 and +194.1 ps to ``pbus_out`` (top layout run 8, final report, ``top_route_2``).

Test
----

``scan_en`` switches every chain to shift, and is 0 in functional operation. Every flop is a scan
flop except the first stage of the reset synchronizer, and each chain holds flops of one clock.
Shift at 100 MHz on both clocks. The chain order is in the scan report of each layout build
(``build/layout/<level>/scan_chains.rpt``).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Clock
     - Flops
     - Inverted
   * - 0 to 7
     - ``sched_clk``
     - 580 each
     - no
   * - 8
     - ``sched_clk``
     - 581
     - yes
   * - 9, 10
     - ``bus_clk``
     - 576 each (stage 1, stage 2)
     - no
   * - 11 + 8k + c, chain c of ``u_shardK``
     - ``sched_clk``
     - 297 for c = 2, 5 and 7, 296 for the others
     - for c = 2, 5 and 7

The kit's scan flops have only an inverting output, so a chain of an odd number of flops delivers
the complement of the data shifted in. The lengths are those of the scan reports of top layout run
8 and the routed shard, and the scan shift simulation shifted every one of the 43 chains with these
lengths and polarities (``signoff_3``). Flat timing in shift mode reads setup +1,066.1 ps at SS
and hold +2.9 ps at FF (``signoff_3``).

Power
-----

The block has two rails, ``VDD`` (0.7 V) and ``VSS``. It carries its own mesh on M8 and M9 and
brings it out as the M9 straps given under Outline and pins. It expects bumps over the mesh on a
50 um array for each rail, each pad 16 um wide, as the top's sign-off configuration places them:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres from the block's origin (um)
     - Bumps
   * - ``VDD``
     - x = 32 + 50i (i = 0 to 6), y = 16 + 50j (j = 0 to 3)
     - 28
   * - ``VSS``
     - x = 32 + 50i (i = 0 to 6), y = 41 + 50j (j = 0 to 2)
     - 21

Power is taken on the workload test (``sched_clk`` at 1.12 ns, ``bus_clk`` at 1 ns, mode func,
corner TT), and the static drop is taken at that power, in percent of 0.7 V. The 3% per rail is
shared between the levels, because their drops add: 2.0% from the bumps to the via stacks on the
shard straps and the top's own cells, and 1.0% inside a shard.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - Power, shard
     -
     - 71.75 mW
     - ``signoff_3``
   * - Power, whole block
     -
     - 342.2 mW, of which 287.0 mW in the four shards and 27.85 mW in the four FIFO macros
     - ``signoff_3``
   * - Drop inside the shard, its own check
     - 1.0%
     - 0.62% (VDD), 0.58% (VSS)
     - ``signoff_3``
   * - Drop over both levels, flat, every cell
     - 3%
     - 1.647% (VDD), 1.755% (VSS), at the end-cap FIFO macros
     - ``signoff_3``
   * - Drop at the top's own cells, flat
     - 2.0%
     - 1.647% (VDD), 1.755% (VSS)
     - ``signoff_3``
   * - Drop in the worst shard copy, flat
     -
     - 1.580% (VDD, ``u_shard3``), 1.590% (VSS, ``u_shard1``)
     - ``signoff_3``
   * - Drop, the top's sign-off check
     - 2.0%
     - 1.36% (VDD), 1.45% (VSS), at the end-cap FIFO macros
     - ``signoff_3``

The worst drop lies at the end-cap FIFO macros, beyond the last bump column. A bump array placed
otherwise must be checked again with ``make flat-ir``.

Memory views
------------

The kit gives ``fakeregfile_128x64`` and ``fakeram_256x64`` a typical timing view only. Their delays
are derated by 10% each way at every corner, twice the cells' 5%, so the context read of 218 ps
counts as 240 ps in the shard's clock budget. Every path into or out of a memory is therefore an
estimate at SS and FF. The power of a memory is its Liberty power on the workload plus the
allowance that sign-off adds to each instance (2 mW a ``fakeregfile_128x64`` and 3 mW a
``fakeram_256x64``), so the power and drop figures above are estimates too. :doc:`rebank` gives each
macro's figure.

ECOs
----

A change asked for as an ECO leaves the RTL, the testbench and the layout scripts of the frozen
design as they are, so that ``make layout`` still rebuilds its database. The ECO is a folder
``eco/NAME`` beside them, and ``make eco ECO=NAME`` takes it onto the routed layout of its level with
spare cells and metal alone. No cell is added, moved or resized. ``eco/quantum_clamp`` is such an
ECO on release 1.2's shard. Release 1.3 holds its change in the RTL and is a new layout, so that ECO
runs only at commit 2acd0a3, whose RTL is release 1.2's (the plan, section Release 1.3).

.. list-table::
   :header-rows: 1

   * - File in ``eco/NAME``
     - Contents
   * - ``*.patch``
     - The RTL and testbench change, for ``patch -p1`` at the checkout's root, applied in name order
   * - ``LEVEL.gates``, ``LEVEL-950.gates``
     - The gate-level patch of the changed level at each grade, written against that grade's base
       netlist (below)
   * - ``registers``
     - For a cone copy instead of a gate-level patch: the registers whose next state changes, by
       their RTL names, one a line, with ``*`` as wildcard
   * - ``LEVEL.plusargs``
     - Bench runs that the ECO adds to a level's bench, one a line, or ``OLD -> NEW`` to replace a
       run (sign-off allows 12 runs a bench)
   * - ``sch_shard.toml``, ``auriga_sch.toml``
     - The ECO's sign-off configurations. Each includes the level's own and adds a ``[frozen]``
       table and the ECO's own goals. An ECO of the shard that also holds ``auriga_sch.toml``
       signs the top off again around the changed shard.
   * - ``after``
     - The earlier ECOs that this one follows, one a line, oldest first
   * - ``ends``
     - Regular expressions of the timing ends that the ECO changes, one a line, for ``make
       eco-ends`` (optional)

A gate-level patch names the base's nets by the pins they meet and the new gates by their
function. Its lines are:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``leaf LABEL pin INSTANCE PIN``
     - The base net on that pin, by the label ``LABEL``
   * - ``leaf LABEL port PORT``
     - The base net of a port
   * - ``gate NAME FUNCTION PIN=VALUE ... Y=LABEL``
     - A new gate on a spare (INV, BUF, AND2, OR2, NAND2, NOR2, XOR2, AOI21, OAI21 or AO21), its
       inputs read from leaves or other gates
   * - ``endpoint INSTANCE PIN VALUE``
     - Moves that base input pin to a new gate's output, or to logic 0 with ``tie``

``scripts/eco_patch.py`` checks every instance and pin against the base netlist before the layout
step starts. The patch is proved by sign-off, whose ``equiv`` compares the layout with the
resynthesized RTL and ``rtl`` with the patched RTL.

Base layout
~~~~~~~~~~~

An ECO starts from the routed database of its level,
``build/layout_work/LEVEL/results/asap7/LEVEL/base/6_final.odb``, that ``make layout`` leaves. To
rebuild exactly the base of an ECO in a later checkout, you check out the release commit that the
ECO names, keep ``LAYOUT_THREADS`` at its default of 4 and run ``make layout`` with the tool
versions of ``tools/README.rst``. The databases, DEF files and netlists then come out the same:
release 1.2's base rebuilt at commit 2acd0a3 equalled release 1.2's byte for byte at both levels and
grades (:doc:`../runs/eco_quantum_clamp_1`). The GDS files carry the time they were written, so they differ in
those bytes only. The layout's stamps hold the thread count and the router's version, because a
rebuild with either changed can place and route the level differently, and the ECO's spares and
slack would then be another layout's.

The next ECO starts from release 1.3's layouts, which ``make layout`` builds at release 1.3's commit,
and needs no ``after`` file. ECOs on one base chain through ``after``. You list the earlier ECO
there, write the RTL and testbench patches against the patched copies in ``build/eco/EARLIER/``,
and write the gate-level patch against the earlier ECO's netlist of the level,
``build/eco/EARLIER/build/layout/LEVEL/final/LEVEL.v`` (``build/grade950/...`` at 950 MHz). ``make
eco`` then applies the earlier patches ahead of the new ones, starts from the flow variant
``eco_EARLIER``, and reads the earlier ECO's spares as used. The configuration's ``[frozen]`` start
is the earlier ECO's DEF, for instance
``start = "build/eco/EARLIER/${build}/layout/sch_shard/final/sch_shard.def"``, and you run ``make
eco ECO=EARLIER`` in the same ``build/`` first. A trial ECO chained this way on ``quantum_clamp`` at
893 MHz, at commit 2acd0a3, took 15 spares, none of the quantum clamp's, and passed the seven ECO
checks (:doc:`../runs/eco_chain_trial_1`); its top and the 950 MHz grade were not tried.

Running an ECO
~~~~~~~~~~~~~~

``make eco ECO=NAME`` runs five steps, and a sixth where the ECO lists its changed timing ends, each
also a target of its own:

#. ``eco-rtl`` copies ``rtl/`` and ``tb/`` to ``build/eco/NAME/``, applies the patches there and
   writes the design files of every configured level beside them, pointing at the copies.
#. ``eco-synth`` synthesizes the copy with the project's synthesis, barred from every function that
   the spare groups lack, and proves the netlist against the patched RTL. This netlist is the
   ECO's ``files.synth``. A top around a changed shard keeps its own netlist, since its RTL is
   unchanged.
#. ``eco-patch`` checks the gate-level patch against the base netlist. Without one, it copies the
   fan-in cones of the changed and the new registers out of the new netlist. A cone stops at
   registers, ports and macro pins, which the base layout holds by name, and a changed register's
   D pin moves to its new cone while the old cone stays in place.
#. ``eco-layout`` runs ``flow/eco/eco_route.tcl`` on a copy of the base database, as the flow
   variant ``eco_NAME``, and then the level's own final stage on it: timing as sign-off times it,
   DEF, netlist, GDS, and for the shard its abstract and timing views. The results stand in
   ``build/eco/NAME/build/layout/LEVEL``, with ``eco.rpt`` listing each spare used, each base pin
   moved, the nets routed again and the router's violations.
#. ``eco-top`` takes the top's routed base through its final stage again with the changed shard's
   views, so that its GDS holds the new shard and its timing sees the new shard's views. The top's
   own DEF comes out equal to the base's.
#. ``eco-ends``, where ``eco/NAME/ends`` holds regular expressions of the timing ends that the ECO
   changes, one a line, prints the final stage's worst setup at SS and hold at FF over those ends
   in the ECO's layout and in the base's (``scripts/eco_ends.py``), and the largest loss of slack
   at any other end. An end's worst slack bounds that of every path through the new nets that
   reaches it.

The layout step maps each new gate, from the leaves on, onto the nearest free spare of its function
that lies within 16 um of the mean of the pins it meets (``ECO_REACH``). Where none is free, a spare
of another function serves with an input held on its group's tie net or two inputs joined, such as
an AOI21 for a NAND2. New registers take the groups' flops, which the clock tree already clocks.
That first mapping can send one path back and forth between groups, so the step then moves single
gates to other free spares within their reach, or lets two gates trade spares, wherever that lowers
the latest estimated arrival at a moved pin after its register's clock, and on a tie the sum of the
new nets' spans. For a moved pin on a gate, the clock is that of the earliest register within four
gates of it. The estimate starts from the base's timing at each leaf's pins and at the spare flops'
clock pins, on the placement's parasitic estimates, and adds 25 ps a gate, 1.8 ps per um of
Manhattan distance and a gate's delay for each buffer that the rule below adds; ``eco.rpt`` gives
its figure before and after. The final stage and sign-off then time the layout itself. A new net
that a weak spare (an ``xp`` size) drives farther than 12 um or to three pins gets a spare buffer
(``ECO_BUFFER_SPAN``). The step then takes the wires off every net whose pins changed, routes them
again with the flow's arguments and rounds, and fills. A gate that no spare within reach serves
stops the step::

    [ERROR FLW-1003] ECO: no free spare serves gate NAME (FUNCTION) within the reach of 16.000 um
    from (X, Y) um.

The spares near one spot run out first. The first quantum clamp patch took fourteen OR2s into the
AND2s of the quantum bits, and the fourth group's OR2s and AO21s within reach were gone by the
eighth; seven of the bits therefore take a NAND2 of the inverted bit, which NAND2, OAI21 and AOI21
spares serve.

``make eco-signoff ECO=NAME`` runs the whole sign-off of the ECO's configurations, the changed level
first, with ``root`` and ``label`` set to the ECO's folder and name (and for the top, ``shard_root``
and ``shard_label``), so that the design files and ``[files]`` are the ECO's and its runs go to
``build/signoff/LEVEL-NAME``. Macros, modes and power sources stay the level's. You run the
configurations through this target only: without those variables a configuration reads the
checkout's own files and compares the base with itself. Give ``ECO_CHECKS`` to run some of the
checks, each set into a folder of its own. ``make eco-bench ECO=NAME`` runs the bench groups of both
configurations side by side, as CI does.

``make signoff`` builds both levels, signs them off and runs the own checks on them. With
``RELEASE_ECO=NAME`` it lays that ECO onto the base and signs off the ECO's configurations and
runs the own checks on the ECO's design instead, and ``make handoff`` then collects the ECO's
views.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Mutants that survive the shard testbench
     - 3 of 30 in the whole draw and 1 of 20 in the control draw. Three (the reset of an add queue
       entry, bit 18 of a refilled deficit, a context read enable held at 1) are proved equivalent
       at the shard's ports. Mutant 13, the write enable of link store bank 1 held at 1, is not
       proved and stays listed.
     - ``signoff_3``, ``mutants_1``
   * - Throughput of the 950 MHz grade
     - 316.68 M events/s a shard against 316.5, and 1,266.6 at the top against 1,266: the margin
       is 0.06% and 0.05%
     - ``signoff_4``
   * - Memory timing and power
     - Estimates, from typical views only
     - all runs
