ECO trial: the top's change on release 1.2's base
=================================================

The top's trial of ``eco_trial_1`` ran on the spare plan before its last changes. This run repeats
that trial, with the same patch, on the base that release 1.2 builds: the 893 MHz layouts of both
levels from a fresh clone of e97d2ea made for a first release run, which a restart of the machine
stopped at about 23:40 UTC before its end (release 1.2 then ran from a later commit,
``release_1_2``). They were copied into a scratch clone of the same commit that holds the ECO
folder and was never merged. Their final timing gives the figures of the run record ``signoff_5``
and, in the base column below, those of the release's layouts in ``eco_trial_3``. The stage is
the one committed at e97d2ea (``make eco ECO=top_late_core``, then
``make eco-signoff ECO=top_late_core`` with its default seven checks and four jobs), run on
2026-12-21 from 22:35 to 23:09 UTC beside that first release run.

The ECO passes ``frozen``, ``equiv``, ``rtl``, ``drc``, ``lvs`` and ``routing``, and misses
``slack``: setup at SS falls from +89.2 ps to -72.8 ps on link 4's new capture path. The layout
is not signed off, and the stage's weakness that the README lists (new gates are placed without
regard to timing) is here seen to cost a whole change.

The change
----------

The patch ``eco/top_late_core/rel_xbar.patch`` and the list ``eco/top_late_core/registers``
(``u_rel_xbar.taken_core[12]`` to ``[14]``) are those of ``eco_trial_1``, retyped from that
record. The resynthesized top has 37,304 cells and was proved against the patched RTL (verdict
EQUIVALENT). Its cones hold three new registers (``u_rel_xbar.late_core[0]`` to ``[2]``) and 21
gates (seven INV, four AND2, four NAND2, three NOR2, three OAI21), with 10 leaves and 24 new
nets; the trial on the earlier base had 23 gates.

Spares used
-----------

