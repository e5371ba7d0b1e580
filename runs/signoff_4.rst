Run record of both grades
=========================

These runs renewed the run record, ``runs/signoff.csv``, with ``--record`` for the 893 MHz grade
and the 950 MHz grade, after the changes of ``grade950_attempt_1``. They were made in the working
tree on the machine's 15 cores, one whole sign-off at a time, with ``SIGNOFF_JOBS=8`` (the
Makefile's default). The clean-clone run of the release commit, without ``--record``, is
``release_1_1``.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 5e21c93
     - 58.5 min, layouts included
     - SIGNOFF PASS for ``sch_shard`` (28 passed) and ``auriga_sch`` (29 passed); every own check
       passes
   * - ``make layout`` and ``make layout GRADE=950``, side by side
     - e85c808
     - 12 min
     - both grades to GDS, 0 router violations at every level
   * - ``make signoff GRADE=950 SIGNOFF_FLAGS=--record``
     - e85c808
     - 38.8 min (13:23 to 14:02 UTC, 2026-12-21)
     - SIGNOFF PASS for ``sch_shard-950`` (28 passed) and ``auriga_sch-950`` (29 passed); every
       own check passes

The ``record`` check is not applicable in a run with ``--record``, so each run lists 28 and 29
passed where the release runs list 29 and 30. ``signoff/pending`` and ``tb/pending`` are empty.

Commit e85c808 changed only how the timing views state the minimum period of a clock pin, for the
top's two-clock view; the shard's three views came out byte for byte as before, and the shard's
final DEF of the 893 MHz grade is the same file at 5e21c93 and at e85c808 (MD5 ea74fd84...). The
893 MHz rows of the record therefore stand for e85c808 as well, and the release run
(``release_1_1``) compares them with a fresh build. The first 950 MHz run with ``--record`` at
5e21c93 passed the shard and was cut off during the top's run; the run above repeated both levels
and wrote the same shard figures.

Lines from the reports, 950 MHz grade
-------------------------------------

Shard::

    SIGNOFF PASS sch_shard-950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.65014 % (at most 1), 4.55 mV at u_ctx.u_bank2_hi.u_macro (66.722, 54.912)
            drop/VSS: 0.60429 % (at most 1), 4.23 mV at u_ctx.u_bank1_hi.u_macro (66.722, 88.176)
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.040395 ns (at least 0), u_drr.g_class[5].quantum[0]$_SDFF_PP0_/QN to u_drr.positive[5]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.8956 ns (at least 0), u_ctx.u_bank0_hi.u_macro/rclk
            hold/func/FF: 0.00892 ns (at least 0), scan_in[0] to u_free.free_bits[307]$_SDFFE_PP1P_/SI
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  goals        5 of 5 items passed
            bench_mevents_per_s: 316.68 (at least 297.5)
            bench_release_to_grant_cycles: 8 (at most 9)
            die_area_um2/min: 11311 (at least 11300)
            die_area_um2/max: 11311 (at most 11315)
            bench_mevents_per_s: 316.68 (at least 316.5)

Top::

    SIGNOFF PASS auriga_sch-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.4386 % (at most 2), 10.1 mV at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)
            drop/VSS: 1.5237 % (at most 2), 10.7 mV at u_ing0.u_fifo_lo.u_macro (5.26, 17.712)
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.028958 ns (at least 0), core_rel_valid[6] to u_rel_xbar.taken_core[20]$_SDFFE_PP0P_/D
            min_period/func/SS: 0.035774 ns (at least 0), u_shard0/sched_clk
            hold/func/FF: 0.008964 ns (at least 0), pbus_in[494] to u_pbus.stage1[494]$_DFF_P_/D
            setup/shift/SS: 0.81041 ns (at least 0), sched_rst_n to u_rst_sync.stage1$_DFF_P_/D
    PASS  goals        6 of 6 items passed
            bench_mevents_per_s: 1266.6 (at least 1190)
            bench_mevents_per_s: 1266.6 (at least 1266)
    PASS  levels       1 of 1 items passed
            sch_shard: build/signoff/sch_shard-950/report.json says PASS

