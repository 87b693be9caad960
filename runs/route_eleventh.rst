ECO round 3, the resize step of the swap, and the clean-checkout run route-11
============================================================================

``route-10`` (``runs/route_ninth.rst``), main's flow at commit ``d1a873e``, failed sign-off's electrical check on
4 slew pins, up to 370.2 ps against 320 at SS, whose drivers were ``_SL`` already, so the threshold swap could
not mend them. This record holds two trials of a fix on ``eco-10``'s database (the ECO result of
``route-10``) and the ``make signoff`` run from a clean checkout that followed.

ECO round 3 on eco-10's database (run round3-1)
-----------------------------------------------

Commit ``09a7334`` gave the post-route ECO a round 3: when round 2's extraction shows a slew or capacitance
miss, ``repair_design`` with a margin of 10% on that extraction, legalization of the new cells alone, and a route
of the nets that it touches. It ran standalone (the round-3 lines of ``flow/eco.tcl`` after ``flow/eco_open.tcl``,
4 threads, 13:12 to 16:46 UTC) on ``eco-10``'s ECO database, which is round 2's result of ``route-10``:

::

   eco: round2, slow: setup 25.3 ps, hold 16.6 ps
   eco: round2, fast: setup 221.8 ps, hold -5.0 ps
   eco: round2, 8 electrical violations
   [INFO RSZ-0034] Found 177 slew violations.
   [INFO RSZ-0038] Inserted 247 buffers in 177 nets.
   eco: round 3: 247 instances added, 425 nets changed and routed again
   eco: route attempt 1 stopped on DRT-1231 at u_queue_manager/port_full\[0\]$_DFF_P_/SE; net7011 loses its wire
   eco: route attempt 2 stopped on DRT-1231 at u_egress_switch/g_port\[1\]...stored_slice\[59\]$_DFF_P_/SE; net6978 loses its wire
     attempt 3, violations by pass: 10458 5982 5861 5763 5751, then 5751 to the 64th pass (73.5 min)
   eco: FAILED, round 3: the router ended at 5751 violations; 5_3_eco.odb is 5_3_eco_round2.odb

