First clock tree
================

``flow/cts.tcl`` builds the tree on the placement of ``place_fence.rst`` (``build/flow/3_place.odb``). The SRAM
clock pins are disconnected first, so that the tree builder does not give the macros a tree of their own. The
tree uses LVT buffers (BUFx4 to BUFx16f, a BUFx24 root) with the clock wires estimated on M5, and sink
clusters of up to 24 registers within 60 um. Each SRAM clock pin then gets a BUFx4 of its own beside the pin,
fed from the tree net whose arrival brings the pin about 80 ps ahead of the registers' mean. The script
measures the buffer and its wire, chooses the tap again twice, and keeps the tap that came nearest. After the
tree the SDC is read again with ``::clock_tree_built`` set, timing is repaired at SS and hold at both corners.

Tree
----

::

   cts: core_clk register arrival at SS 352.7 to 516.9 ps, mean 402.6 ps
   Clock core_clk
    479.51 source latency u_egress_switch/g_port[1].u_egress_port.landing_write$_SDFFE_PN0P_/CLK ^
   -196.97 target latency u_egress_switch/g_port[1].u_egress_port.g_landing[1].u_clock_gate.u_icg/CLK ^

The tree misses both of its targets. Insertion reaches 517 ps against 350, and the registers spread over
164 ps against 80. The tree builder put the 16 clock gates of the egress landing stages and FIFOs, which carry
6,176 registers between them, on a tree of their own with four clusters of up to 333 um, built each gate's
subtree apart, and then delayed the register tree to balance the two:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 11850 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 333.2 um.

A first try with the stock clustering (by buffer capacitance, 1,558 clusters) and a BUFx12 root had a mean of
435.8 ps. Clusters of 24 registers (495 clusters) and the BUFx24 root took 33 ps off the mean and nothing off
the spread. A try with each clock gate in a cluster of its own (``-macro_clustering_size 1``) stopped in the
tree builder:

::

   [INFO CTS-0207]  Dummy loads inserted 7
   [CRITICAL ORD-2008] unknown master term type

SRAM branches
-------------

The first version chose taps on arrival alone and weighed distance at 0.1 ps a micron. It picked far taps
whose wire it could not predict, so the offsets swung between rounds (bank 0's upper half from 40 to 116 ps).
Distance now costs 1 ps a micron and the best round is kept:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Offset at SS (ps)
   * - bank 0, lower half
     - 43.2
   * - bank 0, upper half
     - 118.8
   * - bank 1, lower half
     - 86.4
   * - bank 1, upper half
     - 87.3
   * - bank 2, lower half
     - 46.3
   * - bank 2, upper half
     - 72.3
   * - dequeue context
     - 79.6
   * - enqueue context
     - 81.1
   * - rate context
     - 74.9
   * - slot links
     - 55.3

Every offset is within 150 ps, and six of ten fall in the planned 60 to 100 ps. The offsets are taken against
a register mean that itself misses the insertion target.

Repair
------

Before repair the tree left -118.3 ps of setup at SS and -97.4 ps of hold. On the earlier placement the same
tree gave 14,005 hold violations, most of them shift paths between registers on different branches, which is
the 164 ps spread showing through.

On this placement the setup repair reached -17.5 ps (100 endpoints, port 2's output word behind
``out2_ready``). The hold repair found 13,642 violating endpoints, used its whole allowance of 8,811 buffers
(8% of the instances, 2.2% more area) and stopped the stage with the worst hold still at -85.2 ps:

::

   [INFO RSZ-0046] Found 13642 endpoints with hold violations.
       final |       0 |    8811 |            0 |    +2.2% | -85.247 | -51452.906 | u_egress_switch/g_port[2].u_egress_port.out_data[49]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The stage now catches the error and writes its database, so that the misses show in its reports. No more
buffers are allowed, since the cap stands for the hold-buffer budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First tree (``cts-1``)
   * - insertion, latest register at SS (ps)
     - 350
     - 516.9
   * - register spread at SS (ps)
     - 80
     - 164.2
   * - register mean at SS (ps)
     - 
     - 402.6
   * - SRAM offsets (ps)
     - 60 to 100, at most 150
     - 43.2 to 118.8
   * - WNS at SS after repair (ps)
     - 
     - -17.5
   * - worst hold after repair (ps)
     - 
     - -85.2
   * - hold buffers
     - under 8% of cell area
     - 8,811 (the cap), 2.2% more area

A second run with the error caught reached the same figures and legalized the hold buffers (average move
0.1 um, largest 29.7 um), then stopped in its reports on ``report_worst_slack -corner``, which this OpenSTA does
not take. Make deleted the half-written ``4_cts.odb``. The reports now use ``report_checks -corner``, and the
database is written before them. No tree database exists yet.

Two warnings of every multi-corner session need a look before hold is judged. The fast SIMPLE library in the
platform's list is a newer release than the slow one and lacks some XOR and XNOR arcs (``STA-1111``), and each
fakeram Liberty file is read only for the first corner (``STA-1140 library fakeram7_256x256 already exists``),
so the macros may have no fast-corner view in these sessions.

Open: the clock gates' branches must join the register tree at the same depth (or the gates be placed as
registers for the builder), which is the next tree run. Not run yet: global routing, detailed routing and the
skew table from a routed tree.

Balancing levels
----------------

One more trial (``build/cts-try``) added ``-balance_levels`` to ``clock_tree_synthesis``, which should keep the
number of levels alike on both sides of a clock gate. The register arrivals came out exactly as in ``cts-1``:

::

   cts: core_clk register arrival at SS 352.7 to 516.9 ps, mean 402.6 ps

The option does not join the gated branches to the register tree, so the run was stopped after the tree and
the flow keeps its settings. The fix must change the structure of the tree around the 16 gates.