From the stage's ``eco.rpt``. The distance is from the mean of the pins that the gate meets, in um.

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Position (um)
     - Distance
   * - ``u_rel_xbar.late_core[0]``
     - DFFHQN
     - ``spare_logic_77_dffhqnx1_0``
     - 354.024, 152.955
     - 0.417
   * - ``u_rel_xbar.late_core[1]``
     - DFFHQN
     - ``spare_logic_71_dffhqnx1_0``
     - 358.182, 145.665
     - 11.973
   * - ``u_rel_xbar.late_core[2]``
     - DFFHQN
     - ``spare_logic_83_dffhqnx1_0``
     - 357.048, 164.025
     - 13.539
   * - ``_37887_``, ``_36844_``
     - INV
     - ``spare_logic_77_invx1_1``, ``_invx1_0``
     - 354.645, 154.035; 354.861, 153.765
     - 1.940, 2.426
   * - ``_39307_``, ``_55410_``
     - AND2
     - ``spare_logic_77_and2x2_1``, ``_and2x2_0``
     - 354.402, 153.765; 354.294, 153.495
     - 1.465, 0.216
   * - ``_54841_``
     - NAND2
     - ``spare_logic_77_nand2xp5_0``
     - 354.834, 154.035
     - 1.439
   * - ``_54842_``
     - NOR2
     - ``spare_logic_77_nor2xp33_0``
     - 355.050, 154.035
     - 6.158
   * - ``_54844_``
     - OAI21
     - ``spare_logic_77_oai21xp5_0``
     - 356.481, 153.765
     - 5.732
   * - ``_41858_``
     - INV
     - ``spare_logic_83_invx1_1``
     - 357.831, 164.025
     - 7.932
   * - ``_54840_``
     - NOR2
     - ``spare_logic_83_nor2xp33_0``
     - 360.558, 163.755
     - 6.570
   * - ``_54847_``
     - NAND2
     - ``spare_logic_83_nand2xp5_0``
     - 359.046, 164.025
     - 15.630
   * - ``_55412_``
     - AND2
     - ``spare_logic_83_and2x2_0``
     - 357.858, 163.755
     - 6.993
   * - ``_42896_``
     - INV
     - ``spare_logic_71_invx1_0``
     - 358.641, 145.935
     - 8.125
   * - ``_54843_``
     - NAND2
     - ``spare_logic_71_nand2xp5_0``
     - 359.856, 145.665
     - 8.817
   * - ``_54846_``
     - OAI21
     - ``spare_logic_71_oai21xp5_0``
     - 360.747, 145.395
     - 12.643
   * - ``_55411_``
     - AND2
     - ``spare_logic_71_and2x2_0``
     - 358.398, 145.935
     - 5.886
   * - ``_46191_``
     - INV
     - ``spare_logic_90_invx1_1``
     - 351.081, 171.045
     - 6.928
   * - ``_46192_``
     - NOR2
     - ``spare_logic_90_nor2xp33_0``
     - 352.080, 171.045
     - 3.621
   * - ``_42954_``, ``_42983_``
     - INV
     - ``spare_logic_81_invx1_0``, ``_invx1_1``
     - 347.841, 160.245; 347.301, 159.705
     - 11.305, 11.847
   * - ``_54845_``
     - NAND2
     - ``spare_logic_81_nand2xp5_0``
     - 349.758, 159.435
     - 6.374
   * - ``_54848_``
     - OAI21
     - ``spare_logic_81_oai21xp5_0``
     - 349.299, 160.245
     - 10.726
   * - buffers of ``N4``, ``N5``, ``N9``, ``N10``, ``N12``, ``N19``
     - BUF
     - ``bufx2_0`` of groups 83, 77, 90, 71, 81 and 108
     - 358.641, 164.025; 355.077, 153.765; 351.297, 170.775; 359.613, 145.665; 347.841, 159.975;
       359.775, 176.445
     - 2.187, 0.513, 1.053, 12.933, 14.850, 13.149
   * - buffers of ``N15``, ``N20``
     - BUF, on an AND2
     - ``spare_logic_81_and2x2_0``, ``_and2x2_1``
     - 347.814, 159.435; 347.598, 160.245
     - 1.944, 1.701

The D pins of ``taken_core[12]``, ``[13]`` and ``[14]`` moved from ``net27904``, ``net28111`` and
``_16857_`` to the new cones. The stage took the wires off 51 nets and routed them again, the
router left no violation after its first route, and filling placed no cell (70,375 fill cells
before and after).

Slack before and after
----------------------

The final stage's timing of the ECO layout equals sign-off's to the last digit given
(-72.848 ps and -0.072848 ns). Slack in ps, mode func, ``sched_clk``.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Worst end after the ECO
   * - setup SS
     - +89.217
     - -72.848
     - ``u_rel_xbar.taken_core[14]/D``
   * - hold SS
     - +24.186
     - +24.186
     - ``u_gnt_xbar.input_answer[109]/SI``
   * - setup FF
     - +231.428
     - +206.349
     - ``u_rel_xbar.taken_core[14]/D``
   * - hold FF
     - +9.603
     - +9.448
     - ``spare_logic_71_dffhqnx1_0/D`` (``late_core[1]``)

Three ends miss setup at SS, by 121.1 ps in all: ``taken_core[14]`` by 72.8 ps, ``[12]`` by
29.4 ps and ``[13]`` by 18.8 ps.

Sign-off's verdicts::

    PASS  frozen       3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 208 s
    FAIL  slack        35 of 36 items passed, 275 s
            fail setup/func/SS: -0.072848 ns (at least 0), core_rel_valid[4] to u_rel_xbar.taken_core[14]$_SDFFE_PP0P_/D; 3 of 13452 endpoints miss, by 0.1211 ns in all
    PASS  rtl          6 of 6 items passed, 305 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  drc          3 of 3 items passed, 1489 s
    SIGNOFF FAIL auriga_sch-eco-top_late_core (not signed off): 6 passed; failed: slack

