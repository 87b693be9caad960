Interface
=========

This page gives everything that can be seen at the ports of ``osu_switch``: the ports, the block format, the
traffic rules, the registers, and what happens when requests meet on one resource or a domain is reset. A
testbench can be written from this page alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 900 MHz (1.111 ns). Clocks the datapath, the queue manager and the registers.
   * - ``tod_clk``
     - in
     - 156.25 MHz (6.4 ns), asynchronous. Clocks the time-of-day capture register.
   * - ``pclk``
     - in
     - 100 MHz (10 ns), asynchronous. Clocks the APB front end.
   * - ``core_rst_n``
     - in
     - Active-low reset of the core_clk domain. May be asserted asynchronously.
   * - ``tod_rst_n``
     - in
     - Active-low reset of the tod_clk domain.
   * - ``presetn``
     - in
     - Active-low reset of the pclk domain.

Each reset port feeds synchronizers of two flops that the port clears, followed by a third flop. The core_clk
domain takes its reset from the third flop, so it enters reset at the first core_clk edge after ``core_rst_n``
falls (the second when that flop resolves late) and leaves reset three core_clk edges after ``core_rst_n``
rises. The pclk domain takes its reset from the second flop, so it is in reset as soon as ``presetn`` falls and
leaves reset two pclk edges after ``presetn`` rises. ``tod_rst_n`` is seen only in core_clk (see Time of day). A
reset must be held low for at least two cycles of its own clock.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - The beat on ``in_data`` carries payload. Beats with ``in_valid`` low carry nothing.
   * - ``in_sof``
     - in
     - The beat holds the first byte of an OPUC4 frame. Read only when ``in_valid`` is high.
   * - ``in_data[511:0]``
     - in
     - 64 payload bytes. Byte 0, the first on the line, is bits [511:504].

The ingress has no back-pressure. Every beat with ``in_valid`` high is taken.

Block format
~~~~~~~~~~~~

The payload is a continuous sequence of 192-byte blocks with no gap or stuffing, so a block boundary can fall
at any byte of a beat. The first four bytes of a block are its header. We write the header as the word
``H[31:0] = {byte0, byte1, byte2, byte3}``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``H[31:21]``
     - service identifier (0 to 2047)
   * - ``H[20:8]``
     - overhead; its top two bits ``H[20:19]`` are the block type
   * - ``H[7:0]``
     - CRC-8 over bytes 0 to 2

The CRC uses the polynomial x^8 + x^2 + x + 1, an initial value of zero and no final inversion, with the most
significant bit of byte 0 first. The block type is ``01`` for a data block and ``10`` for an idle block. The
codes ``00`` and ``11`` are not used, and a header that carries one of them is a bad header even if its CRC is
right. Because of this an all-zero word never passes as a header, so long runs of zero payload cannot hold the
locator on a false boundary.

Block locator
~~~~~~~~~~~~~

The locator checks the header at one candidate boundary in each block time. It has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Good header
     - Bad header
   * - HUNT
     - go to PRESYNC, one good header counted
     - move the candidate boundary one byte later
   * - PRESYNC
     - count it; at ``presync_good`` good headers in a row go to SYNC
     - go to HUNT and move the candidate one byte later
   * - SYNC
     - clear the count of bad headers
     - count it; at ``sync_bad`` bad headers in a row go to HUNT

Blocks are passed on only when their header is checked in SYNC. The header that completes PRESYNC counts as
checked in SYNC, so its block is passed on. The thresholds are in the LOCATOR register (6 and 7 at reset). In
SYNC, a block with a bad header is dropped and counted in DROP_HEADER, and an idle block is dropped and counted
in DROP_IDLE. Blocks seen in HUNT or PRESYNC are not counted. After a reset of core_clk, and during context
initialization, the locator stays in HUNT and ingress beats are ignored.

Queueing
~~~~~~~~

