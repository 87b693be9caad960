The mended RTL's first layout, run route-12
==========================================

Commits ``a65f7c9`` and ``06912b7`` changed the RTL to mend two defects. PORT_CAP now resets to 64 rather than
128 on each of the four ports, so the four caps add up to the 256 slots, and each reset synchronizer has a
third flop without clear, from which every reset that reaches a flop it does not clear is taken (core_clk's
own reset, each side's view of the other side's reset, and the ToD reset seen in core_clk). ``06912b7`` also
changes the post-route ECO: a pin that round 3's ``repair_design`` leaves over the slew limit gets the next
larger driver that takes it under the limit before round 3's route, in the session that routed the block
(``resize_drivers`` in ``flow/eco_procs.tcl``). In ``route-11`` that driver was grown in the threshold swap,
whose route ran in a session read from the file and did not end clean.

``route-12`` is ``make signoff NUM_CORES=12`` on a clean clone of commit ``06912b7`` in a build folder of its own,
started at 02:31 UTC. The synthesized netlist has 94,528 cells (94,502 before the change): the scan chains
hold 19,461 flops (16 chains of 1,216 or 1,217 flops, 2 lockup latches), five more than before, the third
flops of the five reset synchronizers. The one behind ``u_pclk_reset_sync`` drives nothing but its scan path,
since the pclk side takes its reset from the second flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads
     - Result
   * - synthesis, floorplan, global placement, placement
     - 133 s, 52 s, 90 s, 158 s
     -
   * - clock tree, clock route
     - 849 s, 101 s
     -
   * - global route
     - 1,601 s (while a CI run shared the machine)
     - no overflow (M2 38.1%, M3 41.8% of the adjusted tracks)
   * - detailed route
     - 3,691 s
     - 0 violations in 5 passes; the first gave 31,374
   * - post-route ECO
     - 9,724 s
     - before it, setup +12.3 ps and hold -18.2 ps at SS, hold -27.0 ps at FF, 717 electrical violations.
       Round 1: 4 clock cells from the tree moves, 2,237 instances added, 107,688 nets routed again, 0
       violations; after it setup +5.7 ps at SS, hold -19.5 ps at FF, 94 electrical violations. Round 2: 755
       instances, 1,497 nets, 0 violations; setup +5.8 ps, hold -3.8 ps at FF, 21 electrical violations.
       Round 3: 5 pins over the slew limit after ``repair_design``, no driver resized, 255 instances, 438 nets,
       0 violations. After the stage: setup +7.8 ps at SS, hold -8.7 ps at FF, 2 electrical violations
       (``wire3747/A`` 406.85 ps, ``u_block_buffer/_2290_/B`` 325.10 ps, limit 320)
   * - threshold swap
     - from 07:08 UTC
     - 7 hold endpoints under 2 ps mended by 12 swaps; 5 slew swaps (``wire3747/A`` 406.85 to 398.48 ps,
       ``_2290_/B`` 325.10 to 324.12 ps); ``u_block_buffer/_2288_`` resized from ``NAND3x1_SL`` to
       ``NAND3x2_SL`` (``_2290_/B`` to 193.50 ps); no larger driver takes ``wire3747/A`` under the limit;
       6 nets routed again in a session read from the file, 0 violations in 2 passes with no DRT-1231 stop
       (2,020 s for the stage); after it setup +7.8 ps at SS, hold +6.0 ps at SS and +2.3 ps at FF, and one
       electrical violation, ``wire3747/A`` at 398.48 ps against 320
   * - fill, final, GDS
     - 20 s, 403 s, to 07:47 UTC
     -

Round 3's resize found no driver for any of its five pins, and printed no reason. In a session of its own on
round 2's database with its extraction, ``SDFHx2`` takes the three flop pins from 380.8 to 218.3 ps with no
change of the worst slacks, so the resize should have served them; the reason is not known, and the procedure
now logs each size it tries. ``wire3747/A`` is a wire problem. Its net runs from ``wire3749`` (``BUFx6f_L``) to
two loads 79 and 85 um away in x and y, with 43.6 fF of wire, and even ``BUFx24`` leaves it at 350 ps.
``repair_design`` did not buffer it in rounds 2 and 3, since it judges the net by its estimate rather than the
routed wire. Commit ``3297238`` (after this run's flow) inserts a buffer halfway along such a net when no
larger driver serves; in that session it took ``wire3747/A`` to 12 ps before routing (the new net has no
parasitics until it is routed). It has not run in a full build yet.

``make`` was stopped as it began ``make views``, at 07:47 UTC, and the rest of ``make signoff-build`` ran by
hand side by side with the Makefile's own commands (``make -j4 NUM_CORES=1 views``, ``signoff run
signoff/osu_switch.toml -j 9 --out build/signoff``, and the own checks in turn). Before that, the bench files
(``tb/`` and ``signoff/osu_switch.toml``) of the build's clone were brought to main's, so that sign-off's bench
runs ``two_stalled``; no input of a flow stage changed.

