Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it.
They worked concrete cases through it and recomputed its budgets. A second reading of the plan later added the
R2 cases. Every finding below was fixed in the plan or the specification, and each names the test or run that
covers it. Bench runs are named by their ``+test`` argument (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - With one bank beat fetched per visit and a round trip of two to three cycles, one port carried 115 to
       307 Gb/s depending on FIFO depth, so traffic on two or three ports missed 460 Gb/s and the buffer
       filled. The FIFO depth changed throughput.
     - serious
     - A fixed two-beat landing stage per port, outside ``EGRESS_FIFO_DEPTH``. The winner's address reaches the
       bank in the cycle of the win and the data lands in the next cycle.
     - ``workload`` (FIGURE throughput_gbps, at least 460) and ``two_ports`` at depth 2
   * - DR-2
     - A one-block queue is dequeued in the same slot as its service's next block is enqueued. The old-tail link
       write was sampled at the same edge as the dequeue's decision, so the new block was linked behind a freed
       slot and never left. The free map leaked until every block dropped.
     - serious
     - The dequeue decides in phase 1, the enqueue in phase 2 against the updated flops. The old-tail link
       write moved to phase 2, the new-slot write to phase 1.
     - ``same_slot``; every run ends with all 256 slots free
   * - DR-3
     - A port's ring holds one service. In one slot the dequeue pops it and re-appends its next slot while a
       second service's first block appends behind the tail it read. One service leaves the ring with its
       non-empty bit set and its slots never free.
     - serious
     - Ring tails and next-active pointers are shared state. The dequeue re-appends in phase 1 and the enqueue
       appends in phase 2 from the updated tail.
     - ``same_slot``
   * - DR-4
     - An APB write to a context entry is a read-modify-write. APB reads tail 40, the loop writes tail 41, APB
       writes 40 back, and the next block links behind 40.
     - serious
     - The pending APB word stays in the loop bypass from read to write, and every loop write to the entry
       refreshes its loop-owned fields. APB owns only enable and port.
     - ``apb_context``
   * - DR-5
     - After an odd number of transfers both handshake toggles are 1. ``presetn`` alone makes the core run a
       phantom transfer, ``core_rst_n`` alone makes it replay the last write.
     - serious
     - Each side sees the other's reset through a synchronizer of its own. Both halves of the handshake go
       idle while either side is in reset, and each reloads its last-seen toggle then.
     - ``resets``
   * - DR-6
     - A port whose mapper holds ready low keeps every block it is given. The free slots fill in about 3,000
       cycles and the other ports then drop every block.
     - serious
     - A slot cap per port (PORT_CAP, 128 at reset). A block for a port at its cap is dropped and counted.
     - ``stall`` (one port stalled for 20,000 cycles)
   * - DR-7
     - Each macro shared its offset with the registers on its own pins, so the offsets helped no path. A
       +150 ps group put about 1,566 endpoints short of hold at FF, 10 to 14% of cell area in hold buffers. The
       scheduled groups were also exempt from the 350 ps insertion limit.
     - serious
     - SRAM clock pins early by about 60 to 100 ps, alone. Loop flops get entries of their own only where timing
       asks. Every sink within 350 ps. A hold-buffer estimate in :doc:`clocking`.
     - First clock tree run: insertion, skew, offsets and hold-buffer area (not run yet)
   * - DR-8
     - The six buffer macros put 54 mW into about 24,000 um2. With bumps 50 um apart per rail the drop there
       was about 2.3%.
     - serious
     - Each rail's bumps 40 um apart with 16 um pads, stated in :doc:`integration`. Denser straps over the
       buffer. The drop is derived region by region.
     - Sign-off IR with the bump grid as sources (not run yet)
   * - DR-9
     - Context macros turned on their side had M4 supply stripes parallel to M5, so M5 straps met them only by
       chance.
     - moderate
     - No macro is turned (see R2-3). Every macro's M4 stripes run east to west and the M5 straps cross them.
     - ``check_power_grid`` in the CI flow at the floorplan
   * - DR-10
     - The rate context had no APB phase.
     - moderate
     - The rate context is written only at enqueue and needs no read there, so phase 0 is the APB's.
     - ``apb_context`` (rate entry read under full traffic)
   * - DR-11
     - ``tod_rst_n`` alone cleared the capture register, and on release the Gray value jumped by many bits, so a
       per-bit synchronizer could sample a value that never existed.
     - moderate
     - Capture register without reset. A synchronized valid flag holds the last good time of day during the
       ToD reset and for three cycles after.
     - ``tod_reset``; every run checks each rate word's time of day against the values driven
   * - DR-12
     - A 12-bit APB address reaches 1,024 words and the contexts need 8,192.
     - moderate
     - Indirect context window (index, data, command).
     - ``apb_context``
   * - DR-13
     - With the clock pin at x = 200 um the farthest register was 394 um away and the tree was estimated at 320
       to 400 ps against 350.
     - moderate
     - Pin near x = 225 um, LVT clock buffers, wire estimated on M5.
     - First clock tree run (not run yet)
   * - DR-14
     - The size table counted 2,100 bank-register flops where its own channels held 3,102.
     - minor
     - Channel registers only where timing needs them, and counted when added.
     - Cell count by unit at trial synthesis (:doc:`floorplan`)
   * - DR-15
     - Choosing the FIFO depth to reach a cell count sizes logic to a size.
     - moderate
     - None. The requirements name the depth as the sizing parameter, and with DR-1 it changes only stall time.
     - Stall time for each depth in :doc:`datapath`
   * - R2-1
     - A port change on a non-empty queue. The enqueue context's fields filled all 39 bits, so the queue's
       actual port was stored nowhere. Later blocks were counted on the new port while the old one sent them,
       until the new port sat at its cap holding nothing.
     - serious
     - The count is cut to 26 bits and the two freed bits hold the queue port, written only by a queue's first
       block. The cap check and the slot count use it.
     - ``port_change``
   * - R2-2
     - The CRC-8 with zero initial value passes four zero bytes, so zero-filled payload locked the locator at a
       false boundary for good.
     - serious
     - Type codes 01 (data) and 10 (idle). Codes 00 and 11 are a bad header in every state, so an all-zero word
       never passes.
     - ``locator``
   * - R2-3
     - The context macros were turned 90 degrees to lie flat, which a FinFET process cannot build. Upright they
       are 167 um tall and do not fit in the 145 um arm below the notch.
     - serious
     - Every macro in one orientation family (R0, MX, MY, R180). The contexts stand upright in the east part
       beside the buffer (:doc:`floorplan`).
     - Floorplan check in CI (macro orientation)
   * - R2-4
     - After an odd number of accesses, ``core_rst_n`` alone cleared the completion toggle while the pclk side
       kept its copy at 1. Every later read then returned the previous read's data. ``presetn`` alone did the
       reverse.
     - serious
     - As DR-5: both halves go idle and reload while either side is in reset, and each side sees the other's
       reset through its own synchronizer, which asserts at once and so never misses a short pulse.
     - ``resets``
   * - R2-5
     - A register added in the bank read path makes the fetch round trip three cycles, and with two landing beats
       two ports then carry 419 Gb/s at depth 2.
     - moderate
     - The landing stage holds as many beats as the round trip has cycles, derived in the RTL. There is no
       register in the read path now.
     - ``two_ports`` at depth 2
