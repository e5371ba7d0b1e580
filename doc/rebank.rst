Rebank record
=============

The memory release withdraws ``fakeram_256x128``. Each shard's flow context table (512 x 128 bits)
was two 256x128 macros and is now eight two-port ``fakeregfile_128x64``, four banks by slot bits
[1:0] with a low and a high 64-bit half in each. The low half holds state, owning core, class,
configured class, event head, tail and count, and the tail event's cost. The high half holds the
tail event's descriptor and the ready-list link. The context read keeps its single cycle. The event
link store and the ingress FIFO keep their macros. No ``fakeram_256x128`` remains, and the kit
set-up script deletes its views, so one would fail the build.

The part below is written by ``scripts/rebank.py`` from the final layouts and the sign-off power
tables of both levels. ``make rebank`` writes it again after a new layout and its sign-off run, and
``make rebank-check`` fails while it differs from them. Each instance holds its macro as
``u_macro`` in its wrapper (``ram_2p_128x64`` or ``ram_1p_256x64``). A position is the lower-left
corner of the placed outline in the frame of the level that places it. A macro's power is its
Liberty power on the workload, from the sign-off power table, plus the allowance that sign-off adds
to each instance (2 mW a ``fakeregfile_128x64`` and 3 mW a ``fakeram_256x64``, as the
specification sets). Every shard copy has the power of the shard's own run.

.. rebank rows begin, written by scripts/rebank.py

These rows come from the shard layout 8c59a4414632 and the top layout 9de4780758cb (the first 12
digits of their SHA-256) and from the power of sign-off run ``signoff_3`` (shard PASS, top PASS), on
the workload test=workload in mode func at corner TT. Every shard is placed N, so a shard macro lies
at its shard's position plus its own and keeps its own orientation. For example,
``u_ctx.u_bank0_lo.u_macro`` of ``u_shard2`` lies at (189.000, 116.064) um in the top and faces FN.

.. list-table:: Inside each shard
   :header-rows: 1

   * - Instance
     - Macro
     - Position (um), orientation
     - Contents
     - Was
     - Power (mW)
   * - ``u_ctx.u_bank0_lo.u_macro``
     - ``fakeregfile_128x64``
     - (1.080, 105.264) FN
     - Flow context low half, slot bits [1:0] = 0
     - Part of two ``fakeram_256x128``
     - 6.95 (4.95 + 2.00)
   * - ``u_ctx.u_bank0_hi.u_macro``
     - ``fakeregfile_128x64``
     - (62.542, 105.264) N
     - Flow context high half, slot bits [1:0] = 0
     - Part of two ``fakeram_256x128``
     - 6.94 (4.94 + 2.00)
   * - ``u_ctx.u_bank1_lo.u_macro``
     - ``fakeregfile_128x64``
     - (1.080, 71.616) FN
     - Flow context low half, slot bits [1:0] = 1
     - Part of two ``fakeram_256x128``
     - 6.94 (4.94 + 2.00)
   * - ``u_ctx.u_bank1_hi.u_macro``
     - ``fakeregfile_128x64``
     - (62.542, 71.616) N
     - Flow context high half, slot bits [1:0] = 1
     - Part of two ``fakeram_256x128``
     - 6.94 (4.94 + 2.00)
   * - ``u_ctx.u_bank2_lo.u_macro``
     - ``fakeregfile_128x64``
     - (1.080, 37.968) FN
     - Flow context low half, slot bits [1:0] = 2
     - Part of two ``fakeram_256x128``
     - 6.95 (4.95 + 2.00)
   * - ``u_ctx.u_bank2_hi.u_macro``
     - ``fakeregfile_128x64``
     - (62.542, 37.968) N
     - Flow context high half, slot bits [1:0] = 2
     - Part of two ``fakeram_256x128``
     - 6.94 (4.94 + 2.00)
   * - ``u_ctx.u_bank3_lo.u_macro``
     - ``fakeregfile_128x64``
     - (1.080, 4.320) FN
     - Flow context low half, slot bits [1:0] = 3
     - Part of two ``fakeram_256x128``
     - 6.95 (4.95 + 2.00)
   * - ``u_ctx.u_bank3_hi.u_macro``
     - ``fakeregfile_128x64``
     - (62.542, 4.320) N
     - Flow context high half, slot bits [1:0] = 3
     - Part of two ``fakeram_256x128``
     - 6.95 (4.95 + 2.00)
   * - ``u_link.u_bank0.u_macro``
     - ``fakeram_256x64``
     - (15.271, 110.832) FN
     - Event link store, entries 0 to 255
     - Unchanged
     - 5.55 (2.55 + 3.00)
   * - ``u_link.u_bank1.u_macro``
     - ``fakeram_256x64``
     - (39.991, 110.832) N
     - Event link store, entries 256 to 511
     - Unchanged
     - 5.54 (2.54 + 3.00)

.. list-table:: In the top
   :header-rows: 1

   * - Instance
     - Macro
     - Position (um), orientation
     - Contents
     - Was
     - Power (mW)
   * - ``u_ing0.u_fifo_lo.u_macro``
     - ``fakeregfile_128x64``
     - (1.080, 1.152) FN
     - NIC link 0 queues, event data
     - Unchanged
     - 6.97 (4.97 + 2.00)
   * - ``u_ing0.u_fifo_hi.u_macro``
     - ``fakeregfile_128x64``
     - (1.080, 34.800) FN
     - NIC link 0 queues, operation and slot
     - Unchanged
     - 6.95 (4.95 + 2.00)
   * - ``u_ing1.u_fifo_lo.u_macro``
     - ``fakeregfile_128x64``
     - (354.574, 1.152) N
     - NIC link 1 queues, event data
     - Unchanged
     - 6.97 (4.97 + 2.00)
   * - ``u_ing1.u_fifo_hi.u_macro``
     - ``fakeregfile_128x64``
     - (354.574, 34.800) N
     - NIC link 1 queues, operation and slot
     - Unchanged
     - 6.95 (4.95 + 2.00)
   * - ``u_shard0``
     - ``sch_shard``
     - (20.304, 10.800) N
     - Shard 0, the ten macros above
     -
     - 71.75, its own run
   * - ``u_shard1``
     - ``sch_shard``
     - (104.112, 10.800) N
     - Shard 1, the ten macros above
     -
     - 71.75, its own run
   * - ``u_shard2``
     - ``sch_shard``
     - (187.920, 10.800) N
     - Shard 2, the ten macros above
     -
     - 71.75, its own run
   * - ``u_shard3``
     - ``sch_shard``
     - (271.728, 10.800) N
     - Shard 3, the ten macros above
     -
     - 71.75, its own run

The block holds 36 ``fakeregfile_128x64`` and 8 ``fakeram_256x64``, 44 macros, and no
``fakeram_256x128``. They draw 294.5 mW of the block's 342.2 mW, 66.65 mW in each shard and 27.85 mW
in the FIFOs.

.. rebank rows end
