The spare slot's first layout, run route-13
=========================================

Commit ``31bd833`` merged the slot allocator's spare slot into the RTL: a slot returned within the two cycles
that the allocator's search lags its free map is offered to the next header check. Commit ``3a6fc7b`` aimed the
post-route tree moves at a latest core_clk arrival of 320 ps at SS rather than 340.

``route-13`` is ``make gds NUM_CORES=14`` on a clean clone of commit ``3a6fc7b`` in a build folder of its own,
started at 14:12 UTC. Before its threshold-swap stage began (18:37 UTC), the clone was checked out at commit
``313b48a``, which changes only ``flow/eco_swap.tcl`` against ``3a6fc7b`` in the flow (and documents): the swap
stage gained setup swaps at SS and the insertion pull-in (``pull_latest``). Every stage before the swap stage
ran with the flow of ``3a6fc7b``; the stage stamps hash the files that each stage reads, so the earlier stages
are not redone by a later ``make`` in that folder. The sign-off run of this build was started with the rows of
``signoff/pending`` that name sign-off checks left out, since they described ``route-12``.

The synthesized netlist has 93,781 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 14 threads
     - Result
   * - synthesis, floorplan, global placement, placement
     - 167 s, 60 s, 158 s, 197 s
     - placement's repair ended at +13.0 ps of setup at SS
   * - clock tree, clock route
     - 1,043 s, 76 s
     -
   * - global route
     - 1,501 s (while a CI run shared the machine)
     - no overflow; hold -43.0 ps at FF after the repair, on a scan input
   * - detailed route
     - 2,951 s
     - 0 violations in 5 passes
   * - post-route ECO
     - 9,699 s
     - before it, setup -132.6 ps and hold -12.1 ps at SS, hold -27.5 ps at FF, 731 electrical violations; the
       tree moves found skew 115.5 ps and the latest arrival 393.4 ps at SS, port registers within 61.0 ps of
       the mean, and expected 64.1 ps, 362.6 ps and 36.8 ps after their steps. Round 1: 5 clock cells from the
       tree moves, 1,713 instances added, 107,588 nets routed again, 0 violations; setup -0.9 ps at SS, hold
       -13.1 ps at FF, 106 electrical violations. Round 2: 405 instances, 789 nets, 0 violations; setup
       -2.2 ps at SS, hold +4.3 ps at FF, 12 electrical violations. Round 3: 2 pins over the slew limit after
       ``repair_design``; ``wire2987/A`` (492 ps behind a BUFx2, no size under 393 ps) got a BUFx4f halfway
       (``split_net``), ``wire3083/A`` a BUFx5 driver (394.6 to 272.9 ps); 254 instances, 440 nets, 0
       violations. After the stage: setup -8.4 ps at SS, hold +12.4 ps at SS and -10.7 ps at FF, 0 electrical
       violations
   * - threshold swap
     - from 18:37 UTC
     - hold: 4 endpoints under 2 ps, 4 swaps; one left, the scan input
       ``u_ingress_pipeline/u_ingress_capture.beat_data[171]$_DFF_P_/SI`` at -2.6 ps at FF (-10.7 before).
       Setup: 4 endpoints under 5 ps at SS (``out3_data`` output paths), 7 swaps, -8.4 ps to the margin.
       Slew: no pin over the limit. Insertion: the pull-in used all its 60 turns and took the latest register's
       arrival at SS from 363.7 to 343.3 ps (aim 342), 60 clock cells resized (delay stages in front of region
       buffers BUFx4 to BUFx6f, leaf buffers BUFx8 to BUFx10 or BUFx12f, clock gates ICGx1 to ICGx3); 103 nets
       routed again, 0 violations. 6,899 s for the stage, to 20:32 UTC. After it: setup +6.1 ps at SS, hold
       +11.6 ps at SS and -2.6 ps at FF (the same scan input), 0 electrical violations
   * - fill, final, GDS
     - to 20:44 UTC (final 593 s); 6.5 hours from the start
     - the final report, on its own extraction at each corner: setup +10.0 ps at SS (``out3_data[9]``), hold
       +15.7 ps at SS and -8.7 ps at FF, the worst on the scan input
       ``u_egress_switch/g_port[0].u_egress_port.g_landing[0].g_slice[4].stored_slice[63]$_DFF_P_/SI``, with more
       scan inputs of the egress FIFOs near -7.3 ps

