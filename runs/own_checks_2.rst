Own checks at RTL freeze
========================

The project's own checks ran on the frozen RTL and the published layouts: the routed shard and
top layout run 8 (``top_route_2.rst``), with each level's parasitics and power from its whole
sign-off run (``signoff_top_2.rst``). You run them with ``make own-checks``. How each check works,
and its failing input, is in ``own_checks_1.rst`` and, for the flat drop, ``flat_ir_1.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``own_checks_1``
     - This run
   * - Scan shift, shard
     - pass, 8 chains
     - pass, 8 chains of 296 or 297 flops
   * - Scan shift, top
     - pass, 42 chains
     - pass, 43 chains: 9 of 580 or 581 on ``sched_clk``, 2 of 576 on ``bus_clk``, the shards' 32
   * - Reset, top RTL and synthesized netlists
     - pass
     - pass, no control output unknown from cycle 8 of the reset to 400 cycles after it
   * - Flat timing, func, SS
     - setup -64.5 ps, hold +22.8 ps
     - setup +31.3 ps, hold +22.6 ps
   * - Flat timing, func, FF
     - setup +191.5 ps, hold +1.4 ps
     - setup +234.8 ps, hold +2.9 ps
   * - Flat timing, shift
     - pass
     - setup +1,066.1 ps (SS), hold +2.9 ps (FF)
   * - Flat drop, both levels
     - not yet written
     - 1.65% (VDD), 1.76% (VSS), see ``flat_ir_2.rst``
   * - Targets
     - fail, summed drop 9.98%
     - pass, 8 targets

Two of the checks changed on the way. The scan chain tracer searched at most eight cells between
two flops, and the routed top strings more hold buffers than that between some flops, so it ended
chains 0, 1 and 8 early until it searched 64. The top's scan testbench still declared 42 ports when
the top gained its ninth ``sched_clk`` chain, so chain 42 read one flop short in simulation until the
ports were widened. The target script now judges the summed drop by the flat drop over both levels.

An intermediate flat timing run, on top layout run 7, missed hold at FF by 7.0 ps (TNS -47 ps) at
release ports such as ``core_rel_flow[80]``. In the flat netlist the port budgets count from the mean
clock arrival over every register, the shards' included, which lay 47 ps before the top's own
registers on that path. Layout run 8 met it with +2.9 ps. The flat and the top's own sign-off thus
count port budgets from different references, and the flat figure at the ports is the stricter one
here.

The figures are estimates where paths touch the memories, whose timing views are typical only.
