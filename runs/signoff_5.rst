Run record of both grades, with spare cells
===========================================

These runs renewed the run record, ``runs/signoff.csv``, with ``--record`` for the 893 MHz grade
and the 950 MHz grade, on the layouts with spare cells (``spare_cells_1``) and with the flow's
final timing and post-route repair on sign-off's extraction (``timing_correlation_2``). They were
made in the working tree at commit d963e02, whose layouts ``make layout`` had just built for both
grades, on the machine's 15 cores, one whole sign-off at a time, with ``SIGNOFF_JOBS=8``. A
release run from a fresh clone has not been made on these changes.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time (UTC, 2026-12-21)
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - d963e02
     - 44 min (20:16 to 21:00), layouts up to date
     - SIGNOFF PASS for ``sch_shard`` (28 passed) and ``auriga_sch`` (29 passed); every own check
       passes
   * - ``make signoff GRADE=950 SIGNOFF_FLAGS=--record``
     - d963e02
     - 38 min (21:00 to 21:38), layouts up to date
     - SIGNOFF PASS for ``sch_shard-950`` (28 passed) and ``auriga_sch-950`` (29 passed); every
       own check passes

The ``record`` check is not applicable in a run with ``--record``, so each run lists 28 and 29
passed where a release run lists 29 and 30. ``signoff/pending`` and ``tb/pending`` are empty.

Lines from the reports, 893 MHz grade
-------------------------------------

Shard::

    SIGNOFF PASS sch_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.037023 ns (at least 0), u_drr.g_class[10].deficit[1]$_SDFFE_PP0P_/QN to u_drr.positive[10]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.9628 ns (at least 0), u_ctx.u_bank0_hi.u_macro/rclk
            hold/func/FF: 0.007329 ns (at least 0), scan_in[1] to u_free.free_bits[183]$_SDFFE_PP1P_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.62214 % (at most 1), 4.35 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.57843 % (at most 1), 4.05 mV at u_ctx.u_bank1_hi.u_macro (66.722, 88.176)
    PASS  goals        4 of 4 items passed
            bench_mevents_per_s: 297.67 (at least 297.5)
            bench_release_to_grant_cycles: 8 (at most 9)
    PASS  power        3 of 3 items passed
            total: 71.68 mW on the run test=workload, mode func, corner TT

Top::

    SIGNOFF PASS auriga_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.089217 ns (at least 0), core_gnt_ready[1] to u_gnt_xbar.core_gnt_desc[55]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.028647 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.007621 ns (at least 0), pbus_in[526] to u_pbus.stage1[526]$_DFF_P_/D
            setup/shift/SS: 1.0715 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3593 % (at most 2), 9.51 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.4503 % (at most 2), 10.2 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
    PASS  goals        5 of 5 items passed
            bench_mevents_per_s: 1190.6 (at least 1190)
    PASS  power        4 of 4 items passed
            total: 342.5 mW on the run test=workload, mode func, corner TT
    PASS  size         2 of 2 items passed
            cells: 25158 cells (at most 51000), buffers and ties aside; 34000 planned

Own checks::

    scan-shift: PASS sch_shard, 8 chains
    scan-shift: PASS auriga_sch, 43 chains
    reset-sim: PASS (all)
    flat-timing: func  slow setup     37.0 ps (TNS 0.0)  hold      9.9 ps (TNS 0.0)  pass
    flat-timing: func  fast setup    231.3 ps (TNS 0.0)  hold      7.7 ps (TNS 0.0)  pass
    flat_ir: VDD every cell              1.649% (11.54 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.759% (12.31 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    targets: PASS, 10 targets

The scan check's chain trace (``build/own_checks/scan_LEVEL/chains.log``, which the 893 MHz run did
not yet print) found every scan flop on a chain, 2,371 in the shard and 6,373 at the top, and the
spare flops on none, 34 in the shard and 187 at the top.

Lines from the reports, 950 MHz grade
-------------------------------------

Shard::

    SIGNOFF PASS sch_shard-950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.033137 ns (at least 0), u_drr.g_class[3].quantum[0]$_SDFF_PP0_/QN to u_drr.positive[3]$_SDFFE_PP0P_/D
            hold/func/FF: 0.00829 ns (at least 0), scan_in[5] to u_add_queue.g_entry[3].entry[23]$_SDFF_PP0_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.65014 % (at most 1), 4.55 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.64443 % (at most 1), 4.51 mV at memory_clock1928 (60.642, 103.68)
    PASS  goals        5 of 5 items passed
            bench_mevents_per_s: 316.68 (at least 316.5)
    PASS  power        3 of 3 items passed
            total: 74.83 mW on the run test=workload, mode func, corner TT

Top::

    SIGNOFF PASS auriga_sch-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.009446 ns (at least 0), nic_data[128] to u_ing1.nic_ready$_SDFF_PP0_/D
            min_period/func/SS: 0.024611 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.009554 ns (at least 0), u_req_xbar.parked_classes[16]$_SDFF_PP0_/QN to u_req_xbar.req_valid[1]$_SDFFE_PP0P_/SI
            setup/shift/SS: 1.0003 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.4283 % (at most 2), 10 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.5203 % (at most 2), 10.6 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
    PASS  goals        6 of 6 items passed
            bench_mevents_per_s: 1266.6 (at least 1266)
    PASS  power        4 of 4 items passed
            total: 358.6 mW on the run test=workload, mode func, corner TT

Own checks::

    scan-shift: all 2371 scan flops stitched
    scan-shift: 33 spare flops, on no chain
    scan-shift: PASS sch_shard, 8 chains
    scan-shift: all 6373 scan flops stitched
    scan-shift: 183 spare flops, on no chain
    scan-shift: PASS auriga_sch, 43 chains
    reset-sim: PASS (all)
    flat-timing: func  slow setup     10.2 ps (TNS 0.0)  hold     18.7 ps (TNS 0.0)  pass
    flat-timing: func  fast setup    154.2 ps (TNS 0.0)  hold      9.6 ps (TNS 0.0)  pass
    flat_ir: VDD every cell              1.735% (12.14 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.845% (12.92 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    targets: PASS, 10 targets

The 950 MHz top keeps +9.4 ps of setup, on an ingress path (``nic_data[128]`` to
``u_ing1.nic_ready``), and the flat timing +10.2 ps, where the run record of release 1.1 had
+29.0 and +30.4 ps. The 950 MHz throughput keeps its small margins, 316.68 against 316.5 M events/s
a shard and 1,266.6 against 1,266 at the top.

Hand-off constraints
--------------------

After both runs, ``make handoff-views handoff-check`` and the same with ``GRADE=950`` wrote the
hand-off views and constraints of d963e02's layouts from these sign-off runs and checked them, at
commit 2d16cc4 (the ECO stage in, the layouts untouched). All twelve sessions of each grade
matched sign-off's worst setup and hold within 0.001 ps, and the copy with one port budget taken
out failed, as it must::

    sch_shard   func   FF           0.242770  0.007329       0.242770  0.007329     +0.000    +0.000  pass
    auriga_sch  func   SS           0.089217  0.010336       0.089217  0.010336     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

