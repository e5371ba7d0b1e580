Release 1.1
===========

Release 1.1 is commit f26fd4e, with two speed grades of ``sched_clk``: 893 MHz, the default build
and the grade of release 1.0, and 950 MHz (``GRADE=950``). One fresh clone of that commit, with
``build/`` an empty folder, ran the commands below on the machine's 15 cores, from 14:20 to
16:43 UTC on 2026-12-21, with no variable or flag beyond those shown. Each ended with exit
code 0, and ``git status --short`` in the clone was empty at the end, so the run left the checkout
as it was: the layout pictures came out byte for byte as committed. Where two commands share a
start time they ran side by side; no two whole sign-off runs overlapped. A CI run of the same
commit (``.ci/run`` in another fresh clone, with an empty ``HOME``; 7 steps passed in 10.3 min)
shared the machine during the layouts, so their times are longer than on an idle one.

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Time
     - Result
   * - ``make layout`` and ``make layout GRADE=950``
     - 14:20
     - 8.4 min and 7.5 min
     - both grades to GDS, 0 router violations at every level; the final DEFs are the files of the
       record runs (``signoff_4``)
   * - ``make signoff``
     - 14:29
     - 36.5 min
     - SIGNOFF PASS for ``sch_shard`` (29 passed) and ``auriga_sch`` (30 passed), the ``record``
       check included; every own check passes
   * - ``make signoff GRADE=950``
     - 15:05
     - 35.0 min
     - SIGNOFF PASS for ``sch_shard-950`` (29 passed) and ``auriga_sch-950`` (30 passed), the
       ``record`` check included; every own check passes
   * - ``make handoff``
     - 15:05
     - 5.5 min
     - every view of both levels built; the hand-off constraints check passes 12 of 12 and fails
       on the bad input, as it must
   * - ``make handoff-check``, again on its own
     - 15:40
     - 1.7 min
     - the same
   * - ``signoff run signoff/sch_shard.toml --release -j 8 --out build/release/sch_shard``
     - 15:40
     - 5.4 min
     - SIGNOFF PASS, 29 passed, release bars held, nothing open
   * - ``make handoff GRADE=950``
     - 15:46
     - 4.3 min
     - every view of both levels built; the check passes 12 of 12 and fails on the bad input
   * - ``signoff run signoff/auriga_sch.toml --release -j 8 --out build/release/auriga_sch``
     - 15:46
     - 23.5 min
     - SIGNOFF PASS, 30 passed, release bars held, nothing open
   * - ``make handoff-check GRADE=950``, again on its own
     - 16:09
     - 1.9 min
     - the same
   * - ``signoff run signoff/sch_shard.toml -D grade=950 --release -j 8 --out build/grade950/release/sch_shard``
     - 16:09
     - 6.0 min
     - SIGNOFF PASS, 29 passed, release bars held, nothing open
   * - ``signoff run signoff/auriga_sch.toml -D grade=950 --release -j 8 --out build/grade950/release/auriga_sch``
     - 16:15
     - 27.2 min
     - SIGNOFF PASS, 30 passed, release bars held, nothing open

``signoff/pending`` and ``tb/pending`` are empty, and the testbench is the locked one of release
1.0 (the ``lock`` check passes at both grades). The ``record`` check compared every recorded figure
with the run record committed at f26fd4e (``signoff_4``): at both levels of both grades every figure
came out as recorded, for example::

    PASS  record       17 of 17 items passed
            listed: 0 figures are not in runs/signoff.csv (--record writes them)
            measured: 0 recorded figures were not measured
            setup_slack_ns: 0.034962, recorded as 0.034962 (within 0.0224)
            power_mw: 342.58, recorded as 342.58 (within 6.85)

(the 893 MHz top).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sch_shard``, 893 MHz
     - ``auriga_sch``, 893 MHz
     - ``sch_shard``, 950 MHz
     - ``auriga_sch``, 950 MHz
   * - Setup at SS, func
     - +34.8 ps
     - +35.0 ps
     - +40.4 ps
     - +29.0 ps
   * - Hold, worst corner (FF)
     - +7.6 ps
     - +10.3 ps
     - +8.9 ps
     - +9.0 ps
   * - Minimum period of the shard's view, margin at SS
     -
     - +30.6 ps
     -
     - +35.8 ps
   * - Shift mode setup at SS
     -
     - +905.3 ps
     -
     - +810.4 ps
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
     - 71.75 mW
     - 342.6 mW
     - 75.03 mW
     - 359.0 mW
   * - Static drop, sign-off
     - 0.62% (VDD), 0.58% (VSS)
     - 1.36% (VDD), 1.45% (VSS)
     - 0.65% (VDD), 0.60% (VSS)
     - 1.44% (VDD), 1.52% (VSS)
   * - Flat over both levels
     -
     - setup +33.6 ps, hold +7.1 ps; drop 1.651% (VDD), 1.760% (VSS)
     -
     - setup +30.4 ps, hold +5.2 ps; drop 1.747% (VDD), 1.850% (VSS)
   * - SLVT share
     - 11.8%
     - 17.1%
     - 16.1%
     - 22.0%
   * - Logic cells
     - 11,722
     - 25,588 own, 72,476 over all levels
     - 11,908
     - 25,052 own, 72,684 over all levels
   * - Die
     - 71.982 x 157.14 um
     - 364.014 x 181.98 um
     - the same
     - the same