Each data block from the locator is checked in this order, and the first rule that applies decides it:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - no buffer slot is free (all 256 hold blocks, counting blocks still being decided)
     - dropped, DROP_NO_SLOT counts it
   * - the service's enable bit is 0
     - dropped, DROP_DISABLED counts it
   * - the service's queue port already holds PORT_CAP slots
     - dropped, DROP_CAP counts it
   * - otherwise
     - queued on its service, BLOCKS_IN counts it

A service's queue port is the port field of its enqueue context at the time the queue's first block is
accepted (the queue was empty before it). The queue keeps that port until it empties, which it does when its
last block is started, even if that block has not yet left. A port change made over APB while the service has
blocks queued therefore takes effect with the service's next first block. The cap and the PORT_SLOTS count use
the queue port, so every slot is counted and released on the port that sends it. A slot counts against its
port from the block's acceptance until its last beat has been read from the buffer.

A block takes its slot when its header is checked, before these rules are applied, because its beats are
written to the buffer while it is decided. Until the block is accepted or dropped, the slot is held but counts
against no port. When a block's header is checked, only the three blocks before it in the stream can still be
undecided. Every earlier block has been decided, and the slot of a dropped one is free again. A block can
therefore find no slot free while the PORT_SLOTS counts add up to as little as 253, which takes every port at
or near its cap. For example, with ports 0 to 2 holding 64 slots each and port 3 holding 63, a block of a
disabled service takes the one free slot and is dropped. Data blocks among the next three are dropped for want
of a slot, and the fourth block after it finds the slot free again. A block for port 3 is accepted there, and
a block for port 0 is dropped for its cap.

Egress ports
------------

There are four egress ports, p = 0 to 3. Each has these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out<p>_valid``
     - out
     - A word is offered.
   * - ``out<p>_ready``
     - in
     - The mapper takes the word. A word is transferred in a cycle with valid and ready both high.
   * - ``out<p>_data[255:0]``
     - out
     - 32 bytes of the block, the first byte in bits [255:248].
   * - ``out<p>_first``
     - out
     - The word is the first of a block.
   * - ``out<p>_last``
     - out
     - The word is the last of a block.
   * - ``out<p>_service[10:0]``
     - out
     - The block's service identifier, the same on all six words.
   * - ``out<p>_rate[38:0]``
     - out
     - The block's rate word, the same on all six words.

A block leaves unchanged, header included, as six words: word 0 holds bytes 0 to 31, word 5 bytes 160 to 191.
The words of one block are sent in order on one port with no other block's words between them, although valid
may be low between words. Once valid is high it stays high, with every output held, until the word is
transferred. Valid is low while core_clk is in reset or initializing.

Order. Every block leaves on the queue port that its service had when the block was accepted. On each port,
the blocks of one service leave in the order in which they were accepted. After a port change, blocks that the
old port has already started may leave after later blocks on the new port. Each port serves the services
queued on it in round robin, one block per turn, and a service that is queued after the port's current turn
order is served at the end of the round. The order between blocks of different services on one port is
otherwise free. How the ports take turns is described below.

Rate word. ``out<p>_rate[38:24]`` is the low 15 bits of the service's accepted-block count, and
``out<p>_rate[23:0]`` the time of day, both as recorded by the most recent accepted block of the service before
the word was read at dequeue. This block's own values are the earliest possible ones: the count is at least the
count after this block's acceptance, and at most the count after the last accepted block of the service before
the block's first word leaves. The time of day is one that ``tod_gray`` carried no later than the block's
acceptance, at most about 30 core_clk cycles before it, unless the time of day was held (see the reset of
tod_clk below).

A port that holds ``ready`` low stops its own traffic. Its blocks wait in the buffer up to its cap, and blocks
beyond the cap are dropped. The other ports keep their throughput while the caps meet the rule given for
PORT_CAP.

