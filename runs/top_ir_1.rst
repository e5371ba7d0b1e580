The top's drop check with the shard's supply pins at the via stacks
===================================================================

The top's sign-off drop check read 6.92% (VDD) and 6.62% (VSS) in ``signoff_top_2``, against the
top's 2.0% share, and stood in ``signoff/pending`` as a fault of the sign-off command. The check
loads a hardened block at the supply pins of its abstract. The shard's abstract gave each M5 strap
as one pin from the bottom of the core to the top, so each shard's 71.8 mW was drawn at one node on
each strap, on the row through the shard's centre. The top feeds those straps through its via
stacks along their whole length, and the shard's own drop check already takes those stacks as its
feed points.

Change
------

The shard's abstract now gives its supply pins as the shapes on which the top's via stacks land:
one M5 shape a stack, the strap's width by the 0.576 um of the top's M6 stack strap, at the 383
VDD and 382 VSS landings that the shard's sign-off configuration lists as its feed points
(``flow/scripts/abstract_pins.py``, run after the shard's views in its final stage). The grid was
neither thickened nor thinned. The top was rebuilt from its first stage, because its inputs include
the shard's abstract. Its DEF came out byte for byte the same as that of top layout run 8, since
the top's grid places the same stacks on the smaller pin shapes. The shard's layout was unchanged
apart from its abstract.

The shard's whole sign-off was run again on the rebuilt shard (SIGNOFF PASS, 29 passed, power
71.75 mW), then the top's check alone with its own output folder
(``signoff run signoff/auriga_sch.toml --only ir``). The scripts were at commit 508a979 with the
change above applied.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins as whole straps (``signoff_top_2``)
     - Pins at the via stacks
     - Limit
   * - Drop, VDD
     - 6.92% at ``u_shard3`` (308.4, 92.7 um)
     - 1.358% (9.5 mV) at ``u_ing1.u_fifo_lo.u_macro`` (358.754, 18.096 um)
     - 2.0%
   * - Drop, VSS
     - 6.62% at ``u_shard1`` (140.6, 92.7 um)
     - 1.449% (10.1 mV) at ``u_ing0.u_fifo_lo.u_macro`` (5.26, 17.712 um)
     - 2.0%
   * - Current through the V5 cuts over ``u_shard3``, VDD
     - 109.5 mA
     - 104.7 mA
     -
   * - Largest current in one row of stacks over ``u_shard3``
     - 37.2 mA (y = 88.1 um)
     - 6.9 mA (y = 163.7 um)
     -
   * - Rows of stacks over ``u_shard3`` carrying more than 1 mA
     - 10, the three largest around the centre row
     - 29 of 30
     -
   * - Largest current in one V5 cut edge
     - 3.29 mA
     - 0.71 mA
     -

``ir/VDD.current.csv`` shows the shard's load entering at the via stacks along the straps' whole
height. The worst drop is now at the end-cap FIFO macros, beyond the last bump column, where the
flat drop check over both levels also finds it (1.647% and 1.755% in ``flat_ir_2``, which include
the drop inside the shards).

The two rows of ``signoff/pending`` are removed. The flat drop check stays among the project's own
checks, because the top's check still counts no drop inside a shard.

What failed on the way
----------------------

A first run of the top's check alone read 1.21% with the shards drawing no power. Its
``build/signoff/sch_shard/report.json`` was a copy of the shard's earlier run, made on a GDS that
the rebuilt final stage had written again, and the check loaded every shard with 0 mW and passed
without a note. Under ``--only ir`` nothing else ran to object. The figures above come from the run
after the shard's whole sign-off, whose drop check script loads each shard with 71.75 mW. A whole
run of the top is protected by its ``levels`` check, but a check of the top alone is not.

Not run here: the top's whole sign-off on this abstract, which the clean sign-off run of both
levels makes.
