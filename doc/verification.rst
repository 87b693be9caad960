Verification
============

The top-level testbench drives ``osu_switch`` at its ports only and checks every output against a reference
model that was written from :doc:`interface` before the RTL existed. It never looks inside the design, so the
same bench runs on the RTL, the synthesized netlist and the final netlist. It is built with Verilator
(``--binary --timing``) and each run is chosen with ``+test=NAME``. ``+period_ns`` sets the core_clk period
(1.111 ns when absent), and ``+core_period_ns`` overrides it for a run that needs a core_clk of its own, because
sign-off appends ``+period_ns`` to every run. ``+seed`` changes the random stimulus, and a watchdog ends any run
that outlives 3 ms of simulated time.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/osu_switch_model_pkg.sv``
     - Reference model: block format and CRC, register map, the locator, the queueing rules, slot bounds,
       the expected outcome of every block and the scoreboard that matches egress words against it.
   * - ``tb/osu_bench_pkg.sv``
     - Ingress stream generator and the APB agent with every register and context check.
   * - ``tb/osu_bench_if.sv``
     - Clocks, the core cycle count and the APB signals shared with the agent.
   * - ``tb/osu_egress_checker.sv``
     - Valid/ready assertions, one instance per egress port.
   * - ``tb/osu_switch_tb.sv``, ``tb/osu_switch_tests.svh``
     - Clocks, resets, the design, the egress monitor, ready and time-of-day drivers, and the runs.
   * - ``tb/fakeram7_models.sv``
     - Behavioural SRAM models for simulation. A write replaces the word, and read data is valid only in the
       cycle after a read, so the output is scrambled in every other cycle.

The three clocks run at their own periods (core_clk as above, tod_clk 6.4 ns, pclk 10 ns) with unrelated
phases. Because 10 ns is almost exactly nine core_clk cycles, pclk keeps nearly the same phase against core_clk
through a run, so ``apb_back_to_back`` moves it with pclk periods from 9.6 to 10.4 ns. The ingress stream is made
of whole 192-byte blocks laid back to back, and beats with ``in_valid`` low carry random bytes. Every data block
carries a unique number in bytes 4 to 7 and pseudo-random payload after it. ``tod_gray`` counts up by one, held for
a random 1 to 16 tod_clk cycles per step (every cycle in ``workload``), so a wrong bit in the time of day shows up
as a value that was never on the bus. ``scan_en`` and ``test_mode`` are pulsed once while all three domains are in
reset. ``scan_en`` is held at 0 otherwise, and ``test_mode`` is raised only in the test-mode part of ``resets``.
While ``scan_en`` is 1 the outputs carry no meaning (:doc:`interface`, scan shift), so the check that every
``out<p>_valid`` stays low in reset pauses during the pulse and starts again three cycles after it. It used to
run through the pulse, which the RTL and the synthesized netlist pass because they have no scan chains yet. On
the final netlist of run ``route-3`` the pulse shifted the chains through the egress output registers, and every
gate-level run failed from core cycle 17 with an output valid in reset.

A block is exactly three beats long, so the byte offset within a beat at which blocks begin stays the same
for a whole run. The rotator takes bytes from the previous beat as well as the current one, and which bytes it
uses depends on that offset. Each run therefore starts its stream at its own offset, and ``locator`` slips the
stream by a few bytes several times, so that the runs together cover the edges of a beat as well as its middle.
The seed only picks which of the three beats of a block the stream starts in.

.. list-table::
   :header-rows: 1

   * - Run
     - Byte offset of block boundaries in a beat
   * - ``workload``
     - 1
   * - ``two_ports``
     - 63
   * - ``same_slot``
     - 32
   * - ``apb_context``
     - 2
   * - ``resets``
     - 0
   * - ``stall``
     - 62
   * - ``tod_reset``
     - 31
   * - ``locator``
     - 33, then 0, 1, 63, 2 and 48 after slips of 31, 1, 62, 3 and 46 bytes
   * - ``port_change``
     - 16
   * - ``port_turns``
     - 47
   * - ``apb_back_to_back``
     - 15

Reference model
---------------