Throughput. With every port ready, the switch sends one block every three core_clk cycles in all, 512 bits a
cycle, which is 460.8 Gb/s at 900 MHz. One port on its own reaches its line rate of 256 bits a cycle.

Order of service across ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block time is three core_clk cycles. In each block time at most one block, over all four ports, is started,
which means that it is taken from its port's round and handed to the port. A port can take the start of a
block time when all of these hold:

* it has a block queued that was accepted in an earlier block time,
* it did not take the start of the block time before,
* it has room, which it has while at most one block that it started still has beats to be read from the
  buffer.

When several ports can take the start, it goes to the first of them after the port that took the last start,
in the order 0, 1, 2, 3, 0. The first such choice after a core_clk reset may go to any of them. A port
therefore takes at most one block every two block times, which is its line rate, and ports with blocks waiting
take their starts in turn. With all four ports ready and backlogged, each sends one block every 12 cycles.

Blocks that arrive back to back at ingress are accepted in consecutive block times. At a ready port, the first
word of a block leaves a fixed number of core_clk cycles after the block's start, the same number on every
port, unless the port is still sending an earlier block in that cycle, or another port is draining blocks that
waited while that port held ``ready`` low. The ready port's bank reads may then wait for their turn, so its
first word leaves later and it has room later. The first word never leaves earlier. For example,
when blocks for ports 2, 2 and 0 arrive back to back at idle, ready ports, they start in the order 2, 0, 2.
Port 2 takes the first start and none in the block time after it, and in the block time after that port 0
comes before port 2. If the first block's first word leaves in cycle t, the block for port 0 leaves in cycle
t + 6 and the second block for port 2 in t + 9.

Beyond these rules the order across ports is free. Where ports hold ``ready`` low or drain a backlog, their
reads of the buffer banks take turns of their own, and a block can leave before a block of another port that
started earlier.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 transfer control.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid in the cycle with ``apb_pready`` high.
   * - ``apb_pready``
     - out
     - The access ends in this cycle. Low for wait states.
   * - ``apb_pslverr``
     - out
     - The access failed. Valid in the cycle with ``apb_pready`` high.

Every access, read or write, crosses to core_clk and back, so it takes several pclk cycles of wait states. An
access ends with PSLVERR set, and has no effect, when its address is not in the register map, or when core_clk
is in reset or initializing its context memories at the time of the access. Writes to read-only registers are
ignored without an error. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low while ``presetn`` is
asserted.

Clock ratio. The bridge needs core_clk to run at least twice as fast as pclk, that is, with a period of at most
half the pclk period (5 ns with pclk at 100 MHz). With a slower core_clk, a ``presetn`` that cuts an access
can leave the handshake one answer behind, and every later read then returns the data of the access before
it. The run ``apb_back_to_back`` with core_clk at 5 ns shows the bridge at this ratio.

Registers
~~~~~~~~~

