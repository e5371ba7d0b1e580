Release 1.2
===========

Release 1.2 is commit 865b9bc, with both speed grades of ``sched_clk``: 893 MHz, the default build,
and 950 MHz (``GRADE=950``). It adds to release 1.1 the spare cells of both levels
(``spare_cells_1``), the metal-only ECO stage with its mapping judged by estimated timing
(``eco_trial_3``), and the flow's final timing and post-route repair on sign-off's extraction
(``timing_correlation_2``). One fresh clone of that commit, with ``build/`` an empty folder, ran the
commands below on the machine's 15 cores, from 00:30 to 04:56 UTC on 2026-12-22, with no
variable or flag beyond those shown. Each ended with exit code 0, and ``git status --short`` in the
clone was empty at the end, so the run left the checkout as it was: the layout pictures came out
byte for byte as committed. Where two commands share a start time they ran side by side; no two
whole sign-off runs overlapped. The two ECO trials of ``eco_trial_3``, with their sign-off checks,
shared the machine from 00:30 to 01:08 UTC, so the times below are longer than on an idle one.

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Time
     - Result
   * - ``make layout`` and ``make layout GRADE=950``
     - 00:30
     - 23.4 min and 30.1 min
     - both grades to GDS, 0 router violations at every level; the 893 MHz final DEFs of both levels equal, by ``sha256sum``, those of the clone of 09ad7d0 below
   * - ``make signoff``
     - 01:00
     - 56.8 min
     - SIGNOFF PASS for ``sch_shard`` (29 passed) and ``auriga_sch`` (30 passed), the ``record`` check included; every own check passes
   * - ``make signoff GRADE=950``
     - 01:57
     - 67.3 min
     - SIGNOFF PASS for ``sch_shard-950`` (29 passed) and ``auriga_sch-950`` (30 passed), the ``record`` check included; every own check passes
   * - ``make handoff``
     - 01:57
     - 10.1 min
     - every view of both levels built; the hand-off constraints check passes 12 of 12 and fails on the bad input, as it must
   * - ``make handoff-check``, again on its own
     - 02:07
     - 4.5 min
     - the same
   * - ``make handoff GRADE=950``
     - 03:04
     - 9.6 min
     - every view of both levels built; the check passes 12 of 12 and fails on the bad input
   * - ``signoff run signoff/sch_shard.toml --release -j 8 --out build/release/sch_shard``
     - 03:04
     - 10.8 min
     - SIGNOFF PASS, 29 passed, release bars held, nothing open
   * - ``make handoff-check GRADE=950``, again on its own
     - 03:15
     - 3.5 min
     - the same
   * - ``signoff run signoff/auriga_sch.toml --release -j 8 --out build/release/auriga_sch``
     - 03:15
     - 42.4 min
     - SIGNOFF PASS, 30 passed, release bars held, nothing open
   * - ``signoff run signoff/sch_shard.toml -D grade=950 --release -j 8 --out build/grade950/release/sch_shard``
     - 03:57
     - 12.3 min
     - SIGNOFF PASS, 29 passed, release bars held, nothing open
   * - ``signoff run signoff/auriga_sch.toml -D grade=950 --release -j 8 --out build/grade950/release/auriga_sch``
     - 04:10
     - 46.4 min
     - SIGNOFF PASS, 30 passed, release bars held, nothing open

``signoff/pending`` and ``tb/pending`` are empty, and the testbench is the locked one of release
1.0 (the ``lock`` check passes at both grades). The ``record`` check compared every recorded figure
with the run record committed at 865b9bc (``signoff_5``, made at d963e02): at both levels of both
grades every figure came out as recorded, within the tolerance that the check allows, for
example::

    PASS  record       17 of 17 items passed
            listed: 0 figures are not in runs/signoff.csv (--record writes them)
            measured: 0 recorded figures were not measured
            setup_slack_ns: 0.089217, recorded as 0.089217 (within 0.0224)
            power_mw: 342.51, recorded as 342.51 (within 6.85)

(the 893 MHz top of ``make signoff``). The figures that were not equal to the last digit, each within its tolerance: ``power_mw`` of the 893 MHz shard, make signoff, 71.678 against 71.677 recorded; ``cell_area_um2`` of the 950 MHz top, make signoff, 6399.5 against 6399.4 recorded; ``power_mw`` of the 893 MHz shard, release run, 71.678 against 71.677 recorded; ``cell_area_um2`` of the 950 MHz top, release run, 6399.5 against 6399.4 recorded. Their cause was not traced.

Earlier attempts
----------------

