Control: APB bridge, registers, time of day and resets
======================================================

Software reaches the switch over APB3 in pclk, while every register lives in core_clk. The APB bridge
carries each access across with a pair of toggles, the register file decodes it in one core_clk cycle, and
context commands go on to the queue manager through the APB phase of each context macro. The time of day
comes in on its own clock as a Gray count and is converted to binary in core_clk. Each of the three clock
domains has its own reset, and each reset can come alone.

Resets and synchronizers
------------------------

Every reset pin feeds only ``reset_sync`` instances. A ``reset_sync`` holds two flops with an asynchronous
clear and a third flop without one. The second flop (output ``caught_n``) falls as soon as the pin falls and
rises on the second clock edge after the pin rises. The third (output ``reset_n``) follows it one edge later,
so it falls at the first clock edge after the pin falls, or the second when it resolves late, and rises on the
third edge after the pin rises. Everything behind a synchronizer resets synchronously. In test mode both
outputs are the pin itself, so the tester controls reset during scan.

A reset that falls between two clock edges reaches the D pins of the flops behind it by paths of different
delay, so at the next edge some flops can take the reset and others not. A flop that the reset clears is
cleared at the edge after, since every reset lasts at least two cycles. A flop that it does not clear keeps
the split, as ``register_request`` and ``core_waiting`` in the bridge's core side would, with the bridge
left waiting for an answer that never comes. Every output that reaches such a flop is therefore ``reset_n``.
Only the pclk side of the bridge uses ``caught_n``: ``pclk_reset_n`` reaches only the flops that it clears,
and the bridge must drop its request toggle early for the core side's hold (see Resets on either side).

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Output used by
   * - ``u_core_reset_sync``
     - ``core_rst_n``
     - core_clk
     - every core_clk unit (``core_reset_n``, from ``reset_n``)
   * - ``u_pclk_reset_sync``
     - ``presetn``
     - pclk
     - pclk side of the APB bridge (``pclk_reset_n``, from ``caught_n``)
   * - ``u_core_reset_to_pclk``
     - ``core_rst_n``
     - pclk
     - pclk side of the APB bridge (``core_reset_seen_n``, from ``reset_n``)
   * - ``u_pclk_reset_to_core``
     - ``presetn``
     - core_clk
     - core side of the APB bridge (``pclk_reset_seen_n``, from ``reset_n``)
   * - ``u_tod_reset_to_core``
     - ``tod_rst_n``
     - core_clk
     - ``tod_sync`` (``tod_reset_seen_n``, from ``reset_n``)

The tod_clk domain has no synchronizer of its own, because its capture register has no reset.

Because the first two flops are cleared asynchronously, a pulse shorter than a cycle of the observing clock is
still seen, and ``reset_n`` then stays low for at least one cycle. The
interface requires every reset pin to stay low for at least two cycles of its own clock, and the arguments
below rely on that.

``sync_2ff`` is the two-flop synchronizer used for every other crossing. It has no reset, and its first
stage drives only its second.

Slot timer
~~~~~~~~~~

``slot_timer`` counts ``slot_phase`` 0, 1, 2, 0 and so on. It reads 0 in the first cycle after
``core_reset_n`` rises, so the first slot after reset starts in that cycle.

APB bridge
----------

Normal operation
~~~~~~~~~~~~~~~~

The pclk side starts an access when ``apb_psel`` is high and it has neither an access in flight nor an
answer on the bus. It captures the write flag, the word address (``apb_paddr[11:2]``) and the write data,
and flips ``request_toggle``. The core side sees the change through ``u_request_sync``, loads the fields into
``register_write``, ``register_address`` and ``register_write_data``, and pulses ``register_request``. When
``register_done`` comes back it stores the read data and error and flips ``done_toggle``. The pclk side sees
that change through ``u_done_sync``, registers the data and error, and raises ``apb_pready`` for one cycle.

The table follows a read with the register file's one-cycle answer. Edge 0 is the pclk edge that ends the
setup phase.

