Tree moves routed with the whole block, and the threshold swap: runs route-9 and route-10
=======================================================================================

``route-8`` (``runs/route_eighth.rst``) planned tree moves that met the clock targets on paper (skew 63.1 ps at
SS, latest register 340.1 ps), but routing only the 1,537 nets they changed stuck at 171 violations, and the
tree ECO kept the ECO's database. Its sign-off (``signoff-8``) failed on one hold endpoint (-4.4 ps at FF into
bank 2's lower macro) and five slew pins, and left one clock pin at 63.0 ps of slew at TT.

Two builds, both from run ``cts-14``'s routed database (synthesis to detailed route with the RTL and flow of
commit ``066baf3``); neither is a run from a clean checkout:

- ``route-9``: the tree ECO of commit ``36552dc`` on ``route-8``'s ECO database (``tree-9``), which routes the
  whole block again along its guides after the moves and the repair, as the post-route ECO does, then the
  threshold swap, fill, final and GDS of commit ``052ba3d`` (``make gds ECO_DB=build/flow/5_3_tree.odb``, the
  tree ECO's database in place of the post-route ECO's), ``signoff run ... -j 8 --record`` and the own checks.
- ``route-10``: the post-route ECO of commit ``d1a873e``, which makes the same moves in its own round 1 before
  its repair and its reroute (``eco-10``), at 7 threads on ``cts-14``'s routed database, then the swap, fill,
  final and GDS of commit ``052ba3d`` and ``signoff run ... -j 7 --record``. This is the flow of main from
  commit ``d1a873e`` on.

Why the whole block is routed again
-----------------------------------

In ``route-8``'s tree ECO every pass of the router over the 1,537 changed nets took 18 to 20 minutes, as long as
a pass over the whole block (the router works on every window), and the old wires did not move out of the way
of the new hold buffers' pins. The post-route ECO's round 1 routes the whole block again along its guides and
had ended with 0 violations twice, with 1,550 new cells in ``route-8``. Commit ``36552dc`` gave the tree ECO the
same two rounds. With a second whole-block route the clean ``make signoff`` would take about 8.7 hours (stage
times of ``cts-14``'s build: 46 min to global route, 80 min of detailed route at 8 threads, 155 min of ECO,
about 165 min of tree ECO, 63 min of sign-off), so commit ``d1a873e`` moved the tree moves into the ECO's round
1 and took the tree ECO stage out.

tree-9
------

``make tree-eco NUM_CORES=8`` in ``cts-14``'s build folder with commit ``36552dc`` (9,893 s). The plan is the
one of ``route-8`` (the same database): 11 moves, skew 96.9 to 63.1 ps at SS and 82.6 to 58.7 ps at FF, latest
register 358.9 to 340.1 ps. Step 1c gave port 1's far output-pointer register (66.7 ps at SS) a BUFx8 of its
own; three nets over the slew limit lost their wires. The repair put in 790 hold buffers at 412 endpoints.

::

   tree_eco: 5 clock cells added, 1537 nets changed
   tree_eco: round 1: 110786 nets routed again along their guides
     violations by pass: 34638 5103 3446 145 57 39 31 27 18 12 12 0   (80.3 min)
   tree_eco: round 1: 0 routing violations
   tree_eco: round1, slow: setup 22.0 ps, hold 12.1 ps
   tree_eco: round1, fast: setup 208.7 ps, hold -2.4 ps
   tree_eco: round1, 19 electrical violations
   round 2: 15 slew nets (17 buffers), 55 hold endpoints (50 hold buffers); 133 nets changed
     violations by pass: 1451 137 57 2 2 0   (34.1 min)
   tree_eco: round 2: 0 routing violations
   tree_eco: after, slow: setup 22.5 ps, hold 16.5 ps
   tree_eco: after, fast: setup 209.0 ps, hold 3.0 ps
   tree_eco: after, 1 electrical violations        (u_block_buffer/_3432_/B, 320.15 ps against 320)

``scripts/check_targets.tcl`` on the stage's database and its last extraction (``5_3_tree_after.spef``):

::

   slow: 19353 registers, insertion up to 342.2 ps, mean 283.1 ps, skew 63.0 ps
   fast: 19353 registers, insertion up to 249.5 ps, mean 197.5 ps, skew 60.6 ps
   hold buffers: 281.0 um2 of 16173.4 um2 (1.74%)
   SLVT: 18690 of 110219 cells (17.0%)
   check_targets: PASS

After round 1's reroute, which routes the clock nets again too, it read 341.9 ps and 62.8 ps at SS, 60.6 ps at
FF: the moves came out within 2 ps of the plan's 340.1 ps and 63.1 ps.

Threshold swap (swap-1, swap-2)
-------------------------------

``flow/eco_swap.tcl`` swaps cells between the ``_SL``, ``_L`` and ``_R`` flavours, whose LEF outlines, pins and
obstructions are the same, so no cell or wire moves (doc/clocking.rst, Threshold swap after the ECO).

- ``swap-1`` (commit ``93c9395``, 6 threads, on ``route-8``'s ECO database as a trial): the hold miss into bank
  2's lower macro went from -4.4 to +10.8 ps at FF (its BUFx2 and its launching register from ``_L`` to
  ``_R``); three of five slew pins met the limit by two drivers from ``_R`` to ``_L``; the other two had
  ``_SL`` drivers.
