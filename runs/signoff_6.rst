Run record of release 1.3's ECO at both grades
==============================================

These runs signed off the design that release 1.3 ships, the ECO ``eco/quantum_clamp`` on release
1.2's base, with every sign-off check at both levels of both grades, renewed the run record
(``runs/signoff.csv``) for the ECO configurations with ``--record``, and ran the project's own
checks and the hand-off on the ECO's design. They were made on 2026-12-22 in the development
checkout, on the machine's 15 cores, one whole sign-off at a time, with ``SIGNOFF_JOBS=8``. Its
``build/`` was empty at 20:43 UTC. The commits moved from 921c022 to 4209b7c during the runs; the
changes between them are the script ``scripts/eco_ends.py`` with its target, and documents, none of
which a layout, a sign-off run or an own check reads. A release run from a fresh clone is not part
of this record.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time (UTC)
     - Result
   * - ``make kit``, then ``make layout`` and ``make layout GRADE=950`` side by side
     - 9b48644, then 921c022 (CI steps only)
     - 20:45 to 21:07 and to 21:16
     - release 1.2's base at both grades; its four final DEFs equal those of release 1.2 (below)
   * - ``make eco ECO=quantum_clamp`` and ``make eco ECO=quantum_clamp GRADE=950``
     - 921c022
     - 21:08 to 21:23 and 21:16 to 21:31
     - the ECO at both grades; ``eco.rpt`` gives the same spares, positions and distances as
       :doc:`eco_quantum_clamp_1` at both grades
   * - ``make eco-signoff ECO=quantum_clamp SIGNOFF_FLAGS=--record``
     - 921c022
     - 55 min (21:24 to 22:19)
     - SIGNOFF PASS for ``sch_shard-quantum_clamp`` (29 passed) and ``auriga_sch-quantum_clamp``
       (30 passed)
   * - ``make eco-signoff ECO=quantum_clamp GRADE=950 SIGNOFF_FLAGS=--record``
     - dcbfd22
     - 56 min (22:19 to 23:15)
     - SIGNOFF PASS for ``sch_shard-quantum_clamp-950`` (29 passed) and
       ``auriga_sch-quantum_clamp-950`` (30 passed)
   * - ``make own-checks ECO=quantum_clamp``
     - 921c022
     - 22:19 to 22:32
     - every own check passes
   * - ``make own-checks ECO=quantum_clamp GRADE=950``
     - dcbfd22
     - 23:16 to 23:24
     - every own check passes
   * - ``make handoff``
     - dcbfd22
     - 22:33 to 22:40
     - the ECO's hand-off views; 12 of 12 sessions within 0.001 ps of sign-off
   * - ``make handoff GRADE=950``
     - 57cbf53
     - 23:24 to 23:33
     - the ECO's hand-off views; 12 of 12 sessions within 0.001 ps of sign-off

``make signoff`` does the layout, ECO, ECO sign-off and own-check steps above in one command; here
they ran one at a time so that each could be timed and the 950 MHz ECO could be laid out beside the
893 MHz sign-off. The ``record`` check is not applicable in a run with ``--record``, so each run
lists 29 and 30 passed where a release run lists 30 and 31. Every check ran; ``antenna`` (the kit
has no antenna rules), ``rebuilt`` (no view is listed), ``faults`` (no fault is listed) and, at the
shard, ``levels`` are not applicable.

Release 1.2's base
------------------

The four final DEFs that ``make layout`` built equal release 1.2's, by ``sha256sum``:

::

    8c8cb4da73ce590b10df8a357d958ae5ae0c55d7148eb0ff8861b87c56cbf131  build/layout/sch_shard/final/sch_shard.def
    bf9d9b55ea1292a4d47390b1565754e0949aab5471031e0a00b7ce03edf3878f  build/layout/auriga_sch/final/auriga_sch.def
    d70a5770949ff4736c161b547ea0b03afd99c59a8f78b0f680ac8ea3f3ac863c  build/grade950/layout/sch_shard/final/sch_shard.def
    9b9fe1d5e26ba8c7a4d9ed32a9f0ff44ea779d9160b72486df94d8d55b1c81a6  build/grade950/layout/auriga_sch/final/auriga_sch.def

Lines from the reports, 893 MHz grade
-------------------------------------