Results
-------

The views were written and read back (both modes pass). The own checks, on the final database:

.. code-block:: text

   check_floorplan: PASS build/flow/6_final.odb
   slow: 19356 registers, insertion up to 357.8 ps (u_egress_switch/g_port[3].u_egress_port.g_output_entry[0].g_slice[2].stored_slice[57]$_DFF_P_/CLK), mean 284.4 ps, skew 69.9 ps
   fast: 19356 registers, insertion up to 255.2 ps (...), mean 199.8 ps, skew 64.5 ps
   hold buffers: 280.2 um2 of 16220.0 um2 (1.73%)
   SLVT: 18805 of 110735 cells (17.0%)
   check_targets: FAIL: slow: insertion 357.8 ps at u_egress_switch/g_port[3]...stored_slice[57]$_DFF_P_/CLK is over 350 ps
   check_targets: FAIL: skew table: u_block_buffer/g_bank\[1\].u_upper.u_macro is -3.3 ps early in the tree and 62.0 ps in the table
   check_targets: FAIL: skew table: u_queue_manager/u_rate_context.u_macro is 60.6 ps early in the tree and 45.2 ps in the table
   PASS 16 chains shift
   PASS four_state

So the clock-tree target fails by 7.8 ps of insertion at SS on one egress output register, and two macros' clock
pins sit outside 15 ps of the skew table, which was generated from ``route-9``'s database (the table is a
hand-off view and would be generated again from a database that passes). Bank 2's lower macro comes 30.7 ps
behind the register mean at SS, as in earlier runs (design review C3-5).

Sign-off (``signoff`` 1.6d, run by hand as ``make signoff`` runs it) fails its electrical check on ``wire3747/A``
alone, at every corner and in both modes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1078 s
           fail slew/func/SS: 1 pins over; worst wire3747/A 0.3917 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire3747/A 0.3805 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst wire3747/A 0.3759 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 1086 s
   PASS  equiv        6 of 6 items passed, 593 s
   PASS  lvs          7 of 7 items passed, 849 s
   PASS  crossings    9 of 9 items passed, 272 s
   PASS  bench        17 of 17 items passed, 264 s

The run ended ``SIGNOFF FAIL osu_switch (not signed off): 27 passed; failed: electrical; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`` (the lock was compared separately from the project's root, and
passes). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - route-11 (earlier RTL)
   * - setup slack, SS / TT / FF
     - +7.9 / +151.1 / +211.6 ps
     - +13.1 / +135.1 / +206.5 ps
   * - hold slack, SS / TT / FF
     - +6.3 / +11.0 / +2.3 ps
     - +15.7 / +11.3 / +2.2 ps
   * - pins over the slew limit
     - 1 (``wire3747/A``, 0.392 ns at SS)
     - 1 (``wire11537/A``, 0.376 ns at SS)
   * - port-register skew, clock-pin slew
     - 47.1 ps, 42.7 ps
     - 42.9 ps, 56.4 ps
   * - power at TT, worst static IR drop
     - 141.67 mW, 11.3 mV (1.62%)
     - 141.32 mW, 1.44%
   * - cells at synthesis, placed
     - 94,517, 110,735
     - 94,502, 110,749
   * - DRC, LVS, routing, record
     - pass, pass, pass, 17 of 17
     - pass, pass, pass, 17 of 17

``signoff run --release`` was not run: with electrical failed its verdict cannot pass, and the time
went to the build itself. What is left for the next build: the buffer on a wire-bound slew pin (commit
``3297238``), the reason round 3's resize refused every size, the insertion at SS (357.8 ps), and the
allocator change of branch ``allocator-spare``.
