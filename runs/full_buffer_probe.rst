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

Proposed change, not applied
----------------------------

``runs/full_buffer_fix.patch`` holds the change as it stands on branch ``allocator-spare`` (commit ``3ce5385``),
written against commit ``1b554ba`` (``git apply`` on a copy). It began as the proposal below. ``slot_allocator`` keeps
the latest returned slot aside and offers it when the search finds nothing (9 flops and a mux level on
``alloc_slot``), with an assertion that a block is offered a slot exactly while one is free (apart from the two
cycles after a take). The model counts the blocks still being decided, the interface counts them in the first
rule of Queueing, and the queue manager page describes the slot set aside. In the probe's copy, with the patch
the bench passes its runs, ``two_stalled``, ``two_ports`` and ``stall`` pass at FIFO depth 6, and 28 more seeded
runs pass; coverage, mutants, the gate-level runs and the four-state run were not run. The assertion alone,
on today's RTL, fails the ``locator`` run at core cycle 24851.

The change is not in the RTL because run ``route-12`` was already building the mended RTL of commit ``06912b7``
when it was found, and a new build takes longer than the time left for this change. It goes into the next
layout pass, with the saturated case as a bench test.