The failing path
----------------

The path starts at the port with its 615 ps budget, counted from the reference register's clock
arrival of 406 ps, while ``taken_core[14]`` is clocked at 348 ps. The base layout placed link 4's
capture registers 53 um east of the link's ports (x = 301 um), and the new cone runs through nine
small RVT spares in six groups, three of them buffers that the stage added for spans over 12 um::

    Startpoint: core_rel_valid[4] (input port clocked by sched_clk)
    Endpoint: u_rel_xbar.taken_core[14]$_SDFFE_PP0P_

    Fanout      Cap     Slew    Delay     Time   Description
                                0.406    0.406   clock network delay (propagated)
                                0.615    1.021 v input external delay
         5    9.235    0.032    0.034    1.076 v max_length19544/Y (BUFx3_ASAP7_75t_SL)
         1    0.425    0.017    0.020    1.096 ^ spare_logic_90_invx1_1/Y (INVx1_ASAP7_75t_R)
         1    0.693    0.038    0.024    1.120 v spare_logic_90_nor2xp33_0/Y (NOR2xp33_ASAP7_75t_R)
         1    3.113    0.024    0.047    1.167 v spare_logic_90_bufx2_0/Y (BUFx2_ASAP7_75t_R)
         1    2.107    0.101    0.057    1.224 ^ spare_logic_77_nor2xp33_0/Y (NOR2xp33_ASAP7_75t_R)
         3    5.616    0.049    0.069    1.293 ^ spare_logic_71_bufx2_0/Y (BUFx2_ASAP7_75t_R)
         1    2.172    0.053    0.044    1.337 v spare_logic_83_nand2xp5_0/Y (NAND2xp5_ASAP7_75t_R)
         1    4.272    0.031    0.055    1.392 v spare_logic_108_bufx2_0/Y (BUFx2_ASAP7_75t_R)
         2    1.201    0.050    0.027    1.418 ^ spare_logic_81_oai21xp5_0/Y (OAI21xp5_ASAP7_75t_R)
         1    3.645    0.035    0.052    1.470 ^ spare_logic_81_and2x2_1/Y (AND2x2_ASAP7_75t_R)
                                         1.471   data arrival time
                                0.348    1.468   clock network delay (propagated)
                               -0.034    1.434   clock uncertainty
                               -0.035    1.398   library setup time
                                        -0.073   slack (VIOLATED)

(OpenSTA on the final stage's extraction and constraints of the ECO layout, times in ns.) In the
base the same end was met with +204 ps: after the port's buffer it ran through an AOI21, a buffer
and an AO32 in 117 ps. The ECO's cone takes 395 ps there, where the budget leaves 322 ps.

Diagnosis
---------

The stage maps each gate onto the nearest free spare of its function to the mean of the pins that
it meets, and judges nothing by timing. The synthesis of the patched RTL onto the spares'
functions gives the capture enable, the select and the reset six levels, each on a small RVT
cell, and the nearest-spare rule spreads one bit's cone over six groups. On the earlier base, whose
spares for this change lay at x = 177 to 184 um, the same change kept +2.55 ps (``eco_trial_1``).
The stage's result therefore depends on where the base happens to place the spares relative to a
path, and a change on a port path with little slack can miss.

What would close it, none of it done in this run: mapping each changed register's cone with its
slack in view (spares along the path from leaves to D pin rather than nearest to each gate's
pins), sizing the spare plan's gates up where a group sits on port paths, or resynthesizing the
cone for delay before it is copied. The first of these is what ``eco_trial_3`` then tried: with the
stage's mapping judged by estimated timing, the same change keeps +41.0 ps and passes sign-off.

Not run or not checked
----------------------

- The shard trial was not repeated on this base; ``eco_trial_1`` repeated it on the run record's
  shard with the committed stage.
- The 950 MHz grade was not tried.
- The ECO's sign-off ran only the seven checks that the stage names.
