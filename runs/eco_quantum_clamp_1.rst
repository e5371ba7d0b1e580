ECO run: quantum clamp on release 1.2's base
============================================

Release 1.3 raises a quantum write below 16,383 to 16,383 (the plan, section Release 1.3 ECO). This
record gives the ECO ``eco/quantum_clamp`` at both levels and both grades, as ``make eco`` laid it
onto release 1.2's base in the development checkout, and the sign-off of its configurations.

The base was built with ``make layout`` at both grades from the commits of this change, at the
default 4 threads. Its final DEF files equal those built from commit 865b9bc, release 1.2, in that
release's own clean clone:

.. list-table::
   :header-rows: 1

   * - DEF
     - sha256
   * - ``build/layout/sch_shard/final/sch_shard.def``
     - ``8c8cb4da73ce590b10df8a357d958ae5ae0c55d7148eb0ff8861b87c56cbf131``
   * - ``build/layout/auriga_sch/final/auriga_sch.def``
     - ``bf9d9b55ea1292a4d47390b1565754e0949aab5471031e0a00b7ce03edf3878f``
   * - ``build/grade950/layout/sch_shard/final/sch_shard.def``
     - ``d70a5770949ff4736c161b547ea0b03afd99c59a8f78b0f680ac8ea3f3ac863c``
   * - ``build/grade950/layout/auriga_sch/final/auriga_sch.def``
     - ``9b9fe1d5e26ba8c7a4d9ed32a9f0ff44ea779d9160b72486df94d8d55b1c81a6``

The routed databases that the ECO starts from (``5_route.odb`` of both levels at both grades) also
equal release 1.2's byte for byte.

The RTL change
--------------

