Release 1.3
===========

Release 1.3 holds two changes to release 1.2: a quantum write below 16,383 sets the quantum to
16,383, and a waiting core is held for a class parked at a shard only when no class of its set is
ready at any shard (:doc:`parked_ready_1`). It was first to be release 1.2 with the metal-only ECO
``eco/quantum_clamp``. The second change does not fit on the spares, so release 1.3 is a new layout
of both levels with both changes in ``rtl/`` (:doc:`top_route_3`). It is not yet made: no fresh
clone of its commit has yet run every command of the release at both grades. This record holds the
attempts so far.

Attempt 1: the quantum clamp ECO at 893 MHz, without the lock
-------------------------------------------------------------

One fresh clone of commit 57cbf53, with ``build/`` an empty folder, ran the commands below on the
machine's 15 cores on 2026-12-22 and 23, with no variable or flag beyond those shown. It lay in a
folder beside which the customer's lock was missing, so sign-off's ``lock`` check was not applicable
in ``make signoff``, having nothing to compare with; the lock was
made reachable before the release runs. The attempt therefore does not count as the release, and
its 950 MHz half was not started. A trial ECO and its checks (:doc:`eco_chain_trial_1`) shared the
machine from 23:35 to 23:53 UTC.

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Time
     - Result
   * - ``make signoff``
     - 23:16
     - 89.3 min: layouts to 23:36, ECO to 23:45, ECO sign-off to 00:38, own checks to 00:46
     - SIGNOFF PASS for ``sch_shard-quantum_clamp`` (29 passed) and ``auriga_sch-quantum_clamp``
       (30 passed), the ``record`` check included (16 of 16 and 17 of 17 figures as recorded),
       ``lock`` not applicable; every own check passes (scan shift, reset simulation, flat timing,
       flat drop at 1.649% and 1.759%, targets 13 of 13). The base's final DEFs equal release
       1.2's (``8c8cb4da...`` and ``bf9d9b55...``).
   * - ``make handoff``
     - 00:46
     - 9.7 min
     - every view of both levels built from the ECO's folder; the hand-off constraints check passes 12 of 12 and fails on the bad input, as it must
   * - ``signoff run eco/quantum_clamp/sch_shard.toml -D root=build/eco/quantum_clamp/ -D
       label=sch_shard-quantum_clamp --release -j 8 --out build/release/sch_shard-quantum_clamp``
     - 00:55
     - 14.5 min
     - SIGNOFF PASS, 30 passed, the ``lock`` check (3 of 3) and the ``record`` check (16 of 16) included
   * - ``signoff run eco/quantum_clamp/auriga_sch.toml -D root=build/eco/quantum_clamp/ -D
       label=auriga_sch-quantum_clamp -D shard_root=build/eco/quantum_clamp/ -D
       shard_label=sch_shard-quantum_clamp --release -j 8 --out
       build/release/auriga_sch-quantum_clamp``
     - 01:10
     - 40.8 min
     - SIGNOFF PASS, 31 passed, the ``lock`` (3 of 3), ``levels`` (the ECO shard's PASS) and ``record`` (17 of 17) checks included

Each command ended with exit code 0, and ``git status --short`` in the clone was empty at the end.
No two whole sign-off runs overlapped. The top's release run reads, through ``levels``, the shard's
report of ``make signoff``, whose ``lock`` check was not applicable.

Attempt 2: a fresh clone of 7cfebaf, beside the lock
----------------------------------------------------

A fresh clone of commit 7cfebaf, beside the lock and with ``build/`` an empty folder, built both
grades and ran ``make signoff SIGNOFF_FLAGS=--record`` at each, to renew the run record first and
make the release from it after. The runs are in :doc:`signoff_7`. They found two faults that stop
the release:

- The top's gate-level simulation failed at seed 3 of ``backpressure,drr`` at both grades, because
  the bench's model of the deficit round robin gave up two grants short of its bar. Commit 3cad0e9
  mends the model, and the top's sign-off then passed at both grades.
- The targets check fails on the spare cells at three of the four level and grade pairs. Three
  changes to the flow were tried on it and none closed every level and grade
  (:doc:`spare_cells_2`), so the layouts of 7cfebaf stand and the target is open.

Release 1.3 waits for the spare-cell target. Its layouts will change with it, so the run record
will be renewed again before the release runs.

What remains for the release
----------------------------

- Spare groups within reach at both levels and grades, with the top's timing closed at 950 MHz.
- The run record renewed on those layouts.
- A top whose slow view states a minimum period at or under the period: on 7cfebaf's 893 MHz
  layout it states 0.04 ps above it (:doc:`signoff_7`, section Hand-off constraints).

- A fresh clone of the release commit in a folder beside which the lock lies, so that sign-off's
  ``lock`` check compares the locked files with it in every run.
- In that clone: ``make signoff`` and ``make signoff GRADE=950``, ``make handoff`` and ``make handoff
  GRADE=950`` with their checks, and ``signoff run signoff/LEVEL.toml --release`` on both levels at
  each grade, each with its own ``--out``.
