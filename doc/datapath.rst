Datapath
========

The datapath carries blocks from the framer pins into the block buffer and from the buffer out to the four
egress ports. On the way in we find the block boundary, rotate each block into three aligned 64-byte beats,
check its header and write beat k into bank k at the slot that the allocator offers. On the way out one read
sweep serves all four ports, and each port turns the 512-bit beats it fetches into six 256-bit words.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``ingress_pipeline``
     - ``ingress_capture``, ``block_locator``, ``byte_rotator``, ``header_unit``, ``bank_aligner``
   * - ``block_buffer``
     - six ``sram_256x256`` as three banks and the read bank select
   * - ``egress_switch``
     - ``egress_fetch`` and four ``egress_port``, each with a ``word_fifo``

Ingress
-------

Capture and rotation
~~~~~~~~~~~~~~~~~~~~

``ingress_capture`` registers ``in_valid``, ``in_sof`` and ``in_data`` and keeps bytes 1 to 63 of the last
valid beat. Beats are taken only while ``accept`` is high, so nothing arrives during reset or context
initialization. ``frame_event`` pulses for each taken beat with ``in_sof`` set.

A block is exactly three beats long, so once the boundary has been found its byte offset within a beat never
changes. The locator holds it as a rotate amount r, which is the offset minus one, modulo 64. The aligned beat
is the 64 bytes that start at byte r + 1 of the previous beat and end in the current beat, so every valid beat
completes exactly one aligned beat and no beat has to wait for the next one. Offset 0 gives r = 63, and the
aligned beat is then the current beat itself.

.. list-table::
   :header-rows: 1

   * - Boundary offset
     - r
     - Aligned beat
   * - 0
     - 63
     - current beat, bytes 0 to 63
   * - 1
     - 0
     - previous beat bytes 1 to 63, current beat byte 0
   * - 40
     - 39
     - previous beat bytes 40 to 63, current beat bytes 0 to 39

``byte_rotator`` works on the 127-byte window made of the kept previous bytes and the current beat. Its first
stage moves by whole groups of eight bytes (r[5:3]) and keeps 71 bytes, and its second stage moves by r[2:0]
and keeps 64. Each stage ends in a register. The beat's index within its block (0, 1 or 2) is assigned by the
locator at capture and travels with the beat.

Block locator
~~~~~~~~~~~~~

The header of every index-0 beat is checked, which is one check per block time as :doc:`interface` describes.
The header unit takes the four header bytes from the rotator's first stage and registers the result next to
the aligned beat, so the locator sees the outcome two cycles after the beat was captured. A slip in HUNT or
PRESYNC adds one to r from the following cycle on. The next index-0 beat is at least three valid beats away, so
it always uses the new r. Moving the boundary from offset 63 to offset 0 pushes the next header one beat later,
and the locator then gives one spare index (3) before the next index 0. A spare beat is never checked or
written.

Two details are our own choices. The bad header that takes SYNC back to HUNT does not slip the boundary, so
the first check in HUNT is made at the old boundary again. With a PRESYNC threshold of 0 or 1, a good header in
HUNT goes straight to SYNC and its block is passed on. Whether the next good header completes PRESYNC, and
whether the next bad one ends SYNC, is registered from the state in the cycle after every check. This is
exact, because checks are at least three cycles apart, and it keeps the block decision short.

Header unit
~~~~~~~~~~~

The header word is ``H = {byte0, byte1, byte2, byte3}`` of the aligned beat. It is good when the CRC-8 of
bytes 0 to 2 equals byte 3 and the type ``H[20:19]`` is 01 or 10. In the cycle that the aligned index-0 beat
leaves the rotator, the locator says whether the header counts as checked in SYNC, and the block is decided:

.. list-table::
   :header-rows: 1

   * - Checked in SYNC with
     - Outcome
   * - a bad header
     - ``drop_header_event``
   * - a good idle header
     - ``drop_idle_event``
   * - a good data header, ``alloc_ok`` high
     - ``alloc_take``, the three beats are written to ``alloc_slot``
   * - a good data header, ``alloc_ok`` low
     - ``drop_no_slot_event``, nothing is written

