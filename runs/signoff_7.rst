Run record of release 1.3's layouts
===================================

These runs renewed the run record, ``runs/signoff.csv``, with ``--record`` at both grades, on the
first layouts with both release 1.3 changes in the RTL (the quantum rule and the parked-hold mend)
and the top placed for wire length alone (``top_route_3``). They were made in one fresh clone of
commit 7cfebaf, beside the customer's lock, with ``build/`` an empty folder, on the machine's 15
cores, one whole sign-off at a time, with ``SIGNOFF_JOBS=8``. The clone was brought to 3cad0e9 (the
bench's deficit round robin model, below) and then to c0e9274 (the targets check) between runs.
Neither commit changes a file that the layouts or the shard's sign-off read. This is a run record,
not the release: release 1.3 is not made (``release_1_3``).

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time (UTC, 2026-12-23)
     - Result
   * - ``make layout`` and ``make layout GRADE=950``
     - 7cfebaf
     - 15:41 to 16:00 and 15:42 to 15:58
     - 950 MHz: both levels to GDS, 0 router violations. 893 MHz: the top's final stage failed,
       because ``make signoff`` was started at 15:58, before ``make layout`` had written that
       stage's stamp, and ran the same stage in the same folder
   * - ``make layout``, again
     - 7cfebaf
     - 16:10 to 16:14
     - every stage up to the top's routing reused by its stamp; the top's final stage built again,
       0 router violations; the layout pictures came out as committed
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 7cfebaf
     - 16:14 to 16:46
     - SIGNOFF PASS for ``sch_shard`` (28 passed). SIGNOFF FAIL for ``auriga_sch``: ``gatesim``
       only, below
   * - ``make signoff GRADE=950 SIGNOFF_FLAGS=--record``
     - 7cfebaf
     - 16:56 to 17:25
     - SIGNOFF PASS for ``sch_shard-950`` (28 passed). SIGNOFF FAIL for ``auriga_sch-950``:
       ``gatesim`` only, the same run
   * - ``signoff run signoff/auriga_sch.toml -j 8 --record``
     - 3cad0e9
     - 18:10 to 18:36
     - SIGNOFF PASS for ``auriga_sch`` (29 passed)
   * - ``make own-checks ECO=`` and ``make handoff``, side by side
     - 3cad0e9
     - 18:36 to 18:42
     - scan shift, reset simulation, flat timing and flat drop pass; the targets check fails on the
       top's spare cells; every hand-off view built, the hand-off constraints check passes 12 of 12
       and fails on the bad input, as it must
   * - ``signoff run signoff/auriga_sch.toml -D grade=950 -j 8 --record``
     - 3cad0e9
     - 18:36 to 18:59
     - SIGNOFF PASS for ``auriga_sch-950`` (29 passed)
   * - ``make own-checks ECO= GRADE=950`` and ``make handoff GRADE=950``, side by side
     - c0e9274
     - 18:59 to 19:04
     - scan shift, reset simulation, flat timing and flat drop pass; the targets check fails on the
       spare cells of both levels; every hand-off view built, the check passes 12 of 12 and fails
       on the bad input
   * - ``python3 scripts/check_targets.py``, 893 MHz, again
     - c0e9274
     - 19:01
     - fails on the top's spare cells, reach and widest group

The ``record`` check is not applicable in a run with ``--record``, so each run lists 28 and 29
passed where a release run lists 29 and 30. The shard rows of ``runs/signoff.csv`` come from the
runs at 7cfebaf and the top rows from those at 3cad0e9. The top's two failed runs wrote their rows
too, and the later runs wrote them again.

The top's gate-level simulation
-------------------------------

At 7cfebaf the top's ``gatesim`` check failed at both grades, on the synthesized and the final
netlist, in one run of the 40 that it makes::

    FAIL  gatesim      22 of 24 items passed, 906 s
          fail synth/test=backpressure,drr: fails from seed3: BENCH FAIL test=backpressure,drr cycle 3383: bench: only 118 grants of shard 2 were predicted
          fail final/test=backpressure,drr: fails from seed3: ...

The check starts the bench from three random seeds, which also seed the bench's random traffic.
The RTL bench failed the same way at seed 3 and passed at seeds 4 to 7 with 153 to 325 predicted
grants a shard. No grant was wrong. The bench's model of the deficit round robin stopped at the
first grant where a class's readiness could not be told from the ports, and the drr test wants at
least 120 predicted grants a shard. The parked-hold mend changed the order of grants enough to end
the model two grants short at that seed. Commit 3cad0e9 lets the model carry a few candidate states
through such grants. The bar, the traffic and the seeds stayed as they were.

.. list-table::
   :header-rows: 1

   * - ``+test=backpressure,drr``, seeds 1 to 12
     - Predicted grants a shard
     - Result
   * - Before (7cfebaf)
     - 118 to 327
     - seed 3 fails
   * - After (3cad0e9)
     - 476 to 480, 0 to 4 grants a shard not predicted uniquely, at most 4 candidate states
     - all pass

Two faults planted in a scratch copy of the deficit round robin (a refill with the next class's
quantum, a pointer one class past the pick) failed 24 of 24 runs of ``drr`` and
``backpressure,drr`` at seeds 1 to 12 with the model's mismatch message. With every readiness
forced unknown, the clean design failed 12 of 12 seeds on the bar or the state cap. The top's
bench, coverage and mutant checks gave 16 of 16, 100% and 99.68%, and 30 of 30 and 20 of 20 on
3cad0e9, as before it.

The shard's surviving mutants
-----------------------------

The shard's mutant draw keeps the four survivors of ``mutants_1`` (3, 13, 27 and 96). On the
present RTL, with the quantum rule, ``make formal-mutants`` proved 3, 27 and 96 equivalent again
(190 to 211 s each), and ``make formal-mutants-selftest`` rejected the three mutants beside them,
in the development checkout at 7cfebaf. Mutant 13 stays unproved.

Lines from the reports, 893 MHz grade
-------------------------------------

Shard (7cfebaf)::

    SIGNOFF PASS sch_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
            setup/func/SS: 0.042747 ns (at least 0), u_drr.g_class[4].deficit[0]$_SDFFE_PP0P_/QN to u_drr.positive[4]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.9628 ns (at least 0), u_ctx.u_bank0_hi.u_macro/rclk
            hold/func/FF: 0.003918 ns (at least 0), scan_in[0] to u_free.free_bits[230]$_SDFFE_PP1P_/SI
            drop/VDD: 0.62229 % (at most 1), 4.36 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.57843 % (at most 1), 4.05 mV at u_ctx.u_bank1_hi.u_macro (66.722, 88.176)
            bench_mevents_per_s: 297.67 (at least 297.5)
            bench_release_to_grant_cycles: 8 (at most 9)
            total: 71.75 mW on the run test=workload, mode func, corner TT
            all: 90 % (at least 85), 27 of 30 caught; control: 95 % (at least 70), 19 of 20 caught

Top (3cad0e9)::

    SIGNOFF PASS auriga_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.004706 ns (at least 0), u_req_xbar.parked_classes[46]$_SDFF_PP0_/QN to u_req_xbar.req_set[7]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.036225 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.009136 ns (at least 0), u_gnt_xbar.queue_head[220]$_SDFFE_PP0P_/QN to u_req_xbar.core_flow[193]$_SDFFE_PP0P_/SI
            setup/shift/SS: 1.0655 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
            drop/VDD: 1.365 % (at most 2), 9.55 mV at clkbuf_leaf_27_bus_clk (261.414, 26.73)
            drop/VSS: 1.513 % (at most 2), 10.6 mV at clkbuf_leaf_22_bus_clk (93.852, 159.84)
            bench_mevents_per_s: 1190.6 (at least 1190)
            total: 342.6 mW on the run test=workload, mode func, corner TT
            cells: 25304 cells (at most 51000), buffers and ties aside; 34000 planned
            lines: 100 % (at least 90), 888 of 888 covered
            branches: 99.684 % (at least 90), 315 of 316 covered; not rtl/shard/sch_shard.sv:443 (else)
            all: 100 % (at least 85), 30 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
    PASS  gatesim      24 of 24 items passed, 999 s

Own checks (3cad0e9, the targets line at c0e9274)::

    scan-shift: PASS sch_shard, 8 chains
    scan-shift: PASS auriga_sch, 43 chains
    reset-sim: PASS (all)
    flat-timing: func  slow setup      4.2 ps (TNS 0.0)  hold     18.9 ps (TNS 0.0)  pass
    flat-timing: func  fast setup    197.3 ps (TNS 0.0)  hold      9.1 ps (TNS 0.0)  pass
    flat_ir: VDD every cell              1.646% (11.52 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.806% (12.64 mV) at FILLER_42_1720 (94.014, 12.420)  limit 3.00%  pass
    spare cells, shard   462 cells in 33 groups, 40.9 um2, 2.07% of the logic area; logic 33 groups, farthest cell 12.8 um; logic group 12 spread 3.6 um  pass
    spare cells, top     1928 cells in 148 groups, 175.5 um2, 2.91% of the logic area; logic 132 groups, farthest cell 20.5 um; logic group 67 spread 11.7 um; bus 16 groups, farthest cell 13.4 um  FAIL
    targets: FAIL, spare cells, top

Lines from the reports, 950 MHz grade
-------------------------------------

Shard (7cfebaf)::

    SIGNOFF PASS sch_shard-950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
            setup/func/SS: 0.032216 ns (at least 0), u_ctx.u_bank1_lo.u_macro/rdata_out[12] to u_ctx.rd_bank[1]$_SDFFE_PP0P_/D
            hold/func/FF: 0.005686 ns (at least 0), scan_in[6] to u_add_queue.g_entry[2].entry[26]$_SDFF_PP0_/SI
            drop/VDD: 0.65014 % (at most 1), 4.55 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.60429 % (at most 1), 4.23 mV at u_ctx.u_bank1_hi.u_macro (66.722, 88.176)
            bench_mevents_per_s: 316.68 (at least 316.5)
            total: 74.85 mW on the run test=workload, mode func, corner TT

Top (3cad0e9)::

    SIGNOFF PASS auriga_sch-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.006131 ns (at least 0), u_req_xbar.parked_classes[2]$_SDFF_PP0_/QN to u_req_xbar.core_state[69]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.025484 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.010161 ns (at least 0), u_req_xbar.ready_classes[14]$_SDFF_PP0_/QN to u_req_xbar.ready_classes[26]$_SDFF_PP0_/SI
            setup/shift/SS: 0.97486 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
            drop/VDD: 1.419 % (at most 2), 9.93 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.5131 % (at most 2), 10.6 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
            bench_mevents_per_s: 1266.6 (at least 1266)
            total: 356.9 mW on the run test=workload, mode func, corner TT

Own checks (c0e9274)::

    scan-shift: PASS sch_shard, 8 chains
    scan-shift: PASS auriga_sch, 43 chains
    reset-sim: PASS (all)
    flat-timing: func  slow setup      5.4 ps (TNS 0.0)  hold     25.1 ps (TNS 0.0)  pass
    flat-timing: func  fast setup    157.1 ps (TNS 0.0)  hold      9.9 ps (TNS 0.0)  pass
    flat_ir: VDD every cell              1.719% (12.04 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.835% (12.85 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    spare cells, shard   448 cells in 32 groups, 39.7 um2, 2.02% of the logic area; logic 32 groups, farthest cell 27.1 um; logic group 27 spread 2.9 um  FAIL
    spare cells, top     2273 cells in 172 groups, 205.7 um2, 3.48% of the logic area; logic 157 groups, farthest cell 15.6 um; logic group 61 spread 129.1 um; bus 15 groups, farthest cell 10.6 um  FAIL
    targets: FAIL, spare cells, shard; spare cells, top

Hand-off constraints
--------------------

All twelve sessions of each grade matched sign-off's worst setup and hold within 0.001 ps, and the
copy with one port budget taken out failed, as it must::

    auriga_sch  func   SS           0.004706  0.018926       0.004706  0.018926     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

The Liberty views restate each clock pin's minimum period from the level's own register paths.
The 893 MHz shard's slow view states 1,083.57 ps, so the top's minimum-period item passes by
36.2 ps. The 893 MHz top's slow view states 1,119.84 ps on ``sched_clk``, 0.04 ps above the
period of 1,119.8 ps, and 825.93 ps on ``bus_clk``. The view's figure comes from the timer's
minimum-period search over the register paths, which read 5 to 9 ps more than sign-off's setup
slack on the same layouts in release 1.2, so a top with +4.7 ps of setup states a minimum period
above its period. At 950 MHz the shard's slow view states 1,027.12 ps (the item passes by 25.5 ps) and the
top's 1,048.68 ps on ``sched_clk``, 3.9 ps under the period of 1,052.6 ps, and 806.49 ps on
``bus_clk``.

What failed or went unchecked
-----------------------------

- The targets check fails on the spare cells at three of the four level and grade pairs
  (``spare_cells_2``), so ``make signoff`` does not end with every own check passing.
- The top keeps +4.7 ps of setup at 893 MHz and +6.1 ps at 950 MHz, both in the request crossbar,
  and the 893 MHz top's slow view states a minimum period 0.04 ps above its period.
- The 893 MHz shard's hold at FF is +3.9 ps, where release 1.2 had +7.3 ps, and the 950 MHz
  shard's +5.7 ps, where it had +8.3 ps. Flat timing of both levels gives +9.1 ps and +9.9 ps of
  hold at FF.
- No release run (``--release``) was made on these layouts, and the ``record`` check has not yet
  compared them with this record.
