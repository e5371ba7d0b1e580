The shard's timing views: minimum period and wires
==================================================

Release 1.0's slow view of the shard states a minimum period of 1119.79553 ps on ``sched_clk``,
0.0045 ps under the 1119.8 ps period, although the shard meets setup inside with +34.8 ps. The
top's sign-off checks its clock against that figure, so its minimum-period item passed by
0.005 ps whatever the shard's real margin was.

Where the figure comes from
---------------------------

The views are written in the shard's final stage by ``flow/scripts/write_abstract.tcl``, one
corner a session, with the place-and-route tool's timing model writer. OpenSTA's own writer
(``search/MakeTimingModel.cc`` and ``liberty/LibertyWriter.cc`` in the OpenSTA repository) has no
minimum-period arc at all, so the figure is the installed writer's own. It was measured on the
released database in a scratch folder, by writing views at several periods and by calling the
timer's ``find_clk_min_period``:

.. list-table::
   :header-rows: 1

   * - Period (ps, slow corner)
     - Register-to-register slack without wires (ps)
     - Figure in the view (ps)
   * - 1052.6
     - -10.23
     - 1062.83069
   * - 1063
     - +0.17
     - 1062.99573
   * - 1119.8
     - +56.97
     - 1119.79553
   * - 1187
     - +124.17
     - 1186.99524

While the register paths meet the period, the slow view states the period less 4 ppm. Where they
fail, it states the period less the slack. The typical and fast views always state the period less
the slack. Port paths do not count (an input delay of 1000 ps left the figure unchanged), the setup
uncertainty and the OCV derates do.

The slack in the second column is +56.97 ps where sign-off reads +34.8 ps. The script extracted
the layout in its own session, and that extraction reached the layout's database but not the
timer, so every arc of the three views was timed without wires. On the shard's ready output
``rel_ready`` the released slow view gives 273 to 330 ps from the clock pin at small loads, where
the same view on wires gives 409 to 466 ps. The top's own timing therefore read +145.7 ps on the
path from ``u_shard0/u_rel_queue.in_ready`` to ``u_rel_xbar.rel_slot[3]`` at 1052.6 ps, where flat
timing read -10.1 ps (``grade950_reading``).

Change
------

``write_abstract.tcl`` now reads the final layout's SPEF (the flow's own extraction of
``6_final.odb``) before the model is written, and replaces the minimum-period arc with the period
less the worst setup slack of the shard's own register paths. Port paths stay out, because the top
times them itself through the view's setup and clock-to-output arcs, against its real wires. The
script stops (FLW 991) if it does not find exactly one clock and one such arc.

.. list-table::
   :header-rows: 1

   * - View of the 893 MHz layout
     - Released
     - Now
   * - slow, minimum period
     - 1119.79553 ps
     - 1089.15657 ps
   * - typical
     - 808.36212 ps
     - 857.96829 ps
   * - fast
     - 694.89789 ps
     - 753.17599 ps

The 950 MHz shard's slow view states 1017.25710 ps against its 1052.6 ps period, a margin of
35.3 ps, close to the flow's final slack there (+35.1 ps). Sign-off's own reading of the 893 MHz
shard, on its own extraction, is 1085.00 ps, so the view is 4.2 ps more cautious than sign-off.

With the views on wires, the top's tree balanced each shard against the view's latest sink and
left the shards' registers ahead of the top's; the top now lines them up after the tree is built
(``grade950_attempt_1``, change 5).

Not checked
-----------

Only the ready output and the minimum period were compared with flat timing in full. The other
arcs of the new views were compared with flat timing through the top's and the flat check's
results (``grade950_attempt_1``), not arc by arc.
