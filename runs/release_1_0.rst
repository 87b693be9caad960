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
   * - post-route ECO
     - 6,533 s
     - see below
   * - fill, final, GDS
     - 31 s, 337 s
     - final database, netlist, SPEF and GDS
   * - hand-off views
     - (not timed)
     - every view written one corner or mode a session; read back in both modes: 1,899 pins agree across the
       views, and every port is constrained

Post-route ECO
--------------

The ECO of commit ``e73ae6f`` (``flow/eco.tcl``) extracted the routed database, repaired it, rerouted the whole
block along its guides and extracted it again. Its own figures, on the flow's constraints:

::

   eco: before, slow: setup 4.4 ps, hold -31.4 ps
   eco: before, fast: setup 184.1 ps, hold -50.9 ps
   eco: before, 535 electrical violations
   [INFO RSZ-0034] Found 360 slew violations.
   [INFO RSZ-0038] Inserted 555 buffers in 360 nets.
   [INFO RSZ-0046] Found 1110 endpoints with hold violations.
       final |       0 |    4050 |            0 |    +0.7% |   5.009 |   0.000 | u_egress_switch/g_port[3].u_egress_port.out_data[80]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 4050 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 0 port buffers
   eco: 4605 instances added, 8873 nets changed, 104712 nets routed again along their guides
   eco: after, slow: setup -79.1 ps, hold 12.3 ps
   eco: after, fast: setup 171.7 ps, hold 1.0 ps
   eco: after, 103 electrical violations

Hold repair ended within the new cap of 6% (4,050 buffers, 3.5% of the instances), and no input port drove a
cell directly in this pass, so the port-buffer step added nothing. The router's passes ended at 21,269 / 3,296 /
1,961 / 61 / 14 / 3 / 3 / 0 violations, 81 minutes, with no antenna violation.

The repair worked on wires estimated for the new and changed nets, and the reroute of the whole block then
changed them. After it, 103 pins were over the slew limit at SS, the worst at 937 ps against 320 on the input of
``u_egress_switch/wire12276``, a long-wire buffer of the egress switch, and setup stood at -79.1 ps at SS on the
ECO's own extraction. A second repair on the extracted reroute is what the stage lacks; it has not been run.

Clock tree after routing
------------------------

``scripts/check_targets.tcl`` on the final database with its extracted parasitics (the log of ``make
signoff``'s own call is ``build/flow/check_targets.log``; the figures below are from the same script run by hand
on the same database, whose log filled the skew table):

::

   slow: 18025 registers, insertion up to 482.1 ps (u_egress_switch/g_port[1].u_egress_port.u_word_fifo.g_entry[0].g_slice[3].stored_slice[22]$_DFF_P_/CLK), mean 321.7 ps, skew 199.3 ps
   fast: 18025 registers, insertion up to 327.4 ps (u_egress_switch/g_port[3].u_egress_port.g_landing[1].g_slice[7].stored_slice[45]$_DFF_P_/CLK), mean 221.2 ps, skew 128.1 ps
   hold buffers: 316.5 um2 of 15741.7 um2 (2.01%)
   SLVT: 15192 of 111364 cells (13.6%)
   utilization over the L at the frozen outline: 53.0% (placed cells at RTL freeze 14935 um2, macros 27270 um2, L 79620 um2)
   utilization over the L in this database, not judged: 54.0% (cells 15742 um2)

The SRAM offsets run from 14.5 ps (bank 1, lower half) to 124.7 ps (the links) at SS; they are in the skew table
of the clocking document. Insertion came down from 534.7 ps (``route-3``) to 482.1 ps and skew from 242.2 ps to
199.3 ps at SS, both still missed.

The latest leaf is the clock gate of port 1's word FIFO, entry 0, slice 3. In sign-off's worst hold path at FF,
its driver ``clkdrv_..._u_word_fifo_g_entry_0__g_slice_3__u_clock_gate_u_icg`` carries 50.1 fF through five
pins, and the leaf buffer behind it arrives 88.8 ps after it, where the neighbouring landing gate's leaf takes
18.7 ps. The worst hold path of each corner (SS, TT and FF) ends in that slice, fed from a landing or output
register of the same port (at FF, a landing register clocked 116 ps earlier than the slice):

::

   Startpoint: u_egress_switch/g_port[1].u_egress_port.g_landing[1].g_slice[6].stored_slice[62]$_DFF_P_
   Endpoint: u_egress_switch/g_port[1].u_egress_port.u_word_fifo.g_entry[0].g_slice[3].stored_slice[0]$_DFF_P_
        5   50.1461    0.0133    0.0171    0.2220 ^ clkdrv_u_egress_switch_g_port_1__u_egress_port_u_word_fifo_g_entry_0__g_slice_3__u_clock_ga
        4    3.0162    0.0177    0.0888    0.3108 ^ clkleaf_u_egress_switch_g_port_1__u_egress_port_u_word_fifo_g_entry_0__g_slice_3__u_clock_g
                                       -0.0546   slack (VIOLATED)

