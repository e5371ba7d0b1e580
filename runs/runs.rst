Runs
====

Layout runs of the trial netlists at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints. Placement runs are timed with ideal clocks and placement parasitics, and routed runs
with propagated clocks and extracted parasitics. Hold is the worst of the slow and fast corners.
DRC counts the router's markers. Utilization counts cells, taps and macros over the core. The
top's figures rest on the shard's timing views, and every memory has a typical view only, so
paths into the memories are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (um2)
     - Utilization
   * - `shard_place_1 <shard_place_1.rst>`_ run 1
     - sch_shard
     - detailed placement
     - +31.3
     - 0
     - +10.6
     - 0.0995
     - n/a
     - 1,686
     - 51.53%
   * - `shard_place_1 <shard_place_1.rst>`_ run 2
     - sch_shard
     - detailed placement
     - +37.9
     - 0
     - +12.9
     - 0.0992
     - n/a
     - 1,683
     - 51.84%
   * - `top_place_1 <top_place_1.rst>`_ run 1
     - auriga_sch
     - detailed placement
     - sched -81.5, bus -697.3
     - sched -971.6, bus -3,071.1
     - +1.5
     - 0.0999
     - n/a
     - 4,871
     - 77.62%
   * - `top_place_1 <top_place_1.rst>`_ run 2
     - auriga_sch
     - detailed placement
     - sched -211.2, bus +40.4
     - sched -18,447.0, bus 0
     - +1.0
     - 0.0972
     - n/a
     - 4,978
     - 77.79%
   * - `top_place_3 <top_place_3.rst>`_
     - sch_shard
     - placement repair
     - +28.3
     - 0
     - +13.0
     - 0.0992
     - n/a
     - 1,630
     - 51.32%
   * - `top_place_3 <top_place_3.rst>`_
     - auriga_sch
     - placement repair
     - sched +61.2, bus +160.8
     - 0
     - +4.9
     - 0.0992
     - n/a
     - 5,254
     - 78.22%
   * - `top_place_3 <top_place_3.rst>`_, later netlist
     - auriga_sch
     - placement repair
     - sched +60.5, bus +127.8
     - 0
     - +2.7
     - 0.0978
     - n/a
     - 5,006
     - 77.83%

   * - `shard_place_2 <shard_place_2.rst>`_
     - sch_shard
     - placement repair
     - +57.2
     - 0
     - +10.1
     - 0.0986
     - n/a
     - 1,857
     - 51.50%
   * - `top_place_4 <top_place_4.rst>`_, netlist afe8d2a
     - auriga_sch
     - placement repair
     - sched +62.7, bus +146.4
     - 0
     - +1.9
     - 0.0990
     - n/a
     - 5,499
     - 80.01%
   * - `top_place_4 <top_place_4.rst>`_, netlist c2206e8
     - auriga_sch
     - placement repair
     - sched +31.2, bus +182.0
     - 0
     - +1.8
     - 0.0987
     - n/a
     - 5,592
     - 80.15%
   * - `shard_route_1 <shard_route_1.rst>`_
     - sch_shard
     - GDS, sign-off
     - +34.8
     - 0
     - +7.6
     - 0
     - 0
     - 1,958
     - 52.44%
   * - `top_route_1 <top_route_1.rst>`_ run 12
     - auriga_sch
     - GDS, sign-off
     - -23.1
     - -218.7
     - +2.7
     - 0
     - 0
     - 5,464
     - 79.95%
   * - `top_route_2 <top_route_2.rst>`_ run 2
     - auriga_sch
     - GDS
     - -9.7
     - -122.5
     - +10.0
     - 0
     - 0
     - 5,743
     - n/a
   * - `top_route_2 <top_route_2.rst>`_ run 5
     - auriga_sch
     - GDS
     - +19.1
     - 0
     - +10.8
     - 0
     - 22
     - 6,022
     - n/a
   * - `top_route_2 <top_route_2.rst>`_ run 7
     - auriga_sch
     - GDS, sign-off
     - +58.7
     - 0
     - +0.6
     - 0
     - 0
     - 6,052
     - 80.86%
   * - `signoff_top_2 <signoff_top_2.rst>`_ (``top_route_2`` run 8)
     - auriga_sch
     - GDS, sign-off
     - +38.7
     - 0
     - +8.3
     - 0
     - 0
     - 6,004
     - 80.78%
   * - `signoff_top_2 <signoff_top_2.rst>`_
     - sch_shard
     - GDS, sign-off
     - +34.8
     - 0
     - +7.6
     - 0
     - 0
     - 1,958
     - 52.44%
   * - `signoff_4 <signoff_4.rst>`_, 950 MHz
     - auriga_sch
     - GDS, sign-off
     - +29.0
     - 0
     - +9.0
     - n/a
     - 0
     - 6,128
     - 80.97%
   * - `signoff_4 <signoff_4.rst>`_, 950 MHz
     - sch_shard
     - GDS, sign-off
     - +40.4
     - 0
     - +8.9
     - n/a
     - 0
     - 2,010
     - 52.91%
   * - `signoff_5 <signoff_5.rst>`_, 893 MHz
     - sch_shard
     - GDS, sign-off
     - +37.0
     - 0
     - +7.3
     - n/a
     - 0
     - 1,987
     - 52.70%
   * - `signoff_5 <signoff_5.rst>`_, 893 MHz
     - auriga_sch
     - GDS, sign-off
     - +89.2
     - 0
     - +7.6
     - n/a
     - 0
     - 6,048
     - 80.85%
   * - `signoff_5 <signoff_5.rst>`_, 950 MHz
     - sch_shard
     - GDS, sign-off
     - +33.1
     - 0
     - +8.3
     - n/a
     - 0
     - 1,982
     - 52.66%
   * - `signoff_5 <signoff_5.rst>`_, 950 MHz
     - auriga_sch
     - GDS, sign-off
     - +9.4
     - 0
     - +9.6
     - n/a
     - 0
     - 6,399
     - 81.39%
   * - `signoff_6 <signoff_6.rst>`_, 893 MHz
     - sch_shard
     - ECO quantum_clamp, GDS, sign-off
     - +37.3
     - 0
     - +7.7
     - n/a
     - 0
     - 1,987
     - 52.70%
   * - `signoff_6 <signoff_6.rst>`_, 893 MHz
     - auriga_sch
     - ECO quantum_clamp, GDS, sign-off
     - +89.2
     - 0
     - +7.6
     - n/a
     - 0
     - 6,048
     - 80.85%
   * - `signoff_6 <signoff_6.rst>`_, 950 MHz
     - sch_shard
     - ECO quantum_clamp, GDS, sign-off
     - +32.5
     - 0
     - +8.2
     - n/a
     - 0
     - 1,982
     - 52.66%
   * - `signoff_6 <signoff_6.rst>`_, 950 MHz
     - auriga_sch
     - ECO quantum_clamp, GDS, sign-off
     - +9.4
     - 0
     - +9.6
     - n/a
     - 0
     - 6,399
     - 81.39%
   * - `signoff_7 <signoff_7.rst>`_, 893 MHz
     - sch_shard
     - release 1.3's RTL, GDS, sign-off
     - +42.7
     - 0
     - +3.9
     - n/a
     - 0
     - 2,014
     - 52.95%
   * - `signoff_7 <signoff_7.rst>`_, 893 MHz
     - auriga_sch
     - release 1.3's RTL, GDS, sign-off
     - +4.7
     - 0
     - +9.1
     - n/a
     - 0
     - 6,208
     - 81.10%
   * - `signoff_7 <signoff_7.rst>`_, 950 MHz
     - sch_shard
     - release 1.3's RTL, GDS, sign-off
     - +32.2
     - 0
     - +5.7
     - n/a
     - 0
     - 2,001
     - 52.83%
   * - `signoff_7 <signoff_7.rst>`_, 950 MHz
     - auriga_sch
     - release 1.3's RTL, GDS, sign-off
     - +6.1
     - 0
     - +10.2
     - n/a
     - 0
     - 6,111
     - 80.95%

