Clock tree of the second pass
=============================

These runs build the tree of the second pass on the placement of ``place-F`` (``runs/place_channels.rst``),
following the latency budget of the clocking document: SLVT buffers throughout, the wrapper's ICGx1_ASAP7_75t_R
kept at every clock gate, leaves by k-means of 16 registers. Figures are at SS with the late derate unless a
corner is named. The tree estimates use M5's resistance before routing (``set_wire_rc -clock -layer M5``).

Hub (``cts-trial-hub``)
-----------------------

The trunks started at a hub BUFx24 at the registers' centre instead of at the pin, so that their lengths would
differ less. The centre fell at (143.4, 128.0) um, 222 um of wire from ``core_clk`` on the south edge at x 237.6
um:

::

   clock_tree: hub at 143.4 128.0 um
   clock_tree: balance pass 0, region means 300 328 296 314 277 268 293 294 327 298 374 347 ps, target 374 ps
   clock_tree: balance pass 1, region means 404 391 399 398 400 414 397 397 390 400 374 389 ps, target 374 ps

The farthest region (around 233, 229 um) sat 413 um of wire from the pin through the hub, against 233 um
directly, and it set the target for all. The delay stages were also counted at 16 ps where an SLVT BUFx4 gives
about 21 ps, so every region overshot. The hub was dropped and the stage counted at 21 ps. Stopped before the
gates were hung.

Gates driving their leaves (``cts-trial-icg``)
----------------------------------------------

Trunks from the pin balanced the twelve regions within 20 ps:

::

   clock_tree: balance pass 0, region means 290 257 253 230 277 254 222 237 188 279 289 253 ps, target 290 ps
   clock_tree: balance pass 2, region means 290 297 293 292 296 294 284 299 291 279 289 294 ps, target 290 ps
   clock_tree: register tree mean arrival at SS 291.1 ps
   clock_tree: round 0, register mean 353.5 ps, gated branches up to 223.4 ps off it
   clock_tree: round 2, register mean 362.5 ps, gated branches up to 171.4 ps off it

The ICGx1 driving up to four BUFx8 leaves spread over its 64 registers was so slow that no tap was early enough,
and the gated registers pulled the mean up by 70 ps. The run also stopped when the constraints were read again
while the gates were off the tree (STA-2204, fixed in the functional constraints). Each gate now drives a
BUFx16f beside it, which drives the leaves.

Tree of the pass (``cts-4``)
----------------------------

::

   clock_tree: round 0, register mean 317.3 ps, gated branches up to 111.7 ps off it
   clock_tree: round 1, register mean 315.8 ps, gated branches up to 59.6 ps off it
   clock_tree: gated branches kept, up to 66.2 ps off the register mean of 316.1 ps
   [INFO RSZ-0046] Found 13325 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6718 hold buffers.

``scripts/check_targets.tcl`` on ``4_cts.odb``:

::

   slow: 18025 registers, insertion up to 505.3 ps (...g_port[2].u_egress_port.u_word_fifo.g_entry[1].g_slice[0].stored_slice[19]$_DFF_P_/CLK), mean 333.3 ps, skew 202.3 ps
   fast: 18025 registers, insertion up to 323.5 ps (...g_port[0].u_egress_port.g_landing[1].g_slice[3].stored_slice[0]$_DFF_P_/CLK), mean 230.8 ps, skew 110.0 ps
   hold buffers: 1009.8 um2 of 16038.2 um2 (6.30%)
   SLVT: 14828 of 115989 cells (12.8%)

The latest register's clock path shows the cause:

::

   27   89.1   53.7   31.1  245.0 ^ core_clk_region_11/Y (BUFx24_ASAP7_75t_SL)
    1   12.3  194.1  153.4  398.3 ^ ...u_word_fifo.g_entry[1].g_slice[0].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    4   23.0   31.2   53.0  451.4 ^ clkdrv_..._u_icg/Y (BUFx16f_ASAP7_75t_SL)
   21   18.3   33.2   52.4  503.8 ^ clkleaf_..._u_icg_0/Y (BUFx8_ASAP7_75t_SL)

Two of the 96 gates, port 2's FIFO slices of both entries, were put at the centre of their registers' box,
which lies on the east buffer column. Legalization moved the gate to the gap between banks 1 and 2 and its
BUFx16f 58 um away, so the ICGx1 drove 12.3 fF at 194 ps of slew. Every other gate is within 4.4 um of its
driver. The other visible cost is in the delay stages and trunk repeaters, on which gates hang as taps: the
wire from such a tap to a gate adds its load to the trunk, and the registers of that region move later after
they were balanced.