``alloc_take`` is combinational in the decision cycle. The drop events are registered and pulse one cycle
later.

Bank aligner
~~~~~~~~~~~~

Beat k may only be written in phase k. Every aligned beat enters a delay line of two stages, and the write
register takes the one beat, from the rotator output or from either stage, whose index equals the phase of the
next cycle. Over three cycles the next phase takes all three values, so each beat is taken exactly once,
within three cycles of leaving the rotator, and two beats never match in one cycle because consecutive beats
have different indices. The beats therefore reach the buffer in order, and a block may straddle two slots when
``in_valid`` has gaps. The slot and service of the block travel with each beat. The write register loads on the
index match alone, and the pass bit of the block sets only ``write_valid``, which keeps the block decision off
the 512-bit load enable. ``enqueue_valid`` pulses in the cycle after beat 2 was presented, with the block's
slot and service.

Latency
~~~~~~~

Cycle 0 is the cycle in which the beat that holds the block's last byte is on the pins. That beat completes
aligned beat 2 of the block.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - What happens
   * - 0
     - pins
     - ``in_data`` holds byte 191 of the block
   * - 1
     - ingress capture
     - beat registered, the previous valid beat is kept
   * - 2
     - rotator, first stage
     - 71 bytes after the eight-byte rotate
   * - 3
     - rotator, second stage
     - aligned beat 2 leaves the rotator
   * - 4 to 6
     - bank aligner
     - beat 2 is presented to bank 2 in the first cycle with phase 2, after zero to two cycles in the delay line

Beat 2 is presented at most 6 cycles after its last byte was on the pins, which is within the specification's
limit of 9. The block is decided when its beat 0 leaves the rotator, so the slot is known before beat 0 reaches
the write register.

Block buffer
------------

``block_buffer`` holds six ``sram_256x256``. Bank b is two macros, one for bits [511:256] and one for bits
[255:0]. In every cycle one bank can be written and the next one read:

.. list-table::
   :header-rows: 1

   * - ``slot_phase``
     - Bank written (``write_slot``)
     - Bank read (``read_slot``)
     - ``read_data`` in the next cycle
   * - 0
     - 0
     - 1
     - bank 1
   * - 1
     - 1
     - 2
     - bank 2
   * - 2
     - 2
     - 0
     - bank 0

A macro is enabled only for a write with ``write_valid`` or a read with ``read_valid``. Its address is
``write_slot`` in its write phase and ``read_slot`` otherwise, selected by the phase. The bank that
``read_data`` comes from is registered, and ``read_data`` is used only in the cycle after a read, because the
macro's output is undefined after a cycle without enable. The write side of the macro pins comes straight from
the aligner's flops. The read address comes from the egress arbiter in the same cycle, which is the price of a
two-cycle fetch round trip, and the next section keeps that logic short.

Egress
------

Descriptors and requests
~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps a current block (slot and next beat) and a next block (slot, service and rate word).
``dequeue_ready[p]`` is high when the next register is empty and no descriptor is being delivered to the port
in this cycle. A delivered descriptor goes straight to the current register when that is free, else to the
next register. When the read of beat 2 is issued, the next block becomes current in the same cycle.

The read sweep reads bank (phase + 1) mod 3 in every cycle. A port asks for that bank when its current block
needs that beat and the port has room for it. Each port works out its request for the next cycle one cycle
ahead, from its own registers, for both outcomes of the present cycle's arbitration and both values of its
output read. Only a select near the request flop depends on the grant and on ``out<p>_ready``. ``egress_fetch``
then needs just the registered requests and a one-hot priority register to pick the winner in round robin,
and a four-way select to put the winner's slot on ``read_slot`` in the same cycle. A port that has just won
bank k asks for bank k + 1 in the next cycle, so a port with room can fetch a whole block in three cycles.

``release_valid`` pulses, with the slot and the port, in the cycle after the read of beat 2 was issued. The slot
can then be taken again, and no beat of it is read later.

Landing stage, FIFO and output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fetched beat arrives on ``read_data`` in the cycle after the win and is written whole into one of the port's
landing beats. The fetch round trip is two cycles, and the number of landing beats is a localparam derived from
it (``LANDING_BEATS = ROUND_TRIP``). A register in the read path would make the round trip three cycles and
give a third landing beat without any other change.