The model decides each block when the beat with its last byte is on the pins. While the bench knows the
locator's state it runs the locator itself, so a block is dropped for its header, dropped as idle, passed on,
or ignored in HUNT and PRESYNC exactly as :doc:`interface` states. Passed-on data blocks go through the
queueing rules in their order (no slot, disabled, cap). Where the specification leaves a choice to the design,
the model allows every outcome the specification permits and resolves it from what comes out:

* an enqueue-context command in progress lets a block see the old or the new enable and port,
* a port change while the service still has blocks outstanding lets the next block go to either port,
* near a cap or a full buffer, a block may be accepted or dropped,
* a block's rate word may come from its own acceptance or any later one before its first word leaves.

A block that may be dropped and never comes out is counted as dropped, and the drop counters must then add
up exactly. The model also keeps every block since the last core_clk reset, so it can bound each counter's
absolute value and not only its change. A block seen while the bench does not follow the locator (before the
first lock and after a slip) may or may not have been counted, as a bad header or by its own kind, so it only
widens the upper bound. For the first queueing rule, the slots of the three blocks before a block, which may
still be undecided, are counted beside the ports' slots. A test that has read PORT_SLOTS of a stalled port
while no block for it was being accepted gives that count to the model, which then takes it as exact until the
port is ready again. The model relies on a few bounds that the specification does not state outright. We
chose them with margin, and a design outside them fails the bench:

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
   * - Cycles from a block's last byte at ingress to its acceptance and counting
     - 24
   * - Blocks a stalled port may have released ahead of its output
     - 2 (6 for a running port)
   * - Outstanding blocks beyond which a service's queue is certainly not empty
     - 8
   * - Core cycles before acceptance in which the recorded time of day may have been on the bus
     - 40

Checks
------

The egress monitor matches every transferred word. On the first word of a block it finds the oldest open
block of that service allowed on that port whose first 32 bytes match, and every older block of the service
that could only have used that port must have been a permitted drop, so loss, duplication and reordering
within a service all fail. It then checks the six words, ``first`` and ``last``, that service and rate stay
fixed through the block, and the rate word against the acceptances of the service (count and time of day). The
assertions check that a word, once valid, stays valid and unchanged until it is taken. Valid must stay low from
two cycles after ``core_rst_n`` falls until initialization has ended, and the APB outputs must be low from the
second pclk edge of ``presetn``.

