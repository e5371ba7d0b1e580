Release 1.3
===========

Release 1.3 holds two changes to release 1.2: a quantum write below 16,383 sets the quantum to
16,383, and a waiting core is held for a class parked at a shard only when no class of its set is
ready at any shard (:doc:`parked_ready_1`). It was first to be release 1.2 with the metal-only ECO
``eco/quantum_clamp``. The second change does not fit on the spares, so release 1.3 is a new layout
of both levels with both changes in ``rtl/`` (:doc:`top_route_3`). Release 1.3 is commit 9596ad1,
made by attempt 3 below, with the spare-cell target pending (``signoff/pending``). This record holds
every attempt.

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

Each command ended with exit code 0, and Every other command ended with exit code 0, and ``git status --short`` in the clone was empty at
the end. The top's slow views state minimum periods of 1,119.84 ps (893 MHz) and 1,048.68 ps
(950 MHz) on ``sched_clk``, as in ``signoff_7``.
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

Release 1.3 then waited for the spare-cell target. A fourth flow change did not close it either
(:doc:`spare_cells_3`), so the target stands in ``signoff/pending`` with the figures of 7cfebaf's
layouts, and the release goes on from that flow.

Attempt 3: the release, a fresh clone of 9596ad1 beside the lock
-----------------------------------------------------------------

Commit 9596ad1 holds the flow and RTL of 7cfebaf, the bench of 3cad0e9 and the run record of
:doc:`signoff_7`; the commits between them change documents, run records, the targets check and
``signoff/pending`` alone. A fresh clone of e9c7515 in a folder beside the lock, with ``build/`` an
empty folder, built both grades side by side, each on four threads, and was brought to 9596ad1
with ``git pull --ff-only`` before the first sign-off run, which changed no input of the layouts.
The runs shared the machine's 15 cores with layout runs of :doc:`spare_cells_3` in another
checkout until 21:20 UTC on 2026-12-23. Each whole sign-off run ran alone; the hand-off of one
grade ran beside the sign-off of the other.

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Time
     - Result
   * - ``make layout`` and ``make layout GRADE=950``
     - 21:14
     - 15 and 13 min
     - both levels of both grades to GDS; the final stage reports cell areas equal to the run
       record's (6,208 um2 at the 893 MHz top, 6,111 um2 at the 950 MHz top)
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 21:30
     - 45 min
     - SIGNOFF PASS for ``sch_shard`` (29 passed) and ``auriga_sch`` (30 passed), with ``lock``
       (3 of 3) and ``record`` (16 of 16 and 17 of 17 figures as recorded) at both levels and
       ``levels`` at the top; own checks: scan shift (8 and 43 chains), reset simulation, flat
       timing (setup +4.2 ps, hold +9.1 ps) and flat drop (1.81% on VSS) pass, the targets check
       fails on the spare cells at the top (farthest logic cell 20.5 um, widest group 11.7 um), the
       pending row ``spare_cells``; exit code 2 from that check
   * - ``make handoff``
     - 22:16
     - 6 min
     - every view of both levels; the hand-off constraints check passes 12 of 12 (largest
       difference 0.000 ps) and fails on the copy with one port budget taken out, as it must
   * - ``make signoff GRADE=950 SIGNOFF_FLAGS=--release``
     - 22:16
     - 42 min
     - SIGNOFF PASS for ``sch_shard-950`` (29 passed) and ``auriga_sch-950`` (30 passed), with
       ``lock`` (3 of 3) and ``record`` (16 of 16 and 17 of 17) at both levels and ``levels`` at
       the top; own checks: scan shift, reset simulation, flat timing (setup +5.4 ps, hold +9.9 ps)
       and flat drop (1.84% on VSS) pass, the targets check fails on the spare cells at both levels
       (shard farthest logic cell 27.1 um, top widest group 129.1 um), the pending row
       ``spare_cells``; exit code 2 from that check
   * - ``make handoff GRADE=950``
     - 22:59
     - 6 min
     - every view of both levels; 12 of 12 within 0.001 ps, and the copy with one port budget taken
       out fails, as it must

Every other command ended with exit code 0, and ``git status --short`` in the clone was empty at
the end. The top's slow views state minimum periods of 1,119.84 ps (893 MHz) and 1,048.68 ps
(950 MHz) on ``sched_clk``, as in ``signoff_7``. The sign-off runs of ``make signoff``
are the release runs: ``--release`` adds the ``lock`` and ``record`` checks to each whole run, so
no second run of each level was made with its own ``--out``.

What the release leaves open
----------------------------

- The spare-cell target, pending after four flow changes (:doc:`spare_cells_2`,
  :doc:`spare_cells_3`): at 893 MHz the top's farthest logic cell stands 20.5 um from its group and
  a group spreads over 11.7 um; at 950 MHz a shard cell stands 27.1 um away and a top group spreads
  over 129.1 um. The targets check therefore fails, and the design is not signed off in full.
- The 893 MHz top's slow Liberty view states a minimum period of 1,119.84 ps on ``sched_clk``,
  0.04 ps above the period (:doc:`signoff_7`, section Hand-off constraints). ``write_abstract.tcl``
  reads ``6_final.spef``, the place-and-route tool's own extraction, which differs from sign-off's.
  The final stage also writes ``6_signoff.spef``, which equals sign-off's ``parasitics/SS.spef``
  of the top but for its date line. One session of the view's script on the release clone's 893 MHz
  top, on each file, read:

  .. list-table::
     :header-rows: 1

     * - Parasitics
       - Minimum period of ``sched_clk``
       - Worst register path
     * - ``6_final.spef``
       - 1,119.84 ps
       - -0.04 ps, ``u_req_xbar.parked_classes[46]`` to ``parked_core[0]``
     * - ``6_signoff.spef``
       - 1,115.60 ps
       - +4.20 ps, ``u_req_xbar.parked_classes[46]`` to ``req_set[7]`` (sign-off: +4.7 ps)

  Reading ``6_signoff.spef`` there mends it. The shard's views come from the same script and feed
  the top's layout, so the change waits for the next layout of both levels and a new run record.
