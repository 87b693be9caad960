Synthesis at egress FIFO depths 4 and 6
=======================================

The block is built with ``EGRESS_FIFO_DEPTH`` = 2. The requirements plan four entries and accept two to six
after trial synthesis, and review entry E-3 estimated 98,700 to 100,750 cells at depth 4 against the
specification's ceiling of 100,000 synthesized cells. We synthesized commit 2e44f64 at depths 4 and 6 with the
flow's own settings (``ABC_AREA = 1``, slow corner). The only change was the default of
``OSU_EGRESS_FIFO_DEPTH`` in ``rtl/osu_switch.sv``, made in a separate checkout for each depth. Depth 6 needs
no other change, because the word FIFO's pointers wrap at ``DEPTH - 1`` and the bench's second configuration
already runs at depth 6.

::

   make synth NUM_CORES=2
   make floorplan NUM_CORES=2

The floorplan was run only for ``1_synth_units.rpt``, the cell count by unit. The depth 2 figures come from
the synthesis of run ``cts-8`` (commit 0ce4f62, 4 threads). Its RTL, ``flow/config.mk`` and
``flow/synth_keep.tcl`` are identical to those of 2e44f64, as the hashes in its synthesis stamp show.

Lines from ``1_synth_stat.txt``, depth 4:

::

   105790 4.09E+04 cells
   Chip area for top module '\osu_switch': 40889.874020
     of which used for sequential elements: 6283.688400 (15.37%)

Depth 6:

::

   117058 4.23E+04 cells
   Chip area for top module '\osu_switch': 42286.638020
     of which used for sequential elements: 6887.883600 (16.29%)

Results
-------

Cells and chip area are the synthesis report's, with the ten macros. Cell area is the floorplan's sum over
the LEF with the macros left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 2
     - Depth 4
     - Depth 6
   * - cells
     - 94,512
     - 105,790
     - 117,058
   * - against the ceiling of 100,000
     - 5,488 under
     - 5,790 over
     - 17,058 over
   * - flip-flops
     - 19,466
     - 21,546
     - 23,618
   * - clock gates
     - 136
     - 168
     - 200
   * - chip area (um2)
     - 39,446.9
     - 40,889.9
     - 42,286.6
   * - cell area (um2)
     - 12,529.9
     - 13,972.8
     - 15,369.6
   * - egress switch cells
     - 30,724
     - 40,666
     - 52,592
   * - queue manager cells
     - 36,672
     - 38,008
     - 37,350
   * - SLVT share of cells
     - 17.5%
     - 13.2%
     - 15.7%
   * - run time
     - 205 s at 4 threads
     - 267 s at 2 threads
     - 229 s at 2 threads

Two more entries in each of the four ports add 2,080 and then 2,072 flip-flops, which is 258 bits per entry plus
the wider pointers, and 32 clock gates, four per entry. The egress switch grows by 9,942 cells from depth 2 to 4
and by 11,926 from 4 to 6, about 1,240 and 1,490 cells per added entry. The queue manager moved by 1,336 and 678
cells with unchanged RTL, which is ABC's variation between runs. Depth 4 is 5,790 cells over the ceiling, well
beyond that variation and about 5,000 above E-3's estimate. Placement then adds taps and buffers on top.

The planned depth of 4 therefore cannot be built within the ceiling with this RTL, and neither can depth 6.
The block stays at depth 2, which the requirements accept and which is 5,488 cells under the ceiling.

Placement, timing and the bench were not run at depth 4. The floorplan keeps the frozen outline
(``FLOORPLAN_CELL_AREA`` of 14,935 um2), so its outline does not follow the larger area, and nothing but the
unit report was read from it. Depth 2 was not synthesized again, and the two trial runs went one after the
other on a shared machine, so the run times compare only roughly.
