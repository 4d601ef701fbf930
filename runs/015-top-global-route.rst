Top global route without overflow
=================================

Run 010 left the top's global route at 22,864 overflows, with the fabric logic placed in the south strip under the partitions.
This run rebuilt the top from synthesis with the partition views of run 014 (``make FREEZE_CHANNEL_VIEWS=1 global-route-bhs_top``) and changed three things, each read from the congestion report or the worst paths.

Fence
-----

Every top cell but the stop controllers is fenced into the top region through global placement, as the scratch copy of run 010 had shown.
The timing-driven pass then stopped in its virtual rebuffering::

    [CRITICAL RSZ-2008] buffering pin fanout2045/X: wire step options empty

The fence, not timing, decides where the fabric goes, so the top's global placement is now routability-driven only (``place_timing_driven 0``), and repair follows in the place stage.

SRAM ties
---------

With the fence in place the global route overflowed by 4,901, nearly all of it inside ``u_channel2``, where the top has no layer below TopMetal1.
The congestion report named 31 nets there, and ``net91``, the worst, ran from ``u_merge.u_log.u_macro/A_BIST_DIN[22]`` to a tie cell at x = 3,058 um under ``u_channel2``.
The tie cells were made after the fence was drawn, so they were free, and the placer put them far from the log's pins.
Made before the fence, they were held in the region and the overflow fell to 609.
They now also share a cell for up to eight pins beside the SRAM's pin edge, as in the partition (run 014): 42 tie cells for 317 pins, and the overflow fell to 47.

SRAMs at the north end of the region
------------------------------------

At global route, before repair, the worst path was -9.718 ns, from ``u_command_sender0.busy`` through a ``sg13g2_nor2_1`` driving 0.595 pF.
Its net ran from y = 504 um to y = 28 um at x = 2,343 to 2,360 um, across the dwell table, which stood on the south strip and blocks Metal2 to Metal4.
Both SRAMs now hang from the top of the core, so that the region's south part, where the message pins of channels 1 and 2 and the register port are, holds no SRAM.

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Overflow
     - fab_clk setup WNS at slow, before / after repair (ns)
     - Hold WNS at fast (ns)
   * - run 010, committed placement
     - 22,864
     - not reported
     - not reported
   * - fence, ties per pin made after it
     - 4,901
     - stopped before its report
     - stopped before its report
   * - fence, ties per pin made before it
     - 609
     - stopped before its report
     - stopped before its report
   * - fence, shared ties, SRAMs on the strip
     - 47
     - -9.718 / -3.655
     - -0.197
   * - fence, shared ties, SRAMs at the north end
     - 0
     - -0.797 / -0.477
     - +0.037

The four ``ch_clk`` domains met setup with at least +0.12 ns.
The ten ``fab_clk`` misses are all the AHB-Lite read path to ``ahb_hrdata``, whose last ``sg13g2_nand4_1`` drives the wire to the output buffer at the south edge (0.164 pF, 2.9 ns of slew); repair left them.

Clocks at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at slow (ns)
     - Skew at slow (ns)
   * - ch_clk0, ch_clk1, ch_clk3
     - 3.07 to 3.13
     - 0.505
   * - ch_clk2
     - 3.257
     - 0.703
   * - fab_clk
     - 2.021
     - 0.379

These count the partition's registers through its model's internal latency (0.5 ns of spread).
Channel 2's stop controller arrives 0.46 ns after the other three, since its clock crosses the partition on TopMetal1 from the north pin to the south strip, and the placement estimate that the tree was balanced on did not see the routed wire; its skew is over the 0.6 ns limit.

All figures rest on the partition's views from its clock tree stage (run 014), not on the routed partition.