The ECO destroyed and rerouted the clock nets with the signal nets, and it repaired hold before that reroute;
whether the reroute lengthened this clock net has not been checked against the routed database before the ECO.

Sign-off
--------

``signoff`` 1.6d ran in full from ``make signoff`` at eight checks in parallel (``build/flow/signoff``, 84 minutes,
``routing`` the longest at 5,068 s), while a ``--record`` run shared the machine. Its verdict:

::

   SIGNOFF FAIL osu_switch (not signed off): 22 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, placement, coverage, bench, grid, equiv, crossings, parasitics, corners,
       macros, rtl, gatesim, power, ir, mutants, exceptions, constrained, sdc, goals
     - pass; power 140.5 mW on the workload at TT; IR drop VDD 1.68%, VSS 1.83% (7.98% on VDD in ``route-3``);
       mutants 29 of 30, 20 of 20 in control; equivalence proved but for 8 of 57,544 compare points, which rest on
       20,000 random cycles
   * - slack
     - setup -22.2 ps at SS in func (13 endpoints, ``u_block_buffer/read_bank[1]`` into port 0's landing stage);
       hold -50.9 ps at SS, -51.0 ps at TT, -54.6 ps at FF in func and shift (418 endpoints at FF), into port 1's
       word FIFO (section above)
   * - clocks
     - port-register skew 82.6 ps at SS, 71.3 ps at TT, 78.5 ps at FF against 55.6 (638 of 1,786 registers outside
       at SS, port 3's output registers the latest); clock-pin slew 75.0 ps at TT on 7 of 18,140 pins against 60
   * - electrical
     - 102 pins over the slew limit at SS (worst 0.937 ns against 0.32 on ``u_egress_switch/wire12276/A``), 10 at
       TT, 9 at FF; ``u_egress_switch/_41820_/Y`` at 48.6 fF against 23.04
   * - routing
     - Min_Area 39,765 (33,437 on M2), Corner_Spacing 10,905 (7,091 on M3), 42 end-of-line and spacing markers;
       note: "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it"
   * - drc
     - V1.M2.EN.2 39,419, M3.S.6 2,858, M2.S.6 419, V1.S.3 25, M2.S.2 3, M4.S.2 2 on 196 of 980 windows; 117,885
       markers in the 19 rules that stock blocks break too, not judged; 20 routed shapes missing from the GDS
   * - lvs
     - the same 20 shapes (M2, for example at 334.014 19.017 um) missing from the GDS; otherwise 6 of 7 items pass
   * - record
     - ``runs/signoff.csv`` still held ``route-3``'s figures (cell area 16,113 um2, hold -124.6 ps) and no power
       figure; a ``--record`` run of the same build (``build/signoff_record``, started two minutes after the
       first) renewed it with the same figures, and ended in SIGNOFF FAIL with routing, drc and lvs failed and
       slack, clocks and electrical open

The cause of the routing, and likely of the DRC failures, is the ECO stage's order: it wrote ``5_3_eco.odb``
after ``extract_parasitics``, which drops the detailed router's patch shapes, where ``flow/detail_route.tcl``
writes without extracting and ``flow/final.tcl`` writes before it. The DEF of the routed database before the
ECO (``5_2_route.odb``, written by ``write_def`` in a session of its own) holds 183,281 patch rectangles in its
wiring, mostly small M2 end extensions such as ``NEW M2 ( 135297 89253 ) RECT ( -23 -9 0 9 )``; the final DEF
holds none. The 33,437 M2 Min_Area markers and the V1 enclosures are what those patches supply. The missing GDS
shapes have no cause found yet.

Own checks
----------

- ``make check-floorplan`` on the final database: FAIL, "utilization: 94.2% is outside 50% to 65%". The check
  counts every cell, filler cells included, so it cannot pass on a filled database; it was written for the
  floorplan and placement stages. This is a fault of our check, listed and not yet mended.
- ``make check-targets``: FAIL on insertion (482.1 ps) and skew (199.3 ps at SS, 128.1 ps at FF); every SRAM
  offset matches the skew table within 15 ps, hold buffers are 2.01% and SLVT 13.6%.
- ``make scan-shift`` on the routed netlist: PASS, 16 chains of 1,133 flops, two lockup latches on chain 0.
- ``make four-state``: PASS.

``make signoff`` therefore ended with an error (exit 2), as it must while any check fails.

Release verdict
---------------

``signoff run signoff/osu_switch.toml --release`` ran on the same build once the ``--record`` run had renewed
``runs/signoff.csv`` (``build/signoff_release``, eight checks in parallel, 86 minutes). The release bars leave
nothing open, so the pending rows count as failures. Its verdict, as it came:

::

   SIGNOFF FAIL osu_switch (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against the renewed figures. Release 1.0 is tagged ``v1.0`` on the commit that holds
this record; it is a hand-off of a block that is not signed off.
