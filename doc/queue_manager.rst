Queue manager
=============

The queue manager keeps a queue of buffer slots for every service and hands the blocks to the egress ports. A
block's slot is linked behind its service's tail in the slot links, a 256x32 macro whose word holds the next
slot and the service identifier. The heads of the non-empty services are threaded into four rings, one per
egress port, and each port serves its ring in turn. Three 2048x39 macros hold the per-service contexts (enqueue,
dequeue and rate), and everything that both the enqueue and the dequeue touch lives in flops.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``queue_manager``
     - the four macros and the registers on their pins, enqueue request and context update, dequeue context
       loop, per-port slot counts, context clearing after reset
   * - ``port_rings``
     - non-empty map, tail flags, next-active pointers, ring heads and tails, a copy of each ring head, port
       choice, ring pop and append
   * - ``slot_allocator``
     - free map, lowest free slot, spare slot, free count
   * - ``context_window``
     - APB context commands on the spare phase of each context macro

The slot
--------

Everything runs on the three-cycle slot of ``slot_phase``. In each slot one enqueue and one dequeue may start,
and each macro has one access a phase. A macro access listed in phase p is on the pins during phase p. The pins
are driven from registers that were loaded at the end of the phase before, because the macros are far from
most of the logic.

.. list-table::
   :header-rows: 1

   * - Macro
     - Phase 0
     - Phase 1
     - Phase 2
   * - enqueue context
     - enqueue read
     - APB
     - enqueue write
   * - rate context
     - APB
     - dequeue read
     - enqueue write
   * - dequeue context
     - dequeue read
     - APB
     - dequeue write
   * - slot links
     - ring head read (refill)
     - write of the new slot
     - write of the old tail

Within a slot the dequeue always decides first. It chooses a port in phase 0 and pops that port's ring at the
end of phase 1. The enqueue decides in phase 1 as well, but it sees the pop of its own slot through a bypass,
and its shared-state updates (ring append, tail flags, non-empty bit) land at the end of phase 2. The enqueue
therefore acts exactly as if it ran after the dequeue of the same slot.

Enqueue
-------

``enqueue_valid`` may arrive in any phase, at most once every three cycles. The request waits in a pending
register and is launched at the end of the next phase 2, so the enqueue of slot k reads its context in phase 0
of slot k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Enqueue of slot k
   * - phase 2 of slot k-1
     - context address loaded from the pending request, non-empty row read (32 of the 2,048 bits)
   * - phase 0
     - enqueue context read, non-empty bit selected from the row, port-full flags registered, new-slot link
       word loaded
   * - phase 1
     - context word arrives and is updated: accept or drop, queue port, count plus one, new tail; enqueue and
       rate write data and the old-tail link word loaded; new-slot link write
   * - phase 2
     - enqueue and rate context writes, old-tail link write; at the end, ring append or tail link, tail flags,
       non-empty bit, port slot count, drop events, free map for a dropped slot

The update in phase 1 is the loop's critical cycle. It starts from the macro's read data and ends in the
registers that drive the write in phase 2, so the next block of the same service, read in phase 0 of the next
slot, sees the new word without any bypass. Everything else that the decision needs is ready in flops at the
start of phase 1: the non-empty bit, the dequeue's pop, and a full flag for each port
(``port_slots[p] >= port_cap[p]``, registered in phase 0).

The decision is taken in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - enable is 0
     - ``drop_disabled_event``, slot freed, context unchanged
   * - the queue port is full
     - ``drop_cap_event``, slot freed, context unchanged
   * - otherwise, the queue was empty
     - ``accept_event``, queue port set to the port, slot appended to that port's ring
   * - otherwise
     - ``accept_event``, slot linked behind the old tail, whose tail flag is cleared

The queue port is the context's [35:34] while the queue is non-empty and the context's port for a first block.
The cap check, ``port_slots`` and the ring all use it, and the egress releases a slot on the port that sent
it, so each slot is counted and released on the same port. A port change from APB therefore reaches a service
with its next first block. The link word of a new slot is written in phase 1 with the service and no next slot,
and the old tail's word is written in phase 2 only for a non-empty queue. Note that the tail field of an empty
queue is stale and may name a slot that another service now holds, which is why the write is gated.

The non-empty map is read in two steps, a 32-bit row in phase 2 and the bit in phase 0. A set made at the edge
that registers the row is carried beside it, and a clear made by the pop of the same slot is applied in phase 1.

Dequeue
-------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Dequeue chosen in slot k
   * - phase 0
     - port chosen in round robin; head slot, service, next slot, tail flag and next-active pointer taken from
       the port's head copy; rate context address loaded
   * - phase 1
     - rate context read; at the end, the ring is popped, the service's next slot re-appended or its
       non-empty bit cleared
   * - phase 2
     - rate word arrives and is registered; ring head address loaded for the refill
   * - phase 0 of slot k+1
     - ``dequeue_valid`` with port, slot, service and rate; dequeue context read; link read of the new head
   * - phase 1 of slot k+1
     - dequeue count plus one; the new head's link word, tail flag and next-active pointer copied
   * - phase 2 of slot k+1
     - dequeue context write

A port may be chosen when ``dequeue_ready[p]`` is high, its ring is non-empty and it has no dequeue of its own in
flight. The choice is held in the pop registers until ``dequeue_valid``, and those registers are the in-flight
bit. The round robin starts after the port chosen last.