The two ``bench_mevents_per_s`` lines are the locked goal, which holds at both grades, and the
grade's own goal in its variant of the configuration. The shard's minimum-period item is its
memories' own read-clock limit; the top's is the shard's slow view against the period, 35.8 ps of
margin where release 1.0 had 0.005 ps (``shard_views_1``).

Results
-------

The 893 MHz figures are those of the run at 5e21c93. Release 1.0's figures (``signoff_3``,
``release_1_0``) are given where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sch_shard``, 893 MHz
     - ``auriga_sch``, 893 MHz
     - ``sch_shard``, 950 MHz
     - ``auriga_sch``, 950 MHz
   * - Setup, SS, func
     - +34.8 ps
     - +35.0 ps (release 1.0: +38.7), ``core_rel_valid[0]`` to ``u_rel_xbar.taken_flow[9]``
     - +40.4 ps
     - +29.0 ps, ``core_rel_valid[6]`` to ``u_rel_xbar.taken_core[20]``
   * - Hold, worst corner (FF)
     - +7.6 ps
     - +10.3 ps (release 1.0: +8.3)
     - +8.9 ps
     - +9.0 ps
   * - Minimum period of the shard's view, margin at SS
     -
     - +30.6 ps (release 1.0: +0.005)
     -
     - +35.8 ps
   * - ``bus_clk`` setup at SS
     -
     - +193.9 ps (release 1.0; not read at 5e21c93)
     -
     - +154.6 ps, ``u_pbus.stage2[84]`` to ``pbus_out[84]``
   * - Shift mode setup at SS
     -
     - +905.3 ps, ``sched_rst_n`` to the synchronizer
     -
     - +810.4 ps, the same path
   * - Clock insertion at SS, port register skew
     - 233.4 ps, 8.3 ps
     - 407.8 ps, 22.1 ps
     - 210.2 ps, 16.6 ps
     - 422.5 ps, 12.7 ps
   * - Throughput (``test=workload``)
     - 297.67 M events/s
     - 1,190.6 M events/s
     - 316.68 M events/s
     - 1,266.6 M events/s
   * - Release to grant (``test=latency``)
     - 8 cycles
     -
     - 8 cycles
     -
   * - Logic cells
     - 11,722
     - 25,588 own, 72,476 over all levels
     - 11,908
     - 25,052 own, 72,684 over all levels
   * - Cells after synthesis
     - 11,732
     - 25,601
     - 11,918
     - 25,065
   * - Placed cells
     - 13,816
     - 43,737
     - 14,405
     - 43,409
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
   * - Lines, branches; mutants, whole and control draw
     - 100%, 100%; 27 of 30, 19 of 20
     - 100%, 99.68%; 30 of 30, 20 of 20
     - 100%, 100%; 27 of 30, 19 of 20
     - 100%, 99.68%; 30 of 30, 20 of 20
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Die
     - 71.982 x 157.14 um, utilization 52.44%
     - 364.014 x 181.98 um, aspect 2.0003
     - the same, utilization 52.91%
     - the same, aspect 2.0003

