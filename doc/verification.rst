Verification
============

The top-level testbench drives ``osu_switch`` at its ports only and checks every output against a reference
model that was written from :doc:`interface` before the RTL existed. It never looks inside the design, so the
same bench runs on the RTL, the synthesized netlist and the final netlist. It is built with Verilator
(``--binary --timing``) and each run is chosen with ``+test=NAME``. ``+period_ns`` sets the core_clk period
(1.111 ns when absent), ``+seed`` changes the random stimulus, and a watchdog ends any run that outlives 3 ms of
simulated time.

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

The three clocks run at their own periods (core_clk from ``+period_ns``, tod_clk 6.4 ns, pclk 10 ns) with
unrelated phases. The ingress stream is made of whole 192-byte blocks laid back to back from a random byte
offset, so block boundaries fall anywhere in a beat, and beats with ``in_valid`` low carry random bytes. Every
data block carries a unique number in bytes 4 to 7 and pseudo-random payload after it. ``tod_gray`` counts up
by one, held for a random 1 to 16 tod_clk cycles per step (every cycle in ``workload``), so a wrong bit in the
time of day shows up as a value that was never on the bus. ``scan_en`` and ``test_mode`` are pulsed once while
all three domains are in reset and are held at 0 otherwise.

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
up exactly. The model relies on a few bounds that the specification does not state outright. We chose them
with margin, and a design outside them fails the bench:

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
all three context entries of a sample of services. Registers read under traffic are checked against the range
of values the model allows over the cycles of the access.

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
       ``EGRESS_FIFO_DEPTH`` 2.
     - DR-1, R2-5
   * - ``same_slot``
     - Two sweeps. A service's second (and third) block arrives 3 to 39 cycles after its first, with zero to
       two blocks of other services ahead of it on the port, so some land in the slot that dequeues the first.
       A stalled port holding one service is released while another service's first block arrives 0 to 29
       cycles later, with the first service left holding one or two blocks. Then round-robin order on a
       stalled port, and 4,000 cycles of random traffic with gaps and random ready.
     - DR-2, DR-3
   * - ``apb_context``
     - Enqueue-context writes to one service that arrives in bursts of 12 back-to-back blocks: 16 writes that
       keep enable and port, 8 that move the port, 6 that toggle enable. Reads of the enqueue, dequeue and rate
       tables under full traffic, a dequeue-table write that meets dequeues, writes to idle services, and a
       check that an enqueue write changes only enable and port.
     - DR-4, DR-10, DR-12
   * - ``resets``
     - ``presetn`` alone six times in mid-traffic, idle and in the access phase of a read and of a write,
       after odd and even numbers of transfers, with an access in the first pclk cycle after each release.
       ``core_rst_n`` alone twice (odd and even) during an access, with an access in the first pclk cycle after
       it, full reset values, cleared contexts and no replay of the last command.
     - DR-5, R2-4
   * - ``stall``
     - Port 3 holds ready low for 20,000 cycles under full traffic. PORT_SLOTS[3] must read its cap, ports 0 to
       2 must carry 1.5 words a cycle and lose nothing, and the blocks beyond the cap must be counted in
       DROP_CAP.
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
       buffer (DROP_NO_SLOT ahead of DROP_DISABLED and DROP_CAP), caps of 5 and 0, FRAME_COUNT.
     - R2-2
   * - ``port_change``
     - A port change on a stalled queue of 20 blocks: later blocks stay on the queue port, the cap applies to
       the queue port, PORT_SLOTS returns to 0 on both ports and the next first block uses the new port. Then
       ten port changes that race the queue's emptying under random traffic.
     - R2-1

The nine runs take about 6 s together in Verilator on the RTL, between 14,000 and 37,000 core cycles each,
with ``stall`` the longest. The second configuration is the same bench with ``OSU_EGRESS_FIFO_DEPTH=2``
defined, and every run passes there too.

Each kind of check was seen to fail once. A wrapper around the design, kept outside the repository, corrupted
one thing at a time: a data bit, ``last``, the rate word's time of day or count, the service, one register
value, PSLVERR on unmapped addresses, valid withdrawn under back-pressure, one ingress beat, ``ready`` of one
port, an early ``pready`` and the low bit of ``tod_gray``. The bench failed on every one, and passed with the
wrapper passing everything through.

Not checked
-----------

``scan_out`` is not checked, because after stitching it carries the chains. A CTX write refused while a
command is busy is checked only when it happens, since the APB round trip usually outlasts the command. The
order between services on different ports and the order of bank reads are free, and the upper bits of the
32-bit counters are never reached.