Every run ends the same way. Traffic stops, every port is made ready, and the bench waits until the model has
seen every block that must arrive and no port has been valid for 300 cycles. It then reads STATUS (free slots
256, init done, locator state, time of day valid), PORT_SLOTS (all 0), PORT_BLOCKS (exact), every drop counter
and BLOCKS_IN (exact differences from the baseline taken after the locator locked), FRAME_COUNT, TIME_OF_DAY and
all three context entries of a sample of services. Every baseline is itself checked against the absolute range
since the last core_clk reset, so a counter that is off by a constant amount fails too. Registers read under
traffic are checked against the range of values the model allows over the cycles of the access.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 16

   * - Run
     - What it does and checks
     - Review case
   * - ``workload``
     - 32 services on all four ports, ``in_valid`` high in every cycle, every port ready. Egress payload over
       9,000 steady-state cycles gives ``FIGURE throughput_gbps``, which must reach 460. Registers and context
       entries are read under the traffic. Gives the activity for power.
     - DR-1
   * - ``two_ports``
     - All traffic on ports 0 and 1, alternating, so each port must run at its line rate. Prints
       ``FIGURE two_port_throughput_gbps``, which must reach 460. The second bench configuration runs it at
       ``EGRESS_FIFO_DEPTH`` 6.
     - DR-1, R2-5
   * - ``same_slot``
     - Two sweeps. A service's second (and third) block arrives 3 to 39 cycles after its first, with zero to
       two blocks of other services ahead of it on the port, so some land in the slot that dequeues the first.
       A stalled port holding one service is released while another service's first block arrives 0 to 29
       cycles later, with the first service left holding one or two blocks. Then round-robin order on a
       stalled port, and the turns among ports: all four ports get a backlog of 60 blocks while they stall
       and are released together, and each must send 40 +-2 blocks in the 480 cycles after the first 60, one
       every 12 cycles. With backlogs of 80, 80, 45 and 45 blocks, ports 0 and 1 always ready and ports 2 and
       3 ready half of the time, ports 2 and 3 must still send 20 of their 30 blocks in 360 cycles, because a
       port that drains a block in 12 cycles on average keeps up with its turns. Last, 4,000 cycles of random
       traffic with gaps and random ready.
     - DR-2, DR-3
   * - ``apb_context``
     - Enqueue-context writes to one service that arrives in bursts of 12 back-to-back blocks: 16 writes that
       keep enable and port, 8 that move the port, 6 that toggle enable. Reads of the enqueue, dequeue and rate
       tables under full traffic, a dequeue-table write that meets dequeues, writes to idle services, and a
       check that an enqueue write changes only enable and port.
     - DR-4, DR-10, DR-12
   * - ``resets``
     - Test mode first, with ``scan_en`` at 0 and the clocks running: STATUS bit 3 follows ``tod_rst_n``
       (0 while it is low, 1 again after the hold), an access in the first pclk cycle after ``presetn``
       succeeds, and with ``core_rst_n`` low every access ends with PSLVERR, after which initialization runs
       again and every register reads its reset value. Then, in functional mode, ``presetn`` alone six times
       in mid-traffic, idle and in the access phase of a read and of a write, after odd and even numbers of
       transfers, with an access in the first pclk cycle after each release. A sweep of 12 more, with
       ``presetn`` falling 0 to 11 half pclk cycles into a write or a read of CTX_DATA_LO and held for the
       shortest time allowed, each followed at once by a read or a write of the same register, which must
       end without an error and see either outcome of the cut-off write but never a replay. ``core_rst_n``
       alone twice (odd and even) during an access, with an access in the first pclk cycle after it, full
       reset values, cleared contexts and no replay of the last command.
     - DR-5, R2-4
   * - ``stall``
     - Port 3 holds ready low for 20,000 cycles under full traffic. PORT_SLOTS[3] must read its cap, ports 0 to
       2 must carry 1.5 words a cycle and lose nothing, and the blocks beyond the cap must be counted in
       DROP_CAP.
     - DR-6
   * - ``two_stalled``
     - Runs in the ``stall`` run after that test, behind a core reset. One service on each port at the reset
       caps, with blocks back to back and the port of each drawn at random. Ports 1 and 3 hold ready low from the
       start. After 3,000 cycles PORT_SLOTS[1] and PORT_SLOTS[3] must read their cap, and over the next 1,500
       cycles DROP_NO_SLOT must not rise and every block for ports 0 and 2 must leave. Then port 0 holds ready
       low and gets 20% of the blocks, port 3 gets 60%, more than its line rate, and ports 1 and 2 get 10% each.
       After 4,000 cycles the same checks hold over 1,500 more cycles for ports 1 and 2, and DROP_CAP counts the
       blocks beyond the caps. A bench configuration of its own runs it alone at ``OSU_EGRESS_FIFO_DEPTH=6``.
     - DR-6
   * - ``tod_reset``
     - ``tod_rst_n`` alone three times in mid-traffic. STATUS bit 3 and TIME_OF_DAY during and right after each
       reset, ``tod_gray`` moving in the first tod_clk cycle after release, and every rate word's time of day.
     - DR-11
   * - ``locator``
     - Register map (unmapped addresses, read-only writes, field widths, byte offsets, table 3, commands back to
       back), cleared contexts at every index bit, locking on zero-payload blocks behind a zero prefix, bad
       headers of both kinds below and at the loss threshold, PRESYNC completion by an idle and by a data
       block, LOCATOR thresholds (3/2, 0 acting as 1, 15/15), a slipped boundary, drops of every kind, a full
       buffer (DROP_NO_SLOT ahead of DROP_DISABLED and DROP_CAP), caps of 5 and 0, FRAME_COUNT. Last, five
       slips of the stream, each followed by loss of lock, a new lock and eight data blocks at the new offset.
     - R2-2
   * - ``port_change``
     - A port change on a stalled queue of 20 blocks: later blocks stay on the queue port, the cap applies to
       the queue port, PORT_SLOTS returns to 0 on both ports and the next first block uses the new port. Then
       ten port changes that race the queue's emptying under random traffic.
     - R2-1
   * - ``full_buffer``
     - Runs in the ``port_change`` run after that test, behind a core reset. Two services on each port at the
       reset caps. Ports 0 to 2 hold ready low and port 3 gets 70% of the blocks, beyond its line rate, with
       gaps in 5% of the beats, for 3,000 cycles, so the buffer fills. PORT_SLOTS of ports 0 to 2 must then
       read their cap. Port 3 sends its blocks, stalls and is filled until PORT_SLOTS[3] reads 63, and STATUS
       must show one free slot. A block of a disabled service takes it, and the fourth block after it, behind
       three idle blocks, is for port 0 at its cap. Over three such pairs, started in each cycle of the slot,
       DROP_NO_SLOT must not rise. Three more pairs end with a block for port 3, which must be accepted
       (PORT_SLOTS[3] reads 64), and port 3 sends a few blocks and is filled again after each. An allocator
       that offers only what its two-cycle search has found fails both parts, in two of the three cycles.
     - DR-6
   * - ``port_turns``
     - Turns among ports that can take the start of the same block time. Every port is ready and idle, and
       blocks for a list of ports arrive back to back, each of its own service, so they are accepted in
       consecutive block times. A small model of the rules in :doc:`interface` (Order of service across ports)
       gives the block time in which each block starts. Each first word must then leave exactly three cycles
       later for every block time that its start comes after the first block's, or later only while its port
       still sends an earlier block. The lists cover every pair of ports with either one chosen last (a port
       twice, then another), every third port after such a pair, and 40 random lists of three to eight blocks.
     - none
   * - ``apb_back_to_back``
     - APB accesses back to back, each setup phase in the cycle after the previous ``pready``, under traffic
       and with pclk periods of 9.6 to 10.4 ns, so the phase against core_clk keeps moving. Each burst writes
       one of CTX_DATA_LO, CTX_DATA_HI and CTX_INDEX twice and reads it, ID and another of them, so a lost,
       repeated or misdirected access shows. ``presetn`` falls 35 times, at every half pclk cycle of a write
       and a random part of one more, for the shortest time allowed, two pclk cycles, so it rises at any phase
       of pclk. The accesses go on from the first pclk cycle after release. ``core_rst_n`` alone twice during
       a burst: later accesses end with PSLVERR and no wait state, polls go on back to back through
       initialization, and the first accesses after it see reset values.
     - DR-5, R2-4

