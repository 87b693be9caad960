Clock tree by regions
=====================

The first tree (``cts_first.rst``) put the 16 whole-register clock gates on a tree of their own. The RTL now
gates each landing beat and FIFO entry in 64-bit slices (96 gates, ``doc/datapath.rst``), and this record
follows the tree from there to the one that the flow now builds (``flow/clock_tree.tcl``). All figures are at
SS with parasitics estimated from placement, on the placement of run ``place-4`` (WNS +9.0 ps, TNS 0, 99,983
cells, 47% of the core area).

Stock tree on the sliced gates (``cts-2``)
------------------------------------------

With 96 small gates the tree builder still made a macro tree for the gates and delayed the register tree to
match:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 96 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 11849 sinks.
   cts: core_clk register arrival at SS 354.0 to 488.6 ps, mean 403.4 ps

Hold repair then found 13,509 violating endpoints and added 4,445 buffers without meeting its margin (-128 ps
left, mostly scan shift paths between branches). The global-route stage's own hold repair on that database
had not finished its first pass after 45 minutes and was stopped. That stage now repairs setup only.

Where the time went
-------------------

A scratch copy of the tree stage (``build/exp``, not kept) printed the arrival of every register by 50 um
square and the chain of buffers behind the latest one:

::

   exp: chain core_clk pin ... wire6730 BUFx3 at 230.3 17.6      arrival  47.0
   exp: chain wire6729 BUFx6f at 230.3 108.2                     arrival  91.4
   exp: chain clkbuf_regs_0_core_clk BUFx24 at 168.9 132.6       arrival 142.1
   exp: chain clkbuf_1_1_0 ... clkbuf_6_47 (seven levels)        arrival 355.5
   exp: chain wire6736 BUFx4f at 277.6 186.3                     arrival 406.1
   exp: chain clkbuf_leaf_309 at 310.2 140.6                     arrival 505.8

Three causes show. The tree's root stands at the registers' centre, 130 um from the pin, and the port's
driver reaches it only after 142 ps. The tree's branch points in the east land on the SRAM columns and are
moved off them, so the registers in the channels between the columns hang on long wires (the east squares
were 50 to 80 ps later than the west). The gated registers come on top of that through the macro tree.

Trials
------

Each trial built the tree alone on the same placement, with the SRAM pins hung back as in ``cts-1``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register arrival at SS (ps)
   * - B
     - BUFx24 at the pin, gates off the tree
     - register tree mean 366.2 (gates not yet hung)
   * - C
     - as B, gates' nets listed in ``-clk_nets``
     - mean 449.1, gates still balanced on a macro tree
   * - D
     - as B, ICGx1 gates each with three BUFx8 leaves, hung on taps
     - gated branches up to 303 ps off the mean
   * - E
     - as D, clusters of 32 registers within 80 um
     - register tree mean 375.7
   * - F
     - as D, gates swapped to ICGx4 in the middle of their registers
     - 336 to 511, mean 388
   * - G
     - twelve regions fed from one buffered star, delay stages added one at a time
     - balance diverged, region means rose to 458 to 478
   * - H
     - twelve regions, each with its own trunk from the pin, delay stages counted at once
     - ungated 310 to 348, gated up to 450
   * - I
     - as H, gated branches built by the tree builder
     - 310 to 459
   * - J
     - as H, a late gate takes an earlier tap and BUFx4 stages in front of it
     - gated branches 63 to 81 ps off the mean in four rounds, 124 ps after restoring each gate's best round

Trial H is the flow's tree. The registers are split into twelve regions of about a thousand by k-means on
their location, each region gets a BUFx24 at its centre and its own tree, and each region buffer is fed by a
trunk of its own from a BUFx16f beside the pin's BUFx24. The regions' means came out between 213 and 323 ps,
and delay stages (BUFx4, counted at 22 ps each) in front of the early regions brought them to 315 to 341 ps.
The gates become ICGx4 in the middle of their registers, each with a BUFx8 leaf for every 24 of them, and are
hung on taps of the register tree chosen from the measured delay of their branch.

Trial J did not converge: restoring each gate's best round did not give back that round's arrival, since
every move also changed the load on the shared taps. The gated registers stay late. The latest gates stand in the strip east of the SRAM columns (x 320 to 325 um),
where no tap was early enough within reach: their branches take 80 ps and their taps arrive at 365 ps. The flow
now also offers the trunks, the region buffers and the delay stages as taps.

Flow run (``cts-3``)
--------------------

``make cts`` on this placement took 1,072 s on 8 threads. The tree stage printed:

::

   clock_tree: balance pass 0, region means 322 280 266 291 250 270 323 213 299 293 220 254 ps, target 323 ps
   clock_tree: region means 322 328 339 315 323 318 323 335 323 317 341 327 ps
   clock_tree: 26 delay stages in front of region buffers
   clock_tree: 288 leaf buffers behind the clock gates
   clock_tree: gated branches kept, up to 65.2 ps off the register mean of 346.7 ps

``scripts/check_targets.tcl`` on ``4_cts.odb`` (the functional SDC with its 5% derates, clock wires estimated
on M5, the late edge for insertion and the middle of early and late for the mean and skew) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``cts-1``
     - ``cts-3`` SS
     - ``cts-3`` FF
   * - insertion, latest register (ps)
     - 350
     - 516.9
     - 479.8
     - 308.3
   * - register mean (ps)
     -
     - 402.6
     - 360.9
     - 230.5
   * - spread outside scheduled groups (ps)
     - 80
     - 164.2
     - 139.3
     - 87.8
   * - SRAM offsets (ps)
     - 60 to 100, at most 150
     - 43.2 to 118.8
     - 60.7 to 138.9
     - 44.4 to 81.2
   * - hold buffers (share of cell area)
     - under 8%
     - 8,811, stopped at the cap
     - 8,443 (6.03%)
     -
   * - SLVT share of cells
     - at most 28%
     -
     - 12.4%
     -
   * - utilization over the L
     -
     -
     - 58.1%
     -

The latest registers are still the gated ones east of the SRAM columns (port 0's landing beat 1, slice 3 at SS,
port 3's FIFO entry 1, slice 2 at FF). After repair the stage reports -70.9 ps of setup at SS (port 2's output
rate word, behind ``out2_ready``) and -94.3 ps of hold at SS and -68.6 ps at FF, on scan shift paths into the
gated FIFO and landing registers. The hold repair stopped short of its margin (``RSZ-0064``) with 8,443
buffers. The check fails on insertion, on the spread at both corners, and on the skew table, which still
holds the first tree's offsets.

Not done in this run: a tree whose gated registers come within the spread, and the SRAM offsets brought into
60 to 100 ps at SS (the enqueue context is 139 ps early).