Shard::

    SIGNOFF PASS sch_shard-quantum_clamp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  lock         3 of 3 items passed
            files: 0 of 32 locked files are missing or changed
    PASS  frozen       5 of 5 items passed
            base_layers, pins, outline, ports, clock_tree: 0 changes each
            cells added 0, removed 0, resized 0, moved 0; nets rerouted 62
    PASS  equiv        6 of 6 items passed
            registers: 2371 of 2371 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
            registers: 2371 of 2371 registers' next states proved equal to the RTL
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.037282 ns (at least 0), u_drr.g_class[10].deficit[1]$_SDFFE_PP0P_/QN to u_drr.positive[10]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.9628 ns (at least 0), u_ctx.u_bank0_hi.u_macro/rclk
            hold/func/FF: 0.00768 ns (at least 0), scan_in[1] to u_free.free_bits[183]$_SDFFE_PP1P_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.62214 % (at most 1), 4.35 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.57843 % (at most 1), 4.05 mV at u_ctx.u_bank1_hi.u_macro (66.722, 88.176)
    PASS  coverage     3 of 3 items passed
            lines: 100 % (at least 90), 456 of 456 covered
            branches: 100 % (at least 90), 176 of 176 covered
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    PASS  goals        9 of 9 items passed
            bench_mevents_per_s: 297.67 (at least 297.5)
            bench_release_to_grant_cycles: 8 (at most 9)
            cells_added, cells_removed, cells_moved, cells_resized: 0 (at most 0)
            nets_rerouted: 62 (at most 80)
    PASS  power        3 of 3 items passed
            total: 71.68 mW on the run test=workload, mode func, corner TT

Top::

    SIGNOFF PASS auriga_sch-quantum_clamp: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       5 of 5 items passed
            netlist, placement, base_layers, pins, outline: 0 changes each
    PASS  levels       1 of 1 items passed
            sch_shard: build/signoff/sch_shard-quantum_clamp/report.json says PASS
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.089217 ns (at least 0), core_gnt_ready[1] to u_gnt_xbar.core_gnt_desc[55]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.028721 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.007621 ns (at least 0), pbus_in[526] to u_pbus.stage1[526]$_DFF_P_/D
            setup/shift/SS: 1.0715 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3593 % (at most 2), 9.51 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.4503 % (at most 2), 10.2 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
    PASS  coverage     3 of 3 items passed
            lines: 100 % (at least 90), 884 of 884 covered
            branches: 99.684 % (at least 90), 315 of 316 covered; not rtl/shard/sch_shard.sv:443 (else)
    PASS  mutants      2 of 2 items passed
            all: 100 % (at least 85), 30 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  goals        10 of 10 items passed
            bench_mevents_per_s: 1190.6 (at least 1190)
            nets_rerouted: 0 (at most 0)
    PASS  power        4 of 4 items passed
            total: 342.5 mW on the run test=workload, mode func, corner TT