The eleven runs above (``two_stalled`` inside ``stall``, ``full_buffer`` inside ``port_change``) take about
9 s together in Verilator on the RTL, and 15,000 to 60,000 core cycles each. A twelfth run is ``apb_back_to_back`` again with ``+core_period_ns=5``, at the lowest core_clk to
pclk ratio that :doc:`interface` allows, in 0.6 s and 20,000 core cycles. They run at the design's default egress
FIFO depth. Two more configurations are the same bench with ``OSU_EGRESS_FIFO_DEPTH=6`` defined. They run
``two_ports`` and ``two_stalled`` there, so line rate and the caps are shown at both ends of the depth range.
Sign-off counts these two for coverage and mutants only. Built by hand at depth 6 (seeds 1 to 4), every run
passes too except ``same_slot``, whose round-robin check on the stalled port 2 sees the order 2000 163 2000 374
163 2000 374 374 374 at that depth. This is not resolved yet.

Each kind of check was seen to fail once. A wrapper around the design, kept outside the repository, corrupted
one thing at a time: a data bit, ``last``, the rate word's time of day or count, the service, one register
value, PSLVERR on unmapped addresses, valid withdrawn under back-pressure, one ingress beat, ``ready`` of one
port, an early ``pready`` and the low bit of ``tod_gray``. The bench failed on every one, and passed with the
wrapper passing everything through. The checks added later were seen to fail in the same way:

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Where the bench fails
   * - Bit 23 set in DROP_IDLE reads once the counter is not 0
     - every run, at the first baseline (DROP_IDLE reads 8388645, expected 2 to 44)
   * - ``tod_rst_n`` inverted toward the design while ``test_mode`` is 1
     - ``resets``, all three STATUS reads in test mode
   * - PSLVERR forced on accesses that end soon after ``presetn`` rises
     - ``resets``, every presetn case of the sweep and the test-mode case
   * - Port 3 released 120 cycles after the others, with the same backlog
     - ``same_slot``, port 3 sends 35 blocks where 40 +-2 are due
   * - Ports 2 and 3 ready 20% of the time beside two ready ports
     - ``same_slot``, ports 2 and 3 send 11 and 15 blocks where 20 are due
   * - Every first word of port 2 seen one cycle late
     - ``port_turns``, at ports 0, 0, 1, 2 the block for port 2 leaves in cycle 8516 where its turn gives 8515
   * - The turn model with the round robin always from port 0, or with a port allowed two starts in a row
     - ``port_turns``, at ports 0, 0, 1 and at ports 0, 0, 2, 1, a first word three cycles off its turn

