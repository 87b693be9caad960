Hinojosite-ODS specification
============================

Hinojosite-ODS is the OSU demapper and switch of one OTUC4 line port. It takes the framer's OPUC4 payload as a
512-bit stream, finds the fixed 192-byte OSU blocks in it, checks each block's header, queues the block on its
service in a 256-slot buffer, and sends it out on one of four 256-bit egress ports. The chip carries two copies,
one per line port. The block is one flat level, ``osu_switch``, built in ASAP7 at a 900 MHz core clock with
about 50,000 cells and ten SRAM macros.

What the ports and registers show is specified in :doc:`interface`. This page covers the inside: the units, the
three-cycle slot, the memories, the clocks, the floorplan and the budgets. The units have pages of their own:
:doc:`datapath`, :doc:`queue_manager` and :doc:`control`.

.. toctree::
   :maxdepth: 1

   interface
   datapath
   queue_manager
   control
   clocking
   floorplan
   verification
   design_review
   integration

Throughput
----------

A block is three beats of 64 bytes once aligned. The switch handles one block every three core_clk cycles, so
it moves 1,536 bits in three cycles, 512 bits a cycle, or 460.8 Gb/s at 900 MHz. The OTUC4 payload over a
512-bit bus needs 822 MHz, and the remaining 9% covers the framer's payload gaps, during which ``in_valid`` is
low. Each egress port carries 256 bits a cycle (230.4 Gb/s), so at least two ports are needed to carry the full
rate, and the bench shows it with traffic on two ports and on four.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingress capture
     - registers ``in_*`` and keeps the previous beat for the rotator
   * - block locator
     - finds the block boundary from header CRC and type (HUNT, PRESYNC, SYNC), counts frames
   * - byte rotator
     - two stages of a 64-way byte rotate over the previous and current beat
   * - header unit
     - checks the header, extracts service and type, drops idle and bad blocks with counters
   * - bank aligner
     - holds aligned beats until their bank's write phase, takes the block's slot
   * - slot allocator
     - 256-bit free map, lowest free slot kept ready for each block
   * - enqueue pipeline
     - enqueue context loop, rate context write, link writes, non-empty map, ring append, port caps
   * - dequeue pipeline
     - port choice, ring pop, link read, dequeue context loop, rate read
   * - block buffer
     - six 256x256 macros as three banks, with the write and read sweeps
   * - egress switch
     - bank read arbiter and four ports, each with a two-beat landing stage, a word FIFO of
       ``EGRESS_FIFO_DEPTH`` words and a valid/ready output stage of two entries
   * - APB bridge and register file
     - pclk front end, toggle handshake into core_clk, registers and the indirect context window
   * - ToD synchronizer
     - tod_clk capture, a two-stage synchronizer per bit of the Gray code, Gray to binary in core_clk
   * - wrappers
     - one module for each SRAM size, the clock gate, the two-stage synchronizer and the reset synchronizer

The three-cycle slot
--------------------

A free-running phase counter (0, 1, 2) divides time into slots of three cycles, one block time. Every macro is
single-ported, and each gets at most one access a cycle:

.. list-table::
   :header-rows: 1

   * - Macro
     - Phase 0
     - Phase 1
     - Phase 2
   * - bank 0 (two 256x256)
     - write
     - 
     - read
   * - bank 1 (two 256x256)
     - read
     - write
     - 
   * - bank 2 (two 256x256)
     - 
     - read
     - write
   * - enqueue context (2048x39)
     - enqueue read
     - APB
     - enqueue write
   * - rate context (2048x39)
     - APB
     - dequeue read
     - enqueue write
   * - dequeue context (2048x39)
     - dequeue read
     - APB
     - dequeue write
   * - slot links (256x32)
     - dequeue read
     - enqueue write, new slot
     - enqueue write, old tail

Beat k of a block lives in bank k at the block's slot address, so the write sweep and the read sweep visit the
banks in step and never meet. Every context macro keeps one phase of each slot for the APB, so a context access
from software never waits more than three cycles for its macro.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - block buffer
     - fakeram7_256x256
     - 6
     - bank k, bits [511:256] and [255:0] of beat k
   * - enqueue context
     - fakeram7_2048x39
     - 1
     - enable, port, queue port, tail slot, 26-bit accepted-block count
   * - dequeue context
     - fakeram7_2048x39
     - 1
     - 26-bit dequeued-block count
   * - rate context
     - fakeram7_2048x39
     - 1
     - 15-bit block count and 24-bit time of day of the last acceptance
   * - slot links
     - fakeram7_256x32
     - 1
     - next slot and service identifier

The enqueue context first held a 28-bit count beside enable, port and tail, which fills all 39 bits. The queue's
port then lived nowhere that the enqueue could read it, and a port change on a non-empty queue counted its later
blocks against one port while another sent them. The count is now 26 bits, and the two freed bits hold the queue
port, written by a queue's first block only. The rate context is only written at enqueue, with the low 15 bits of
the new count and the current time of day, so it needs no read there and its phase 0 is free for the APB.

The macros have no write mask, so an APB write to an enqueue context entry is a read-modify-write that spans
slots. The pending word stays in the loop's bypass from its read to its write, and every loop write to the same
entry in that window refreshes the word's loop-owned fields. The APB owns only enable and port.

Latency
-------

From the ingress beat that carries a block's last byte to that block's last beat written in the buffer takes at
most 9 core_clk cycles. :doc:`datapath` gives the stages.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - core_clk
     - 900 MHz (1.111 ns)
     - chip PLL, synchronous with the framer and mappers
     - datapath, queue manager, registers
   * - tod_clk
     - 156.25 MHz (6.4 ns)
     - timing block, asynchronous
     - ToD capture register
   * - pclk
     - 100 MHz (10 ns)
     - asynchronous
     - APB front end

Each domain has its own active-low reset, ``core_rst_n``, ``tod_rst_n`` and ``presetn``. A raw reset feeds only
reset synchronizers, whose first two stages it clears. Their outputs reset the flops synchronously, so every
functional flop maps to a plain scan flop, and every output that reaches a flop that it does not clear changes
only at a clock edge. The raw ``core_rst_n`` and ``presetn`` each also feed a reset synchronizer in the other
domain of the APB handshake, so both halves of the handshake see any reset, however short. What a reset
of one domain alone does is in :doc:`interface`.

The modes are ``func`` and ``shift``. In ``shift`` all three clock ports run at 100 MHz from the tester,
``scan_en`` and ``test_mode`` are held at 1, and 16 chains shift. The clock tree and the scheduled skew are in
:doc:`clocking`.

Sizes
-----

The planned size was about 45,300 cells at synthesis and 50,000 placed. :doc:`floorplan` records the measured
counts by unit and the choice of ``EGRESS_FIFO_DEPTH``. The depth changes only how long a port can hold
``ready`` low before its fetches pause, never the throughput, because the fixed landing stage carries the fetch
round trip.