A port has room for a beat when the words it has reserved, plus two, fit in its capacity of
2 x ``LANDING_BEATS`` + ``FIFO_DEPTH`` words. Reserved words are those in flight, in the landing beats and in
the FIFO. They are counted from the win and released when a word enters an output entry. The landing beat
at the head moves whole into the word FIFO when the FIFO holds at most ``FIFO_DEPTH`` - 2 words. When the
FIFO is empty and the next output entry is free, the head's upper word goes straight to that entry and
only its lower word stays in the FIFO: the whole beat is written, and the FIFO's read in the same cycle skips
the upper word. Because the word count includes the beats in flight, a landing beat is always
free when one arrives. The move never depends on ``out<p>_ready``, so the FIFO clock gates do not either.

The output stage has two entries, each with a valid flag, data, ``first``, ``last``, service and rate. They
are filled in turn and presented in turn: ``out<p>_valid`` and the other outputs are the present entry's
flops through a two-way select. An entry is filled when it is empty, which its valid flag says, so
``out<p>_ready`` reaches only the two valid flags, the present pointer and its copies, and ``port_block_event``.
The selects take the present pointer from 20 copies of it, one for every 16 of the 308 output bits, each
toggled on a transfer like the pointer itself, and an assertion holds the copies equal to it. With one pointer
driving all 308 selects, the output paths missed setup by 122 ps at SS after the clock tree (run ``cts-6``). With one output
register that loaded when its word was taken, the ready input (550 ps of the 1,111 ps cycle outside the block)
fanned out to over 300 enables in each port, and its paths held the output registers' clock about 80 ps
behind the mean arrival of all registers in run ``eco-5``, outside the port-register window (Clock tree,
port-register window). An entry's service and rate come from the queue for a first word and from the entry
filled before it otherwise. Service and rate are kept in a small queue from the time a
block becomes current until its first word is loaded. Besides the current block, only blocks whose six words
are all reserved can be waiting, so ``CAPACITY / 6 + 1`` entries (two at every depth) are enough.
``port_block_event[p]`` pulses in the cycle after the last word of a block was taken.

Fetch cycle table
~~~~~~~~~~~~~~~~~

The table shows one port alone at its line rate with ``FIFO_DEPTH`` = 2, as simulated. Block A is being sent
while block B is fetched, and the pattern repeats every six cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Bank read
     - Win
     - Landing beats
     - FIFO words
     - Reserved words
     - Word on the port
   * - t
     - 2
     - 0
     - B beat 0
     - 1 (A beat 2)
     - 0
     - 2
     - A 3
   * - t + 1
     - 0
     - 1
     - B beat 1
     - 0
     - 1
     - 3
     - A 4
   * - t + 2
     - 1
     - 2
     - B beat 2
     - 1 (B beat 0)
     - 0
     - 4
     - A 5
   * - t + 3
     - 2
     - 0
     - 
     - 1 (B beat 1)
     - 1
     - 5
     - B 0
   * - t + 4
     - 0
     - 1
     - 
     - 2 (B beats 1, 2)
     - 0
     - 4
     - B 1
   * - t + 5
     - 1
     - 2
     - 
     - 1 (B beat 2)
     - 1
     - 3
     - B 2

Beat 0 of B wins in cycle t, its address reaches bank 0 in that cycle, its data arrives in t + 1 and is in a
landing beat in t + 2. Its upper word is then loaded straight into a free output entry, and word 0 of B is on
the port in t + 3 when no earlier word is waiting.

Throughput and stall time
~~~~~~~~~~~~~~~~~~~~~~~~~

