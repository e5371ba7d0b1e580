Proofs of the shard bench's surviving mutants
=============================================

Sign-off's mutant check on the shard leaves four mutants alive in ``signoff_top_2``: three of the
30 of the whole draw and one of the 20 of the control draw. Each one was first examined for a test
that could kill it, written from the specification. None was found, because each survivor behaves
like the original in functional operation, so each was then taken to a formal proof of equivalence
at the shard's ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 3 (whole draw)
     - ``sch_queue.sv``: entry 1 of the add queue loses its reset
     - proved equivalent, induction depth 6, 196 s
   * - 13 (whole draw)
     - ``ram_1p_256x64.sv``: the write enable of link store bank 1 held at 1
     - not proved, listed
   * - 27 (whole draw)
     - ``sch_drr.sv``: bit 18 of class 5's refilled deficit held at 0 in its sign test
     - proved equivalent, induction depth 4, 194 s
   * - 96 (control draw)
     - ``sch_ctx_store.sv``: the read enable of context bank 1's high half held at 1
     - proved equivalent, induction depth 4, 211 s

How the proofs are made
-----------------------

``make formal-mutants`` writes the mutated RTL into ``build/formal/N/`` (``tests/formal/mutate.py``),
builds a miter of the original and the mutated shard, and proves it with SymbiYosys and Yices by
k-induction. Only a PASS passes. The miter compares every shard output in every cycle from the
second on, and also the registers of both copies, except the few that the mutant may leave
different while nothing reads them (listed in ``tests/formal/formal.mk``). Helper invariants for the
induction (``tests/formal/*_view.sv``, ``drr_checks.sv``) are asserted and proved, never assumed.

The proofs rest on these conditions:

- Both copies start with every register at 0 and reset held low in the first cycle. After that the
  reset is free, so resets in mid-traffic are covered.
- ``scan_en`` is held at 0, as in functional operation.
- Each memory macro is cut to a read value that both copies share. The write enable, address, data
  and mask of every write and the read address are compared, so the cut holds only while both
  copies store and read the same words.
- The clock gates are replaced by enables on the shard clock, and the RTL's own assertions are
  removed.

``make formal-mutants-selftest`` runs each proof on a mutant beside its own that does differ
(entry 1 loaded on every push, ``refilled > 1`` taken as positive, bank 1 never read). Each was
rejected (UNKNOWN after its induction step failed on the port comparison, 41 to 136 s). These
rejections are failed induction steps, not traces from reset. For mutant 27 the failed step shows
the reachable case that the mutant would get wrong: deficit -16,382, refilled 1.

Why each survivor lives
-----------------------

- Mutant 3: entry 1 is never read while it holds a stale value, and fields loaded from it while it
  is invalid are never used.
- Mutant 27: quantum writes below 16,383 are dropped (the interface specification, Ingress word), so
  every deficit stays between -16,382 and 131,071 and a refilled deficit between 1 and 262,142,
  whose bit 18 is always 0. With ``scan_en`` at 1 the clock gates load a quantum from any value and
  the mutant shows, which functional operation never does.
- Mutant 96: the extra reads change only a bank 1 output register that no selected read uses.
- Mutant 13: the zero that it writes on a head read lands in an entry that is freed in the next
  cycle and written in full when it is allocated again. A proof needs an invariant that ties the
  link memory, the free map and every flow's head and tail together, and the shared read value of
  the cut leaves the head address unconstrained, so the induction cannot close. Keeping both
  copies' real memories would add about 98,000 bits of state to each, which was not tried.

Sign-off's own count stays at 27 of 30 and 19 of 20, because it does not read these proofs. Its own
equivalence attempt on these mutants cuts out the memory instances (frame-0 "not equivalent" on 3,
13 and 96, a conflict limit on 27), so survivors of this kind will recur.

Weaknesses
----------

- Mutant 13 stays listed as a weakness of the shard bench, unproved.
- The bench never drives ``scan_en`` high in a functional run, which is the one input under which
  mutant 27 differs.
- The bench already has twelve runs, the most that sign-off takes, so a future kill must go into an
  existing run or a case file.
