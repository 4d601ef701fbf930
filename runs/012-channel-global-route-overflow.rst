Channel global route overflow over the SRAM columns
===================================================

We ran ``make global-route-bhs_channel`` on the partition with its clock tree, with the layer adjustments that served other IHP blocks of this size (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). The router gave up with 12,783 overflows::

    Metal2           64087         51196           79.89%             0 /  4 / 932
    Metal3          122990        103330           84.01%            15 /  2 / 4764
    Metal4          158073        101185           64.01%             1 / 11 / 3482
    Metal5          213863         95847           44.82%            10 /  2 / 3605
    [ERROR GRT-0116] Global routing finished with congestion.

Almost all of it lay over the two banks and in the middle column between them. We read it in three ways.

- Placement. With no guidance the placer had put 221 of the 227 accumulator registers east of bank 1 instead of in the middle column, and 404 of the 580 correlator registers in the east column instead of the west one. Each bank's read data then crossed the bank to reach its capture registers.
- The router's model. The SRAM LEFs obstruct Metal1 to Metal4 only, but the global router blocks Metal5 over them too. Its Metal5 resources were 261,923 with the SRAMs in place and 326,154 with them removed, which is their share of the core. Every east-west net must then pass through the 68 um channels above and below the SRAM columns.
- Demand. In the placed partition 1,265 nets cross bank 0 and 1,314 cross bank 1. The two channels hold about 650 Metal3 and Metal5 tracks before any adjustment.

We tried column fences during global placement. Every register went to the column that the plan gives its unit, every gate to the column of the nearest register, and the fences were removed before the timing-driven pass. Registers stayed in their columns, but the cut between columns fell in the middle of many cones, and the overflow grew.

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across bank 0 / bank 1
     - Global route wire length (um)
     - Overflow
   * - free (committed floorplan)
     - 1,265 / 1,314
     - 3,436,509
     - 12,783
   * - column fences, gates by nearest register
     - 1,243 / 1,287
     - 4,348,116
     - 44,637

The fences were taken out again. The global route stage now allows overflow, lowers the adjustments to 0.5, 0.3, 0.1 and 0.1 to give the channels more tracks, and counts the overflow outside the SRAM footprints on its own, since the detailed router does use Metal5 over the SRAMs::

    OVERFLOW over macros 8550, elsewhere 1161

Timing at global route was then far from met. The worst paths run from the SRAM outputs to ``u_commands.reply_data`` (the read window, in the east column), and the hold misses sit on ``u_detector.magnitude``, where the routed clock nets detour through the same channels.

.. list-table::
   :header-rows: 1

   * - Global route, placement of the committed floorplan
     - Setup WNS at slow (ns)
     - Hold WNS at fast / slow (ns)
     - Utilization
   * - before repair
     - -7.683 (685 endpoints)
     - -1.805 / -1.579
     - 52.3%
   * - after repair and fill
     - -2.704 (272 endpoints)
     - -1.274 / -0.983
     - 54.2%

The 1,161 overflows outside the SRAMs and these slacks mean that the partition does not close on this floorplan. The fix belongs to the floorplan and the synthesis, not to router settings:

- the units must be placed in the columns of the plan, which needs their cells to keep module names (hierarchical synthesis) so that whole units, gates included, can be fenced;
- the channels above and below the SRAM columns must carry what still crosses a bank. At about 0.42 um a track and 60% use, 1,300 nets need some 450 um of channel on Metal3 and Metal5 together, against 136 um now, unless the traffic across the banks falls first.

Antenna repair at global route (five rounds, 20% margin) found 149 violations, placed 51 jumpers and 110 diodes, and then ran for half an hour in its incremental reroute through the congested channels without ending. We stopped it. Antennas are now repaired once after detailed routing instead, where fill is taken out for the diodes and put back.

Not reached: detailed routing, the GDS, the routed views and a whole sign-off run. The last global route run reached its reports and then stopped before writing its database, because its script was edited while it ran, so ``5_1_global_route.odb`` must be built again. The partition views for the top come from the clock tree stage until the routed database exists. Their clock tree paths are 2.38 to 2.94 ns at slow and 1.11 to 1.44 ns at fast, from placement parasitics.

Cell area after the global route repairs is 54.2% of the free core (fill, decap and tap excluded), 0.2 points above the 52% +/- 2 band. The tree and the hold chains took it from 46.5% to 52.3%, and the repairs at global route, which fight the channel detours, added the rest. This is not the final layout's figure.