All registers are 32 bits wide and lie in core_clk. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4F535531
     - constant
   * - 0x004
     - STATUS
     - RO
     - 
     - [0] init done, [2:1] locator state (0 HUNT, 1 PRESYNC, 2 SYNC), [3] time of day valid, [16:8] free
       buffer slots (0 to 256)
   * - 0x008
     - LOCATOR
     - RW
     - 0x0706
     - [3:0] presync_good, [11:8] sync_bad. A value of 0 acts as 1. A write applies to every header check made
       after the write ends. A check made while the write is in progress may use either value.
   * - 0x00C
     - FRAME_COUNT
     - RO
     - 0
     - beats with ``in_sof`` high, wrapping
   * - 0x010
     - DROP_HEADER
     - RO
     - 0
     - blocks dropped for a bad header, in SYNC
   * - 0x014
     - DROP_IDLE
     - RO
     - 0
     - idle blocks dropped, in SYNC
   * - 0x018
     - DROP_NO_SLOT
     - RO
     - 0
     - blocks dropped because no slot was free
   * - 0x01C
     - DROP_DISABLED
     - RO
     - 0
     - blocks dropped because their service was disabled
   * - 0x020
     - DROP_CAP
     - RO
     - 0
     - blocks dropped because their queue port was at its cap
   * - 0x024
     - BLOCKS_IN
     - RO
     - 0
     - blocks accepted
   * - 0x028
     - TIME_OF_DAY
     - RO
     - 0
     - [23:0] time of day in core_clk, binary
   * - 0x040 + 4p
     - PORT_CAP[p]
     - RW
     - 64
     - [8:0] most slots that port p may hold (0 to 256). While the four caps add up to at most 256, the other
       ports keep their throughput when one port holds ``ready`` low.
   * - 0x050 + 4p
     - PORT_SLOTS[p]
     - RO
     - 0
     - [8:0] slots that port p holds now
   * - 0x060 + 4p
     - PORT_BLOCKS[p]
     - RO
     - 0
     - blocks sent on port p (counted at the last word)
   * - 0x100
     - CTX_INDEX
     - RW
     - 0
     - [10:0] service index for a context command
   * - 0x104
     - CTX_DATA_LO
     - RW
     - 0
     - context word bits [31:0]: write data for a command, read data after a read command
   * - 0x108
     - CTX_DATA_HI
     - RW
     - 0
     - [6:0] context word bits [38:32]
   * - 0x10C
     - CTX_COMMAND
     - RW
     - 0
     - [1:0] table (0 enqueue, 1 dequeue, 2 rate), [4] write. A write starts the command. Reads return the last
       command with [31] busy.

All counters are 32 bits and wrap. A write to CTX_INDEX, CTX_DATA_LO, CTX_DATA_HI or CTX_COMMAND while a command
is busy ends with PSLVERR and is ignored. A command with table 3 ends with PSLVERR and is not started.

Context tables
~~~~~~~~~~~~~~

Each table has 2,048 entries of 39 bits, one for each service, cleared to zero by the initialization that
follows every core_clk reset (about 2,100 core_clk cycles; STATUS bit 0 is set when it is done). All services
are therefore disabled after reset.

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
     - Field
     - Written by a command
   * - enqueue (0)
     - [38]
     - enable
     - yes
   * - 
     - [37:36]
     - port
     - yes
   * - 
     - [35:34]
     - queue port (valid while the queue is non-empty)
     - no
   * - 
     - [33:26]
     - tail slot (valid while the queue is non-empty)
     - no
   * - 
     - [25:0]
     - accepted-block count, wrapping
     - no
   * - dequeue (1)
     - [25:0]
     - dequeued-block count, wrapping
     - yes
   * - rate (2)
     - [38:24]
     - low 15 bits of the accepted-block count at the last acceptance
     - yes
   * - 
     - [23:0]
     - time of day at the last acceptance
     - yes

