ECO trial: spare cells on both levels
=====================================

This run tries the metal-only ECO stage (:doc:`../doc/integration`, section ECOs) once at each
level, on a trial change that was never merged or released. The base is commit 881f981, built in a
scratch clone with ``make layout`` at ``LAYOUT_THREADS=4`` (893 MHz grade, 14 minutes for both
levels). Each trial is a folder under ``eco/`` of that clone only, taken through
``make eco ECO=NAME`` and signed off with ``make eco-signoff ECO=NAME`` on ``frozen``, ``equiv``,
``rtl``, ``drc``, ``lvs``, ``routing`` and ``slack``. Both levels pass all seven. A third patch,
which asks for more flops than lie within reach, stops the stage with its named error.

Shard: class 0's parked status
------------------------------

A flow of class 0 that releases its last event and is added again in the next cycle takes
``parked_count[0]`` from 1 to 0 and back, and ``cls_parked[0]`` falls for one cycle. A request
waiting in the hold register for class 0 alone then gets a miss (rule 2 of the D slot in
:doc:`../doc/interface`). The trial holds class 0's bit for one more cycle with a new register.
It is confined to class 0, so that its cone fits the spares near the class list logic. The patch,
``eco/shard_parked/class_lists.patch``, in full::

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

``eco/shard_parked/registers`` names ``u_lists.cls_parked[0]``. The resynthesized netlist has
17,439 cells of the spare functions alone and was proved against the patched RTL. Its cones hold
one new register (``u_lists.parked_hold``) and 13 gates: the OR of the ten bits of
``parked_count[0]`` (six NAND2, two NOR2, an OR2, an inverter), the reset inverter, and an AOI21
and a NOR2 for the two D pins. Their 11 leaves are the ten count registers and ``rst_n``.

.. list-table:: Spares used, shard
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Position (um)
     - Distance (um)
   * - ``u_lists.parked_hold``
     - DFFHQN
     - ``spare_logic_24_dffhqnx1_0``
     - 34.506, 103.275
     - 3.972
   * - ``_19259_``
     - NAND2
     - ``spare_logic_18_nand2xp5_0``
     - 23.706, 86.265
     - 1.614
   * - ``_19260_``
     - NAND2
     - ``spare_logic_21_nand2xp5_0``
     - 25.812, 96.795
     - 12.052
   * - ``_19261_``
     - NOR2
     - ``spare_logic_21_nor2xp33_0``
     - 26.298, 97.065
     - 6.548
   * - ``_19262_``
     - NAND2
     - ``spare_logic_15_nand2xp5_0``
     - 17.550, 78.435
     - 11.719
   * - ``_19263_``
     - NAND2, on an OAI21
     - ``spare_logic_18_oai21xp5_0``
     - 24.327, 85.995
     - 4.683
   * - ``_19264_``
     - NAND2
     - ``spare_logic_13_nand2xp5_0``
     - 25.596, 72.495
     - 15.174
   * - ``_19265_``
     - OR2
     - ``spare_logic_18_or2x2_0``
     - 24.246, 85.725
     - 4.526
   * - ``_19266_``
     - NOR2
     - ``spare_logic_18_nor2xp33_0``
     - 23.976, 85.725
     - 1.760
   * - ``_19267_``
     - NAND2
     - ``spare_logic_20_nand2xp5_0``
     - 38.178, 91.395
     - 12.400
   * - ``_19268_``
     - INV
     - ``spare_logic_24_invx1_0``
     - 36.099, 103.545
     - 6.509
   * - ``_18151_``
     - INV
     - ``spare_logic_24_invx1_1``
     - 36.099, 103.815
     - 4.429
   * - ``_26959_``
     - AOI21
     - ``spare_logic_24_aoi21xp5_0``
     - 38.097, 103.545
     - 2.005
   * - ``_32985_``
     - NOR2
     - ``spare_logic_24_nor2xp33_0``
     - 36.936, 103.545
     - 1.368
   * - buffer of ``N1``
     - BUF
     - ``spare_logic_18_bufx2_0``
     - 23.571, 85.725
     - 0.675
   * - buffer of ``N3``
     - BUF
     - ``spare_logic_21_bufx2_0``
     - 25.569, 96.795
     - 0.999
   * - buffer of ``N4``
     - BUF
     - ``spare_logic_15_bufx2_0``
     - 19.575, 78.975
     - 2.565
   * - buffer of ``N6``
     - BUF
     - ``spare_logic_13_bufx2_0``
     - 25.083, 72.225
     - 0.783
   * - buffer of ``N8``
     - BUF, on an AND2
     - ``spare_logic_18_and2x2_1``
     - 22.302, 85.725
     - 1.674
   * - buffer of ``N9``
     - BUF
     - ``spare_logic_20_bufx2_0``
     - 37.989, 91.125
     - 0.459