Two earlier fresh clones did not finish. The first, of e97d2ea on 2026-12-21 at 21:58 UTC, started
``make layout`` and ``make layout GRADE=950`` side by side in the empty ``build/``; both copied the
kit into ``build/kit/`` at once, and the copies collided (``cp: File exists``), so both layouts
stopped. Commit 09ad7d0 then made the kit set-up wait on a lock. A second run of e97d2ea, with
``make kit`` first, passed ``make layout`` at both grades and ``make signoff`` (SIGNOFF PASS at both
levels) before a restart of the machine at about 23:40 UTC stopped it. A third, of 09ad7d0 from
23:37 UTC, was stopped by hand at 00:30 UTC on 2026-12-22 during ``make signoff``, so that the
release could carry the ECO stage of 865b9bc (``eco_trial_3``); its layouts of both levels served
as that trial's base. Beside its layouts, a CI run of 09ad7d0 (``.ci/run`` in another fresh clone,
with an empty ``HOME``) passed its 7 steps in 16.1 minutes; 865b9bc changes no file that CI runs. The run above is the fourth, started both layouts side by side in an empty
``build/`` and found the lock working: one layout copied the kit, the other waited for it.

Main figures
------------

Sign-off's figures, the same in every run above as in ``signoff_5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sch_shard``, 893 MHz
     - ``auriga_sch``, 893 MHz
     - ``sch_shard``, 950 MHz
     - ``auriga_sch``, 950 MHz
   * - Setup at SS, func
     - +37.0 ps
     - +89.2 ps
     - +33.1 ps
     - +9.4 ps
   * - Hold, worst corner (FF)
     - +7.3 ps
     - +7.6 ps
     - +8.3 ps
     - +9.6 ps
   * - Minimum period of the shard's view, margin at SS
     -
     - +28.6 ps
     -
     - +24.6 ps
   * - Shift mode setup at SS
     -
     - +1,071.5 ps
     -
     - +1,000.3 ps
   * - Throughput
     - 297.67 M events/s
     - 1,190.6 M events/s
     - 316.68 M events/s
     - 1,266.6 M events/s
   * - Release to grant
     - 8 cycles
     -
     - 8 cycles
     -
   * - Power at the workload
     - 71.68 mW
     - 342.5 mW
     - 74.83 mW
     - 358.6 mW
   * - Static drop, sign-off
     - 0.62% (VDD), 0.58% (VSS)
     - 1.36% (VDD), 1.45% (VSS)
     - 0.65% (VDD), 0.64% (VSS)
     - 1.43% (VDD), 1.52% (VSS)
   * - Flat over both levels (own checks)
     -
     - setup +37.0 ps, hold +7.7 ps; drop 1.649% (VDD), 1.759% (VSS)
     -
     - setup +10.2 ps, hold +9.6 ps; drop 1.735% (VDD), 1.845% (VSS)
   * - Shard utilization (own checks)
     - 52.70%
     -
     - 52.66%
     -
   * - SLVT share (own checks)
     - 11.5%
     - 18.2%
     - 18.1%
     - 19.5%
   * - Spare cells (own checks)
     - 476 in 34 groups, 2.17% of the logic area, farthest cell 12.8 um
     - 1,951 in 158 groups, 3.09%, farthest cell 14.3 um (logic) and 12.5 um (``bus_clk``)
     - 462 in 33 groups, 2.11%, 12.6 um
     - 1,941 in 156 groups, 2.89%, 14.6 and 13.5 um
   * - Logic cells
     - 11,722
     - 25,158 own, 72,046 over all levels
     - 11,908
     - 25,281 own, 72,913 over all levels
   * - Die
     - 71.982 x 157.14 um
     - 364.014 x 181.98 um
     - the same
     - the same

Lines from the reports
----------------------

893 MHz, ``make signoff`` (from each level's ``report.json``)::

    SIGNOFF PASS sch_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sch_shard   setup/func/SS: 0.037023 ns (at least 0), u_drr.g_class[10].deficit[1]$_SDFFE_PP0P_/QN to u_drr.positive[10]$_SDFFE_PP0P_/D
    sch_shard   hold/func/FF: 0.007329 ns (at least 0), scan_in[1] to u_free.free_bits[183]$_SDFFE_PP1P_/SI
    auriga_sch  setup/func/SS: 0.089217 ns (at least 0), core_gnt_ready[1] to u_gnt_xbar.core_gnt_desc[55]$_SDFFE_PP0P_/D
    auriga_sch  min_period/func/SS: 0.028647 ns (at least 0), u_shard0/sched_clk
    auriga_sch  hold/func/FF: 0.007621 ns (at least 0), pbus_in[526] to u_pbus.stage1[526]$_DFF_P_/D
    auriga_sch  drop/VDD: 1.3593 % (at most 2), 9.51 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
    auriga_sch  drop/VSS: 1.4503 % (at most 2), 10.2 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)