We simulated the egress switch with the block buffer and a model of the queue manager's dequeue that starts at
most one dequeue a slot, keeps one in flight per port and delivers it five cycles after the start. Every port
was ready unless stated. The table was measured with one output register, before the output stage of two
entries, and has not been measured again: a port now holds one word more than the third column says, and the
stall column may change.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Capacity (words)
     - Held with the output register
     - One port alone (words a cycle)
     - Two ports (Gb/s)
     - Four ports (Gb/s)
     - Ready low before the port first passes up its bank, four ports (cycles, least / mean / most)
   * - 2
     - 6
     - 7
     - 1.000
     - 460.8
     - 460.8
     - 4 / 7.5 / 11
   * - 3
     - 7
     - 8
     - 1.000
     - 460.8
     - 460.8
     - 8 / 10.8 / 15
   * - 4
     - 8
     - 9
     - 1.000
     - 460.8
     - 460.8
     - 10 / 11.4 / 18
   * - 5
     - 9
     - 10
     - 1.000
     - 460.8
     - 460.8
     - 12 / 14.6 / 18
   * - 6
     - 10
     - 11
     - 1.000
     - 460.8
     - 460.8
     - 13 / 15.5 / 18

The stall column is measured over 48 stalls of port 0 while all four ports share the full rate, from the cycle
``out0_ready`` falls to the first cycle in which the port's bank comes up with a beat to fetch and no room for
it. After that the port only misses its own fetches. It loses no data, and the other ports keep the full rate,
as a run with port 3 held not ready showed at every depth. The depth changes how long a port can stall before it
falls behind, and not the throughput.

A lone port holds a current and a next block, so its line rate needs each dequeue for it to arrive within five
cycles of its start, which lets the next start follow two slots after the last. With six cycles a lone port
reached two thirds of its line rate.

Clock gates
~~~~~~~~~~~

The wide registers of each port load through ``clock_gate`` instances with ``test_enable`` tied to
``scan_en``. Each register is gated in slices of 64 bits (``GATE_SLICE``), one gate to a slice, all with the
same enable, so that one gate drives about as many registers as one leaf cluster of the clock tree:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Gates
     - Enable
   * - each landing beat
     - 514
     - 8 (flags with slice 0)
     - beat in flight and the landing write pointer on this beat
   * - each FIFO entry
     - 258
     - 4 (the last slice 66 bits)
     - whole-beat move and the write pointer on this entry or the one before

Each output entry's data, service and rate (306 bits) load through five gates of up to 64 bits, enabled when
the entry is filled, which the flops alone decide; the valid, ``first`` and ``last`` flags and the pointers are
not gated. With enable selects instead of gates, the second entry took synthesis to 101,694 cells (run
``cts-7``) against the ceiling of 100,000; gated, 94,512 (run ``cts-8``). A port has 8 x ``LANDING_BEATS`` + 4 x
``FIFO_DEPTH`` + 10 gates, 34 at ``FIFO_DEPTH`` = 2. The ingress has no gates, because its registers load in every cycle that carries traffic.

The slices come from the first clock tree (run ``cts-1`` in the run records): with one gate for each whole
register, 16 gates drove 6,176 registers, the tree builder balanced the gates on a tree of their own, and the
registers' arrival spread over 164 ps.

Reset
-----

Control flops reset synchronously, and the wide data registers have no reset. ``out<p>_valid``,
``out<p>_first`` and ``out<p>_last`` are low from the second core_clk edge after ``core_rst_n`` falls (the
third when its synchronizer resolves late), and a reset in mid-traffic leaves no beat, request or descriptor
behind.

Sizes
-----

Flop counts are from Yosys on the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ingress capture
     - 1,018
   * - block locator
     - 21
   * - byte rotator
     - 1,089
   * - header unit
     - 17
   * - bank aligner
     - 1,631
   * - ingress pipeline
     - 3,776
   * - block buffer (bank select)
     - 2
   * - egress fetch
     - 15

One egress port at ``FIFO_DEPTH`` = 4 has 2,892 flops by count of the RTL's registers: 1,032 in the landing
stage, 1,039 in the FIFO, 640 in the two output entries and their pointers, 102 in the service and rate queue,
70 in the descriptors and 9 for fetch control. With one output register (309 flops) it had 2,561. Each
further word of depth adds a 258-bit entry with its four clock gates.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Egress switch flops
     - Clock gates
   * - 2
     - 8,179
     - 96
   * - 3
     - 9,219
     - 112
   * - 4
     - 10,259
     - 128
   * - 5
     - 11,299
     - 144
   * - 6
     - 12,331
     - 160