The mutation check of the sign-off configuration (``signoff run --only bench,mutants``, all three
configurations) catches 29 of 30 drawn mutants, with one more proved equivalent, and 20 of 20 in control logic.
Among them are a counter bit stuck at 1 in its increment (caught by the absolute check in ``workload``), a bit of
the previous ingress beat stuck at 0 (caught in ``workload`` with its boundaries at byte 1), an inverted test-mode
bypass of the time-of-day reset (caught in ``resets``) and bit 1 of the port chosen last stuck at 0 (caught in
``port_turns``, where port 2 chosen twice meets port 0 or 3, or port 3 chosen twice meets port 0 or 1). The
survivor is listed under Not checked.

Core clock against pclk
~~~~~~~~~~~~~~~~~~~~~~~

To find how slow core_clk may run against pclk, we ran ``apb_back_to_back`` alone at many core_clk periods, with
pclk at its usual 9.6 to 10.4 ns.

.. list-table::
   :header-rows: 1

   * - core_clk period
     - Runs
     - Result
   * - 2.0 to 12.5 ns in steps of 0.1 ns
     - seeds 1 to 6 at each period
     - all pass except 11.8 ns with seeds 3 and 4
   * - 2 to 11.75 ns
     - 480 random periods and seeds
     - all pass except 10.488 ns with seed 87989
   * - 4 to 10.5 ns
     - 720 random periods and seeds
     - all pass
   * - 5 ns
     - seeds 1 to 24
     - all pass

Every failure has the same form. After one of the ``presetn`` cuts every read returns the data of the access
before it. The failures are rare and depend on the phase of the two clocks at the cut, so the sweep cannot give
the exact limit, and the simulation settles every synchronizer in two edges, where a first stage that resolves
late adds one edge of the receiving clock. We therefore support half the pclk period, about half the shortest
failing period, and run the third configuration there. With ``presetn`` pulses of two to three pclk cycles, which
the run used before it took the shortest allowed pulse, the first failure came only at 15.55 ns, so the short
pulse is the harder case.

Four-state simulation
---------------------

Verilator gives every variable a value, so the bench cannot show an output that nothing resets. A short run
in Icarus Verilog covers that (``make four-state``). Its testbench, ``tests/four_state/four_state_tb.sv``,
builds the RTL as ``design.json`` lists it, with four-state models of the SRAM macros and of the ICG cell. A
macro model leaves a word unknown until it is written, and an access with an unknown enable, write or address
makes the read unknown.

The three clocks run at their own periods, and every input is held at a known value from time 0. The three
resets are asserted together and released 20 ns apart (tod_rst_n, presetn, core_rst_n). From the third pclk
edge of reset onward, the outputs below must be 0 or 1 at every falling edge of core_clk.

.. list-table::
   :header-rows: 1

   * - Outputs
     - When
   * - ``out<p>_valid``, ``out<p>_first``, ``out<p>_last``, ``apb_pready``, ``apb_pslverr``, ``scan_out``
     - always
   * - ``out<p>_data``, ``out<p>_service``, ``out<p>_rate``
     - while ``out<p>_valid`` is high
   * - ``apb_prdata``
     - while ``apb_pready`` is high

Once initialization ends, we enable services 5 to 8 on ports 0 to 3 over the APB, send eight idle blocks to
lock the locator, two data blocks for each service and four more idle blocks. A port that sends nothing fails
the run, because its data outputs would then go unchecked, and so does a failing RTL assertion. The run covers
about 4 us and takes 5 s. Icarus 13 has no concurrent assertions, so the ``assert property`` statements are
left out with ``-gsupported-assertions``. The Verilator bench keeps them.

``make four-state-selftest`` runs a copy of the RTL in which the landing-stage beat count of each egress port
has no reset (``tests/cases/four_state_landing_count_no_reset.patch``). Every ``out<p>_valid`` is then unknown
3 ns after core_rst_n rises, and the run fails.

