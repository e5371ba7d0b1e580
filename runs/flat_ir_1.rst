Flat IR drop over the top and its shards
========================================

The top's sign-off loads each shard instance with the shard's own power, but injects that
current at one node on each of the shard's 13 M5 supply pins. Its drop check therefore reads
9.36% on VDD inside ``u_shard2``, where the shard's own sign-off, with the same current spread
over its cells, reads 0.62%. ``scripts/flat_ir.py`` gives the figure that both levels add up to.
It merges the top's and the shard's final DEFs into one flat supply grid, loads every cell with
its own sign-off power and solves both rails in OpenROAD (``scripts/flat_ir.tcl``).

You run it from the repository root with ``python3 scripts/flat_ir.py``. It prints its progress,
writes the flat DEF, the voltage and current files of each rail, the log and
``flat_ir.json`` to ``build/flat_ir/``, and exits 1 with ``FAIL`` and the cause when a limit
is exceeded or when any input, line, instance power or solver result is missing.

How the grid is built
---------------------

The shard instances are found in the top's DEF by their master. Each copy's components are
added as ``u_shardN/<name>`` at the instance offset, and the shard's VDD and VSS wiring is
translated and appended to the top's special nets. The shard's vias are renamed once for all
copies. Signal nets and every pin are left out. The top's supply pins are kept as plain wires,
and the bump feed points of ``signoff/auriga_sch.toml`` (``[power] sources``, a 2 x 2 um box on
the M9 straps each) become the only pins, so they are the only voltage sources. Every feed box
must touch a wire of its net and layer.

Each layer's resistance per square is the kit's ``setRC.tcl`` value times the layer's minimum
width in the technology LEF, in the Liberty's resistance unit (kohm). The kit gives none for M8
and M9, so they take M7's 0.401 ohm per square. Vias take ``setRC.tcl``'s value per cut.

Power comes from the sign-off power tables of both levels. The shard's table is applied to
every copy, and the top's four lumped ``u_shardN`` rows are left out. Each level's
``[power] macro_mw`` allowance (2 mW per 128x64, 3 mW per 256x64) is added to its macros, as
the sign-off does. The rails are solved at 0.7 V, the typical corner.

Inputs
------

The scripts were at commit ``9fe696c``.

.. list-table::
   :header-rows: 1

   * - Input
     - File
     - SHA-256 (first 12)
   * - Top layout
     - ``build/signoff/auriga_sch/layout/final.def``
     - b5ad694cb19f
   * - Shard layout
     - ``build/layout/sch_shard/final/sch_shard.def``
     - 8c59a4414632
   * - Top power
     - ``build/signoff/auriga_sch/power/instances.tsv``
     - b377e43db15f
   * - Shard power
     - ``build/signoff/sch_shard/power/instances.tsv``
     - 01912367beb1
   * - Feed points
     - ``signoff/auriga_sch.toml``
     - 0552ba7563f4

The top layout is the sign-off's export of the routed top of ``signoff_top_1.rst``, because its
power table belongs to that layout. The shard DEF is the same as the shard sign-off's export
apart from its comment line.

Results
-------

The flat layout has 282,035 instances (116,063 of the top and 4 x 41,493), and 340.639 mW
was applied (53.631 mW of the top's own cells and 71.752 mW per shard), equal to the inputs.

.. list-table::
   :header-rows: 1

   * - Cells
     - VDD
     - VSS
     - Limit
   * - Every cell
     - 3.311%, ``u_shard1/u_ctx.u_bank1_hi.u_macro``
     - 2.934%, ``u_ing0.u_fifo_lo.u_macro``
     - 3%
   * - Top's own cells
     - 2.834%, ``u_ing1.u_fifo_lo.u_macro``
     - 2.934%, ``u_ing0.u_fifo_lo.u_macro``
     - 2%
   * - ``u_shard0``
     - 2.094%
     - 2.200%
     -
   * - ``u_shard1``
     - 3.311%
     - 2.181%
     -
   * - ``u_shard2``
     - 2.597%
     - 2.823%
     -
   * - ``u_shard3``
     - 2.081%
     - 1.841%
     -

The lines from the run::

    flat_ir: power applied 340.639 mW against 340.639 mW of inputs (0.0000% apart), solver reports 0.341, 0.341 W
    flat_ir: VDD every cell              3.311% (23.18 mV) at u_shard1/u_ctx.u_bank1_hi.u_macro (170.834, 99.360)  limit 3.00%  FAIL
    flat_ir: VDD top's own cells         2.834% (19.84 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 2.00%  FAIL
    flat_ir: VSS every cell              2.934% (20.54 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    flat_ir: VSS top's own cells         2.934% (20.54 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 2.00%  FAIL
    flat_ir: FAIL: VDD every cell 3.311% over 3.00%; VDD top's own cells 2.834% over 2.00%; VSS top's own cells 2.934% over 2.00%

The solver's worst node on each rail equals the worst cell (3.31% and 2.93%).

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Shard's sign-off
     - 0.62%
     - 0.58%
   * - Top's sign-off, each shard lumped at its pins
     - 9.36%
     - 8.54%
   * - Sum of the levels' sign-off figures
     - 9.98%
     - 9.12%
   * - Flat, every cell
     - 3.31%
     - 2.93%

The check fails. The VDD drop over both levels is 0.31 points over 3%, at the same context
macro where the shard's own sign-off finds its worst drop, in the middle of ``u_shard1``. The
top's own cells exceed the top's 2% share on both rails, at the ingress FIFO macros in the end
caps, which read 2.41% and 2.53% already without the shards' load. The top's grid therefore
needs more strength both at the end caps and towards the inner shards.

To see that the merge and the resistances match the sign-off's model, the run was repeated with
zero power in the shards. The top's own cells then read 2.40% (VDD) and 2.48% (VSS) at the same
FIFO macros, against the sign-off's 2.41% and 2.53% for the same layout without the shards'
load.

Failing inputs
--------------

``--cut-stacks u_shard2`` removes the M5 to M6 vias that land on ``u_shard2`` from the top's
wiring, which leaves that copy's grid floating::

    flat_ir: BAD INPUT: 764 M5 to M6 vias over u_shard2 removed
      | [WARNING PSM-0039] Unconnected instance u_shard2/PHY_EDGE_ROW_336_2_Left_325/VDD at location (198.450um, 102.870um).
      | [ERROR PSM-0069] Check connectivity failed on VDD.
    flat_ir: FAIL: openroad exit 1, [ERROR PSM-0069] Check connectivity failed on VDD.

The top's current layout (``build/layout/auriga_sch/final/auriga_sch.def``, rewritten at 22:14
with 120,587 components) has no power table of its own yet, and the default run fails on it::

    flat_ir: FAIL: 73551 instances have no power, first FILLER_0_1022 (the tables list 116067 and 41493 instances, the layouts 120587 and 41493)

Run time
--------

The whole run took 4 min 9 s on 4 threads. The merge took 5 s and OpenROAD 243 s, with
1,539,709 resistors on VDD and 1,577,685 on VSS. The failing run with the cut stacks stopped
after 69 s.

Not checked
-----------

The current top layout is unchecked until the sign-off's power step has been run on it. Only
shards placed in orientation N are handled, and any other orientation fails. The feed points are
ideal sources with no bump or package resistance. The macro powers are the specification's
allowance on top of the power tables, and the drop is static at the typical corner only. The
per-copy figures are reported and not judged, since they are part of the figure over every cell.
The solver prints its total power to three digits, so it is held to that precision, and the
0.1% comparison is made on the powers that were applied.