Lines from the reports
----------------------

893 MHz, ``make signoff``::

    SIGNOFF PASS sch_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    sch_shard   setup/func/SS: 0.034796 ns (at least 0), u_drr.g_class[1].quantum[0]$_SDFF_PP0_/QN to u_drr.g_class[1].deficit[18]$_SDFFE_PP0P_/D
    sch_shard   hold/func/FF: 0.007639 ns (at least 0), add_data[17] to u_add_queue.g_entry[3].entry[17]$_SDFF_PP0_/D
    auriga_sch  setup/func/SS: 0.034962 ns (at least 0), core_rel_valid[0] to u_rel_xbar.taken_flow[9]$_SDFFE_PP0P_/D
    auriga_sch  min_period/func/SS: 0.030643 ns (at least 0), u_shard0/sched_clk
    auriga_sch  hold/func/FF: 0.010264 ns (at least 0), core_rel_flow[84] to u_rel_xbar.taken_flow[84]$_SDFFE_PP0P_/D
    auriga_sch  drop/VDD: 1.3604 % (at most 2), 9.52 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
    auriga_sch  drop/VSS: 1.4519 % (at most 2), 10.2 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)

950 MHz, ``make signoff GRADE=950``::

    SIGNOFF PASS sch_shard-950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report lines are those of ``signoff_4``, figure for figure, as the ``record`` check shows.

Release runs::

    SIGNOFF PASS sch_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sch_shard-950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auriga_sch-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off constraints, one file a mode and corner with sign-off's own reference register
(3ac8fd8), matched sign-off's worst slack in every session at both grades::

    level       mode   corner sign-off setup      hold hand-off setup      hold diff setup diff hold  result
    sch_shard   func   SS           0.034796  0.026442       0.034796  0.026442     +0.000    +0.000  pass
    sch_shard   func   FF           0.247738  0.007639       0.247738  0.007639     +0.000    +0.000  pass
    auriga_sch  func   SS           0.034962  0.027026       0.034962  0.027026     +0.000    +0.000  pass
    auriga_sch  func   FF           0.237590  0.010264       0.237590  0.010264     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

(893 MHz; four of twelve rows shown, the others also +0.000. At 950 MHz the twelve rows differ by +0.000 ps, and +0.001 ps on the shard's shift setup at SS)

Views built
-----------

Each in ``build/handoff/`` for the 893 MHz grade and ``build/grade950/handoff/`` for the 950 MHz
grade, built and never committed: GDS (``auriga_sch.gds`` with the four shards merged in, and
``sch_shard.gds``), the LEF abstract, the netlist, SPEF at SS, TT and FF, Liberty at the slow,
typical and fast corners, and SDC for each of the modes ``func`` and ``shift`` at each of the three
corners (``<level>_<mode>_<corner>.sdc``). Release 1.0 held one SDC a mode; see the Views section
of the integration notes for why it is now one a mode and corner.

Not run or not checked
----------------------

- No timer checks the top's own Liberty views or either LEF against the layout. The shard's views
  are read by the top's sign-off at each grade.
- The three SPEF files of a level are the same, because the kit has one set of extraction rules.
- The proofs of the shard bench's surviving mutants (``make formal-mutants``) and the protocol
  models (``make model``) are outside ``make signoff`` and were not run in this clone; the RTL is
  that of ``mutants_1`` at both grades.
- Mutant 13 of the shard's whole draw survives at both grades and is not proved equivalent.
- Paths into the memories and every power and drop figure are estimates, because the memories have
  typical timing views only.
- The 950 MHz grade's throughput exceeds its goals by 0.06% a shard and 0.05% at the top.
- The GDS files are not byte for byte the same between two builds of the final stage (they carry
  the time of writing), so a hand-off is built in the same ``build/`` as the sign-off run that it
  follows.