Reset race
----------

A reset that falls between two core_clk edges can reach two flops by paths of different delay, which a
zero-delay simulation never shows. ``make reset-race`` synthesizes the APB bridge and the reset synchronizers
that feed it to ASAP7 LVT cells, takes their slow-corner delays from OpenSTA as SDF, and simulates the netlist
in Icarus Verilog with those delays. ``presetn`` falls at 1,111 offsets, 1 ps apart, across the core_clk cycle
in which the bridge takes a request. After each one the next access must be answered within 50 pclk cycles, and
``register_request`` and ``core_waiting`` must agree after the edge that ends the cycle. With the two-flop
synchronizer of the earlier RTL (``make reset-race-selftest``), the 43 offsets from 211 ps to 169 ps before
that edge leave ``core_waiting`` set with no request, and every later access hangs until ``core_rst_n``. With
the third flop every offset passes. The run covers one corner, one phase between the clocks and ``presetn``
only, on a synthesized rather than placed netlist, and the cell models have no timing checks, so it shows the
logic race but not metastability. Both runs take about 20 s and are part of ``make ci``.

Scan shift simulation
---------------------

``make scan-shift`` flushes the 16 chains of a stitched netlist (``SCAN_NETLIST``, by default the final
database). It first traces each chain back from ``scan_out[i]`` to ``scan_in[i]`` through buffers, inverters
and DLLx1 lockup latches, counting scan flops and inversions. Every SDFH flop inverts, because it has only QN.
The trace fails when a chain meets any other cell, a constant or another input, when a flop sits on two
chains, when a scan flop is on no chain, or when there are not 16 chains.

The netlist is then simulated in Icarus with cell models that Yosys writes from the typical Liberty of every
threshold-voltage flavour, and the macros modelled by their ports alone. One 100 MHz tester clock drives all
three clock ports. ``scan_en``, ``test_mode`` and the resets are held at 1, and every other input at 0. Each
chain gets a 72-bit pattern: a marker (0111 and the chain number), then 0011 sixteen times. The marker tells an
inverted chain from one that is two flops off. A chain passes when ``scan_out[i]`` shows the pattern exactly
its length in cycles after it went in, inverted where the trace found an odd number of inversions, with no
unknown bit. The run does not judge the lockup latches, because the clocks are in phase and have no delay.

``make scan-shift-selftest`` runs ``tests/cases/scan_broken_chain.v``, a small netlist of 16 chains in which
chain 6 takes an SI from a NAND2 and chain 11 has SE tied low on its first flop. The run must report both
faults and pass the other 14 chains.

Not checked
-----------

``scan_out`` is not checked, because after stitching it carries the chains, and scan shift (``scan_en`` at 1)
is left to the project's scan simulation. A CTX write refused while a command is busy is checked only when it
happens, since the APB round trip usually outlasts the command. The order across ports beyond the turn rules of
:doc:`interface` and the order of bank reads are free, and the upper bits of the 32-bit counters are never reached.

The turn among ports is checked cycle by cycle in ``port_turns`` only where blocks meet at idle, ready ports,
and elsewhere through block counts over a window. Where ports drain a backlog, the buffer reads take turns of
their own and the ports get room for a block in different block times, so a wrong turn there changed no block
count or start time in our trials. The rule that a port takes no start in the block time after its own shows
only through the other ports, because the port itself is still sending then.

The bench never reaches a new APB request while the core side is still finishing an earlier one, so the bridge
mutant that only such a request would show survives, the third configuration included. It holds the bridge's
new-request term at 1 where the core side updates its last-seen request toggle, so a request that came during
the wait would be lost. The core side waits one core_clk cycle for the register file's answer, and a new request
needs either that answer to reach the pclk side or a ``presetn`` of at least two pclk cycles, after which the
pclk side still passes its own reset synchronizer and a setup cycle. With core_clk at least twice as fast as
pclk, as :doc:`interface` requires, that always takes longer than the core side's wait, so no run within the
interface can kill the mutant. In our trials it changed the outputs only beyond that ratio. At core_clk periods of
15.5, 20, 25 and 30 ns (seed 1) the unmutated bridge fails ``apb_back_to_back`` and the mutant passes, and at
10.488 and 11.8 ns both fail.
