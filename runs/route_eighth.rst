Tree ECO towards the clock targets: run route-8
===============================================

Run ``cts-14`` (``runs/cts_clock_routes.rst``) was routed with 0 violations and, extracted before any ECO,
missed the insertion target at 366.3 ps and the skew target at 101.0 ps at SS: the trunks to the north-east
corner came out 40 to 53 ps later than the global routes that balanced them. This run takes that build on
from its routed database, with a tree ECO that changes the tree from the extracted delays.

``route-8`` is not a run from a clean checkout. It is ``cts-14``'s build folder (synthesis to detailed route
with the RTL and flow of commit ``066baf3``), restarted at the post-route ECO: ``make eco`` at 8 threads with
the flow of commit ``b9dee30`` (the ECO's inputs are those of ``066baf3``), then, in the same folder with the
flow of commit ``16b2b23``, ``make gds`` (tree ECO, fill, final, GDS) at 8 threads, ``signoff run
signoff/osu_switch.toml -j 8 --record`` and the own checks of ``make signoff``. Commit ``0a678ff`` adds ``make
signoff-build``, which runs those last steps on the build folder as it stands.

Post-route ECO
--------------

``flow/eco.tcl`` as in ``route-6`` (9,282 s at 8 threads, two rounds):

::

   eco: before, slow: setup 28.9 ps, hold -8.5 ps
   eco: before, fast: setup 197.4 ps, hold -25.7 ps
   eco: before, 756 electrical violations
   round 1: 454 slew nets (716 buffers), 669 hold endpoints (834 hold buffers); 1,550 instances added,
            108,490 nets routed again along their guides, 0 routing violations
   eco: round1, slow: setup 19.7 ps, hold 10.0 ps;  fast: setup 185.0 ps, hold -12.0 ps;  92 electrical
   round 2: 62 slew nets (71 buffers), 123 hold endpoints (151 hold buffers); 428 nets routed again, 0 violations
   eco: after, slow: setup 23.6 ps, hold 16.1 ps
   eco: after, fast: setup 214.8 ps, hold -4.4 ps
   eco: after, 5 electrical violations (worst wire11537/A, 351.5 ps against 320)

The ECO ended with hold 4.4 ps short at FF, where ``route-6``'s ended at +4.9 ps: the second round's repair
works on round 1's extraction and its reroute moves the wires again.

Tree ECO
--------

Changes since ``route-6``'s tree ECO (commits ``07bf21d``, ``7f54a3d``, ``16b2b23``; doc/clocking.rst, Tree
ECO after routing):

1. The port-window step now moves every region and hub towards the clock targets as well, one step of one
   group at a time by a cost of skew, latest arrival and port window, with setup slack read over the paths to
   and from other groups only. In ``route-6`` the old step moved nothing, since it took each group's worst
   slack over all its paths, those inside the group too.
2. A register clock pin over 62 ps of slew at SS gets a BUFx8 beside it on its leaf's net.
3. A router that stops on DRT-1231 (a pin without an access point) takes the named pin's net off its wire
   and runs again, up to four attempts.

The plan on the ECO's database (``build/flow/5_3_tree.log``):