The routed rows are the published layouts with sign-off's figures: the shard passes sign-off,
and the top fails it on setup from the core ports, two memory clock edges and a 2.5% drop (its
record has the other items). Overflow there counts gcell edges short of tracks after global routing.

From ``shard_place_2`` on, the shard is 71.98 x 157.14 um and the top 364.01 x 181.98 um
(2.00:1), and both supply nets of the shard pass the grid check on their own. The rows of
``shard_place_2`` and of netlist c2206e8 are the published placements.

The floorplan check and its failing input are in `check_floorplan_1 <check_floorplan_1.rst>`_,
and the checks that stop placement, with their failing inputs, in
`place_checks_1 <place_checks_1.rst>`_.

The top's whole sign-off with the shards' own power loaded, and its verdict, are in
`signoff_top_1 <signoff_top_1.rst>`_.

The layouts after the port-register changes are in `top_route_2 <top_route_2.rst>`_, the flat
drop runs in `flat_ir_1 <flat_ir_1.rst>`_ and `flat_ir_2 <flat_ir_2.rst>`_, the whole sign-off of
both levels at RTL freeze in `signoff_top_2 <signoff_top_2.rst>`_ and the project's own checks at
freeze in `own_checks_2 <own_checks_2.rst>`_. The rows of runs 2 and 5 carry the layout's final
report, the others sign-off's figures.