The two DRT-1231 stops came 16 and 30 minutes into the first pass, on scan-enable pins of flops that round 3
had not touched: a replay of the repair in a separate session (``repair_design`` and legalization on the same
database and extraction) changed neither flop's nets, and no new or moved cell lay within 2 um of either flop.
The violations that stayed are shorts, spacing and end-of-line rules, 612 to 831 shorts a layer on M2 to M6; the
nets with the most markers are round 3's new nets in the buffer (``u_block_buffer/net14519``, 120 markers,
``net14522``, 118, ``net14514``, 116), routed around the old wires, which the router did not move. Routing only
the changed nets around the others has now failed three times at a few hundred nets or more (``route-3``'s ECO,
``route-8``'s tree ECO, this run) and passed twice at 133 and 597 nets (``tree-9`` and ``eco-10`` round 2).
So round 3, as committed, keeps round 2's database on this input, and the 4 slew pins stay for the swap.

Resize step of the threshold swap (run swap-3)
----------------------------------------------

Commit ``765060c`` adds a last section to ``flow/eco_swap.tcl``: a pin still over the slew limit after the
flavour swaps gets the next larger driver of the same function and flavour (``BUFx2`` to ``BUFx3``, ``BUFx4``
and on; ``x1p`` and ``xp`` cells left out as in the flow's don't-use list), the smallest that takes the pin under
the limit while no corner's worst setup or hold falls below the smaller of its value before and the margin.
Only the resized cells may move in legalization, only their nets lose their wires, and the database of the
flavour swaps is kept if the router does not end clean. The trial ran the whole stage on round 2's database of
``round3-1`` (the same as ``eco-10``'s) at 4 threads from 16:48 UTC:

::

   swap_eco: hold: 2 endpoints under 2.0 ps, 3 swaps
   swap_eco: slew: 8 pins over the limit, 9 swaps
   swap_eco: resize for slew wire11537/A (limit 320.00): wire11538 BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL, 370.21 to 306.36
   swap_eco: resize for slew wire3259/A (limit 320.00): wire11561 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 331.29 to 284.32
   swap_eco: resize for slew u_block_buffer/_3506_/B (limit 320.00): u_block_buffer/_3504_ NAND3x1_ASAP7_75t_SL to NAND3x2_ASAP7_75t_SL, 332.76 to 203.26
   swap_eco: resize for slew u_block_buffer/_3444_/B (limit 320.00): u_block_buffer/_3442_ NAND3x1_ASAP7_75t_SL to NAND3x2_ASAP7_75t_SL, 321.49 to 192.91
   swap_eco: resize: 4 pins over the limit after the swaps, 4 drivers resized
   swap_eco: resize: 14 nets routed again
     first pass: 61 violations at 50% of the windows
   [ERROR DRT-1231] Pin u_queue_manager/port_full\[0\]$_DFF_P_/SE does not have access point
   swap_eco: route attempt 1 stopped on DRT-1231 at u_queue_manager/port_full\[0\]$_DFF_P_/SE; net7011 loses its wire

The router stopped on the same scan-enable pin as ``round3-1``'s first attempt, with only 14 nets to route, so
the stop follows the database read from its file, not the size of the change: ``eco-10``'s round 2, which routed
in the session that had routed round 1, did not meet it. Every signal pin of that database has a preferred
access point in the database (a read of ``5_3_eco_round2.odb``: 383,020 pins, none without), so the cause is
not a missing access point in the file; it is not known. The trial was stopped by hand at 17:56 UTC during its
second attempt, to give the clean-checkout run below the cores; whether the second or a later attempt ends
clean was not seen here.

route-11: ``make signoff`` from a clean checkout
------------------------------------------------

``git clone`` of main at commit ``09a7334`` into an empty folder, then ``make signoff NUM_CORES=12`` from 13:25
UTC with FLOW_HOME, PDK_ROOT and TMPDIR set as ``.ci/run`` sets them. At 17:16 UTC, while the post-route ECO's
round 2 ran, the clone was moved forward to commit ``765060c``, which changes ``flow/eco_swap.tcl`` among the
flow's files (the resize step above) and documents besides; the swap stage had not started, and its stamp
hashes its inputs when it starts. Stage times at 12 threads (the CI run of each landing and other trials
shared the machine):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global placement, placement
     - 175 s, 58 s, 184 s, 179 s
     - the same ``3_place.odb`` as ``cts-14``'s build, byte for byte
   * - clock tree
     - 899 s
     - the same log as ``cts-14``'s but for the HPWL after legalization (1162356.0 um against 1162355.8 um)
   * - global route
     - 73 s of clock route, 1,288 s
     - no overflow
   * - detailed route
     - 4,088 s
     - 0 violations; the first pass gave 31,390, as ``cts-14``'s did
   * - post-route ECO, rounds 1 and 2
     - from 15:22 UTC
     - the same figures as ``eco-10``: round 1, 2,610 instances and 0 violations; round 2, 306 instances, 597
       nets and 0 violations; after round 2, setup +25.3 ps at SS, hold -5.0 ps at FF, 8 electrical violations

   * - post-route ECO, round 3
     - to 18:19 UTC (10,956 s for the stage)
     - the same 177 nets and 247 buffers as ``round3-1``, 425 nets routed in the same session as rounds 1 and 2:
       violations by pass 8,245, 394, 208, 9, 0 (23.1 min), no DRT-1231 stop; after it, setup +12.5 ps at SS,
       hold -5.6 ps at FF, 6 electrical violations (``wire11537/A`` 376.1 ps, ``wire3259/A`` 340.0 ps, four
       pins in the ingress pipeline from 321.8 to 327.1 ps)
   * - threshold swap
     - from 18:19 UTC
     - 12 hold endpoints under 2 ps mended by 13 swaps; 3 slew swaps; ``wire11538`` resized from ``BUFx2_SL``
       to ``BUFx4_SL`` (``wire11537/A`` 375.95 to 310.90 ps); 4 nets routed again; the first route attempt stopped
       on DRT-1231 at ``u_queue_manager/port_full\[0\]$_DFF_P_/SE``, as in ``round3-1`` and ``swap-3``, and
       the second at the same egress landing register's SE as ``round3-1``'s second; the third routed, but stuck
       at 18 violations from its fifth pass to the 64th (77, 28, 25, 19, 18, ...), on the scan-enable net
       ``net7011`` that the first stop had taken off its wire (9 markers, 3 of them against VSS) and on the
       resized buffer's 81 um output net ``net11537`` (9); the stage kept the flavour-swapped database
       (``5_3_swap_resize.failed``), so ``wire11537/A`` stays at 375.95 ps against 320 (3,630 s for the stage)

Round 3 routed clean here and stuck in ``round3-1``: the difference is the session. Here the router had routed
rounds 1 and 2 in the same session; in ``round3-1`` it started from the database read from its file, stopped
twice on DRT-1231 and then stuck. The swap stage also reads its database from a file and met the same stop on
the same pin. Each DRT-1231 stop costs a pass and takes a long scan-enable net off its wire, and in both runs
from a file the router then did not converge. A driver that must grow should therefore grow in the ECO's
round 3, whose route runs in the session that routed the block: after ``repair_design`` there, a pin still over
the limit on the extraction (``wire11537/A`` read 376.1 ps after round 3, with its net unchanged) would get the
swap's larger driver before the route. That change is not made yet.

The stage of the swap ended at 19:25 UTC; fill, final (350 s) and the GDS (to 19:31:59 UTC) followed in
``make``. To fit the session, ``make`` was then stopped as it began ``make views``, and the remaining steps of
``make signoff-build`` ran by hand from 19:32 UTC, side by side and with the Makefile's own commands:
``make -j4 NUM_CORES=1 views``, ``signoff run signoff/osu_switch.toml -j 10 --out build/signoff``, and the own
checks (``make check-floorplan``, ``make check-targets``, ``make scan-shift``, ``make four-state`` with the
arguments of ``signoff-build``). So this is ``make signoff`` from a clean checkout through the GDS, and its last
steps run by hand, not one ``make signoff``.

Views and own checks (all exit 0):

::

   readback: PASS .../views (func): 1899 pins agree across the views, and every port is constrained
   readback: PASS .../views (shift): 1899 pins agree across the views, and every port is constrained
   check_floorplan: PASS build/flow/6_final.odb
   slow: 19353 registers, insertion up to 349.5 ps, mean 281.8 ps, skew 70.4 ps
   fast: 19353 registers, insertion up to 254.3 ps, mean 196.8 ps, skew 65.9 ps
   hold buffers: 290.5 um2 of 16211.8 um2 (1.79%)
   SLVT: 18752 of 110749 cells (16.9%)
   check_targets: PASS build/flow/6_final.odb
   PASS 16 chains shift (1,216 flops each, not inverted)
   FOUR_STATE PASS at 3976.825 ns

The insertion delay, 349.5 ps against 350, has 0.5 ps to spare, against 7.8 ps in ``route-9``, whose tree moves
ran in a stage of their own after the ECO. The skew table (from ``route-9``) agrees with this tree within 15 ps.
The layout picture is ``runs/route_eleventh.png``.

Sign-off (``make signoff``'s command, 19:32 to 20:28 UTC, drc the longest at 3,323 s): every check passes
but electrical, which fails on one pin, the one whose larger driver the swap could not route:

::

   FAIL  electrical   9 of 13 items passed, 1032 s
           fail slew/func/SS: 1 pins over; worst wire11537/A 0.376 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire11537/A 0.3309 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst wire11537/A 0.376 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst wire11537/A 0.3309 ns (at most 0.32)
   PASS  size, design, structure, placement, bench, grid, coverage, crossings, equiv, lvs, parasitics
   PASS  slack        39 of 39 items passed
   PASS  corners, power, macros, gatesim (24 of 24), rtl
   PASS  ir (VDD 1.29%, VSS 1.44%), mutants (96.7%, control 100%), exceptions, constrained
   PASS  clocks       22 of 22 items passed   (port-register skew 42.9 ps, clock-pin slew 56.4 ps at TT)
   PASS  sdc, routing
   PASS  drc          3 of 3 items passed   (120,830 markers in 16 rules that stock blocks break too, not judged)
   PASS  goals, record (17 of 17 against signoff-9's figures)
   figures: ... cell_area_um2=16212 wire_length_um=1.3595e+06 power_mw=141.32 setup_slack_ns=0.013126 hold_slack_ns=0.00221 ...
   SIGNOFF FAIL osu_switch (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +13.1 ps at SS, +135.1 ps at TT and +206.5 ps at FF; hold +15.7 ps at SS, +11.3 ps at TT and +2.2 ps at
FF, in both modes. The lock check is not applicable in the clone's folder, which has no copy of the locked
limits beside it. ``signoff run signoff/osu_switch.toml --release`` was not run on this build: with electrical
failing it cannot pass, and the session had no hour left for it. The next change is the one above (grow the
driver in round 3, routed in the session of rounds 1 and 2), then ``make signoff`` from a clean checkout again.
