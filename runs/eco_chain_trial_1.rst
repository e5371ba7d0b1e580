ECO trial: a second ECO chained on release 1.3's shard
=====================================================

The integration notes (section ECOs, Base layout) say how the next ECO starts from release 1.3's
layouts: its folder lists ``quantum_clamp`` in ``after``. This trial ran that path once at
893 MHz, on 2026-12-22 from 23:35 to 23:53 UTC, in the development checkout at commit 1ba878a,
with the layouts and the ECO of :doc:`signoff_6` in its ``build/``. The trial folder
``eco/chain_trial`` was never committed; its files are given here in full. The change is the
shard trial of :doc:`eco_trial_1` (class 0's parked status held for one cycle), which is not part
of any release.

The folder
----------

``after``::

    quantum_clamp

``registers``::

    u_lists.cls_parked[0]

``sch_shard.toml``::

    # Chain trial (not for release): class 0's parked status on release 1.3's shard
    include = ["signoff/sch_shard.toml"]

    [frozen]
    start = "build/eco/quantum_clamp/${build}/layout/sch_shard/final/sch_shard.def"
    keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
    reason = "a metal-only trial on release 1.3's shard, which follows the quantum clamp"

``class_lists.patch``::

    --- a/rtl/shard/sch_class_lists.sv
    +++ b/rtl/shard/sch_class_lists.sv
    @@ -87,14 +87,20 @@
         assign parked[c] = (parked_count != '0);
       end

    -  // Register the class status outputs
    +  // Register the class status outputs. Class 0's parked status holds for one cycle after its count
    +  // falls to zero, since a flow of class 0 that releases its last event and is added again in the
    +  // next cycle would otherwise drop the bit for one cycle and miss a request in the hold register.
    +  logic parked_hold;
    +
       always_ff @(posedge clk) begin
         if (!rst_n) begin
           cls_ready <= '0;
           cls_parked <= '0;
    +      parked_hold <= 1'b0;
         end else begin
           cls_ready <= list_ready;
    -      cls_parked <= parked;
    +      cls_parked <= parked | {{(NUM_CLASSES - 1){1'b0}}, parked_hold};
    +      parked_hold <= parked[0];
         end
       end

What ran
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco ECO=chain_trial``
     - 5 min. The stage named its base
       ``build/layout_work/sch_shard/results/asap7/sch_shard/eco_quantum_clamp/6_final.odb``,
       release 1.3's shard, and applied ``eco/quantum_clamp/rtl.patch`` and ``tb.patch`` before
       ``eco/chain_trial/class_lists.patch``. The cone copy took 15 spares (a flop, 13 gates and a
       buffer), 8 moves left the estimate at 826.9 ps and cut the new nets' spans from 118.7 um to
       69.8 um, 30 nets were routed again with 0 router violations, and the final stage timed
       setup at SS at +37.3 ps and hold at FF at +7.4 ps.
   * - ``make eco-signoff ECO=chain_trial ECO_CHECKS=frozen,equiv,rtl,drc,lvs,routing,slack
       ECO_SIGNOFF_JOBS=4``
     - 11 min, beside the release runs of another clone. All seven checks passed: ``frozen``
       against release 1.3's DEF (0 changes to base layers, pins, outline, ports and clock tree;
       0 cells added, removed, resized or moved; 30 nets rerouted), ``equiv`` and ``rtl`` (2,372 of
       2,372 registers' next states, the quantum clamp's and the trial's change together),
       ``drc``, ``lvs``, ``routing`` and ``slack`` (setup at SS +37.269 ps, hold at FF +7.353 ps).
   * - ``scripts/check_targets.py`` with ``ECO_ROOT=build/eco/chain_trial/``
     - ``free spares, shard``: 403 of 442 free, which is release 1.3's 418 less the trial's 15.
       The ``ECO spares`` row and the top's rows could not run, because the trial had no top
       configuration and so no top layout (``cannot run: no netlist ...auriga_sch.v``); the check
       failed, as a check that cannot run must.

None of the 15 spares that the trial used is one of the 24 that the quantum clamp used
(``comm -12`` of the two ``eco.rpt`` spare lists is empty): the stage took the quantum clamp's
spares as used, because they are wired in the database that it started from.

What this does not show
-----------------------

- The trial ran at 893 MHz alone; the 950 MHz path (``build/grade950/...``) was not run.
- The trial had no top configuration, so the top around the twice-changed shard was not laid out
  or signed off, and the bench, coverage, mutants and own checks did not run on the trial.
- The stage starts from the flow variant ``eco_quantum_clamp`` in ``build/layout_work``, so a
  chained ECO needs release 1.3's ECO built in the same ``build/`` first (``make eco
  ECO=quantum_clamp``, which ``make signoff`` runs).