Own checks::

    scan-shift: spares used in build/eco/quantum_clamp/build/layout/sch_shard/eco.rpt
    scan-shift: all 2371 scan flops stitched
    scan-shift: 34 spare flops, on no chain
    scan-shift: 24 used spares, on no chain
    scan-shift: PASS sch_shard, 8 chains
    scan-shift: PASS auriga_sch, 43 chains
    reset-sim: PASS (all)
    flat-timing: func  slow setup     37.2 ps (TNS 0.0)  hold      9.9 ps (TNS 0.0)  pass
    flat-timing: func  fast setup    231.3 ps (TNS 0.0)  hold      7.7 ps (TNS 0.0)  pass
    flat-timing: shift slow setup   1071.5 ps (TNS 0.0)  hold      9.9 ps (TNS 0.0)  pass
    flat_ir: VDD every cell              1.649% (11.54 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.759% (12.31 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    free spares, shard  418 of 442 free: AND2 65/68, AO21 31/34, AOI21 32/34, BUF 29/34, DFFHQN 34/34, INV 68/68, NAND2 31/34, NOR2 33/34, OAI21 31/34, OR2 30/34, XOR2 34/34
    free spares, top    1793 of 1793 free
    ECO spares          24 spares of sch_shard used; auriga_sch used 0, 0 components differ from the base   pass
    targets: PASS, 13 targets

Lines from the reports, 950 MHz grade
-------------------------------------

Shard::

    SIGNOFF PASS sch_shard-quantum_clamp-950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
            base_layers, pins, outline, ports, clock_tree: 0 changes each
            cells added 0, removed 0, resized 0, moved 0; nets rerouted 53
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.032453 ns (at least 0), u_drr.g_class[3].quantum[0]$_SDFF_PP0_/QN to u_drr.positive[3]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.8956 ns (at least 0), u_ctx.u_bank0_hi.u_macro/rclk
            hold/func/FF: 0.008154 ns (at least 0), scan_in[5] to u_add_queue.g_entry[3].entry[23]$_SDFF_PP0_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.65014 % (at most 1), 4.55 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.64443 % (at most 1), 4.51 mV at memory_clock1928 (60.642, 103.68)
    PASS  coverage     3 of 3 items passed
            lines: 100 % (at least 90), 456 of 456 covered
            branches: 100 % (at least 90), 176 of 176 covered
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    PASS  goals
            bench_mevents_per_s: 316.68 (at least 316.5)
            nets_rerouted: 53 (at most 80)
    PASS  power        3 of 3 items passed
            total: 74.83 mW on the run test=workload, mode func, corner TT

Top::

    SIGNOFF PASS auriga_sch-quantum_clamp-950: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       5 of 5 items passed
            netlist, placement, base_layers, pins, outline: 0 changes each
    PASS  levels       1 of 1 items passed
            sch_shard: build/signoff/sch_shard-quantum_clamp-950/report.json says PASS
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.009446 ns (at least 0), nic_data[128] to u_ing1.nic_ready$_SDFF_PP0_/D
            min_period/func/SS: 0.023556 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.009554 ns (at least 0), u_req_xbar.parked_classes[16]$_SDFF_PP0_/QN to u_req_xbar.req_valid[1]$_SDFFE_PP0P_/SI
            setup/shift/SS: 1.0003 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.4283 % (at most 2), 10 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.5203 % (at most 2), 10.6 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
    PASS  coverage     3 of 3 items passed
            lines: 100 % (at least 90), 884 of 884 covered
            branches: 99.684 % (at least 90), 315 of 316 covered; not rtl/shard/sch_shard.sv:443 (else)
    PASS  mutants      2 of 2 items passed
            all: 100 % (at least 85), 30 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  goals
            bench_mevents_per_s: 1266.6 (at least 1266)
            nets_rerouted: 0 (at most 0)
    PASS  power        4 of 4 items passed
            total: 358.6 mW on the run test=workload, mode func, corner TT

Own checks::

    scan-shift: 33 spare flops, on no chain
    scan-shift: 21 used spares, on no chain
    scan-shift: PASS sch_shard, 8 chains
    scan-shift: PASS auriga_sch, 43 chains
    reset-sim: PASS (all)
    flat-timing: func  slow setup     10.2 ps (TNS 0.0)  hold     18.7 ps (TNS 0.0)  pass
    flat-timing: func  fast setup    154.2 ps (TNS 0.0)  hold      9.6 ps (TNS 0.0)  pass
    flat-timing: shift slow setup   1000.3 ps (TNS 0.0)  hold     18.7 ps (TNS 0.0)  pass
    flat_ir: VDD every cell              1.735% (12.14 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.845% (12.92 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    free spares, shard  408 of 429 free: AND2 64/66, AO21 29/33, AOI21 31/33, BUF 30/33, DFFHQN 33/33, INV 66/66, NAND2 29/33, NOR2 32/33, OAI21 31/33, OR2 30/33, XOR2 33/33
    free spares, top    1785 of 1785 free
    ECO spares          21 spares of sch_shard used; auriga_sch used 0, 0 components differ from the base   pass
    targets: PASS, 13 targets

Against release 1.2's run record (:doc:`signoff_5`) the top's figures are the same at both grades:
its own layout, netlist and bench figures did not change, and its minimum period of the shard's
view moved from +28.6 to +28.7 ps at 893 MHz and from +24.6 to +23.6 ps at 950 MHz. The shard's
worst setup at SS went from +37.0 to +37.3 ps at 893 MHz and from +33.1 to +32.5 ps at 950 MHz,
and its worst hold at FF from +7.3 to +7.7 ps and from +8.3 to +8.2 ps. The shard's bench,
coverage and mutant figures equal release 1.2's; the survivors are the same four mutants (3, 13,
27 and 96, :doc:`mutants_1`), and :doc:`eco_quantum_clamp_1` gives why mutant 27 stays
equivalent under the new rule.

Timing at the changed ends
--------------------------

``make eco-ends ECO=quantum_clamp`` and the same with ``GRADE=950`` read the final stage's list of
every end's worst slack in the ECO's layout and in the base's, at the 204 quantum D pins and the 12
clock-gate enables that ``eco/quantum_clamp/ends`` names (setup at SS, hold at FF). Each figure
bounds the slack of every path through the ECO's new nets that reaches that end:

.. list-table::
   :header-rows: 1

   * - Ends
     - 893 MHz, ECO (base)
     - 950 MHz, ECO (base)
   * - Quantum D pins, setup at SS
     - +181.6 ps (+180.5)
     - +146.5 ps (+146.4)
   * - Clock-gate enables, setup at SS
     - +133.7 ps (+132.7)
     - +99.6 ps (+99.8)
   * - Quantum D pins, hold at FF
     - +50.2 ps (+49.4)
     - +39.5 ps (+39.5)
   * - Clock-gate enables, hold at FF
     - +86.7 ps (+86.2)
     - +78.6 ps (+78.7)
   * - Largest loss of setup at another end
     - 8.8 ps (``u_lists.cls_parked[11]``, +175.3 to +166.6 ps)
     - 4.1 ps (``u_link.u_bank0.u_macro/wd_in[8]``, +180.5 to +176.4 ps)
   * - Largest loss of hold at another end
     - 3.7 ps (``u_rel_queue.g_entry[1].entry[8]``, +39.1 to +35.4 ps)
     - 2.1 ps (``u_select.u_queue.second_entry[6]``, +34.4 to +32.3 ps)

The mapping's estimate of the latest arrival at a moved pin after its register's clock was 672.3 ps
at 893 MHz and 696.2 ps at 950 MHz (``eco.rpt``), against periods of 1,119.8 and 1,052.6 ps. The
final stage's and sign-off's worst setup of the shard, +37.3 ps and +32.5 ps, lie on
``u_drr.positive`` paths that the ECO does not change. The ECO's final stage printed the same worst setup at SS and
hold at FF as sign-off's ``slack`` check, to the 0.001 ps shown, at both levels of both grades (read
from ``make eco``'s output and the reports above).

Bad inputs of the own checks
----------------------------

Each check that the ECO added to the own checks was run once on a bad input, on this record's
893 MHz ECO (``ECO_ROOT=build/eco/quantum_clamp/ ECO_TAG=-quantum_clamp``), and failed on it:

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Failing line
   * - ``tests/cases/scan_spare_on_chain.spoil``
     - ``SCAN_SPOIL=tests/cases/scan_spare_on_chain.spoil tools/scan_shift.sh sch_shard``
     - ``chains: FAIL, used spare spare_logic_13_bufx2_0 sits on chain 3``
   * - ``tests/cases/scan_eco_short_line.rpt``
     - ``SCAN_ECO_REPORT=tests/cases/scan_eco_short_line.rpt tools/scan_shift.sh sch_shard``
     - ``chains: FAIL, tests/cases/scan_eco_short_line.rpt:7: spare line not understood: ...``
   * - ``tests/cases/targets_bus_spare.rpt``
     - ``scripts/check_targets.py --shard-eco-report tests/cases/targets_bus_spare.rpt``
     - ``ECO spares ... spare_bus_2_bufx2_0 is not a logic spare; 1 spares wired but not in the
       report, such as spare_logic_15_bufx2_0 FAIL``
   * - ``tests/cases/targets_top_used.rpt``
     - ``scripts/check_targets.py --top-eco-report tests/cases/targets_top_used.rpt``
     - ``ECO spares ... auriga_sch must use none and used spare_logic_5_and2x2_0 FAIL``
   * - ``tests/cases/eco_ends_no_end.ends``
     - ``scripts/eco_ends.py ... --ends tests/cases/eco_ends_no_end.ends``
     - ``eco_ends: FAIL, SS setup: '...no_such_register...' picks no end``

Each targets case failed on its ``ECO spares`` row alone, once the sign-off reports existed; a first
try before the sign-off runs failed on the rows that read them as well.

Hand-off
--------

``make handoff`` wrote the hand-off views from the ECO's folder and its sign-off runs: the shard's
netlist in ``build/handoff`` is the ECO's, byte for byte, and so is that in ``build/grade950/handoff``
after ``make handoff GRADE=950``. At 893 MHz the check matched sign-off's worst
setup and hold in all twelve sessions and failed the copy with one port budget taken out, as it must::

    sch_shard   func   FF           0.242674  0.007680       0.242674  0.007680     +0.000    +0.000  pass
    auriga_sch  func   SS           0.089217  0.010336       0.089217  0.010336     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

At 950 MHz::

    sch_shard   func   FF           0.201822  0.008154       0.201822  0.008154     +0.000    +0.000  pass
    auriga_sch  func   SS           0.009446  0.018719       0.009446  0.018719     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

CI
--

``.ci/run`` in a fresh clone of 921c022, with an empty ``HOME``, passed in 1,016 s while both
layouts of this record ran beside it. Its ``ci-bench`` step took 698 s: the ECO's shard and top runs
of lock, design, bench, coverage and mutants ended with their mutant checks at 654 s and 695 s, and
the base's lock, design and bench ran beside them.

What was not run
----------------

- The through-net timing session of :doc:`eco_quantum_clamp_1` (``report_checks -through`` the
  new nets) was not run again; the changed ends above stand in for it at both grades.
- The protocol models (``make model``) and the mutant proofs (``make formal-mutants``) are outside
  ``make signoff`` and were not run.
