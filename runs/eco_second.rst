Post-route ECO on route-3: rerouting the changed nets, then the whole block
=========================================================================

Two runs of the ECO stage (``flow/eco.tcl``) on the routed database of run ``route-3`` (``runs/route_second.rst``),
each at six threads in a scratch folder while the release pass ran beside them. The stage reads the routed
database, extracts parasitics, repairs slew and capacitance (``repair_design``), hold at both corners with at
most 3% more buffers, and setup, legalizes with every unchanged cell locked, and routes again.

Repair
------

Both runs made the same repair, since the stage is the same up to routing:

::

   eco: before, slow: setup -8.0 ps, hold -92.6 ps
   eco: before, fast: setup 211.3 ps, hold -106.2 ps
   eco: before, 602 electrical violations
   [INFO RSZ-0034] Found 400 slew violations.
   [INFO RSZ-0038] Inserted 625 buffers in 400 nets.
   [INFO RSZ-0046] Found 3321 endpoints with hold violations.
       final |       0 |    3808 |            0 |    +0.6% | -86.422 | -21891.766 | ...out_data[37]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 3808 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
   eco: 4433 instances added, 8601 nets changed

The slew and capacitance repairs were all made. Hold repair ran into its cap of 3% more buffers with hold still
-86.4 ps short, on the scan shift paths into the egress output registers that the skew of ``route-3``'s tree
causes; setup repair reached +1.6 ps at SS on the flow's constraints. Each repair printed EST-0027 (no estimated
parasitics, so new nets are timed without wire), which the closing notes of the sign-off tool also report for
such a round. Legalization with the unchanged cells locked moved only the 4,441 new and resized cells, by 33.3 um
at most.

``eco-2``: only the changed nets routed again
---------------------------------------------

The stage as committed in ``1f7f7da`` destroyed the wires of the 8,601 changed nets, ended the incremental global
route and ran the detailed router:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 1130626 violations.

At a fifth of its first pass the router stood at 1,130,626 violations, 56 times the 20,071 that ``route-3``'s
own first pass ended with over the whole block. The run was stopped there. The log does not say where the
violations lie; its DRC report is written only at the end, so no map was made.

``eco-3``: every wire routed again along its guides
---------------------------------------------------

The routed database keeps each net's global-route guides (118,767 nets have guides and wires, 18 have neither).
The stage now destroys every signal and clock wire after the incremental global route, which gives the changed
nets new guides, and lets the router route the whole block along them:

::

   eco: 4433 instances added, 8601 nets changed, 114601 nets routed again along their guides
   [INFO DRT-0267] cpu time = 01:26:16, elapsed time = 00:15:08   (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 22198 violations.
   [INFO DRT-0199]   Number of violations = 31200.

After 15 minutes of pin access and 41 minutes of the first pass at six threads, the router ended that pass at
22,198 violations (31,200 after the pass's own count), the order of ``route-3``'s first pass (20,071). The run was
then stopped, so that the release pass beside it had the machine's cores; whether it reaches zero was not seen
here. The release pass runs this stage on its own routed database (``runs/release_1_0.rst``).

This reroute takes about as long as the detailed-route stage itself, since every net is routed again. It is
the way the sign-off tool's closing notes also give for an ECO whose router does not converge around the old
wires.