::

   tree_eco: a delay stage takes 24.8 ps at slow, 15.9 ps at fast
   tree_eco: port registers within 51.2 ps of the mean before (window 55.5, aim 45.5)
   tree_eco: before the tree moves: slow skew 96.9 ps, latest 358.9 ps, fast skew 82.6 ps, latest 259.9 ps
   tree_eco: core_clk_region_27 to step -1: slow skew 94.5 ps, latest 358.9 ps, fast skew 79.7 ps, latest 256.8 ps
   tree_eco: core_clk_region_21 to step 1: slow skew 88.8 ps, latest 358.9 ps, fast skew 78.6 ps, latest 256.8 ps
   tree_eco: core_clk_hub_5 to step 1: slow skew 78.9 ps, latest 358.9 ps, fast skew 66.4 ps, latest 256.8 ps
   ...
   tree_eco: core_clk_hub_4 to step -1: slow skew 70.4 ps, latest 348.5 ps, fast skew 61.6 ps, latest 253.4 ps
   tree_eco: core_clk_hub_14 to step -1: slow skew 69.5 ps, latest 345.4 ps, fast skew 58.7 ps, latest 248.7 ps
   tree_eco: core_clk_region_4 to step 1: slow skew 63.1 ps, latest 340.1 ps, fast skew 58.7 ps, latest 248.7 ps
   tree_eco: after the tree moves (expected): slow skew 63.1 ps, latest 340.1 ps, fast skew 58.7 ps, latest 248.7 ps
   tree_eco: port registers within 36.3 ps of the mean expected after all moves

It took out the delay stages in front of hubs 4, 9 and 12 and regions 27 and 33, put one in front of regions
4 and 21 and hub 5, and a repeater in front of hub 14. Step 1c gave the far register of port 1's output
pointer (66.7 ps of slew at SS) a BUFx8 of its own. The repair then found 412 hold endpoints and put in 790
hold buffers; 1,537 nets were routed again.

The router stopped on DRT-1231 after its second pass (1,445 and 211 violations), at the SI pin of an egress
FIFO register, whose net lost its wire, and the second attempt started over.

The second attempt ended after all 64 passes at 171 violations, the last 60 passes without progress (72
shorts, 83 end-of-line keep-outs, 15 spacing and 1 cut short, all on M2, between old nets and the nets of new
hold buffers, mostly in the egress rows at y 188 to 194 um near hubs 9 and 12). The stage then kept the ECO's
database as its result (``5_3_tree.failed``: "the router ended at 171 violations"; 5,949 s), and fill, final
and GDS ran on the ECO's database. So ``route-8``'s final database has no tree moves: its tree is ``cts-14``'s
after the post-route ECO.

Only the changed nets are routed, around the fixed wires of the rest, so the router could not move the old
wires that the new cells' pins needed. Commit ``a5f7240`` makes the stage take the wires off every net named
in the violations and route again, up to two more times. That stage was started again on the same ECO
database (``tree-8b`` below).

Own checks on the final database
--------------------------------

``make check-floorplan``, ``check-targets`` (with ``6_final.spef`` at both corners), ``scan-shift`` on the
final database and ``four-state``, as ``make signoff`` runs them:

::

   check_floorplan: PASS (utilization 54.8% with taps, fill left out)
   PASS scan_shift: 16 chains of 1216 flops
   PASS four_state
   slow: 19353 registers, insertion up to 358.9 ps (port 3, g_landing[1].g_slice[6]), skew 96.9 ps
   fast: 19353 registers, insertion up to 259.9 ps (port 3, present_copy[7]), mean 198.2 ps, skew 82.6 ps
   hold buffers: 259.0 um2 of 16109.9 um2 (1.61%)
   SLVT: 18686 of 109358 cells (17.1%)
   check_targets: FAIL: slow insertion 358.9 ps (350), slow skew 96.9 ps (80), fast skew 82.6 ps (80),
                  and five rows of the skew table (filled from route-6) off by more than 15 ps

The skew table is to be filled again from the final database; bank 2's lower half comes 22.8 ps behind the
register mean at SS and 24.4 ps behind it at FF (design review C3-5), where the table, from ``route-6``, has it
1.3 ps ahead.

Sign-off: signoff-8
-------------------

``signoff run signoff/osu_switch.toml -j 8 --record --out build/signoff8`` on the final database (the ECO's,
since the tree ECO fell back), started at 04:10 UTC. The check lines as the run printed them:

::

   PASS  size, design, structure, placement, bench, coverage, grid, crossings, equiv, lvs, power
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst wire11537/A 0.3515 ns (at most 0.32), u_block_buffer/_2688_/B 0.3259 ns
   PASS  parasitics, corners
   FAIL  slack        37 of 39 items passed
         fail hold/func/FF: -0.004379 ns, u_ingress_pipeline/u_bank_aligner.write_data[169]$_DFFE_PP_/QN to
              u_block_buffer/g_bank[2].u_lower.u_macro/wd_in[169]; 1 of 40795 endpoints miss (shift/FF the same)
   PASS  macros
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl, exceptions
   OPEN  clocks       20 of 22 items passed
         fail slew/func/TT: 63.049 ps (at most 60), u_egress_switch/g_port[1].u_egress_port.present_copy[3]$_SDFF_PN0_/CLK;
              1 of 19468 pins over (shift/TT the same)
   PASS  constrained, sdc, routing, mutants

- ir: the worst drop is 9.0 mV (1.28%) on VDD in the 50 um square at x 100, y 150 um and 10.1 mV (1.44%) on
  VSS at x 250, y 50 um (``scripts/ir_map.py`` on ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). The
  square beside bank 1 (x 200, y 150 um) reads 7.1 mV (1.01%) on VDD and 6.1 mV on VSS. In ``signoff-6`` the
  worst was 2.09% at the trunk buffers beside the clock pin; the spread root of ``cts-14`` has taken it away.

  ::

     worst drop in each 50 um square, mV, VDD
     y \ x      0     50    100    150    200    250    300
       250                  3.9    3.2    5.7           3.6
       200                  6.4    6.2    6.0    6.8    6.3
       150    4.6    7.8    9.0    6.1    7.1    6.0    5.4
       100    3.3    4.7    5.5    5.3    7.0    6.8    6.4
        50    3.2    3.6    5.5    4.9    5.7    7.5    4.8
         0    2.8    5.8    7.4    3.9    8.2    7.1    6.4

- slack: the one hold miss is the write data into bank 2's lower macro, whose clock pin comes 22.8 ps behind
  the register mean at SS and 24.4 ps behind it at FF, where the tree aims it some 80 ps ahead (design review
  C3-5). The ECO's round 2 repaired hold to +5.0 ps on round 1's extraction, and its own reroute left this
  path at -4.4 ps. The tree ECO repairs hold to zero on a fresh extraction; it fell back.
- electrical: five pins over the slew limit at SS, the ECO's leftovers; the tree ECO's step 2 gives such nets a
  stronger driver and a fresh route, and fell back with the rest.
- clocks: the same far register of port 1's output pointer as in ``signoff-6`` (63.0 ps at TT); the tree ECO's
  step 1c would give it a BUFx8 beside it.
- The run ended at 05:13 UTC (3,786 s):

  ::

     PASS  drc          3 of 3 items passed, 3767 s
     PASS  goals        3 of 3 items passed
     N/A   record       15 figures were written to runs/signoff.csv, not compared
     SIGNOFF FAIL osu_switch (not signed off): 24 passed; failed: slack, electrical; open: clocks;
       not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  ``runs/signoff.csv`` is the file that this run's ``--record`` wrote (cell area 16,109.9 um2, 84,200 timed
  endpoints, 94,502 cells at synthesis, power 141.2 mW, setup +23.7 ps, hold -4.4 ps), in place of release
  1.0's figures. The record check was not applicable in the recording run itself; it compares the next run
  against these figures.

tree-8b
-------

The tree ECO of commit ``a5f7240`` (rip-up of the nets named in violations) was started at 04:10 UTC at 7
threads on the same ECO database, in a scratch build folder. It made the same plan and the same 1,537 changes
and its first route stopped again on DRT-1231 after two passes (1,445 and 211 violations) at the same SI pin
as in ``route-8``, after which the run was stopped at 05:18 UTC, before its second attempt had ended, to free
the machine for the CI run. Its result is not known: the rip-up of commit ``a5f7240`` has not run.