- ``swap-2`` (commit ``052ba3d``, 8 threads, on ``tree-9``'s database): no hold endpoint under 2 ps; the one
  slew pin, with an ``_SL`` driver, met the limit when its load went from ``_SL`` to ``_L`` (320.15 to 319.69
  ps, by the smaller input capacitance of the slower flavour). 0 electrical violations after.

The margin on that pin is 0.31 ps.

route-9: fill, final, GDS and sign-off (signoff-9)
--------------------------------------------------

``make gds NUM_CORES=8 ECO_DB=build/flow/5_3_tree.odb`` with commit ``052ba3d`` (swap, fill, final, GDS: 1,078
s), then ``signoff run signoff/osu_switch.toml -j 8 --record --out build/signoff9`` from 09:24 UTC (3,803 s for
drc, the longest check). The check lines as the run printed them (failures and notes in full, passes by name):

::

   PASS  size, structure, placement, design, grid, bench, coverage, crossings, equiv, lvs
   PASS  electrical   13 of 13 items passed
   PASS  parasitics, corners
   PASS  slack        39 of 39 items passed
   PASS  power, rtl, macros
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions
   FAIL  clocks       22 of 23 items passed
         fail pending/*: nothing fails under the pending row osu_switch:clocks: remove the row
   PASS  constrained, sdc, mutants, routing
   PASS  drc          3 of 3 items passed
         note: 120114 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=16173 power_mw=141.29 setup_slack_ns=0.022685 hold_slack_ns=0.002989 ...
   SIGNOFF FAIL osu_switch (not signed off): 26 passed; failed: clocks

Every check passes on its own items; the one failure is the pending row of ``route-8``'s clock-pin slew, which
has nothing left to hold: step 1c's BUFx8 took that pin under the limit. Commit ``d6a6a3d`` empties
``signoff/pending`` (the clocks row, and the insertion and skew rows, which the own check below now passes) and
puts ``signoff-9``'s figures in ``runs/signoff.csv``. A second full run on the same build with that commit
(``signoff-9b``, ``signoff run signoff/osu_switch.toml -j 8 --out build/signoff9b``, no ``--record``, 11:49 to
12:54 UTC) ended:

::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS osu_switch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

This is SIGNOFF PASS on ``route-9``'s database, which is a restarted build, not a clean checkout of main.

Own checks on the final database, as ``make signoff`` runs them (all exit 0):

::

   check_floorplan: PASS
   slow: 19353 registers, insertion up to 342.2 ps, mean 283.1 ps, skew 63.0 ps
   fast: 19353 registers, insertion up to 249.5 ps, mean 197.5 ps, skew 60.6 ps
   hold buffers: 281.0 um2 of 16173.4 um2 (1.74%)
   SLVT: 18689 of 110219 cells (17.0%)
   check_targets: PASS build/flow/6_final.odb
   scan shift on the final database: PASS;  four-state: PASS;  make views (read-back): exit 0

The skew table in doc/clocking.rst is filled from this database (``scripts/skew_table.py`` on its
``check_targets.log`` and ``6_final_sram_slack.rpt``). The layout picture is ``runs/route_ninth.png``.

route-10: the tree moves in the ECO's round 1 (eco-10)
------------------------------------------------------

``make eco NUM_CORES=7`` with commit ``d1a873e`` in a copy of ``cts-14``'s build folder, from its routed
database. The plan on the routed extraction (before the ECO's repair): 10 moves, skew 101.0 to 65.3 ps at SS and
83.9 to 58.7 ps at FF, latest register 366.3 to 343.8 ps; step 1c's BUFx8 for the same far pin.

::

   eco: before, slow: setup 28.9 ps, hold -8.5 ps;  fast: setup 197.4 ps, hold -25.7 ps;  756 electrical
   round 1: 454 slew nets (716 buffers), 936 hold endpoints (1,896 hold buffers); 2,610 instances added
     107620 nets routed again; violations by pass: 33769 5289 3132 201 75 44 33 32 32 10 0  (91.6 min)
   eco: round1, slow: setup 18.7 ps, hold 7.1 ps;  fast: setup 182.6 ps, hold -11.7 ps;  95 electrical
   round 2: 63 slew nets (72 buffers), 203 hold endpoints (234 hold buffers); 597 nets routed again, 0 violations
   eco: after, slow: setup 25.3 ps, hold 16.6 ps;  fast: setup 221.8 ps, hold -5.0 ps;  8 electrical

The threshold swap of commit ``052ba3d`` then aborted in the timer (a path object read after the first
endpoint's swaps); commit ``e06122f`` reads every endpoint before any swap. With it: the hold miss (bank 2's
lower write data again, -5.0 ps) went to +10.3 ps by two swaps, and 9 slew swaps left 4 electrical violations.
Fill, final and GDS, then ``signoff run ... -j 7 --record --out build/signoff10`` (10:38 to 11:32 UTC):

::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 4 pins over; worst wire11537/A 0.3702 ns (at most 0.32), u_block_buffer/_3506_/B 0.3328 ns
         fail slew/func/TT: 1 pins over; worst wire11537/A 0.326 ns (at most 0.32)   (shift the same)
   FAIL  clocks       22 of 23 items passed
         fail pending/*: nothing fails under the pending row osu_switch:clocks: remove the row
   figures: ... setup_slack_ns=0.0255 hold_slack_ns=0.002588 cell_area_um2=16193 power_mw=141.31
   SIGNOFF FAIL osu_switch (not signed off): 25 passed; failed: clocks, electrical

Own checks: floorplan, scan shift and four-state pass; ``check_targets`` passes (insertion 349.2 ps at SS, skew
70.0 ps at SS and 65.6 ps at FF, hold buffers 1.79%).

So the flow of main misses on slew where ``route-9`` passes: ``wire11537``'s driver (a BUFx2 ``_SL`` on 43 fF of
wire for 81 um) and ``_3506_``'s have no faster flavour, and the step that gave such nets a BUFx12f driver and a
fresh route (the tree ECO's step 2) did not go into the ECO with the moves. That step, after the ECO's round 2,
is the next change; ``route-10``'s ``runs/signoff.csv`` was not taken.
