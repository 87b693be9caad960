Blocks refused while a slot is free (probe of the full buffer)
==============================================================

With PORT_CAP at 64 on each port the caps add up to the 256 slots, so every slot can be taken without a
stalled port. A probe outside the bench, a variant of ``two_stalled`` in which ports 0 to 2 hold ready low and
port 3 is loaded beyond its line rate, filled the buffer that way on the RTL of commit ``ef27af9`` and found a
block dropped that the model says had to be accepted (seed 1):

.. code-block:: text

   port 2 cycle 17902: block 2410 (service 1478, arrival cycle 13428) lost or overtaken by block 2437
   drop counters other than DROP_IDLE add up to 720, expected 719

Cause
-----

``slot_allocator`` gives ``alloc_ok`` and ``alloc_slot`` from a two-stage registered search of the free map, so
they show the map of two cycles before. The lag covers takes, but not returns: a slot released by egress or
returned by a cap drop at the end of phase 2 is missing from the search at the next phase 1, where
``header_unit`` checks the block and counts DROP_NO_SLOT on ``alloc_ok``. A monitor on the run above shows the
decision (``map`` is the number of free slots, ``slots`` PORT_SLOTS of ports 0 to 3, every cap 64):

.. code-block:: text

   c=13426 ph=2 free=0 map=0 slots=64/64/61/64 | drop=1 dcap=1 lslot=229 | rel=1 rslot=190 rport=3
   c=13427 ph=0 free=2 map=2 slots=64/64/61/63 aok=1
   c=13428 ph=1 free=2 map=2 slots=64/64/61/63 full=0011 aok=0 | hdr_chk=1 svc=1478 in_sync=1 take=0

Block 2410 was refused with two slots free, its service enabled and its port under its cap, against the first
rule of Queueing in the interface ("no buffer slot is free"). The earlier RTL has the same defect: with PORT_CAP
at 128 and one port held not ready at FIFO depth 6, blocks were refused with one slot free.

A second point is a rule that the interface leaves open. A block takes its slot at its header check, because
its beats are written while it is decided, and its enqueue decision comes about 11 cycles later. Up to about
three such slots count against no port. The model bounds the buffer by the ports' counts alone, so with the
allocator mended it still flags blocks refused while the map is truly empty.

How often
---------

It needs every slot taken within the two cycles before a header check, that is every port at or near its cap.
In the twelve bench runs and in ``two_stalled`` no block is refused while a slot is free (a counter added to
the probe's copy). In the saturated probe, nearly every DROP_NO_SLOT is such a refusal, 306 to 391 in a run
(seeds 1 to 16), and the model flags a lost block in 6 of 16 seeds. Throughput of the ready ports is not
affected; blocks for a port under its cap are lost, and they are counted as DROP_NO_SLOT.

The change on branch allocator-spare
-----------------------------------

``runs/full_buffer_fix.patch`` holds the change as a patch against commit ``1b554ba`` (``git apply`` on a copy;
it began as a proposal written against commit ``ef27af9``). The change was made on branch ``allocator-spare``,
started from commit ``1b554ba``, and merged into main; its three commits are: the model takes a PORT_SLOTS
read of a stalled port as exact (``3212cd4``), the bench run ``full_buffer`` (``87d4311``), and the allocator's
spare slot with the model and document changes (``0130f6a``). It differs from the patch in three ways:

* The patch's assertion used ``|->``, which yosys-slang does not read ("encountered unsupported SVA
  feature"), so ``slot_allocator`` did not elaborate for synthesis. The assertions are now plain boolean
  properties, and a third one holds takes at least three cycles apart, which the spare relies on.
* The interface now says which blocks can still be undecided at a header check: only the three before it.
  A monitor outside the repository saw no more than three in any bench run, 9 to 16 cycles from take to
  decision.
* The model counts the slots of those three blocks once, beside the ports' bounds. The patch's model added
  every data block of the last 24 cycles on top of the ports' bounds, decided ones included. With it, on the
  RTL without the spare, the model took the refused blocks for port 3 in ``full_buffer`` as permitted drops,
  and only the test's own PORT_SLOTS read caught them.

``full_buffer`` runs inside the ``port_change`` run. It fills the buffer with ports 0 to 2 stalled and port 3
beyond its line rate, then leaves exactly one slot free and tests it in each cycle of the slot, with a block
for port 0 at its cap and a block for port 3 under it. On the RTL of ``87d4311``, without the spare (seed 1):

.. code-block:: text

   BENCH FAIL: DROP_NO_SLOT rose by 2 for blocks that found a slot free (core cycle 26122)
   BENCH FAIL: PORT_SLOTS[3] reads 63 after a block for port 3 was offered the free slot, expected 64 (core cycle 26959)
   BENCH FAIL: PORT_SLOTS[3] reads 63 after a block for port 3 was offered the free slot, expected 64 (core cycle 27606)
   BENCH FAIL: drop counters other than DROP_IDLE add up to 214, expected 211 (core cycle 29971)

The saturated first part alone finds nothing there (seeds 1 to 8). The refusals are caught by the parts with
one free slot.

.. list-table::
   :header-rows: 1

   * - Check
     - Without the spare (``87d4311``)
     - With the spare (``0130f6a``)
   * - ``full_buffer``: DROP_NO_SLOT for blocks that found a slot free
     - 2 of 3
     - 0 of 3
   * - ``full_buffer``: blocks for port 3 refused with a slot free
     - 2 of 3
     - 0 of 3
   * - ``offered_while_free`` in ``locator`` (Verilator ``--assert``)
     - fails at 27,635 ns, with the assertion added alone
     - passes
   * - ``slot_allocator`` flops after Yosys synthesis
     - 354
     - 363

Runs on ``0130f6a``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run --only design,bench,coverage,mutants -j 3``
     - SIGNOFF PARTIAL, all four pass. Bench 17 of 17, coverage 99.9% of lines and 99.8% of branches, mutants
       29 of 30 caught with one proved equivalent, 20 of 20 in control logic. The survivor is the APB bridge's
       ``new_request`` stuck at 1, as before.
     - 766 s (bench 310 s, mutants 763 s)
   * - ``make four-state``, ``make four-state-selftest``
     - pass
     - 8.9 s, 4.8 s
   * - ``make reset-race``
     - pass, 1,111 offsets
     - 19 s
   * - Every bench run and ``full_buffer`` alone, Verilator ``--assert``, seeds 1 to 4, at depths 2 and 6
     - all pass, except ``same_slot`` at depth 6, whose round-robin check fails in the same way on ``1b554ba``
     - 38 s
   * - ``full_buffer`` alone, seeds 1 to 12, at depths 2 and 6
     - all pass
     -

The RTL assertions are checked only in the runs built by hand with ``--assert``, since sign-off builds the
bench without it. Synthesis of the whole design, its timing with the new mux on ``alloc_slot``, the gate-level
runs and equivalence were not run on the branch.