::

    --- a/rtl/shard/sch_drr.sv
    +++ b/rtl/shard/sch_drr.sv
    @@ -20,12 +20,14 @@
       output logic [NUM_CLASSES-1:0]  pointer
     );
     
    -  logic quantum_valid;
    +  logic                    quantum_valid;
    +  logic [QUANTUM_BITS-1:0] quantum_raised;
     
    -  // Ignore writes to absent classes and below the minimum
    -  assign quantum_valid = quantum_we
    -                       && (quantum_class < CLASS_BITS'(NUM_CLASSES))
    -                       && (quantum_value >= QUANTUM_MIN);
    +  // Ignore writes to absent classes
    +  assign quantum_valid = quantum_we && (quantum_class < CLASS_BITS'(NUM_CLASSES));
    +
    +  // Raise a quantum below the minimum to the minimum
    +  assign quantum_raised = (quantum_value < QUANTUM_MIN) ? QUANTUM_MIN : quantum_value;
     
       // Move the pointer to the picked class
       always_ff @(posedge clk) begin
    @@ -60,7 +62,7 @@
           if (!rst_n) begin
             quantum <= QUANTUM_RESET;
           end else begin
    -        quantum <= quantum_value;
    +        quantum <= quantum_raised;
           end
         end
     

The testbench patch ``eco/quantum_clamp/tb.patch`` changes both scoreboards to the new rule and
adds the directed ``quantum_clamp`` test at each level (:doc:`../doc/design_review`, section
Release 1.3 quantum clamp review, names the cases it covers).

The gate-level patch
--------------------

``eco/quantum_clamp/sch_shard.gates`` and ``sch_shard-950.gates`` hold 17 gates each: a NOR2 of
quantum bits 16 and 15, an AND2 and a NAND2 of that with bit 14 inverted, seven OR2s on bits 6 to
0 and seven NAND2s on bits 13 to 7 inverted, into the AND2 that loads each bit into all twelve
classes. Input A of the OR5 that collects the reasons to ignore a write moves to a spare group's tie
net, which removes the minimum compare from all twelve clock-gate enables. 15 base pins move: the
14 AND2 inputs and that OR5 input.

The stage's cone copy, run on the same resynthesized netlist for comparison with the 204 quantum
flops as changed registers, gives 115 gates (31 OR2, 32 OAI21, 22 NOR2, 17 AOI21, 8 INV, 3 NAND2,
2 AND2) on 71 leaves. It copies the flops' D cones only, so the twelve clock-gate enables, which the
compare reaches, would need more. The first gate-level patch used fourteen OR2s. At 893 MHz the
layout step stopped with ``[ERROR FLW-1003] ECO: no free spare serves gate clamp_7 (OR2) within the
reach of 16.000 um from (46.350, 72.225) um``, because the groups within reach of the quantum AND2s
hold about eight gates that serve an OR2 (OR2x2 and AO21x1). Bits 13 to 7 therefore take a NAND2
of the inverted bit, which NAND2, OAI21 and AOI21 spares serve.

Spares used
-----------

From each layout's ``eco.rpt``. The distance is from the mean of the pins that the gate meets. The
layout step buffered each new net that a weak spare drives farther than 12 um.

.. list-table:: Spares used, 893 MHz
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Group
     - Position (um)
     - Distance (um)
   * - ``clamp_high``
     - NOR2
     - ``NOR2xp33``
     - 13
     - 46.872, 72.495
     - 13.132
   * - ``clamp_below``
     - AND2
     - ``AND2x2``
     - 13
     - 45.630, 72.225
     - 12.008
   * - ``clamp_above``
     - NAND2
     - ``NAND2xp5``
     - 13
     - 46.656, 72.495
     - 8.611
   * - ``clamp_0``
     - OR2
     - ``OR2x2``
     - 9
     - 55.458, 60.615
     - 9.000
   * - ``clamp_1``
     - OR2
     - ``OR2x2``
     - 10
     - 40.338, 63.585
     - 10.674
   * - ``clamp_2``
     - OR2
     - ``OR2x2``
     - 13
     - 46.764, 73.035
     - 12.204
   * - ``clamp_3``
     - OR2
     - ``OR2x2``
     - 7
     - 48.006, 52.515
     - 14.238
   * - ``clamp_4``
     - OR2
     - ``AO21x1``
     - 13
     - 48.492, 72.765
     - 7.902
   * - ``clamp_5``
     - OR2
     - ``AO21x1``
     - 9
     - 56.106, 60.615
     - 8.262
   * - ``clamp_6``
     - OR2
     - ``AO21x1``
     - 10
     - 40.554, 63.315
     - 10.836
   * - ``clamp_7``
     - NAND2
     - ``AOI21xp5``
     - 13
     - 47.493, 72.765
     - 1.755
   * - ``clamp_8``
     - NAND2
     - ``NAND2xp5``
     - 10
     - 39.636, 63.315
     - 14.814
   * - ``clamp_9``
     - NAND2
     - ``OAI21xp5``
     - 15
     - 35.343, 77.085
     - 15.975
   * - ``clamp_10``
     - NAND2
     - ``AOI21xp5``
     - 10
     - 40.635, 63.585
     - 14.805
   * - ``clamp_11``
     - NAND2
     - ``OAI21xp5``
     - 13
     - 47.763, 72.765
     - 5.265
   * - ``clamp_12``
     - NAND2
     - ``NAND2xp5``
     - 9
     - 54.378, 60.615
     - 13.986
   * - ``clamp_13``
     - NAND2
     - ``OAI21xp5``
     - 10
     - 40.635, 63.045
     - 10.449
   * - ``eco_buffer_ABOVE``
     - BUF
     - ``BUFx2``
     - 13
     - 46.575, 72.225
     - 0.351
   * - ``eco_buffer_RAISED7``
     - BUF
     - ``BUFx2``
     - 17
     - 50.247, 84.645
     - 14.634
   * - ``eco_buffer_RAISED8``
     - BUF
     - ``BUFx2``
     - 10
     - 39.231, 63.855
     - 0.945
   * - ``eco_buffer_RAISED9``
     - BUF
     - ``BUFx2``
     - 15
     - 33.939, 78.435
     - 2.754
   * - ``eco_buffer_RAISED10``
     - BUF
     - ``AND2x2``
     - 10
     - 39.366, 63.315
     - 1.539
   * - ``eco_buffer_RAISED12``
     - BUF
     - ``BUFx2``
     - 9
     - 54.945, 60.615
     - 0.567
   * - ``eco_buffer_RAISED13``
     - BUF
     - ``AND2x2``
     - 10
     - 38.124, 63.585
     - 3.051

.. list-table:: Spares used, 950 MHz
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Group
     - Position (um)
     - Distance (um)
   * - ``clamp_high``
     - NOR2
     - ``NOR2xp33``
     - 10
     - 52.596, 56.565
     - 7.240
   * - ``clamp_below``
     - AND2
     - ``AND2x2``
     - 10
     - 52.110, 56.565
     - 8.379
   * - ``clamp_above``
     - NAND2
     - ``NAND2xp5``
     - 10
     - 52.704, 56.295
     - 8.147
   * - ``clamp_0``
     - OR2
     - ``OR2x2``
     - 10
     - 53.028, 56.295
     - 9.810
   * - ``clamp_1``
     - OR2
     - ``AO21x1``
     - 14
     - 50.328, 74.115
     - 15.075
   * - ``clamp_2``
     - OR2
     - ``OR2x2``
     - 14
     - 49.518, 74.385
     - 14.184
   * - ``clamp_3``
     - OR2
     - ``AO21x1``
     - 11
     - 42.930, 63.045
     - 6.957
   * - ``clamp_4``
     - OR2
     - ``AO21x1``
     - 10
     - 54.000, 56.295
     - 12.168
   * - ``clamp_5``
     - OR2
     - ``OR2x2``
     - 11
     - 42.228, 62.775
     - 7.200
   * - ``clamp_6``
     - OR2
     - ``AO21x1``
     - 5
     - 46.548, 46.305
     - 15.696
   * - ``clamp_7``
     - NAND2
     - ``NAND2xp5``
     - 11
     - 41.688, 63.585
     - 9.954
   * - ``clamp_8``
     - NAND2
     - ``NAND2xp5``
     - 14
     - 49.248, 74.385
     - 15.840
   * - ``clamp_9``
     - NAND2
     - ``NAND2xp5``
     - 5
     - 45.738, 46.305
     - 12.942
   * - ``clamp_10``
     - NAND2
     - ``OAI21xp5``
     - 11
     - 42.633, 63.045
     - 8.523
   * - ``clamp_11``
     - NAND2
     - ``OAI21xp5``
     - 10
     - 54.405, 56.565
     - 11.601
   * - ``clamp_12``
     - NAND2
     - ``AOI21xp5``
     - 11
     - 42.363, 63.045
     - 6.417
   * - ``clamp_13``
     - NAND2
     - ``AOI21xp5``
     - 10
     - 54.027, 56.565
     - 8.181
   * - ``eco_buffer_ABOVE``
     - BUF
     - ``BUFx2``
     - 10
     - 51.813, 56.295
     - 0.891
   * - ``eco_buffer_RAISED9``
     - BUF
     - ``BUFx2``
     - 5
     - 45.441, 46.035
     - 0.567
   * - ``eco_buffer_RAISED11``
     - BUF
     - ``BUFx2``
     - 6
     - 59.211, 49.275
     - 12.096
   * - ``eco_buffer_RAISED13``
     - BUF
     - ``AND2x2``
     - 10
     - 51.786, 56.565
     - 2.241


The tie net of group 7 holds the OR5 input at 893 MHz, and that of group 10 at 950 MHz.

Nets routed again
-----------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Nets in ``eco.rpt``
     - Sign-off ``frozen``, nets rerouted
     - Router violations after the first route
   * - 893 MHz
     - 55
     - 62
     - 0
   * - 950 MHz
     - 51
     - 53
     - 0

``eco.rpt`` lists the nets whose pins changed, whose wires the step took off. Sign-off's count
also holds the nets whose wires the router moved to make room.

Timing
------

The mapping estimates the latest arrival at a moved pin after its register's clock (the integration
notes, section ECOs). Sign-off's own timing session was then run again with ``report_checks
-through`` the ECO's new nets, on sign-off's parasitics and constraints.

At 893 MHz the worst setup path through the new nets has +252.8 ps at SS (from ``read_ptr[1]``
through the spares to ``quantum[7]``), and the worst hold +80 ps at FF. At the 180 changed ends (168
quantum flop D pins and 12 clock-gate enables) the slacks equal the base's within a few ps: the worst
D pin has +181.6 ps setup at SS against +180.5 ps in the base, and +50.2 ps hold at FF against
+49.4 ps. The same session was not run at 950 MHz; the final stage's slack at the changed ends of
both grades, against the base's, is in :doc:`signoff_6`, section Timing at the changed ends.

Verdicts
--------

Sign-off ran on both ECO configurations at both grades with ``--only`` and every physical check
(size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt,
goals), each in a folder of its own. The bench, coverage and mutants were not run, because the
testbench patch was not finished. The whole sign-off of both configurations at both grades, with
every check, is in :doc:`signoff_6`.

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Passed
     - Not passed
     - Setup at SS, hold at FF
   * - ``sch_shard``, 893 MHz
     - 22
     - goals (no bench figures)
     - +37.3 ps, +7.7 ps
   * - ``sch_shard``, 950 MHz
     - 22
     - goals (no bench figures)
     - +32.5 ps, +8.2 ps
   * - ``auriga_sch``, 893 MHz
     - 19
     - power and ir (need the ECO shard's whole run), goals
     - +89.2 ps (as the base)
   * - ``auriga_sch``, 950 MHz
     - 19
     - power and ir (need the ECO shard's whole run), goals
     - +9.4 ps (as the base)

``frozen`` found no cell changed at either level, and the shard's rerouted nets within the bound of
80. The shard's IR drop was 0.62% at 893 MHz and 0.65% at 950 MHz, its power 71.68 mW and 74.83 mW.
No whole sign-off of the ECO configurations has run yet, so release 1.3 is not signed off.

Testbench
---------

The testbench patch follows the new rule in the shard and top scoreboards and adds a directed test
``quantum_clamp`` at each level (quanta 0, 16,382, 16,383, 16,384 and 131,071, classes 12 to 15, a
write beside a refill and a charge, a write while the class is picked, writes around reset and, at
the top, writes from both links in one cycle). Each level's bench file replaces one run with one
that adds the test. Sign-off's bench check ran at 893 MHz with ``--only`` on the patched RTL and on
release 1.2's RTL with the testbench patch alone:

.. list-table::
   :header-rows: 1

   * - Run
     - ``sch_shard``
     - ``auriga_sch``
   * - Patched RTL, lock, design and bench
     - pass
     - pass
   * - Coverage, patched RTL
     - 100% lines, 100% branches
     - 100% lines, 99.68% branches
   * - Mutants killed, patched RTL
     - 27 of 30 and 19 of 20
     - 30 of 30 and 20 of 20
   * - Release 1.2's RTL
     - fail
     - fail

The failing lines on release 1.2's RTL::

    BENCH FAIL cycle 13555: grant of flow 207 (class mask 00000004) to core 2, but the deficit round robin picks class 1 (eligible 00000006)
    BENCH FAIL test=config,class_sets,quantum_clamp cycle 10215: raised and ignored quantum writes: shard 0 class ratio 7.33 outside 0.6 to 1.7

The shard's four survivors are those of release 1.2 (mutants 3, 13, 27 and 96, see
:doc:`mutants_1`). Mutant 27 now stays equivalent because every quantum is at least 16,383 after
the clamp, where that record gives the old reason. The top's missed branch is the one that release
1.2 missed too. The top model takes writes to one class from both links within 400 cycles as
leaving that class's quantum unknown, and that window is an assumption. The first bench runs
failed to build the top's bench, because the ECO's design file kept the bench's include folder in
the checkout; the ECO stage now points it at the patched copy, and the lock, design and bench
checks then passed at both levels. The coverage, mutant and release 1.2 rows above come from runs
whose design file had that include folder corrected by hand, before the stage's fix; only lock,
design and bench were run again after it.
