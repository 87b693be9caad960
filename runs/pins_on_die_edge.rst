Pins on the die edge
====================

A first global route of the placed design, run for a congestion estimate, warned about the block's own ports:

::

   [WARNING GRT-0036] Pin out2_data[74] is outside die area.
   [WARNING GRT-0036] message limit (1000) reached. This message will no longer print.

``place_pin -location`` takes the centre of the pin, and the floorplan had given it the edge itself, so every port
stuck out of the die by half its length (0.2 um). The database showed it directly:

::

   out2_data[74] 341134 165060 341534 165084      die xMax 341334
   apb_psel      187206   -200 187230    200

The floorplan now places each pin 0.2 um inside its edge (``pin_inset`` in ``flow/floorplan.tcl``), and
``scripts/check_floorplan.tcl`` fails any port that reaches outside the die L. Run on the old database, the check
failed as it should:

::

   check_floorplan: FAIL: pins: apb_paddr[11] reaches outside the die
   check_floorplan: 5 failures in build/flow/3_place.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ports reaching outside the die
     - 1,899
     - 0
   * - WNS at SS after placement (ps)
     - -72.3
     - -74.7
   * - TNS at SS after placement (ps)
     - -144.4
     - -144.7

The same route showed that ``repair_design`` left ``scan_en`` on one buffer driving 20,241 scan flops, because
case analysis holds it at 0 in the functional SDC and the resizer skips constant nets. It needs its own buffer
tree, which comes with the chain stitching.

Not finished: the global route itself. It was stopped in its overflow iterations, so it gives no congestion figure.
