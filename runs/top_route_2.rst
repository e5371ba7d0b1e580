Top layout after the port-register changes
==========================================

The first whole sign-off of the top (``signoff_top_1.rst``) and flat timing (``own_checks_1.rst``)
left three causes open that the layout could not mend: a release check running from the
``core_rel`` ports into the core table (-23.1 ps), a shard's ``add_ready`` running through the
dispatch and the link queues into ``nic_ready`` (-64.5 ps flat), and two FIFO clock buffers that
repair had sized down to ``BUFx2`` (383 ps of slew). This record covers the seven top layouts that
followed, each from the synthesized netlist to GDS with the routed shard unchanged. The shard
rebuilt byte for byte whenever a shared script changed, because its stages see the same inputs
and run at the same thread count.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup, slow (ps)
     - Hold, slow / fast (ps)
     - Router markers
   * - 2
     - Release input register, dispatch skid register, memory clock buffers kept
     - GDS
     - -9.7
     - +22.8 / +10.0
     - 0
   * - 3
     - Grant skid register
     - stopped in placement: 5,221 ``sched_clk`` flops do not fit 8 chains of 600
     - n/a
     - n/a
     - n/a
   * - 3b
     - Ninth ``sched_clk`` chain
     - stopped before detailed routing (-899 ps)
     - -899.4 at global route
     - +18.0 / +10.1
     - n/a
   * - 4
     - Scan ports under their chains, top grid at M7 5.4 um, M6 0.576 um
     - stopped by hand in global routing, after the tree read -804.8 ps
     - -527.9 at placement
     - +16.6 / +3.4
     - n/a
   * - 5
     - Bus scan ports 9 and 10 timed on ``bus_clk``
     - GDS
     - +19.1
     - +25.1 / +10.8
     - 22
   * - 6
     - Moved scan ports on tracks
     - stopped before detailed routing (-119 ps)
     - -104.6 at global route
     - +25.1 / +8.6
     - n/a
   * - 7
     - Top M7 back at 10.8 um, M7 over each shard above its edge straps
     - GDS
     - +49.6
     - +20.9 / +10.1
     - 0
   * - 8
     - Reset mask at the ports, M9 straps 4 um, M6 and M7 straps over the FIFO macros
     - GDS
     - +29.1
     - +24.0 / +7.4
     - 0

Causes and fixes
----------------

Run 2 met the release and ``add_ready`` paths. The release is now registered at the port and
checked against the core table a cycle later, and each shard's add register has a skid register,
so ``add_ready`` loads registers only. The worst path moved to ``core_gnt_ready``, which still ran
through the grant link pick, the queue pops and the core table::

      -9.7 from core_gnt_ready[7] to u_gnt_xbar.core_gnt_valid[7]$_SDFFE_PP0P_/D

Each grant link got a skid register as well. With it the top holds 5,221 ``sched_clk`` flops,
over the 4,800 that eight chains of 600 take, and the stitch stopped placement (run 3). The top
now has nine ``sched_clk`` chains and 43 scan ports.

In run 3b the constraints still timed ports 8 and 9 on ``bus_clk``, where the bus chains had moved
to ports 9 and 10, so global routing read paths between the two clocks::

      -899.4 from scan_in[10] to u_pbus.stage2[431]$_DFF_P_/SI
      -852.0 from u_ing1.in_body[57]$_SDFFE_PP0P_/QN to scan_out[8]

The same run showed that the pin placer, which sees the top's own scan ports unconnected, had put
every ``scan_in`` of the top's chains within 1 um of the south-west corner and every ``scan_out``
near the middle of the south edge. The stitch now moves each chain's ports under its first and
last flop. Run 4 still read -527.9 ps because of the constraints, which were then corrected.

Run 5 met timing, but its 22 router markers were all ``RightWayOnGridOnly`` at the moved scan
ports, which stood off the M5 track grid. The ports now take the nearest free track. Run 5 also
carried the first grid change for the flat drop (see ``flat_ir_1.rst``): M7 straps at 5.4 um and
M6 straps 0.576 um wide. In run 6 global routing then read -104.6 ps inside the request crossbar,
in the north part of the shards, where 8% of the die asked for more than detailed routing can fill.
The top's M7 went back to 10.8 um, and the grid of the shard instances places its own M7 straps
within 0.5 um of each shard's edge straps, which feed the flow-context macro columns. Run 7 met
timing with no marker.

Run 7's whole sign-off passed setup (+58.7 ps), hold (+0.6 ps) and slew, and the flat drop check
on it read 2.28% (VDD) and 2.49% (VSS) at the end-cap FIFO macros, over the top's 2.0% share
(``flat_ir_2.rst``). Run 8 carries the reset mask of the top's ports (design review T3) and the
last grid change: M9 straps 4 um wide instead of 2, and M5, M6 and M7 straps at 2.7 um over each
FIFO macro. Its sign-off is in ``signoff_top_2.rst``. Run 9 redrew the routed pictures without the
M8 and M9 mesh and repeated run 8's final stage, which gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure (final report)
     - ``top_route_1`` run 12
     - Run 8
   * - Setup, slow
     - -44.3 ps
     - +29.1 ps
   * - Hold, fast
     - +8.3 ps
     - +7.4 ps
   * - Cells
     - 5,464 um2
     - 6,004 um2
   * - Global route, tightest gcell
     - 135%
     - 133% at (228.0, 163.0) um
   * - Router markers
     - 0
     - 0
