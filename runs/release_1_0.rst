Release 1.0: ``make signoff`` from a clean checkout
===================================================

This is the run that release 1.0 comes from. ``make signoff`` ran in a clean clone of the repository with an
empty build folder, at the Makefile's eight threads: every stage from synthesis to GDS, the hand-off views with
their read-back, ``signoff`` in full, and our own checks. The run is named ``route-4`` in ``runs/runs.csv``.

The pass started from commit ``b664d66``. While detailed routing ran, the clone was moved forward to commit
``fc0f5d8``, which changes ``flow/eco.tcl`` only (the ECO routes the whole block again along its guides,
``runs/eco_second.rst``); the ECO stage had not started, and every stage before it has the same inputs at both
commits, so its stamps, which hash the inputs, let them stand. Later commits change only documents, run records,
``signoff/pending`` and ``runs/signoff.csv``, and the skew table in the clocking document, which is filled from
this run's final database.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - synthesis
     - 144 s
     - the netlist of ``synth-slices`` (the RTL is unchanged)
   * - floorplan
     - 51 s
     - frozen outline; macro grid halo 1.9 um above and below the macros (``doc/floorplan.rst``)
   * - global placement, placement
     - 93 s, 167 s
     - setup +11.2 ps at SS after placement repair
   * - clock tree
     - 1,235 s
     - gate feeds, buffers off the macros, chains reordered by leaf (92.2% of core_clk shift paths within one
       leaf), 4,418 hold buffers at a margin of 5 ps; the same tree as the trial ``cts-trial-reorder-m5``
   * - global route
     - 1,124 s
     - no overflow (M2 37.1%, M3 41.7% of the adjusted tracks); after repair setup -34.1 ps at SS (``out3_ready``
       into the port's ``request`` register) and hold -23.8 ps at SS
   * - detailed route
     - 5,228 s
     - 18,715 / 3,004 / 1,839 / 71 / 17 / 5 / 5 / 0 violations in 8 passes; no antenna violation