The shard's surviving mutants are the same at both grades: survivors 3 and 13 of the whole draw
among them, 3 proved equivalent at the shard's ports and 13 not proved (``mutants_1``).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 893 MHz (5e21c93)
     - 950 MHz (e85c808)
   * - Scan shift
     - pass, 8 chains of the shard, 43 of the top
     - pass, 8 chains of the shard (296 or 297 flops), 43 of the top (580 or 581, 576 on
       ``bus_clk``, 296 or 297 in the shards)
   * - Four-state reset simulation, RTL and netlist
     - pass
     - pass, no control output unknown from cycle 8 of the reset to 400 cycles after it
   * - Flat timing, func
     - setup +33.6 ps (SS), hold +26.4 ps (SS) and +7.1 ps (FF)
     - setup +30.4 ps (SS), hold +22.9 ps (SS) and +5.2 ps (FF)
   * - Flat timing, shift
     - setup +905.2 ps (SS)
     - setup +810.3 ps (SS), hold +5.2 ps (FF)
   * - Flat drop over both levels, every cell
     - 1.651% (VDD), 1.760% (VSS), limit 3%
     - 1.747% (VDD), 1.850% (VSS), at the end-cap FIFO macros, limit 3%
   * - Worst shard copy, flat
     -
     - 1.661% (VDD, ``u_shard3``), 1.652% (VSS, ``u_shard1``)
   * - Shard utilization, channels, outline
     - 52.44%, 11.826 um, 2.000
     - 52.91%, 11.826 um, 2.000
   * - SLVT share
     - shard 11.8%, top 17.1%
     - shard 16.1% (2,317 of 14,405), top 22.0% (9,540 of 43,409)
   * - Sum of the sign-off drops, shard and top
     - 2.07%
     - 2.17% (0.65 + 1.52)

Layout pictures
---------------

Drawn by the final stage of each layout: ``doc/images/sch_shard_950_place.png``,
``sch_shard_950_route.png``, ``auriga_sch_950_place.png`` and ``auriga_sch_950_route.png`` for
the 950 MHz grade, beside the 893 MHz grade's pictures under the same names without ``_950``.

Hand-off views, 950 MHz grade
-----------------------------

``make handoff GRADE=950`` ran in the working tree after the run above (14:02 to 14:09 UTC). It
built every view and failed its check on the shard: the constraints, one file a mode with ``-min``
delays against one register and ``-max`` delays against another, missed sign-off's hold by more
than 1 ps at two corners::

    sch_shard   func   SS           0.040395  0.020585       0.040395  0.021685     +0.000    +1.100  FAIL
    sch_shard   func   TT           0.153591  0.012383       0.154278  0.015555     +0.687    +3.172  FAIL
    check: 8 of 12 passed

The worst hold path at TT, ``scan_in[0]`` to ``u_free.free_bits[307]``, counted its ``-min``
budget from the ``-max`` register's early clock arrival, 139.5 ps, where sign-off counted it from
its own reference at 136.4 ps: OpenSTA keeps one reference pin for each port and clock edge, the
last one given. With one file a mode and corner, each holding sign-off's reference register of that
corner (3ac8fd8), the constraints were written again and ``make handoff-check GRADE=950`` passed
(119 s)::

    level       mode   corner sign-off setup      hold hand-off setup      hold diff setup diff hold  result
    sch_shard   func   SS           0.040395  0.020585       0.040395  0.020585     +0.000    +0.000  pass
    sch_shard   func   TT           0.153591  0.012383       0.153591  0.012383     +0.000    +0.000  pass
    sch_shard   func   FF           0.202259  0.008920       0.202259  0.008920     +0.000    +0.000  pass
    sch_shard   shift  SS           8.987795  0.020585       8.987796  0.020585     +0.001    +0.000  pass
    auriga_sch  func   SS           0.028958  0.022555       0.028958  0.022555     +0.000    +0.000  pass
    auriga_sch  func   FF           0.195327  0.008964       0.195327  0.008964     +0.000    +0.000  pass
    check: 12 of 12 passed
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

(Six of the twelve rows are shown; the others differ by 0.000 ps.) The top's 950 MHz slow view
states 1,005.73 ps on ``sched_clk`` and 811.71 ps on ``bus_clk``, and the shard's 1,016.83 ps.

Not run here
------------

- The 893 MHz grade's hand-off views were not built from these layouts in the working tree; both
  grades' hand-off runs are in ``release_1_1``.
- The proofs of the surviving mutants and the protocol models were not run again; the shard's
  RTL is the one of ``mutants_1``.
- The 893 MHz run's report lines are not kept here; the same checks ran again in ``release_1_1``.