The pull-in took about 1.5 minutes a turn at 14 threads, 60 turns in all, which is most of the stage's time.

Flow changes after the run's start
----------------------------------

Commit ``a85aa03`` gives an endpoint that the hold swaps leave under the margin a delay buffer (BUFx2_R) in the
swap stage. In a session of its own on this run's swap database before its resizes (``5_3_swap_flavours.odb``
with ``5_3_swap_before.spef``), it took ``beat_data[171]/SI`` from -2.6 to +12.1 ps at FF, and the worst hold at
FF to +2.4 ps, with setup unchanged. It did not run in this build.

The setup swaps were tried first in a session on this run's round-2 database, where five swaps took setup at SS
from -2.2 to +6.3 ps.

Results on the final database
-----------------------------

The session's time did not allow ``make views``, the whole sign-off run, the scan shift and the four-state
runs on this build. What ran, side by side after the GDS:

* ``scripts/check_targets.tcl`` (``make check-targets``) with the skew table of ``route-9``: FAIL.
  Insertion 350.9 ps at SS on ``u_egress_switch/g_port[0].u_egress_port.g_landing[0].g_slice[4].stored_slice[57]``
  against 350 (393.4 ps before the tree moves); 253.2 ps at FF; skew 63.0 ps at FF; three macros outside 15 ps
  of the table. Hold buffers 1.72% of cell area, SLVT 15.8% of cells. The skew table was then filled from this
  database by ``scripts/skew_table.py`` and the check run again: FAIL on insertion alone (350.9 ps at SS, skew
  63.9 ps at SS and 63.0 ps at FF, every macro within 15 ps of the table).
* The picture ``runs/route_thirteenth.png`` (``flow/picture.py``).
* ``signoff run --only parasitics,slack,electrical,clocks,routing -j 12`` (run ``signoff-13p``), with the rows
  of ``signoff/pending`` that name sign-off checks left out: electrical PASS (13 of 13 items, no pin over the
  slew, capacitance or fanout limits at any corner, so ``split_net`` mended the net that failed in ``route-12``);
  parasitics PASS; slack FAIL, 37 of 39 items pass, every setup item among them, and hold/func/FF and
  hold/shift/FF fail at -8.7 ps (``g_port[0]`` word FIFO ``stored_slice[13]/QN`` to the landing register's
  ``stored_slice[63]/SI``; 109 of 40,823 endpoints miss, by 0.367 ns in all); routing PASS (6 of 6 items).
  Clocks PASS (22 of 22 items, port-register window and clock-pin slew). Verdict of the part: SIGNOFF FAIL, 4
  passed, failed slack; setup slack +10.5 ps, hold slack -8.7 ps (sign-off's figures).

What the run shows
------------------

* The setup swaps served: -8.4 ps at SS after the ECO, +6.1 ps after the swaps, +10.0 ps in the final report.
* The insertion pull-in took the latest arrival from 363.7 to 343.3 ps on the swap stage's parasitics, and the
  final extraction read 350.9 ps. It judged each resize on the parasitics of the routes before it, and the
  reroute of the resized cells' nets moved the figures. The same holds for hold: the pull-in kept the worst
  hold at FF at -2.6 ps on those parasitics, and the final extraction reads -8.7 ps on a scan input of an egress
  landing register whose clock the pull-in moved. Both misses come from judging the resizes before their route.
* The hold-buffer step of commit ``a85aa03`` did not run in this build; the scan-input misses at FF are the
  kind it is for.