.. list-table::
   :header-rows: 1

   * - Figure at SS (FF)
     - ``cts-3`` (first pass)
     - ``cts-4``
   * - register mean before the gates (ps)
     - 360.9
     - 291.1
   * - insertion, latest register (ps)
     - 479.8 (estimate)
     - 505.3 (323.5)
   * - skew outside scheduled groups (ps)
     - 139.3 (estimate)
     - 202.3 (110.0)
   * - hold buffers
     - 8,443 (6.0%)
     - 6,718 (6.3%)

``cts-4`` is the tree that went on to global and detailed routing in this pass, because its global route had no
overflow and setup within 3.3 ps, and a second tree run would have cost the pass its sign-off run. Its insertion
and skew miss their targets.

Gate feeds (``cts-trial-feed``)
-------------------------------

A trial on the same placement, at four threads in a scratch folder, with two changes to ``flow/clock_tree.tcl``:
every gate, gate driver and leaf is placed outside the macros and their keep-outs, and each gate hangs on its
tap through a BUFx4 of its own placed at the tap, so that the wire to the gate no longer loads the trunk.

::

   clock_tree: round 0, register mean 300.5 ps, gated branches up to 66.6 ps off it
   clock_tree: round 1, register mean 300.4 ps, gated branches up to 38.6 ps off it
   slow: 18025 registers, insertion up to 412.7 ps (u_egress_switch/g_port[0].u_egress_port.out_data[22]$_DFFE_PP_/CLK), mean 317.3 ps, skew 128.4 ps
   fast: 18025 registers, insertion up to 311.4 ps (u_egress_switch/g_port[3].u_egress_port.out_data[248]$_DFFE_PP_/CLK), mean 217.2 ps, skew 126.0 ps
   hold buffers: 1014.8 um2 of 16077.6 um2 (6.31%)

Insertion fell by 93 ps and skew at SS by 74 ps, but skew at FF rose by 16 ps, and both still miss. The latest
registers are now the egress output registers at the east edge, in the region whose trunk is longest after the
south-west arm's. This tree was not routed in this pass.

Scan chains reordered by leaf (``cts-trial-reorder``, ``cts-trial-reorder-m5``)
-------------------------------------------------------------------------------

Two more trials add a reorder of the scan chains after the tree of ``cts-trial-feed``: each chain keeps its
length, its flops, its domain order, its lockup latches and the rule that no chain ends on a crossing source,
and the flops of each domain's part are walked leaf by leaf. The step traces every chain again and stops on a
mismatch, and it was seen to stop on a copy with one scan input wired to the wrong net. The scan shift
simulation passed on all 16 chains of a reordered database of the first pass.

::

   scan_reorder: domain      paths   before    after
   scan_reorder: tod_clk        23    95.7%    95.7%
   scan_reorder: pclk           84    70.2%    90.5%
   scan_reorder: core_clk    18003    37.4%    92.2%
   scan_reorder: scan wire estimate 68874 um before, 51951 um after

With the tree stage's hold margin of 15 ps, the shorter scan wires left more shift paths inside the margin, and
repair added more buffers, though smaller ones. With a margin of 5 ps, hold buffers fell to a quarter of the
feed trial's area. The post-route ECO repairs hold again on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Trial (all at four threads)
     - Hold margin (ps)
     - Hold buffers
     - Share of cell area
     - Cells
     - Hold WNS after repair, SS / FF (ps)
   * - ``cts-trial-feed``
     - 15
     - 6,355
     - 6.31%
     - 116,487
     - not read
   * - ``cts-trial-reorder``
     - 15
     - 8,912
     - 3.57%
     - 110,634
     - not read
   * - ``cts-trial-reorder-m5``
     - 5
     - 4,418
     - 1.56%
     - 106,107
     - -29.4 / -21.5

The tree itself is the feed trial's in all three (insertion 412.7 ps and skew 128.2 ps at SS, 125.9 ps at FF).
These trials were not routed in this pass. They are the tree stage of the next one.

Global route of the reordered tree (``grt-trial-m5``)
-----------------------------------------------------

The database of ``cts-trial-reorder-m5`` went through the global-route stage at four threads: no overflow,
25.8% of the adjusted resources used. After the stage's repair, setup missed by 70.1 ps at SS into
``u_egress_switch/g_port[1].u_egress_port.out_data[228]``, on the path from ``out1_ready``, which arrives 550 ps
into the cycle and enables the port's whole output register. On ``cts-4`` the same path had +136.4 ps on the
final database, because the output registers were clocked late. Hold stood at -39.5 ps at SS. This is the
path that a registered ready would remove, and it is open.

The flow now builds this tree (gate feeds, keep-outs, chains by leaf, hold margin 5 ps at the tree). Its
detailed routing and sign-off have not been run.
