Port regions and gate hubs: runs cts-9 and cts-10
=================================================

Sign-off holds every port register within 5% of the period (55.6 ps) of the mean clock arrival of all core_clk
registers, at every corner. Run ``cts-8`` (commit ``0ce4f62``, ``runs/eco_tree.rst``) built the tree for the
egress output stage with gated output entries. This record covers two changes to ``flow/clock_tree.tcl`` that
it showed to be needed, judged on the tree and on global route. Both ran in a scratch clone at 4 threads
from ``cts-8``'s placement, which has the RTL and placement inputs of commit ``2e44f64``.

The offsets below are read in an OpenROAD session on each run's ``4_cts.odb`` with the flow's constraints and
its estimate of the clock wires on M5 (``set_wire_rc -clock -layer M5``, as in ``flow/cts.tcl``), for the port
registers of ``flow/ports.tcl``. The figures for ``cts-8`` in ``runs/eco_tree.rst`` and in the clocking page
until this change (17.4 ps early to 81.5 ps late for the output entries) came from the same kind of session
without that setting, which estimates clock wires at the platform's 51 ohm/um, and overstate the long trunks.

What cts-8 showed
-----------------

On ``cts-8``'s tree the port registers lay 35.3 ps early to 77.1 ps late at SS and 19.4 ps early to 59.5 ps
late at FF. The worst groups were:

- the output pointer and its 20 copies per port, ungated and spread over their output slices, in whichever
  large region k-means gave them: 32.3 ps early to 77.1 ps late;
- the gated output entries, 2.2 to 64.9 ps late. Each gate hung on the tap of the register tree whose arrival
  brought its registers to the mean, through a BUFx4 at the tap. Few taps lay near the output stages on the
  east edge, so the BUFx4 drove up to 125 um of wire to its gate, and the rounds that chose the taps swung
  between 50 and 78 ps of error without settling:

::

   clock_tree: round 0, register mean 300.5 ps, gated branches up to 77.5 ps off it
   clock_tree: round 1, register mean 301.7 ps, gated branches up to 49.8 ps off it
   clock_tree: round 2, register mean 301.4 ps, gated branches up to 78.4 ps off it

The long feed wires also made the gated branches' offsets differ between corners, which shows in hold: on
``cts-9``, which still had them for the landing stages, a shift path from a gated output entry into a landing
register had -39.3 ps of hold at FF with 55 ps in the feed BUFx4 and its wire alone.

Changes
-------

``cts-9`` put the ungated port registers into regions of their own, at most 120 um across, and the 40 gates of
the output entries on gate hubs: a BUFx16f among a group of gates, at most 60 um across, driving their clock
pins directly, on a trunk of its own from the pin. Port regions and hubs join the region balancing, and a
cluster that is too wide is cut in two across its longer side until none is. The same cut splits every leaf
behind a gate whose registers spread over more than 40 um, for the clock-pin slew that such a leaf gave 7 pins
in ``tree-3``. The other 96 gates stayed on taps.

``cts-10`` put all 136 gates on hubs and took the taps out of the gated branches (the SRAM branches still use
them). It is the tree of this commit.

Results
-------

Offsets are from the mean arrival of all core_clk registers, placement estimate after each stage's repair and
legalization. Setup, hold and overflow are from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-8
     - cts-9
     - cts-10
   * - regions, port regions, gate hubs
     - 11, 0, 0
     - 10, 28, 15
     - 10, 28, 18
   * - delay stages in front of regions and hubs
     - 21
     - 193
     - 179
   * - port registers at SS (ps)
     - -35.3 to +77.1
     - -19.2 to +32.0
     - -19.7 to +30.7
   * - port registers at FF (ps)
     - -19.4 to +59.5
     - -26.4 to +19.5
     - -26.8 to +22.9
   * - all registers at SS (ps)
     - -70.8 to +79.5
     - -34.5 to +44.1
     - -22.0 to +30.7
   * - mean and latest arrival at SS (ps)
     - 313.9, 393.4
     - 335.7, 379.8
     - 329.1, 359.8
   * - tree before repair: WNS, TNS, hold (ps)
     - -60.7, -2,479.7, -107.1
     - -46.4, -1,837.9, -64.1
     - -46.8, -2,454.3, -69.2
   * - hold buffers at the tree
     - 3,880
     - 4,213
     - 4,391
   * - global route overflow, M2 and M3 use
     - none, 38.0%, 41.5%
     - none, 38.0%, 41.5%
     - none, 38.1%, 41.5%
   * - global route after repair: setup at SS (ps)
     - -4.3
     - +7.5
     - -3.8
   * - global route after repair: hold at SS, FF (ps)
     - -35.3, -40.8
     - -57.3, -85.2
     - -27.4, -40.2
   * - design area after global route (um2)
     - 43,495
     - 43,612
     - 43,621

