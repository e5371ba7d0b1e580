Integration notes
=================

Auriga-SCH is delivered as one hard block, ``auriga_sch``, with four copies of the hardened
partition ``sch_shard`` inside it. You place it as a macro and connect it as described here. The
port behaviour is in :doc:`interface` and the implementation in :doc:`plan`. Each measured figure
names the run it comes from: a layout run, or the clean sign-off run of both levels for release
1.0 (``signoff_3``), which also ran the project's own checks and the flat drop check on the same
layouts.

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
   * - Constraints, each mode
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``scripts/handoff_sdc.py`` in ``make handoff-views``
   * - Check of the constraints against sign-off
     - ``build/handoff_check/``
     - ``scripts/handoff_check.py`` in ``make handoff-check``

The kit has one set of extraction rules, so the three parasitic files of a level are the same.

The project's constraints count the port budgets from the mean clock arrival at the port registers,
which a helper of the sign-off installation finds in the layout. The hand-off constraints stand
alone: the generator times the final layout one corner at a time, as sign-off does, and writes
every port budget against a named register clock pin. ``-max`` delays count from the late arrival at
one register and ``-min`` delays from the early arrival at another, each chosen as the register
nearest the sign-off reference at every corner (within 0.704 ps).

``make handoff-check`` reads each level's hand-off views alone in a fresh timer session for every
mode and sign-off corner, and compares the worst setup and hold slack with the sign-off run's. Every
one of the twelve sessions was within 1 ps in the release run (``release_1_0``), and the check failed
as required on a copy of the shard's constraints with one port budget taken out. Time the block as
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
synchronized reset one cycle later. A reset clears every queue, the core entries, the class sets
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
   * - Minimum period in the shard's slow timing view
     - 1.119796 ns against the 1.1198 ns period, so the top's min-period item passes by 0.005 ps.
       The shard meets setup inside with +34.8 ps at that period, but the view leaves you no
       margin.
     - ``signoff_3``
   * - Memory timing and power
     - Estimates, from typical views only
     - all runs