950 MHz, ``make signoff GRADE=950``::

    SIGNOFF PASS sch_shard-950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sch_shard-950   setup/func/SS: 0.033137 ns (at least 0), u_drr.g_class[3].quantum[0]$_SDFF_PP0_/QN to u_drr.positive[3]$_SDFFE_PP0P_/D
    sch_shard-950   goals bench_mevents_per_s: 316.68 (at least 316.5)
    auriga_sch-950  setup/func/SS: 0.009446 ns (at least 0), nic_data[128] to u_ing1.nic_ready$_SDFF_PP0_/D
    auriga_sch-950  min_period/func/SS: 0.024611 ns (at least 0), u_shard0/sched_clk
    auriga_sch-950  hold/func/FF: 0.009554 ns (at least 0), u_req_xbar.parked_classes[16]$_SDFF_PP0_/QN to u_req_xbar.req_valid[1]$_SDFFE_PP0P_/SI
    auriga_sch-950  goals bench_mevents_per_s: 1266.6 (at least 1266)

Own checks, both grades: the scan shift passes every chain (8 a shard, 43 at the top), the
four-state reset simulation passes at both levels, flat timing passes both modes at both corners,
the flat drop passes, and the targets check passes 10 of 10 targets.

Release runs::

    SIGNOFF PASS sch_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sch_shard-950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off constraints matched sign-off's worst slack in every session at both grades::

    level       mode   corner sign-off setup      hold hand-off setup      hold diff setup diff hold  result
    sch_shard   func   SS           0.037023  0.017430       0.037023  0.017430     +0.000    +0.000  pass
    sch_shard   func   TT           0.190560  0.014985       0.190560  0.014985     +0.000    +0.000  pass
    sch_shard   func   FF           0.242770  0.007329       0.242770  0.007329     +0.000    +0.000  pass
    sch_shard   shift  SS           8.917223  0.017430       8.917223  0.017430     +0.000    +0.000  pass
    sch_shard   shift  TT           9.070759  0.014985       9.070760  0.014985     +0.001    +0.000  pass
    sch_shard   shift  FF           9.122970  0.007329       9.122970  0.007329     +0.000    +0.000  pass
    auriga_sch  func   SS           0.089217  0.010336       0.089217  0.010336     +0.000    +0.000  pass
    auriga_sch  func   TT           0.186733  0.008834       0.186733  0.008834     +0.000    +0.000  pass
    auriga_sch  func   FF           0.231428  0.007621       0.231428  0.007621     +0.000    +0.000  pass
    auriga_sch  shift  SS           1.071541  0.010336       1.071541  0.010336     +0.000    +0.000  pass
    auriga_sch  shift  TT           1.086654  0.008834       1.086654  0.008834     +0.000    +0.000  pass
    auriga_sch  shift  FF           1.096555  0.007621       1.096555  0.007621     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

(893 MHz, ``make handoff-check``. At 950 MHz the twelve rows differ by +0.000 ps, and by +0.001 ps on the shard's shift setup at FF; the check passes 12 of 12 and fails on the bad input.)

Views built
-----------

Each in ``build/handoff/`` for the 893 MHz grade and ``build/grade950/handoff/`` for the 950 MHz
grade, built and never committed: GDS (``auriga_sch.gds`` with the four shards merged in, and
``sch_shard.gds``), the LEF abstract, the netlist, SPEF at SS, TT and FF, Liberty at the slow,
typical and fast corners, each written in a timing session of its own, and SDC for each of the
modes ``func`` and ``shift`` at each of the three corners (``<level>_<mode>_<corner>.sdc``).

Not run or not checked
----------------------

- No timer checks the top's own Liberty views or either LEF against the layout. The shard's views
  are read by the top's sign-off at each grade.
- The three SPEF files of a level are the same, because the kit has one set of extraction rules.
- The proofs of the shard bench's surviving mutants (``make formal-mutants``) and the protocol
  models (``make model``) are outside ``make signoff`` and were not run in this clone.
- Mutant 13 of the shard's whole draw survives at both grades and is not proved equivalent.
- The ECO stage is not part of ``make signoff``; its trials ran in a scratch clone
  (``eco_trial_3``), at the 893 MHz grade only.
- Paths into the memories and every power and drop figure are estimates, because the memories have
  typical timing views only.
- The 950 MHz grade's throughput exceeds its goals by 0.06% a shard and 0.05% at the top, and its
  top keeps +9.4 ps of setup at SS.
- The GDS files are not byte for byte the same between two builds of the final stage (they carry
  the time of writing), so a hand-off is built in the same ``build/`` as the sign-off run that it
  follows.
