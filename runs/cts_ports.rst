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

Open
----

- Both runs are placement estimates, and neither tree has been routed and extracted yet. The routed trees of
  earlier runs put port registers up to 81.2 ps from the mean at SS (``eco-5``).
- The balance now leans on delay stages: 179 BUFx4 stages, most in front of the small port regions and hubs
  near the pin, against 21 before. They add insertion delay and clock power. Feeding those groups from a later point of an existing trunk instead would need fewer.
- The tree ECO (``flow/eco_tree.tcl``) now counts a gated register with the region or hub above its gate and
  can move a hub like a region. That step has not run on a routed tree.
- Whether the 40 um leaf limit clears the clock-pin slew at TT is known only after routing and extraction.