Each port keeps a copy of its ring head: the head's service and next slot (its link word), its tail flag and its
next-active pointer. The choice therefore needs no macro read, and the descriptor leaves three cycles after
the choice. Without the copy the service would come from a link read in phase 0 and the rate read would have to
wait for the next slot, seven cycles in all, and one port could start only every third slot. After a pop the
copy is refilled by the link read in phase 0 of the next slot, and the port is next eligible in phase 0 of the
slot after that, so one port can take one block every two slots. That is the port's line rate of one block in
six cycles.

The copies follow every change of shared state. The example below shows the case where a pop and an append meet
in one ring. Port 0's ring holds only service 21, whose queue is slots 5 and 9, and in slot k the first block of
service 22 lands in slot 12.

.. list-table::
   :header-rows: 1

   * - Edge
     - Change
   * - end of phase 1, slot k
     - pop of 5: service 21 has more, so 9 becomes head and tail of ring 0, refill of 9 requested
   * - end of phase 2, slot k
     - append of 12 behind the updated tail 9: next-active of 9 is 12, ring tail 12
   * - end of phase 1, slot k+1
     - refill copies the link word of 9 and its next-active pointer (12)

Two more updates keep the copy current between refills. An enqueue that links behind a slot that is some ring's
head writes the new next slot and clears the tail flag in that port's copy, at the same edge as the tail flags.
An append to a ring that holds one service writes the next-active pointer in the copy. A link word written
before the refill read is in the macro, and one written after it reaches the copy this way, so no link word
in flight is lost.

In the same-slot case of a one-block queue, service 7 has one block in slot 40 on port 1, and in slot k port 1
pops 40 while block 41 of service 7 is enqueued. The pop registers say that 40 is its queue's tail, so the
enqueue sees the queue as empty in phase 1. Block 41 then starts a new queue with a ring append, and no link
word is written behind 40.

Slot allocation
---------------

The free map has a bit per slot, all set after reset. ``alloc_take`` clears the bit of ``alloc_slot`` in the
same cycle, and a release from the egress or a dropped enqueue sets a bit. The lowest free slot is found in two
registered steps, the lowest free slot of each group of 16 and then the lowest group, so the search shows a
take three cycles later, just before the next take can come. ``free_slots`` is kept as a counter.

The search also shows a returned slot only three cycles later. Releases and drops come at the end of phase 2,
while a header check, and so a take, can come in any phase. A block checked one or two cycles after a return
could therefore be refused while the returned slot was the only free one. The allocator keeps the latest
returned slot aside (``spare_slot``) and offers it when the search finds none, and a take of that slot from
either source clears it. When a drop and a release come in the same cycle, the dropped slot is kept and the
released one waits for the search. One spare is enough, because a take comes at most once every three cycles,
and by the next take the search shows every slot returned before the spare.

The enqueue decides a block 9 to 11 cycles after its take, or later when its beats arrive with gaps. At a take
the three blocks before it may therefore still hold their slots undecided, and every block before those has
been accepted or dropped.

Context commands
----------------

A command from the register file waits for its table's APB phase, with the pins loaded one cycle ahead. A read
returns the word in ``context_read_data`` with ``context_done``. A dequeue-context write sets the count, and a
rate-context write sets the whole word.

An enqueue-context write is a read-modify-write over two slots. The word is read in phase 1 of slot k and sits
in the enqueue write-data register, with enable and port from the command, until it is written back in phase 1
of slot k+1. The loop writes in phase 2 of slot k. If that write goes to the same entry, its tail, queue port
and count replace those read in phase 1. The loop's read in phase 0 of slot k+1 comes before the write-back,
so when the loop updates the same entry in phase 1 of slot k+1 it takes enable and port from the command.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - enqueue-context write and enqueues of the service
     - tail, queue port and count are never lost; a block in slot k+1 sees the new enable and port
   * - dequeue-context write in phase 1 and the loop's update of the same entry
     - the loop's write in phase 2 is dropped, so the written value stands
   * - rate-context write in phase 0 and an enqueue write to the same entry in phase 2
     - the enqueue's word replaces the written one
   * - read and traffic on the same entry
     - the word held at the read's phase

Initialization
--------------

``init_busy`` is set by reset. For 2,048 cycles every context macro is written with zero at one address a
cycle, and ``init_busy`` falls in the cycle after the last write, 2,049 cycles after reset. The slot links need
no clearing because every slot's word is written before any ring can reach it. The flops of the maps, rings
and counters are reset directly.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Structure
     - Flops
   * - non-empty map
     - 2,048
   * - next-active pointers
     - 2,048
   * - tail flags
     - 256
   * - ring heads, tails and head copies
     - 180
   * - pop, lookup and refill registers
     - 90
   * - free map, lowest-slot search and spare slot
     - 363
   * - macro pin registers
     - 198
   * - enqueue and dequeue pipelines, port counts, initialization
     - 160
   * - context commands
     - 96
   * - total
     - 5,439

A trial synthesis with Yosys and ABC on the slow-corner RVT libraries, with no buffering, gives 5,417 flops and
about 20,400 other cells (3,550 um2). The maps and pointer arrays dominate both counts, since every bit needs
its own write enable and every read is a wide multiplexer.

The same netlist gives a first look at the enqueue loop. From the enqueue context's clock to the write
registers the path takes 885 ps against 1,067 ps required, a slack of 182 ps. This is an estimate from the
typical-only macro model, with ideal clocks, no wires and no OCV. The read data still has to cross 100 to
300 um from the macro pins, so the early macro clock in the clocking plan is needed to keep a margin.