The distance is from the mean of the pins that the gate meets. ``u_lists.cls_parked[0]``'s D pin
moved from ``_08642_`` to the new cone. The stage took the wires off 38 nets and routed them again::

    _01269_ _01270_ _01271_ _01272_ _01273_ _01274_ _01275_ _01276_ _01277_ _01278_ _08642_
    eco_shard_parked_N0 eco_shard_parked_N1 eco_shard_parked_N10 eco_shard_parked_N11
    eco_shard_parked_N12 eco_shard_parked_N13 eco_shard_parked_N1b eco_shard_parked_N2
    eco_shard_parked_N3 eco_shard_parked_N3b eco_shard_parked_N4 eco_shard_parked_N4b
    eco_shard_parked_N5 eco_shard_parked_N6 eco_shard_parked_N6b eco_shard_parked_N7
    eco_shard_parked_N8 eco_shard_parked_N8b eco_shard_parked_N9 eco_shard_parked_N9b net1214
    spare_logic_13_low spare_logic_15_low spare_logic_18_low spare_logic_20_low
    spare_logic_21_low spare_logic_24_low

``net1214`` carries ``rst_n`` behind a pair of the port's inverters. The router left no violation
after its first route, and filling placed no cell (25,245 fill cells before and after).

Top: link 4's late core field
-----------------------------

The trial takes the core field of release link 4 one cycle after its valid and flow, as if the
core cluster at the end of that link registered it once more. It is confined to one link because
each spare group holds one flop. The patch, ``eco/top_late_core/rel_xbar.patch``, in full::

    --- a/rtl/top/rel_xbar.sv
    +++ b/rtl/top/rel_xbar.sv
    @@ -101,6 +101,18 @@
         end
       end

    +  // Link 4's core field, one cycle late. The cluster at the end of link 4 registers the core field
    +  // once more than valid and flow, so the input register takes it from this copy.
    +  logic [LINK_CORE_BITS-1:0] late_core;
    +
    +  always_ff @(posedge clk) begin
    +    if (!rst_n) begin
    +      late_core <= '0;
    +    end else begin
    +      late_core <= core_rel_core[4];
    +    end
    +  end
    +
       // Register releases and hold accepted ones
       // Ready is 0 in the cycle after a transfer and while the input register still waits.
       always_ff @(posedge clk) begin
    @@ -118,7 +130,7 @@
           hold_valid <= hold_valid_next;
           for (int link = 0; link < NUM_LINKS; link++) begin
             if (core_rel_valid[link] && core_rel_ready[link]) begin
    -          taken_core[link] <= core_rel_core[link];
    +          taken_core[link] <= (link == 4) ? late_core : core_rel_core[link];
               taken_flow[link] <= core_rel_flow[link];
             end
             if (release_valid[link]) begin

``eco/top_late_core/registers`` names ``u_rel_xbar.taken_core[12]`` to ``[14]``, link 4's three
bits. The resynthesized top has 36,290 cells and was proved against the patched RTL. Its cones
hold three new registers (``u_rel_xbar.late_core[0]`` to ``[2]``) and 23 gates: the capture enable
from ``core_rel_valid[4]`` and ``core_rel_ready[4]``, the reset from the two reset registers, a
NAND2 and OAI21 select for each bit, and an AND2 reset for each new register (nine inverters,
four NAND2, four AND2, three OAI21, two NOR2, an OR2). Their 10 leaves are three ports of
``core_rel_core``, ``core_rel_valid[4]``, ``core_rel_ready[4]``, the three ``taken_core`` registers
and the two reset registers.

