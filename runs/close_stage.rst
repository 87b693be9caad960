The closing ECO on route-13's swap database, runs close-1 to close-3
====================================================================

``route-13`` (``runs/route_thirteenth.rst``) ended with hold -8.7 ps at FF and an insertion of 350.9 ps at SS,
both after the threshold-swap stage's insertion pull-in judged its clock resizes on the extraction from before
their route. The closing ECO stage (``flow/eco_close.tcl``, doc/clocking.rst, "Closing ECO") judges on a fresh
extraction instead and routes what it changes. Each run below is ``make gds NUM_CORES=14`` in ``route-13``'s
build folder, checked out at the commit named: the stage stamps hash each stage's inputs, and the stages up to
the swap stage were not redone (the swap stage's script at these commits is that of ``313b48a``, with which
``route-13`` ran it). Only the closing ECO ran; each was stopped by hand after the stage, since it had kept its
input database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What the first pass did
     - Route of the changed nets
     - Time
   * - ``close-1``
     - ``eb4d5c4``
     - extraction: setup +10.0 ps at SS, hold -8.7 ps at FF, latest register 350.9 ps, 167 hold endpoints under
       2 ps; pull-in 25 turns (24 leaf buffers ``BUFx8`` to ``BUFx12f``, one delay stage ``BUFx4`` to
       ``BUFx6f``), latest 347.6 ps expected; hold: 117 endpoints, 148 swaps, 9 buffers
     - 457 nets (the comparison by full master name took the swapped cells as changed); attempt 1 stopped on
       DRT-1231 at ``u_egress_switch/g_port[0].u_egress_port.info_rate[1][33]$_DFFE_PP_/SI``; attempt 2 ended
       at 110 violations; the stage kept its input database
     - 82 min
   * - ``close-2``
     - ``320e10f``
     - the same as ``close-1`` (cells and nets now compared without the threshold flavour)
     - 54 nets; attempt 1: 2,075 violations after the first pass, 156 after the second, then DRT-1231 at the
       same pin; attempt 2 ended at 112 violations, 108 of them at the same places and layers as in ``close-1``
     - 98 min
   * - ``close-3``
     - ``4df8fb3``
     - hold and setup alone, no clock resize: 167 hold endpoints, 235 swaps, 28 buffers (15 endpoints still
       negative after the swaps, down to -5.4 ps, among them 19 data inputs of port 1's word FIFO)
     - 56 nets; attempt 1: 1,827 then 142 violations, then DRT-1231 at the same pin; attempt 2 ended at 78
       violations, 41 of them at the same places as in ``close-2``
     - 67 min
   * - ``close-4``
     - ``5b38beb``
     - as ``close-3``, with every flavour swap taken back before the route and made again after it
     - 56 nets; the router counted 526, 803 and 1,827 violations at the same points of its first pass as
       ``close-3``, then 142 after the second, and attempt 1 stopped on DRT-1231 at the same pin; the run was
       stopped by hand there
     - 40 min

Violations at the end (the router's report): ``close-1`` 47 Recheck, 16 Short, 16 Lef58EolKeepOut, 14 Metal
Spacing, 14 Lef58CutSpacingTable, 3 Lef58SpacingEndOfLine; ``close-2`` nearly the same; ``close-3`` 43 Recheck, 17
Short, 11 Metal Spacing, 6 Lef58EolKeepOut, 1 CutShort. Most lie in the egress rows east of x = 260 um. The nets
most often named are long signal nets driven by ``BUFx24`` and ``BUFx16f`` repair buffers with 60 to 75 loads
(``net13607``, 16 times; ``net7030``, ``net7022``, ``net6896``, 8 times each), the clock-gate output nets of
egress landing slices, and the supply nets. In ``close-1`` and ``close-2`` most of them lay within 20 um of a
resized leaf buffer; commit ``4df8fb3`` took the leaves out of the pull-in for that reason, but ``close-3``, with
no clock resize at all, also stopped, at 78 violations. So neither the leaf resizes nor the number of nets routed
is the cause: three different sets of changes end with violations largely at the same places.

What these runs read and did not read:

* The final database of ``route-13`` has, on ``u_egress_switch/net6682``, M4 wire at y = 189.804 um up to
  x = 265.260 um (its DEF); the short that the router reports on that net in ``close-1`` and ``close-2`` lies at
  x = 265.58 um, outside that wire, so that short at least is the router's own wire of the ECO, not one in
  ``route-13``. The other places were not compared with ``route-13``'s wires.
* ``route-13``'s DRC was not run (only a part of sign-off ran on it), so whether its database holds violations
  at these places is not known.
* Each run's route attempt 1 stopped on DRT-1231 at the same scan input, which the changes do not touch; the
  README's open item on DRT-1231 stops in sessions that read the routed database from a file describes the same
  kind of stop.

Probes of the router on the same database
-----------------------------------------

Two sessions of their own, ``scripts/probe_route_swaps.tcl`` (not a flow stage; its committed form differs from
the one that ran only in reading its paths from the environment and stopping on a name it cannot find), read
``route-13``'s swap database with the flow's ECO opening (``flow/eco_open.tcl``), took the wire off one 2-pin net
near the west edge (``net104``) and routed it with the stages' ``route_changed_again`` at 14 and 7 threads:

* ``probe-1``, with no other change: the router ended with no violation, and with no DRT-1231 stop.
* ``probe-2``, with ``close-3``'s 235 hold swaps made first (flavour only, no buffer, no resize): the router's
  first pass counted 500 violations by 40% of the die and 782 by 70%, and the probe was stopped there.

The flavour swaps change no pin or obstruction in the kit's LEF (the three flavours of ``SDFHx1`` differ only
in the implant layers of their obstructions). ``close-4`` (commit ``5b38beb``) took every swap back before the
route and made it again after it: its router counted 526, 803 and 1,827 violations at the same points of its
first pass as ``close-3``, which kept the swaps, 142 after the second, and stopped on DRT-1231 at the same pin,
so the swaps are not what the router met in these runs, nor the cause of that stop, and
``probe-2`` shows only that swapped cells draw the router's work, with a first-pass count of the size that every
ECO route here starts with (``route-13``'s swap stage: 1,387, then 85, 22 and 0). Commit ``53bc6a3`` takes the
take-back out again. What the clean route of the swap stage and the stuck routes of this stage differ in is the
DRT-1231 stop in the first attempt's third pass, after which the second attempt starts from the first one's
partial routes and does not come down; that is the lead, not a finding.

The layout of record stays ``route-13``, with its misses in ``signoff/pending``.
