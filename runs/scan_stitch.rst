Scan chains and the constraints that time them
==============================================

The floorplan swaps every ``DFFHQNx1`` for the ``SDFHx1`` of the same flavour, and ``flow/scan_stitch.tcl``
now stitches 16 chains right after global placement. It finds each flop's clock port through buffers and clock
gates, orders the flops of each domain in vertical stripes of 10 um walked up and down in turn (core_clk first,
then pclk, then tod_clk), and cuts the order into 16 chains of equal length. Where a chain changes domain a
``DLLx1`` lockup latch, clocked by the earlier flop's clock, holds the bit for half a cycle. Each
synchronizer's second stage is stitched right behind its first stage, and a chain never ends on a first stage,
so a first stage's output reaches nothing but its own second stage. The tie cells that held ``scan_out`` low in
the RTL are removed, and the last flop of each chain drives its port through the port buffer.

::

   scan_stitch: pclk 85 flops
   scan_stitch: core_clk 18019 flops
   scan_stitch: tod_clk 24 flops
   scan_stitch: 27 synchronizer first stages
   scan_stitch: 16 chains of 1133 flops, 2 lockup latches

The first version matched no bussed first stage, because the database keeps the escaped bracket in a name
(``u_gray_sync.stage1\[0\]$_DFF_P_``), and found only 3 of the 27. The pattern now allows the backslash.

The two lockup latches sit in the last chain, at core_clk to pclk and at pclk to tod_clk. SDFHx1 has only QN,
so every flop inverts the shifted bit. The chains themselves are traced by ``scripts/check_floorplan.tcl``. The
shift simulation through every chain is written separately.

Constraints
-----------

With the chains in place, the first global placement read -3,907 ps, for three reasons:

::

   Startpoint: presetn (input port clocked by pclk)
   Endpoint: apb_prdata[7] (output port clocked by pclk)
                 -3907.4   slack (VIOLATED)
   Startpoint: ...g_entry[1].stored[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[12] (output port clocked by core_clk)
   Startpoint: scan_in[15] (input port clocked by core_clk)
   Endpoint: ...u_word_fifo.g_entry[0].stored[146]$_DFF_P_/SI
                 -2581.3   slack (VIOLATED)

* ``scan_out`` carries the last flop's output in every mode, and the functional SDC gave it the tester's
  3,000 ps output delay against the 1,111 ps period. Sign-off would have failed the same path. The tester reads
  ``scan_out`` only in shift, so the functional SDC now drops its setup check and keeps its hold check.
* The flow reads its own SDC, ``constraints/osu_switch_flow.sdc``, which is the functional mode with
  ``scan_en`` left free. That lets ``repair_design`` build the ``scan_en`` tree (it skipped the net while case
  analysis held it) and lets hold repair see the shift paths. Its first version also freed ``test_mode``, which
  opened the reset synchronizers' bypass from ``presetn`` to the APB outputs. ``test_mode`` is held at 0 again.
* With ``scan_en`` free, every SI pin ends a shift path timed at the functional period. The flow SDC drops the
  setup check on them (shift runs at 100 MHz) and keeps hold.

.. list-table::
   :header-rows: 1

   * - Figure, global placement
     - First flow SDC
     - Flow SDC as now (run ``place-fence-3``)
   * - WNS at SS (ps)
     - -3,907.4
     - -485.3

Not checked here: the shift mode's own timing (it needs the tree) and the chain order against the
specification's scan table, which the shift simulation covers.
