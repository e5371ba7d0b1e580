Release 1.0
===========

Release 1.0 is commit a3be797. One fresh clone of that commit, with ``build/`` an empty folder, ran
the commands below in order on the machine's 15 cores, from 07:47 to 09:47 UTC on 2026-12-21, with
no variable or flag beyond those shown. Each ended with exit code 0, and ``git status --short`` in the
clone was empty at the end, so the run left the checkout as it was. At that commit ``make signoff``
runs the top's sign-off on four cores. Other layout and timing runs shared the machine, so the
times are longer than on an idle one.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 74.7 min
     - SIGNOFF PASS for ``sch_shard`` (29 passed) and ``auriga_sch`` (30 passed), the ``record``
       check included; every own check passes
   * - ``make handoff``
     - 7.7 min
     - every view of both levels built; the hand-off constraints check passes 12 of 12 and fails
       on the bad input, as it must
   * - ``make handoff-check``, again on its own
     - 3.0 min
     - the same
   * - ``signoff run signoff/sch_shard.toml --release -j 8 --out build/release/sch_shard``
     - 7.4 min
     - SIGNOFF PASS, 29 passed, release bars held, the run's figures within 2% of
       ``runs/signoff.csv``
   * - ``signoff run signoff/auriga_sch.toml --release -j 8 --out build/release/auriga_sch``
     - 26.9 min
     - SIGNOFF PASS, 30 passed, release bars held, the run's figures within 2% of
       ``runs/signoff.csv``

Why c2d4299 was replaced
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 first named commit c2d4299, on the strength of a clean run with ``--record``. A fresh
clone of c2d4299 run with ``make signoff`` and no flags gave SIGNOFF PASS for the shard and
failed the top on its run record alone::

    FAIL  record       15 of 16 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): outline_aspect
    SIGNOFF FAIL auriga_sch (not signed off): 28 passed; failed: record

The locked goal that yields ``outline_aspect`` came with the same closure work, and the run record
was renewed by the release run's own ``--record`` in its working tree and committed after it
(510eeb1). The ``--release`` runs then compared against that uncommitted file. The same run also
redrew the top's two layout pictures in the checkout. Commit a3be797 changes no design input from
c2d4299 and holds the renewed record and the redrawn pictures, so it is release 1.0. The run in the
table above, without ``--record``, shows that its clean checkout signs off and stays unchanged.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sch_shard``
     - ``auriga_sch``
   * - Setup at SS, func
     - +34.8 ps
     - +38.7 ps
   * - Hold, worst corner (FF)
     - +7.6 ps
     - +8.3 ps
   * - Throughput
     - 297.67 M events/s
     - 1,190.6 M events/s
   * - Release to grant
     - 8 cycles
     -
   * - Power at the workload
     - 71.75 mW
     - 342.2 mW
   * - Static drop, sign-off
     - 0.62% (VDD), 0.58% (VSS)
     - 1.36% (VDD), 1.45% (VSS)
   * - Flat over both levels
     -
     - setup +31.3 ps, hold +2.9 ps; drop 1.647% (VDD), 1.755% (VSS)
   * - Logic cells
     - 11,722
     - 25,631 own, 72,519 over all levels
   * - Die
     - 71.982 x 157.14 um
     - 364.014 x 181.98 um

The hand-off constraints were checked in a fresh timer session for every level, mode and corner
with that level's hand-off views alone. The largest differences from sign-off's worst slack were
0.704 ps (top, func, SS, setup) and 0.394 ps (shard, func, FF, hold)::

    level       mode   corner sign-off setup      hold hand-off setup      hold diff setup diff hold  result
    sch_shard   func   SS           0.034796  0.026442       0.034796  0.026442     +0.000    +0.000  pass
    sch_shard   func   FF           0.247738  0.007639       0.248119  0.007245     +0.381    -0.394  pass
    auriga_sch  func   SS           0.038697  0.022506       0.039401  0.022614     +0.704    +0.108  pass
    auriga_sch  func   FF           0.235971  0.008292       0.235364  0.008044     -0.607    -0.248  pass
    check: 12 of 12 passed
    sch_shard   func   SS           0.034796  0.026442       0.034796  0.026442     +0.000    +0.000  FAIL
        2 constraints of sign-off missing, first: set_input_delay 0.000000 -clock [get_clocks {sched_clk}] -min -add_delay [get_ports {req_valid}]
    check: case handoff_missing_budget.sed failed the check on its missing constraint, as it must

Views built
-----------

Each in ``build/handoff/``, built and never committed:

.. list-table::
   :header-rows: 1

   * - View
     - ``sch_shard``
     - ``auriga_sch``
   * - GDS
     - ``sch_shard.gds`` (21 MB)
     - ``auriga_sch.gds`` (110 MB, the four shards merged in)
   * - LEF abstract
     - ``sch_shard.lef``
     - ``auriga_sch.lef``
   * - Netlist
     - ``sch_shard.v``
     - ``auriga_sch.v``
   * - SPEF
     - ``sch_shard_SS.spef``, ``_TT``, ``_FF``
     - ``auriga_sch_SS.spef``, ``_TT``, ``_FF``
   * - Liberty
     - ``sch_shard_slow.lib``, ``_typical``, ``_fast``
     - ``auriga_sch_slow.lib``, ``_typical``, ``_fast``
   * - SDC
     - ``sch_shard_func.sdc``, ``sch_shard_shift.sdc``
     - ``auriga_sch_func.sdc``, ``auriga_sch_shift.sdc``

The kit set-up script is ``flow/kit_setup.sh`` (``make kit``). The rebank record
(``doc/rebank.rst``) was written by ``make rebank`` from the layouts and power of the first release
run at c2d4299, whose design inputs are those of a3be797.

Not run or not checked
----------------------

- No timer checks the top's own Liberty views or either LEF against the layout. The shard's views
  are read by the top's sign-off.
- The three SPEF files of a level are the same, because the kit has one set of extraction rules.
- The proofs of the shard bench's surviving mutants (``make formal-mutants``) and the protocol
  models (``make model``) are outside ``make signoff`` and were not run in this clone. They were
  run in the working tree (``mutants_1``, ``doc/models.rst``).
- Mutant 13 of the shard's whole draw survives and is not proved equivalent.
- Paths into the memories and every power and drop figure are estimates, because the memories have
  typical timing views only.
- The shard's slow timing view states a minimum period of 1.119796 ns, 0.005 ps under the period.
