Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
c2d4299, with ``build/`` an empty folder. It synthesized both levels, took them to GDS, ran the
whole sign-off of the shard and then of the top, and ran the project's own checks. It ended with
exit code 0 after 53.6 minutes (03:41 to 04:35 UTC, 8 cores). Every figure below comes from this run.
The layouts are the same as those of ``signoff_top_2`` (top layout run 8 and the shard of
``shard_route_1``), because the flow and the RTL are unchanged apart from the shard's abstract
(``top_ir_1``).

Verdicts::

    SIGNOFF PASS sch_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auriga_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because both runs wrote their figures to ``runs/signoff.csv``,
which is committed from this run. ``signoff/pending`` is empty.

Lines from the reports
----------------------

Shard::

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.62214 % (at most 1), 4.35 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.57843 % (at most 1), 4.05 mV at u_ctx.u_bank1_hi.u_macro (66.722, 88.176)
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.034796 ns, u_drr.g_class[1].quantum[0] to u_drr.g_class[1].deficit[18]
            hold/func/FF: 0.007639 ns, add_data[17] to u_add_queue.g_entry[3].entry[17]
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught

Top::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3576 % (at most 2), 9.5 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.4486 % (at most 2), 10.1 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.038697 ns, core_rel_valid[3] to u_rel_xbar.taken_flow[33]
            hold/func/FF: 0.008292 ns, pbus_in[575] to u_pbus.stage1[575]
            min_period/func/SS: 5e-06 ns, u_shard0/sched_clk
    PASS  goals        5 of 5 items passed
            die_area_um2: 66243 (66200 to 66250); outline_aspect: 2.0003 (1.9 to 2.1)
    PASS  levels       1 of 1 items passed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sch_shard``
     - ``auriga_sch``
   * - Setup, SS, func
     - +34.8 ps
     - +38.7 ps
   * - Hold, worst corner (FF)
     - +7.6 ps
     - +8.3 ps
   * - Clock insertion at SS, port register skew
     - 233.4 ps, 8.3 ps
     - 384.4 ps, 19.2 ps (``sched_clk``); 230.4 ps, 2.9 ps (``bus_clk``)
   * - Slew, capacitance, fanout
     - met
     - met
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Lines, branches
     - 100%, 100%
     - 100%, 99.68% (``sch_shard.sv:443``, an else that the top bench never takes)
   * - Mutants, whole and control draw
     - 27 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Gate-level runs (synthesized and final netlists)
     - 24 of 24
     - 24 of 24
   * - Throughput (``test=workload``)
     - 297.67 M events/s
     - 1,190.6 M events/s
   * - Release to grant (``test=latency``)
     - 8 cycles
     -
   * - Logic cells (``all_levels_cells`` at the top counts both levels)
     - 11,722
     - 25,631 own, 72,519 over all levels
   * - Placed cells
     - 13,816
     - 43,916 at the top's own level, 99,180 with four shards
   * - Power at the workload
     - 71.75 mW
     - 342.2 mW, the four shards included
   * - Static drop
     - 0.62% (VDD), 0.58% (VSS), limit 1.0%
     - 1.36% (VDD), 1.45% (VSS), limit 2.0%
   * - Die
     - 71.982 x 157.14 um, 11,311 um2, utilization 52.44%
     - 364.014 x 181.98 um, 66,243 um2, aspect 2.00

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, every chain: 8 of the shard, 43 of the top
   * - Four-state reset simulation
     - pass, no control output unknown from cycle 8 of the reset to 400 cycles after it
   * - Flat timing, func
     - setup +31.3 ps (SS), hold +2.9 ps (FF)
   * - Flat timing, shift
     - setup +1,066.1 ps (SS), hold +2.9 ps (FF)
   * - Flat drop over both levels
     - 1.647% (VDD), 1.755% (VSS) at the end-cap FIFO macros, limit 3%; the same at the top's own
       cells, limit 2.0%; worst shard copy 1.580% (VDD, ``u_shard3``) and 1.590% (VSS,
       ``u_shard1``)
   * - Targets
     - pass: utilization 52.44%, widest channel 11.826 um, aspect 2.000, SLVT 11.8% (shard) and
       19.9% (top), summed sign-off drop 2.07% (0.62 + 1.45)

Notes and what was not run
--------------------------

The min-period item at ``u_shard0/sched_clk`` passes by 0.005 ps. It compares the period with the
minimum period that the shard's slow timing view states (1.119796 ns), a figure of that view and
not a path of the top. The shard's own sign-off meets setup inside the shard with +34.8 ps at the
same period, but the view leaves an integrator who reads it no margin, which is listed as a weakness
of the hand-off views.

Paths into the memories and all power and drop figures are estimates, because the memories have
typical timing views only and their power is their Liberty power plus the allowance that the
specification sets. The top is timed with the shard's timing views, and flat timing covers the
paths inside the shards. Sign-off's DRC ran on 141 of the die's 703 windows at the top, and its
equivalence check compares the netlists with ``scan_en`` at 0. The shard bench's survivors are in
``mutants_1``: three are proved equivalent and mutant 13 stays listed.
