Flat IR drop after the grid changes
===================================

``flat_ir_1.rst`` read 3.31% on VDD over both levels and 2.93% at the top's own cells, against 3%
and the top's 2.0% share. Two changes to the top's grid followed, each judged by the flat check on
a routed layout (``top_route_2.rst``) with the power of that layout's own sign-off run. The scripts
were at commit 8f67437 for both runs below. You repeat a run with ``make flat-ir`` once both levels'
sign-off power tables are in ``build/signoff``.

Causes and fixes
----------------

In the first run the worst cell was a flow-context macro on the east edge of ``u_shard1``. The
shard's edge strap at x = 171.38 um took its current through 5.6 um of 0.288 um M6 from the
nearest M7 strap at x = 165.78 um, about 1.5 mA on each M6 row::

    M6,165.7840,98.5840,M6,171.3840,98.5840,1.548e-03

The top's M6 straps became 0.576 um wide, and the grid of the shard instances now places its own
M7 straps within 0.5 um of each shard's edge straps. At the end caps, beyond the last bump column,
the FIFO macros drew along M8 from bumps up to 28 um away, and the FIFOs' own nodes read another
0.5% below the end caps' cells. The FIFO macros now carry M5, M6 and M7 straps at 2.7 um of their
own, and the M9 straps of the bump mesh are 4 um wide instead of 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Worst drop (% of 0.7 V)
     - ``flat_ir_1``
     - Layout run 7
     - Layout run 8
     - Limit
   * - VDD, every cell
     - 3.311
     - 2.284
     - 1.647 (``u_ing1.u_fifo_lo``)
     - 3.0
   * - VSS, every cell
     - 2.934
     - 2.487
     - 1.755 (``u_ing0.u_fifo_lo``)
     - 3.0
   * - VDD, the top's own cells
     - 2.834
     - 2.284
     - 1.647
     - 2.0
   * - VSS, the top's own cells
     - 2.934
     - 2.487
     - 1.755
     - 2.0
   * - VDD, worst shard copy
     - 3.311 (``u_shard1``)
     - 1.928 (``u_shard3``)
     - 1.580 (``u_shard3``)
     - reported
   * - VSS, worst shard copy
     - 2.823 (``u_shard2``)
     - 1.864 (``u_shard1``)
     - 1.590 (``u_shard1``)
     - reported

Run 7's figures were read from the voltage files of a run that then stopped on the solver's
printed total (0.342 W against 0.3425 W applied, cut to three digits), which the script now holds
to one unit of its last digit. Run 8's passed whole::

    flat_ir: power applied 342.225 mW against 342.225 mW of inputs (0.0000% apart), solver reports 0.342, 0.342 W
    flat_ir: VDD every cell              1.647% (11.53 mV) at u_ing1.u_fifo_lo.u_macro (358.754, 18.096)  limit 3.00%  pass
    flat_ir: VSS every cell              1.755% (12.28 mV) at u_ing0.u_fifo_lo.u_macro (5.260, 17.712)  limit 3.00%  pass
    flat_ir: PASS

Inputs of run 8 (SHA-256, first 12): top DEF 9de4780758cb, shard DEF 8c59a4414632, top power
5e0e47c11613, shard power 01912367beb1, 286,843 instances, 342.2 mW.

The top's own sign-off on the same layout reads far more, because it draws each shard's 71.8 mW at
one node on each of the shard's 13 M5 supply pins (``signoff_top_2.rst``). Every figure here is an
estimate in the sense that the memories' power is the specification's allowance and their timing
views are typical only. The check is static at 0.7 V with ideal feed points.