The tree of ``cts-10`` holds the port registers within 30.7 ps of the mean at SS and 26.8 ps at FF on the
estimate, against 55.6, and all registers within a spread of 52.7 ps at SS against the 80 ps target. Its latest
register is estimated at 359.8 ps at SS against the 350 ps target. Hold at global route is a little better than
``cts-8``'s, where ``cts-9`` was worse because its tapped landing stages and its hubbed output entries, which
share scan chains, sat apart at FF.

``runs/cts_ports.png`` is the tree of ``cts-10`` after global route (``flow/clock_picture.py``): the pin's
buffer at the south edge (white), region trunks and buffers (blue), hub trunks and hubs (red), trunk repeaters
(green), delay stages (yellow), gates (orange) and the gated branches' drivers and leaves (pink).

Routed tree of cts-10
---------------------

``cts-10``'s global route went on to detailed routing in the same clone at 6 threads: 9 passes, 30,608
violations after the first and none after the last, 107.9 min of routing (7,406 s for the stage). The
post-route ECO was then stopped for time. We extracted the routed
database (``flow/extract.tcl``, after the flow's SPEF-safe renaming) and read it in an OpenROAD session with the
flow's constraints, and ran ``scripts/check_targets.tcl`` on it (``make check-targets`` with the database and
SPEF named). The same session on ``tree-3``'s final database and SPEF gives the port-register window that
sign-off reported for it at SS (81.2 ps), so the two columns compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - tree-3 (final, after both ECOs)
     - cts-10 (routed, before the ECO)
   * - port registers at SS (ps)
     - -68.9 to +81.2
     - -34.6 to +47.3
   * - port registers at FF (ps)
     - -36.4 to +74.4
     - -29.3 to +47.0
   * - insertion at SS, check_targets (ps)
     - 476.2
     - 408.7
   * - skew at SS and FF, check_targets (ps)
     - 194.6, 129.0
     - 81.9, 85.2
   * - setup at SS, hold at SS and FF (ps)
     - +0.8, +6.7, +3.3 (sign-off)
     - -45.3, -31.2, -38.7
   * - pins over the slew, capacitance or fanout limits
     - 0
     - 765 (738 in ``route-5`` and 535 in ``route-4`` before their ECOs)

On the routed tree the port registers stay inside the 55.6 ps window at SS and at FF, before any tree ECO. The
latest is region 28 (11 output pointer copies, +47.3 ps at SS) and the earliest hub 2's output entries
(-34.6 ps). The worst setup path is a port budget, ``out1_data[4]`` from ``present_copy[3]`` of port 1 in port
region 21, which arrives 35 ps after the mean. The post-route ECO repairs setup and hold on such a database, and
the tree ECO would move region 21 earlier by taking out one of its seven delay stages. ``check_targets`` also
fails the skew table, since the SRAM branches of this tree lead by other amounts than those of ``eco-5`` that
the table holds (bank 1 lower half 88.1 ps against 17.0 ps). Hold buffers are 1.89% of the cell area and SLVT
cells 16.9%.

The slowest clock pin of the routed tree, over both corners of the session (sign-off judges clock-pin slew at
TT, which this session does not load), is ``present_copy[3]`` of port 1 in port region 21 at 76.2 ps. The next
is 59.6 ps, and 10 pins are over 50 ps. In ``tree-3`` sign-off found 7 pins over 60 ps at TT, all in port 0's
landing stage, which the 40 um leaf limit now splits.

The gate-level simulation was run on ``cts-10``'s tree (its ``4_cts.odb`` after the SPEF-safe renaming) with
``signoff --only gatesim`` and a copy of the configuration that names that database, since a zero-delay run
could race at a gate whose hub has more buffers than the clock of its enable: it passed, 24 of 24 items, in
4,468 s at one check at a time. The final netlist of such a tree has not been simulated.

Open
----

- ``cts-10`` has been routed and extracted but not taken through the post-route ECO, the tree ECO or sign-off.
  The ECO reroutes every net, clock nets included, so the window will move again.
- The balance now leans on delay stages: 179 BUFx4 stages, most in front of the small port regions and hubs
  near the pin, against 21 before. They add insertion delay and clock power. Feeding those groups from a later point of an existing trunk instead would need fewer.
- The tree ECO (``flow/eco_tree.tcl``) now counts a gated register with the region or hub above its gate and
  can move a hub like a region. That step has not run on a routed tree.
- Clock-pin slew at TT has not been measured on the routed tree. One pin of a small port region has 76.2 ps at
  the slower corner, which the region's own tree gives it, not a gated leaf.
