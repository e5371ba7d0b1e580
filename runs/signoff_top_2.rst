Sign-off at RTL freeze
======================

Both levels were signed off whole, the shard first, on the frozen RTL and the published layouts
(shard unchanged since ``shard_route_1.rst``, top layout run 8 of ``top_route_2.rst``), with
``signoff run signoff/sch_shard.toml -j 8 --record`` at commit 0a3f982 and ``signoff run
signoff/auriga_sch.toml -j 8 --record`` at commit 2a76550. The shard's feed points are the top's
383 VDD and 382 VSS via stacks over ``u_shard0``. The top's feed points are the bumps, and each shard
draws its own run's 71.8 mW.

Verdicts::

    SIGNOFF PASS sch_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN auriga_sch (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because both runs wrote their figures to ``runs/signoff.csv``.

The open item::

    OPEN  ir           0 of 2 items passed, 416 s
            fail drop/VDD: 6.9166 % (at most 2), 48.4 mV at u_shard3 (308.361, 92.677)
            fail drop/VSS: 6.6197 % (at most 2), 46.3 mV at u_shard1 (140.58, 92.678)

The check draws each shard's power at one node on each of the shard's 13 M5 supply pins, on the
row through the shard's centre. The current file shows each of those 13 strap segments taking
about 5.7 mA from the via stacks next to that row::

    M5,338.9710,88.1050,M5,339.0000,89.3700,5.748e-03
    M5,274.1710,88.1050,M5,274.2000,89.3700,5.650e-03

The shard's own check spreads the same power over its cells and reads 0.62%. The flat drop over
the top and its four shards, each cell with its own level's power, reads 1.65% (VDD) and 1.76%
(VSS) at the end-cap FIFOs (``flat_ir_2.rst``), within both the top's 2.0% share and the 3% per
rail. The item stands in ``signoff/pending`` as a fault of the command. Without the shards' load
(a run in which the shard's own report did not yet match its GDS, and each shard drew 0 W), the
same check read 1.26% and 1.41% at the end-cap FIFOs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sch_shard``
     - ``auriga_sch``
     - ``auriga_sch`` in ``signoff_top_1``
   * - Setup, func, SS
     - +34.8 ps
     - +38.7 ps (``core_rel_valid[3]`` to ``u_rel_xbar.taken_flow[33]``)
     - -23.1 ps
   * - Hold, worst corner
     - +7.6 ps
     - +8.3 ps (FF)
     - +2.7 ps
   * - Slew, capacitance
     - met
     - met
     - 383 ps on two FIFO clock buffers
   * - Clock, port registers
     - insertion 233.4 ps, port skew 8.3 ps
     - insertion 384.4 ps, port skew 19.2 ps
     - insertion 360.8 ps
   * - Lines, branches
     - 100%, 100%
     - 100%, 99.68% (``sch_shard.sv:443``, an else the top bench never takes)
     - pass
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Gate-level runs
     - pass
     - 24 of 24
     - 24 of 24
   * - Power
     - 71.75 mW
     - 342.2 mW with the shards
     - 340.6 mW
   * - Static drop
     - 0.62% (VDD), 0.58% (VSS)
     - 6.92% and 6.62% (open, see above)
     - 9.36% and 8.54%
   * - DRC, LVS, routing
     - pass
     - pass, 0 router markers
     - pass

The shard's three surviving mutants of the whole draw and the one of its control draw were read
as equivalent at the ports: a lost reset on an add queue entry that is always written before it is
read, a link store write enable held at 1, which only zeroes an entry in the cycle it is freed, bit
18 of a refilled deficit, which the quantum's range keeps at 0, and a context read enable held at 1,
whose data is used only after an enabled read, which returns the same word. No proof of their
equivalence was run, and they remain as listed weaknesses of the shard bench.

Paths into the memories are estimates, because the memories have typical timing views only, and
the drop figures rest on the specification's memory power.