The top's drop check with the shard's supply pins given at the top's via stacks, which brought it
from 6.92% to 1.45% on the same layout, is in `top_ir_1 <top_ir_1.rst>`_, and the proofs of the
shard bench's surviving mutants in `mutants_1 <mutants_1.rst>`_.

The clean sign-off run of both levels for release 1.0, with both verdicts, the project's own checks
and the layout pictures, is in `signoff_3 <signoff_3.rst>`_.

Release 1.0 (commit a3be797, which replaced c2d4299), with the hand-off views, their check and both
levels' release runs, is in `release_1_0 <release_1_0.rst>`_.

The 950 MHz grade: the reading of release 1.0's layouts at its period is in
`grade950_reading <grade950_reading.rst>`_, the timing views' minimum period and wires in
`shard_views_1 <shard_views_1.rst>`_, the changes that closed the grade, with their figures before
and after, in `grade950_attempt_1 <grade950_attempt_1.rst>`_, and the run record of both grades in
`signoff_4 <signoff_4.rst>`_. The 950 MHz rows of the table give sign-off's figures; their
overflow was not read from those runs.

Release 1.1 (commit f26fd4e), with both grades' clean sign-off, hand-off views, their check and the
release runs of both levels at each grade, is in `release_1_1 <release_1_1.rst>`_.

Release 1.2 (commit 865b9bc), with both grades' clean sign-off, hand-off views, their check, the
release runs of both levels at each grade and the attempts that did not finish, is in
`release_1_2 <release_1_2.rst>`_.

Spare cells in both levels, with the changes that kept the 950 MHz shard in its utilization band
and the top's timing, are in `spare_cells_1 <spare_cells_1.rst>`_. The flow's final timing on
sign-off's extraction is in `timing_correlation_1 <timing_correlation_1.rst>`_ (release 1.1's
layouts) and `timing_correlation_2 <timing_correlation_2.rst>`_ (the layouts with spare cells, and
the top's post-route repair on that extraction), and the run record of both grades with spare cells
in `signoff_5 <signoff_5.rst>`_.

The metal-only ECO stage, tried once at each level on a change that was never merged, with the
spares used, the slack before and after, sign-off's verdicts and the error of a patch that asks
for more than lies within reach, is in `eco_trial_1 <eco_trial_1.rst>`_.

The top's trial repeated on release 1.2's base, where the nearest-spare mapping missed setup by
72.8 ps and sign-off's ``slack`` failed, is in `eco_trial_2 <eco_trial_2.rst>`_; both trials again
on that base, after the stage's mapping came to be judged by estimated timing, with all seven ECO
checks passing at both levels, in `eco_trial_3 <eco_trial_3.rst>`_.

The quantum clamp as a metal-only ECO, ``eco/quantum_clamp`` on release 1.2's base, laid out and signed off with
``--only`` at both grades, with its patch, spares and nets, is in
`eco_quantum_clamp_1 <eco_quantum_clamp_1.rst>`_; the whole sign-off of its configurations at both
levels of both grades, which renewed their rows of the run record, with the own checks on its
design, their bad-input cases, the slack at the changed ends and the hand-off, in
`signoff_6 <signoff_6.rst>`_.

A second ECO chained on the quantum clamp's shard with ``after``, which took none of the quantum clamp's
spares and passed the seven ECO checks, is in `eco_chain_trial_1 <eco_chain_trial_1.rst>`_.

The request crossbar's mend (a core is held for a parked class only when no class of its set is
ready at any shard), with the top bench's tests failing before it and passing after it, the two
mutants that survived them and the test that catches both, and why the mend is no ECO, is in
`parked_ready_1 <parked_ready_1.rst>`_. The top's global routing with the mend, the changes judged
there and the one that release 1.3 keeps, is in `top_route_3 <top_route_3.rst>`_. The first attempt
at release 1.3, as the quantum clamp ECO, is in `release_1_3 <release_1_3.rst>`_.

The run record of release 1.3's layouts at both grades, with the bench's model of the deficit round
robin that the top's gate-level simulation needed, is in `signoff_7 <signoff_7.rst>`_, and the
spare-cell target that those layouts miss, with the causes and three flow changes tried, in
`spare_cells_2 <spare_cells_2.rst>`_.

A fourth flow change, which legalizes the spare groups with every other cell locked, and a change
to the request crossbar's status registers tried with it, neither kept, are in
`spare_cells_3 <spare_cells_3.rst>`_.