.. list-table::
   :header-rows: 1

   * - pclk cycle
     - pclk side
     - core side
   * - setup
     - ``apb_psel`` high, ``apb_penable`` low. At edge 0 the fields are captured and ``request_toggle``
       flips.
     -
   * - 1
     - access phase, ``apb_pready`` low
     - two synchronizer stages, then ``register_request`` (about 3 core cycles after edge 0),
       ``register_done`` one cycle later, and ``done_toggle`` flips in the next (about 5.6 ns in all)
   * - 2
     - ``done_toggle`` in the first stage of ``u_done_sync``
     -
   * - 3
     - second stage. At edge 3 the change is seen, and data and error are registered.
     -
   * - 4
     - ``apb_pready`` high with ``apb_prdata`` and ``apb_pslverr``
     -

An access therefore takes the setup cycle and four access cycles, which is three wait states. When the
core side's answer misses the first pclk edge after it, one more wait state is added. Writes take just as
long, because the bridge waits for ``register_done`` before it answers.

An access that the core cannot take is answered at once with PSLVERR and no wait state, and no request is
made. This happens while ``core_reset_seen_n`` is low, in the pclk cycle after it rises, and while the
synchronized ``core_busy`` (``init_busy``) is high.

The bridge starts on ``apb_psel`` alone and does not read ``apb_penable``. A master that leaves reset
together with the bridge can place its setup phase in the two cycles in which ``pclk_reset_n`` still holds
the bridge in reset. The bridge then meets the transfer already in its access phase and still serves it.
Bits [1:0] of ``apb_paddr`` are ignored, as the interface states. Both inputs are therefore unread in the
netlist.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are registered and then gated with ``pclk_reset_n``. The
gate takes them low as soon as ``presetn`` falls, one edge before the registers clear.

Resets on either side
~~~~~~~~~~~~~~~~~~~~~

After an odd number of accesses both toggles are 1. If one side then reset its toggle to 0 by itself, the
other side would see an edge that nobody sent. A ``presetn`` alone would make the core side run the last
access again as a phantom transfer. A ``core_rst_n`` alone would do the reverse. The core side would replay the last
write into freshly cleared contexts, and the pclk side, still holding a last-seen completion of 1, would end
the next read at once with old data, so every later read would return the data of the one before.

We avoid this with three rules:

* Each side holds its own toggle at 0 while it sees either reset. The core side also counts
  ``core_busy`` as reset.
* The core side's last-seen copy (``request_seen``) is loaded from ``request_synced`` in every cycle of that
  hold. The pclk side's copy (``done_seen``) follows ``done_synced`` in every cycle, and a difference counts
  as a completion only while an access is in flight.
* The core side takes no new request while it still waits for ``register_done`` of an earlier one.

The following arguments show that no edge is seen twice or missed. The synchronized value of a toggle is
settled three edges of the observing clock after the toggle changes, because the first stage may resolve
late once. A copy that is loaded at a later edge holds the final value. The arguments count core_clk edges at
the functional ratio of nine to one. The interface allows core_clk down to twice the pclk frequency, where the
bench run at that ratio passes, but the arguments below have not been worked through at that ratio.

``presetn`` alone:

#. The pclk side clears ``request_toggle``, ``access_active`` and the answer at the first or second pclk
   edge after ``presetn`` falls. Because ``presetn`` is held for two pclk cycles, that edge comes at least
   one pclk cycle (nine core_clk cycles) before ``presetn`` rises.
#. ``pclk_reset_seen_n`` falls at the first core_clk edge after ``presetn`` falls, or the second. The core
   side clears ``done_toggle`` at the next core_clk edge and loads ``request_seen`` in every cycle until three
   core_clk edges after ``presetn`` rises. The last change of ``request_toggle`` is then at least twelve
   core_clk edges old, so ``request_seen`` ends at the settled 0 and no phantom request follows. Because
   ``pclk_reset_seen_n`` changes only at core_clk edges, ``request_seen``, ``register_request`` and
   ``core_waiting`` all see it from the same edge. A request that arrives as it falls is therefore taken in
   full or not at all, and never leaves ``core_waiting`` set with no request made.
#. ``done_toggle`` fell within two core_clk cycles of the fall of ``presetn``, at least 17 ns before it
   rises. ``done_synced`` has settled by the second pclk edge after ``presetn`` rises, and ``done_seen``
   by the third, which is the first edge at which the bridge can start an access. The first completion it
   can see is therefore that access's own.