A read command returns the whole entry in CTX_DATA_LO and CTX_DATA_HI. A write command to the enqueue table
changes only enable and port, and leaves the other fields as the queue manager keeps them. A write to the
dequeue table sets the dequeued-block count. A write to the rate table sets the whole entry.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An enqueue-table write and blocks of the same service
     - The blocks' tail, queue port and count are never lost. A block accepted while the write is in progress
       sees either the old or the new enable and port (order free). Every block accepted after the command
       has finished sees the new values.
   * - A rate-table write and an acceptance of the same service
     - Order free. If the acceptance is recorded after the write, its values replace the written ones.
   * - A dequeue-table write and a dequeue of the same service
     - Order free: the count is either the written value plus the dequeues after it, or the written value.
   * - A read command and traffic on the same entry
     - The read returns an entry that the table held at some cycle during the command.
   * - Enqueue and dequeue of one service in the same block time
     - Both take effect. A block accepted while the service's last queued block is being dequeued starts a new
       queue and is sent.
   * - Two ports that can take the start of one block time
     - The first after the port that took the last start gets it (see Order of service across ports).
   * - Two ports reading one buffer bank
     - One read a cycle, granted in round robin. Order free. A ready port that waits for its turn sends its
       first word later than the fixed time (see Order of service across ports).
   * - A block arriving during a reset or initialization
     - Ignored, not counted.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - All core_clk state returns to its reset value: queues emptied, all slots free, registers and counters
       at their reset values, the locator in HUNT. The context tables are then cleared again. Egress valid is
       low until initialization ends. An APB access in progress when ``core_rst_n`` falls ends with PSLVERR.
       ``apb_pready`` and ``apb_pslverr`` rise at the second pclk edge after the fall, so the master samples
       them at the third. When the synchronizer that carries ``core_rst_n`` into pclk resolves late, both
       happen one edge later. An access whose answer from the core reached the pclk side before then can still
       end normally. An access started before initialization ends also ends with PSLVERR. The APB handshake
       returns to its idle state on both sides, so the next access after initialization is carried out
       exactly once.
   * - ``presetn`` alone
     - The APB front end returns to idle. An access that the core side was carrying out is finished there, but
       no answer is given for it. Traffic and all core_clk registers are unaffected. The handshake returns to
       its idle state on both sides, so no access is replayed and none is answered twice.
   * - ``tod_rst_n`` alone
     - Traffic is unaffected. The time of day in core_clk holds its last good value while the tod_clk domain is
       in reset and for three core_clk cycles after its reset is seen to end, then follows ``tod_gray`` again.
       STATUS bit 3 is 0 meanwhile.

Time of day
-----------

``tod_gray[23:0]`` is a Gray-coded count that changes by at most one bit for each tod_clk cycle. It is captured
in tod_clk, each bit is synchronized into core_clk, and the count is converted to binary there, so the core
sees it two to four core_clk cycles after a tod_clk edge.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode, 1 during shift.
   * - ``test_mode``
     - in
     - Test mode. 0 in functional mode, 1 during shift. In test mode the reset synchronizers pass the reset
       ports straight through.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs, one for each chain.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. In functional mode each follows the last flop of its chain and carries no meaning.

Scan shift
~~~~~~~~~~

Every flop of the block, apart from the two cleared stages of each reset synchronizer, sits on one of 16 scan
chains. The chains are filled one clock domain after another, tod_clk flops first, then pclk, then core_clk, so a
chain can start and end in any of the three domains. Where a chain passes from one domain to the next, a lockup
latch on the earlier clock holds the bit for half a cycle. This works only if the three clocks rise together, so
the tester drives all three clock ports from one clock. No chain ends on a synchronizer stage.

During shift the tester holds or drives the ports as follows:

.. list-table::
   :header-rows: 1

   * - Ports
     - During shift
   * - ``core_clk``, ``tod_clk``, ``pclk``
     - 100 MHz from one tester clock, rising together
   * - ``scan_en``, ``test_mode``
     - held at 1
   * - ``core_rst_n``, ``tod_rst_n``, ``presetn``
     - held at 1, so no reset is asserted or released while the chains shift
   * - ``scan_in[15:0]``
     - may change from a rising edge until 3 ns after it, then stable until the next rising edge
   * - ``scan_out[15:0]``
     - change after a rising edge and are stable from 7 ns after it until the next rising edge
   * - all other inputs
     - any value, since every flop takes its scan input while ``scan_en`` is 1 (the scan bench holds them at 0)
   * - all other outputs
     - follow the flops that drive them and carry no meaning

A bit on ``scan_in[n]`` is taken by the first flop of chain n at the next rising edge of that flop's clock, and
``scan_out[n]`` shows the last flop of chain n. The scan netlist gives each chain's flops in order. The first
stages of the ToD and APB synchronizers take their scan input like every other flop, so during shift data
passes between the domains only through the lockup latches. The cleared stages of the reset synchronizers are off
the chains and stay released while the resets are held.
