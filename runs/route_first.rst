First routing
=============

Global and detailed routing of the region-tree database of run ``cts-3`` (``cts_regions.rst``), on M2 to M7
with clocks on M4 to M7, and the first pass through final database, GDS and ``signoff`` in full.

Global route (``grt-3``)
------------------------

With the platform's layer adjustment of 0.25, two congestion passes on the first tree's database left 1,640
overflow, mostly horizontal on M4 and M6. ``scripts/drc_map.py`` on the router's congestion report places it
between and beside the buffer SRAM columns and next to the contexts:

::

   congestion regions in each 50 um square (adjustment 0.25, two passes)
   y \ x    100    150    200    250    300
     200      0      0     21     50      0
     150      7      0     57    217      0
     100     62     67    220    294      0
      50     48    191     16     47      5
       0      4     18      0      1      0

At 0.10 five passes left 3 overflow, and the flow's run on the ``cts-3`` database left none at 26% of the
resources used. Setup repair then took the worst slack at SS from -92.9 to -59.1 ps (the egress output register
behind ``out3_ready``), and hold stood at -84.0 ps (SS view) and -62.2 ps at FF. The stage took 955 s.

Detailed route, full passes (``route-1``, stopped)
--------------------------------------------------

The router's first pass took 38.5 minutes on 8 threads and left 88,613 violations, almost all on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2413      0   1181      0    165      0     40      0
   EOL                  0   3933      0   2488      0   1270      0    294      0     40      0      5
   Metal Spacing      454   2323      0   5379      0    976      0    393      0     85      0      6
   Recheck              9   4094      0   3013      0    943      0    422      0    159      0     14
   Short                0  11178    691   5931    135   2865    141   1102     41    268     11     54
   eolKeepOut           0  17943      0   8196      0   7741      0   1794      0    249      0     18

The second pass (30 minutes) left 48,592, and the third was at 44,326 after 60% of its work. At that rate
the router would not finish within the session, so it was stopped after 96 minutes. The global router's
adjustment of 0.10 gives the detailed router too little room on M2 and M3, where the cells' pins are reached:
the global route counts the resources free that the pin access then takes.

Detailed route, two passes (``route-2``)
----------------------------------------

To give every check a figure, the flow was taken on with the router's first two passes only
(``DROUTE_END_ITER=1``, which ends after pass 1, on 12 threads).

The second pass took 29.7 minutes on 12 threads and ended with 48,592 violations:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1800      0   1140      0    166      0     65      0
   EOL                  0   1707      0   1628      0   1097      0    333      0     67      0     11
   Metal Spacing      299   1059      0   3367      0    702      0    313      0     93      0     12
   Short                0   5020    358   3759     88   2654     79    691     11    254      8     25
   eolKeepOut           0   7005      0   5310      0   6535      0   1904      0    416      0     33

The router's report lists at most 10,000 of a kind, so ``scripts/drc_map.py`` places 34,986 of them:

::

   violations in each 50 um square
   y \ x      0     50    100    150    200    250    300
     250      0      0      0      0     13     13      4
     200      0      0    106    543    180     82     76
     150      0      0     99    120    368    596     89
     100    232    448   7270   4438    267    302     91
      50    323    465   3823   3813    102    312    126
       0    233    376   6777   3243     21      8     27

Four fifths of them lie at x 100 to 200 um and y 0 to 150 um, inside the queue manager's fence (0.5 to 197.4 um
by 0.5 to 143.5 um, 42,872 cells), which global placement filled to 75% against 46% outside
(``place_fence.rst``). The buffer columns, where global routing was most crowded at 0.25, have few. The fix
belongs to placement: a larger or looser fence for the queue manager, and the global router's adjustment back
towards 0.25 so that it sees the pin access on M2 and M3.

The routing commands were run with the fill in the same script. ``filler_placement`` with RVT cells alone
stopped on the LVT rows (``DPL-0050``) after the routed database had been written, so the fill became a
stage of its own (``flow/fill.tcl``, every flavour) and the routed database was kept, with the route stage's
stamp renewed for the shortened script.

ROUTE2_RESULTS