#. An access that the core side was carrying out runs on to ``register_done``. ``answer_wanted`` was
   cleared, so ``done_toggle`` stays 0 and nobody is answered. A new request waits until then.

``core_rst_n`` alone:

#. The core side resets from the second core_clk edge after ``core_rst_n`` falls, or the third.
   ``done_toggle`` is 0, and the queue manager holds ``init_busy`` high from its first reset edge until the
   context memories are cleared (about 2,100 core_clk cycles). The core side loads ``request_seen`` in every
   one of those cycles.
#. ``core_reset_seen_n`` falls at the first pclk edge after ``core_rst_n`` falls, or the second. An access in
   flight ends with PSLVERR: ``apb_pready`` and ``apb_pslverr`` rise at the second pclk edge after the fall,
   so the master samples them at the third (one edge later when the synchronizer resolves late). An access
   whose answer reached the pclk side before then ends normally. ``request_toggle`` drops to 0 at the same
   edge, and the drop has settled in ``request_synced`` at most about 34 ns after the reset began, far inside
   initialization, so the last write is not replayed. The reset's own drop of ``done_toggle`` comes at the
   second core_clk edge at the earliest and needs two more pclk edges, so it cannot be taken for a
   completion before the error is registered, and the error goes first at the same edge.
#. ``core_reset_seen_n`` rises three pclk edges after ``core_rst_n`` rises. ``init_busy`` rose within three
   core_clk cycles of the fall, so no later than about 1.2 ns after ``core_rst_n`` rose, and ``busy_synced``
   shows it after the fourth pclk edge after that rise at the latest. The bridge refuses accesses at that
   fourth edge as well (``core_release_wait``), which covers a first stage that resolved late. From then on
   ``busy_synced`` refuses accesses until initialization ends.
#. The drop of ``done_toggle`` reached ``done_seen`` during that time. After initialization both toggles and
   both copies are 0, and the first access is carried out once and answered by its own completion.

When both resets come together, each side is held by its own reset and the two arguments apply in turn.

The core side depends on one property of ``init_busy``: it must be high from the first or second core_clk
edge at which ``core_reset_n`` is low until initialization is complete. A queue manager that raises it later would let
the drop of ``request_toggle`` arrive after the hold and cause a replay.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome at APB
     - Core side
   * - ``presetn`` falls during an access
     - no answer, outputs low until the bridge leaves reset
     - the access is finished, no answer is sent
   * - access in the first cycle after ``presetn`` rises
     - served normally once the bridge leaves reset
     - carried out once
   * - ``core_rst_n`` falls during an access
     - PSLVERR: ``apb_pready`` and ``apb_pslverr`` rise at the second pclk edge after the fall, so the master
       samples them at the third
     - the access is lost with the reset
   * - access during a core reset or initialization
     - PSLVERR with no wait state
     - no request

Register file
-------------

``register_file`` holds the registers of the interface's register map. It decodes an access in the cycle of
``register_request`` and answers in the next cycle with ``register_done``, ``register_read_data`` and
``register_error``. A write takes effect at the edge that ends the request cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Inputs
     - Outputs
   * - n
     - ``register_request``, ``register_write``, ``register_address``, ``register_write_data``
     -
   * - n + 1
     -
     - ``register_done``, ``register_read_data`` and ``register_error``, and a written register shows its
       new value

``register_error`` is set for an address outside the map, for a write to CTX_INDEX, CTX_DATA_LO, CTX_DATA_HI or
CTX_COMMAND while a command is busy, and for a CTX_COMMAND write with table 3. A refused write changes
nothing. Writes to read-only registers are ignored without error.

The eleven counters count the registered event pulses, so a count reaches the register one cycle after its
event. Registering the events keeps the other units' logic out of the 32-bit increments.

The context window keeps a single 39-bit data register. CTX_DATA_LO and CTX_DATA_HI write its two parts,
and a read command's result replaces it. A write to CTX_COMMAND (with a table from 0 to 2) stores the table
and the write flag, pulses ``context_request`` in the next cycle and sets busy. ``context_write``,
``context_table``, ``context_index`` and ``context_write_data`` are the window's registers themselves and stay
unchanged while the command is busy, because writes to them are refused then. ``context_done`` clears busy
and, for a read, loads ``context_read_data`` into the data register.

