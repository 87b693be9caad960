Release 1.0: ``make signoff`` from a clean checkout
===================================================

This is the run that release 1.0 comes from. ``make signoff`` ran in a clean clone of the repository with an
empty build folder, at the Makefile's eight threads: every stage from synthesis to GDS, the hand-off views with
their read-back, ``signoff`` in full, and our own checks. The run is named ``route-4`` in ``runs/runs.csv``.

An earlier pass of the same commit reached the post-route ECO and died with the machine that ran it, so none of
its databases survived. Its figures are quoted below only where they explain a change, as "the first pass".
This pass started on a new machine from commit ``f86d2dd``. While detailed routing ran, the clone was moved
forward to commit ``e73ae6f``, which changes ``flow/eco.tcl`` only (a hold-buffer cap of 6% instead of 3%, and a
port buffer for each input port that drives a cell directly); the ECO stage had not started, and every stage
before it has the same inputs at both commits, so its stamps, which hash the inputs, let them stand. Commit
``bb69a9d`` between them adds ``scripts/skew_table.py``, which no stage reads. Later commits change only
documents, run records, ``signoff/pending``, ``runs/signoff.csv`` and the figures of the skew table in the
clocking document, which ``scripts/skew_table.py`` fills from this run's final database.

Flow
----

The times are wall-clock times at 8 threads on a machine shared with other runs during synthesis and
placement (the CI run of the new machine).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - synthesis
     - 197 s
     - the netlist of ``synth-slices`` (the RTL is unchanged)
   * - floorplan
     - 65 s
     - frozen outline; macro grid halo 1.9 um above and below the macros (``doc/floorplan.rst``)
   * - global placement, placement
     - 258 s, 211 s
     - setup +11.2 ps at SS after placement repair
   * - clock tree
     - 1,135 s
     - gate feeds, buffers off the macros, chains reordered by leaf, 4,418 hold buffers at a margin of 5 ps;
       latency 131.4 ps (links macro) to 396.9 ps (``out_data[22]`` of port 0) before routing; the same tree as
       the trial ``cts-trial-reorder-m5`` and as the first pass
   * - global route
     - 1,404 s
     - no overflow (M2 37.2%, M3 41.9% of the adjusted tracks); 652 slew buffers on 315 nets; after repair setup
       -18.5 ps at SS (``out_data[41]`` of port 3, behind ``out3_ready``), hold -37.7 ps at SS and -51.3 ps at FF
       on scan shift paths into the egress FIFOs
   * - detailed route
     - 5,226 s
     - 19,145 / 2,945 / 1,850 / 42 / 0 violations at the end of 5 passes; no antenna violation; 1.34 m of wire
       (M3 the most, 0.38 m), 1.21 million vias