.. list-table:: Spares used, top
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Position (um)
     - Distance (um)
   * - ``u_rel_xbar.late_core[0]``
     - DFFHQN
     - ``spare_logic_81_dffhqnx1_0``
     - 181.494, 155.115
     - 5.369
   * - ``u_rel_xbar.late_core[1]``
     - DFFHQN
     - ``spare_logic_78_dffhqnx1_0``
     - 178.524, 152.415
     - 6.242
   * - ``u_rel_xbar.late_core[2]``
     - DFFHQN
     - ``spare_logic_89_dffhqnx1_0``
     - 178.848, 165.915
     - 13.581
   * - ``_45023_``
     - INV
     - ``spare_logic_81_invx1_1``
     - 182.817, 155.655
     - 3.203
   * - ``_45024_``
     - NOR2
     - ``spare_logic_81_nor2xp33_0``
     - 183.384, 155.655
     - 1.566
   * - ``_37451_``
     - OR2
     - ``spare_logic_81_or2x2_0``
     - 183.924, 155.655
     - 3.236
   * - ``_37452_``
     - INV
     - ``spare_logic_81_invx1_0``
     - 182.655, 155.655
     - 3.119
   * - ``_53630_``
     - NAND2
     - ``spare_logic_81_nand2xp5_0``
     - 183.654, 155.655
     - 1.348
   * - ``_40447_``
     - INV
     - ``spare_logic_78_invx1_0``
     - 177.849, 150.795
     - 7.127
   * - ``_36891_``
     - INV
     - ``spare_logic_78_invx1_1``
     - 177.417, 151.065
     - 8.412
   * - ``_35830_``
     - INV
     - ``spare_logic_71_invx1_1``
     - 183.303, 142.425
     - 11.317
   * - ``_40338_``
     - AND2
     - ``spare_logic_78_and2x2_1``
     - 177.768, 149.445
     - 4.441
   * - ``_40339_``
     - INV
     - ``spare_logic_71_invx1_0``
     - 183.141, 142.425
     - 11.349
   * - ``_46360_``
     - NOR2
     - ``spare_logic_78_nor2xp33_0``
     - 177.768, 150.525
     - 7.080
   * - ``_46361_``
     - NAND2
     - ``spare_logic_78_nand2xp5_0``
     - 178.200, 150.255
     - 1.920
   * - ``_53633_``
     - OAI21
     - ``spare_logic_78_oai21xp5_0``
     - 177.633, 151.065
     - 4.448
   * - ``_40448_``
     - INV, on a NOR2
     - ``spare_logic_71_nor2xp33_0``
     - 182.196, 141.885
     - 11.511
   * - ``_53634_``
     - NAND2
     - ``spare_logic_71_nand2xp5_0``
     - 184.032, 142.155
     - 8.384
   * - ``_53635_``
     - OAI21
     - ``spare_logic_71_oai21xp5_0``
     - 184.113, 142.425
     - 8.350
   * - ``_40427_``
     - INV
     - ``spare_logic_89_invx1_1``
     - 180.927, 166.185
     - 12.769
   * - ``_53636_``
     - NAND2
     - ``spare_logic_89_nand2xp5_0``
     - 181.602, 165.645
     - 7.299
   * - ``_53637_``
     - OAI21
     - ``spare_logic_89_oai21xp5_0``
     - 181.845, 165.645
     - 1.545
   * - ``_44065_``
     - INV
     - ``spare_logic_89_invx1_0``
     - 179.091, 165.645
     - 15.795
   * - ``_54180_``
     - AND2
     - ``spare_logic_81_and2x2_0``
     - 181.440, 155.655
     - 5.873
   * - ``_54181_``
     - AND2
     - ``spare_logic_81_and2x2_1``
     - 182.196, 155.115
     - 2.687
   * - ``_54182_``
     - AND2
     - ``spare_logic_89_and2x2_1``
     - 179.550, 165.915
     - 0.716
   * - buffer of ``N5``
     - BUF
     - ``spare_logic_81_bufx2_0``
     - 183.033, 155.655
     - 0.621
   * - buffer of ``N11``
     - BUF
     - ``spare_logic_78_bufx2_0``
     - 177.579, 151.605
     - 1.269

The D pins of ``taken_core[12]``, ``[13]`` and ``[14]`` moved from ``net34833``, ``net34115`` and
``net33908`` to the new cones. The stage took the wires off 46 nets and routed them again::

    _02116_ _06255_ _06257_ eco_top_late_core_N0 eco_top_late_core_N1 eco_top_late_core_N10
    eco_top_late_core_N11 eco_top_late_core_N11b eco_top_late_core_N12 eco_top_late_core_N13
    eco_top_late_core_N14 eco_top_late_core_N15 eco_top_late_core_N16 eco_top_late_core_N17
    eco_top_late_core_N18 eco_top_late_core_N19 eco_top_late_core_N2 eco_top_late_core_N20
    eco_top_late_core_N21 eco_top_late_core_N22 eco_top_late_core_N23 eco_top_late_core_N24
    eco_top_late_core_N25 eco_top_late_core_N3 eco_top_late_core_N4 eco_top_late_core_N5
    eco_top_late_core_N5b eco_top_late_core_N6 eco_top_late_core_N7 eco_top_late_core_N8
    eco_top_late_core_N9 net28267 net3299 net33908 net34115 net34833 net3553 net3555 net464
    net465 net466 net577 spare_logic_71_low spare_logic_78_low spare_logic_81_low
    spare_logic_89_low

