Integration notes
=================

Auriga-SCH is delivered as one hard block, ``auriga_sch``, with four copies of the hardened
partition ``sch_shard`` inside it. You place it as a macro and connect it as described here. The
port behaviour is in :doc:`interface` and the implementation in :doc:`plan`.

Views
-----

``make handoff`` builds the views of both levels from a clean checkout. Note that the design is not
yet signed off at the top (see the README), so these views are those of the last layout run.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Shard
   * - GDS
     - ``build/handoff/auriga_sch.gds``
     - ``build/handoff/sch_shard.gds``
   * - LEF abstract
     - ``build/handoff/auriga_sch.lef``
     - ``build/handoff/sch_shard.lef``
   * - Liberty, one a corner
     - ``build/handoff/auriga_sch_{slow,typical,fast}.lib``
     - ``build/handoff/sch_shard_{slow,typical,fast}.lib``
   * - Netlist
     - ``build/handoff/auriga_sch.v``
     - ``build/handoff/sch_shard.v``
   * - Parasitics (the kit has one set of extraction rules)
     - ``build/handoff/auriga_sch.spef``
     - ``build/handoff/sch_shard.spef``
   * - Constraints, by mode
     - ``build/handoff/auriga_sch_{func,shift,common}.sdc``
     - ``build/handoff/sch_shard_{func,shift,common}.sdc``

The kit set-up script (``flow/kit_setup.sh``) copies the ASAP7 platform into the build folder and
deletes the withdrawn ``fakeram_256x128`` views. Use the same copy for your own flow, so that no
256x128 instance can enter the chip. :doc:`rebank` lists every memory macro.

Clocks and reset
----------------

``sched_clk`` (893 MHz) and ``bus_clk`` (1.0 GHz) are asynchronous. No functional signal crosses
between them, so you need no synchronizer outside the block. ``sched_rst_n`` is asynchronous at the
pin and is synchronized inside. Hold it low for at least four ``sched_clk`` cycles. After it rises the
shards sweep their flow tables for 128 cycles, and every ready and valid output stays low until the
sweep has ended. ``bus_clk`` has no reset, and the bus keeps running through a scheduler reset.

Port timing
-----------

The block assumes the following external delays, counted from the mean clock arrival at its port
registers. Your side must meet the same split.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``core_*``
     - North
     - ``sched_clk``
     - 615 ps
   * - ``nic_*``
     - South
     - ``sched_clk``
     - 450 ps
   * - ``pbus_in``, ``pbus_out``
     - West, east
     - ``bus_clk``
     - 450 ps
   * - ``sched_clk``, ``bus_clk``, ``sched_rst_n``, ``scan_*``
     - South
     -
     -

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 4 fF load. The
pass-through bus is a fixed two-cycle pipe with no ready, and both neighbours count on exactly that
latency.

Test
----

``scan_en`` switches every chain to shift. The top has 43 chains: nine on ``sched_clk``
(``scan_in[8:0]``), two on ``bus_clk`` (``scan_in[10:9]``) and eight for each shard
(``scan_in[11+8k+7:11+8k]`` for ``u_shardK``). Each chain holds at most 600 flops of one clock. The
scan flops of this kit have only an inverting output, so a chain may invert the data it shifts:
the chain order and polarity are in the scan report of the layout build. Shift at 100 MHz on both
clocks.

Power
-----

The block carries its own mesh on M8 and M9 (4 um M9 straps on a 10.8 um pitch for each rail) and
expects bumps over it on a 50 um array for each rail, VDD from (32, 16) um and VSS from (32, 41) um
of the block's origin, each pad 16 um wide. The static IR drop inside the block is at most 2.0% from
the bumps to the shards and 1.0% inside each shard, 3% of the supply in all. At the workload's
342 mW the flat drop of the whole block reads 1.76% at worst, at the end-cap FIFO memories, which
lie beyond the last bump column (``runs/flat_ir_2.rst``). A bump array placed otherwise must be
checked again with ``make flat-ir``.
