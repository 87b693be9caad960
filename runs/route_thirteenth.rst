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
       Slew: no pin over the limit. Insertion: see below

This record is written while the run goes on. The insertion pull-in of the swap stage had, at 19:20 UTC, taken
the latest register's arrival at SS from 363.7 to 348.0 ps in 28 turns, most of them delay stages in front of
region buffers (BUFx4 to BUFx6f, 10 to 14 ps each) and leaf buffers. A turn took about 1.5 minutes at 14 threads.

Flow changes after the run's start
----------------------------------

Commit ``a85aa03`` gives an endpoint that the hold swaps leave under the margin a delay buffer (BUFx2_R) in the
swap stage. In a session of its own on this run's swap database before its resizes (``5_3_swap_flavours.odb``
with ``5_3_swap_before.spef``), it took ``beat_data[171]/SI`` from -2.6 to +12.1 ps at FF, and the worst hold at
FF to +2.4 ps, with setup unchanged. It did not run in this build.

The setup swaps were tried first in a session on this run's round-2 database, where five swaps took setup at SS
from -2.2 to +6.3 ps.