Time of day
-----------

``tod_sync`` captures ``tod_gray`` in a register on tod_clk that has no reset. Each bit passes its own
``sync_2ff`` into core_clk, and a suffix XOR of five levels converts the Gray count to binary into the
``time_of_day`` register. A value captured at a tod_clk edge reaches ``time_of_day`` two to four core_clk
cycles later (three edges, or four when a first stage resolves late).

Because ``tod_gray`` changes by one bit in a tod_clk cycle, each synchronized sample is either the old or the
new count. A reset of the tod_clk source can make many bits change at once, and the bits can then be
sampled from different counts. For example, Gray 0x100000 read while the bus moves from binary 0x1FFFFF
to 0 gives binary 0x1FFFFF, a count that never was on the bus. We therefore hold ``time_of_day`` and
clear ``time_of_day_valid`` while ``tod_reset_seen_n`` is low and for three core_clk cycles after it rises.

.. list-table::
   :header-rows: 1

   * - core_clk edge
     - ``settle_count``
     - ``time_of_day``
     - ``time_of_day_valid``
   * - ``tod_reset_seen_n`` low
     - 3
     - held
     - 0
   * - first edge with it high
     - 2
     - held
     - 0
   * - second
     - 1
     - held
     - 0
   * - third
     - 0
     - held
     - 0
   * - fourth and later
     - 0
     - follows the bus
     - 1

A core reset clears ``time_of_day`` to 0 and also starts the three-cycle hold. The hold covers a jump of the
source only if the jump is captured while ``tod_rst_n`` is still low. The timing block must therefore load
a new count at least one tod_clk cycle before it releases ``tod_rst_n``.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Reason it is safe
   * - ``u_apb_bridge.request_toggle``
     - pclk
     - core_clk
     - synchronizer ``u_apb_bridge.u_request_sync``
     - changes once for each access
   * - ``u_apb_bridge.request_write``, ``request_word``, ``request_write_data``
     - pclk
     - core_clk
     - qualified by ``u_request_sync``
     - loaded at the edge that flips the toggle and held until the next access starts
   * - ``u_apb_bridge.done_toggle``
     - core_clk
     - pclk
     - synchronizer ``u_apb_bridge.u_done_sync``
     - changes once for each answered access
   * - ``u_apb_bridge.response_data``, ``response_error``
     - core_clk
     - pclk
     - qualified by ``u_done_sync``
     - loaded at the edge that flips the toggle and held until the next answered access
   * - ``init_busy``
     - core_clk
     - pclk
     - synchronizer ``u_apb_bridge.u_busy_sync``
     - a level that changes once for each core reset
   * - ``u_tod_sync.gray_captured[23:0]``
     - tod_clk
     - core_clk
     - synchronizer per bit, ``u_tod_sync.u_gray_sync``
     - Gray code changing one bit at a time, held around resets
   * - ``core_rst_n``
     - pin
     - core_clk, pclk
     - reset, ``u_core_reset_sync`` and ``u_core_reset_to_pclk``
     -
   * - ``presetn``
     - pin
     - pclk, core_clk
     - reset, ``u_pclk_reset_sync`` and ``u_pclk_reset_to_core``
     -
   * - ``tod_rst_n``
     - pin
     - core_clk
     - reset, ``u_tod_reset_to_core``
     -

``tod_gray`` is asynchronous to core_clk only through the capture register. The APB pins are in pclk.

Sizes
-----

Flop counts are from Yosys on the RTL of each unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Contents
   * - APB bridge, pclk side
     - 85
     - request fields (43), answer data and flags (34), two synchronizers (4), toggle, copy, active and
       release wait
   * - APB bridge, core side
     - 83
     - register fields (43), response (33), request synchronizer (2), toggle, copy, request, waiting and
       answer flags
   * - register file
     - 496
     - eleven 32-bit counters (352), their event registers (11), LOCATOR (8), four PORT_CAP (36), context
       window (55), answer (34)
   * - ToD synchronizer
     - 99
     - capture register (24, tod_clk), synchronizers (48), ``time_of_day`` (24), valid (1), settle count (2)
   * - slot timer
     - 2
     -
   * - reset synchronizers
     - 12
     - six instances of two flops
   * - total
     - 777
     -