The router left no violation after its first route, and filling placed no cell (73,669 fill
cells before and after).

Slack before and after
----------------------

Both columns are the final stage's timing (``final.rpt``), which extracts and times the layout as
sign-off does. Sign-off's own figures of the ECO layouts are the same to 0.001 ps. Slack is in ps,
mode func, ``sched_clk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Base
     - ECO
     - Worst end after the ECO
   * - Shard
     - setup SS
     - +40.003
     - +39.978
     - ``u_ctx.u_bank0_lo.u_macro/raddr_in[4]``
   * - Shard
     - hold SS
     - +24.120
     - +23.268
     - ``u_free.free_bits[390]/SI``
   * - Shard
     - setup FF
     - +248.914
     - +248.915
     - ``u_drr.g_class[7].deficit[2]/D``
   * - Shard
     - hold FF
     - +6.708
     - +6.712
     - ``u_free.free_bits[390]/SI``
   * - Top
     - setup SS
     - +26.160
     - +2.550
     - ``u_rel_xbar.taken_flow[46]/D``
   * - Top
     - hold SS
     - +19.090
     - +19.090
     - ``u_cfg.g_row[45].row[2]/SI``
   * - Top
     - setup FF
     - +219.202
     - +219.196
     - ``u_gnt_xbar.core_gnt_desc[312]/D``
   * - Top
     - hold FF
     - +6.818
     - +6.822
     - ``u_rel_xbar.taken_core[6]/D``

The changed registers themselves keep room: ``cls_parked[0]`` +139.7 ps of setup at SS (+248.7
before) and +30.2 ps of hold at FF, ``parked_hold`` +157.2 and +81.8 ps, ``taken_core[12]`` to
``[14]`` +68.4 ps at least at SS (+31.7 before). The top's worst setup moved to a register that the
ECO did not touch. ``taken_flow[46]`` counts from ``core_rel_valid[4]``, whose input buffer
``input577`` now also drives the new enable's inverter 25 um away: its load rose from 1.1 to
7.0 fF and its delay from 24 to 40 ps, and the path lost 30 ps (+32.7 before)::

    base:  input577/Y (BUFx2_ASAP7_75t_L)   fanout 2  1.148 fF  0.024 ns  arrival 1.080
    ECO:   input577/Y (BUFx2_ASAP7_75t_L)   fanout 3  6.969 fF  0.040 ns  arrival 1.095

bus_clk moved by 0.03 ps at most.

What changed on the way
-----------------------

The first map of the top trial had no buffer on new nets, and a NOR2xp33 drove the enable to the
three bits' selects in three groups with 6.5 fF and a 300 ps edge. It missed setup at SS by
10.1 ps at ``taken_core[14]``. The stage now gives such a net a spare buffer beside its driver
(more than 12 um or three pins), which took those ends to +68.4 ps. A try that placed each
gate reading a port by the port's input buffer pulled the cone to the north edge, put a new flop in
group 113 beside the ports and failed setup at SS by 129.1 ps and hold at FF by 25.5 ps. It was
taken back.

The first shard layout took ``rst_n`` from the port's own net, since the port meets inverters and
no buffer, and hung about 100 um of wire on it. The shard lost 10.4 ps of setup at FF and 11.7 ps
at TT on ``deficit[2]``, whose path starts at ``rst_n``. The stage now follows the port's inverter
pairs to a copy near the spare (``net1214``), and FF setup is back at +248.915 ps.

No spare within reach
---------------------

``eco/top_reach`` is the top trial on link 0: three new flops and 19 gates by
``u_rel_xbar.taken_core[0]`` to ``[2]``. Two spare groups lie within 16 um of the flops' place and
each has one flop, so the stage stops on the third before it changes anything, 20 s in::

    [ERROR FLW-1003] ECO: no free spare serves gate u_rel_xbar.late_core[2]$_SDFF_PP0_ (DFFHQN) within the reach of 16.000 um from (292.959, 173.034) um.
    Error: eco_route.tcl, 323 FLW-1003

Sign-off
--------

Each level ran ``make eco-signoff`` with ``-j 4`` into its own folder, the top's ``drc`` apart from
its other checks. ``nets_rerouted`` counts every net whose wires differ from the base, so it includes
the neighbours that the router moved. Each run ends as sign-off ends an ``--only`` run::

    SIGNOFF PARTIAL sch_shard-eco-shard_parked (not signed off): 7 passed; not run: lock, ...
    SIGNOFF PARTIAL auriga_sch-eco-top_late_core (not signed off): 6 passed; not run: lock, ...
    SIGNOFF PARTIAL auriga_sch-eco-top_late_core (not signed off): 1 passed; not run: lock, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Shard
     - Top
   * - frozen (``base_layers``, ``pins``, ``outline``)
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - equiv
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - rtl
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - drc
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - lvs
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - routing
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - slack
     - PASS, 36 of 36
     - PASS, 36 of 36
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted
     - 40
     - 64
   * - router_violations
     - 0
     - 0

Run times
---------

Wall times, with at most eight threads of the run's own on a machine shared with other work.

.. list-table::
   :header-rows: 1

   * - Step
     - Shard
     - Top
   * - Base, ``make layout`` of both levels
     - 14 min for both
     - 
   * - ``make eco-rtl eco-synth eco-cones``: patch, synthesis and proof, cones
     - 19.3 s
     - 21.8 s
   * - ``make eco-layout``: spares, routing, fill and the final stage
     - 3 min 2 s with the steps above, as one ``make eco``
     - 5 min 20 s
   * - Sign-off, six checks without ``drc``, ``-j 4``
     - 4 min 2 s (``rtl``)
     - 7 min 31 s (``routing``)
   * - Sign-off, ``drc``
     - 10 min 7 s, in the same run
     - 39 min 2 s, a run of its own

The sign-off rows give the longest check. The no-spare run stopped 20.5 s after it began.

Base rebuild
------------

A second clone of the same commit, with an empty ``build/``, ran ``make synth-sch_shard`` and
``make final-sch_shard`` (3 min 34 s). Its synthesized netlist, routed and final databases, final
DEF and netlist, LEF and slow timing view are byte for byte those of the trial's base (SHA-256).
Its GDS differs from the base's in 1,072 bytes, all of them in the time stamps of the library
record and of the 267 structure records.

The same clone then took in the ECO stage's files, whose changes to ``flow/flow.mk`` and the
synthesis script made the shard's stamps differ, and ran both targets again (4 min 4 s, every stage
anew). The netlist, final database, DEF, final netlist and LEF were once more the base's.

The shard trial on the final spare plan
---------------------------------------

The trials' base, commit 881f981, placed the spare groups before their last changes (the delay
cells for hold, the slew repair after hold padding, the aim inside the reach). The shard trial was
therefore run once more, unchanged, with the stage as committed (dd64184) on the 893 MHz shard of
the run record ``signoff_5`` (commit d963e02, copied from that run's build folder), and signed off
on ``frozen``, ``equiv``, ``lvs`` and ``slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``signoff_5``)
     - After the ECO
   * - Setup, func, SS (ps)
     - +37.023
     - +37.040
   * - Hold, func, FF (ps)
     - +7.329
     - +7.677
   * - Spares wired
     -
     - 17 (one flop, 13 gates, three buffers)
   * - cells_added, cells_removed, cells_resized, cells_moved
     -
     - 0, 0, 0, 0
   * - nets_rerouted
     -
     - 34
   * - ``frozen``, ``equiv``, ``lvs``, ``slack``
     -
     - PASS, 3, 6, 7 and 36 items

``make eco`` took 2 min 11 s. ``rtl``, ``drc`` and ``routing`` were not run on this repeat, and
the top trial was not repeated on the final plan.

What was not checked
--------------------

Neither bench ran on the patched RTL, so the trials' behaviour is unchecked beyond the proofs,
and only the 893 MHz grade was built. The top was signed off with the base shard's views, not with
an ECO'd shard. Sign-off ran the seven checks above alone, so ``electrical``, ``clocks``,
``crossings``, ``placement`` and the rest did not judge the ECO layouts, and the project's own
checks (scan shift, reset simulation, flat timing) did not run. The new registers are spare flops
outside the scan chains, and keep the spares' names. Only the shard's base was built a second
time.
