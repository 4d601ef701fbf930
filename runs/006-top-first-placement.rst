Top, first floorplan and placement
==================================

We ran ``make place-bhs_top`` on the first top RTL, with the four partitions as the abstract and models of run 005.

Synthesis gave 7,837 cells: 7,831 standard cells of 210,233 um2, the dwell table and detection log SRAMs, and the four partition instances. Of these, 2,561 are scan flops and 84 clock gates. That is 56% of the 14,000 planned for the top. Nothing was added to make up the difference, and the top region is sized from what synthesis gave.

The first global placement stopped on two faults.

- ``scan_en``, which the flow leaves free, had an input delay on ``fab_clk`` and fans out to all five clock domains, so its paths were timed as crossings on an edge 7,250 ns out (-0.658 ns on ``u_stop_control0``). The flow now cuts paths from ``scan_en`` and ``test_mode``, which sign-off holds constant in both modes.
- With that cut, ``check_setup`` reported 3,122 unconstrained scan-enable pins. The constraint checks then moved to a session per mode that reads the committed constraints unchanged (``flow/modes.tcl``), so they see what sign-off sees.

The first floorplan also left the sample buses and the channel scan ports in the fabric pin group, because escaped brackets in the port queries matched nothing (``STA-0366 port 'ch0_axis_tdata\[*\]' not found``). The floorplan check caught it as 64 pins off the north edge, and the queries were mended.

The first top grid also put the top's own TopMetal1 straps across channels 1 and 2 (44 and 45 straps), wherever they cleared the partitions' TopMetal1 supply pins, and left channels 0 and 3 bare. That takes TopMetal1 tracks that the top needs for its north-south routes over the partitions. TopMetal1 blockages over the partitions now hold the top's straps off while the grid is built, and the TopMetal2 pitch went from 60 to 30 um so that the rows above the partitions still find a strap of each net. Every partition now takes 682 TopVia2 arrays on each net from the TopMetal2 straps, and ``check_power_grid`` finds both nets connected.

.. list-table::
   :header-rows: 1

   * - Placed, slow setup / fast hold (ns)
     - ch_clk0
     - ch_clk1
     - ch_clk2
     - ch_clk3
     - fab_clk
   * - setup WNS
     - +0.427
     - +0.725
     - +0.227
     - +0.448
     - +0.406
   * - hold WNS
     - -0.828
     - -0.827
     - -0.826
     - -0.827
     - -0.175

These figures rest on the partition's estimated models (run 005) and ideal clocks. The ch_clk hold misses are all on paths out of the partitions (``idle`` into the stop controllers, ``scan_out`` to the ports), where the model's clock-to-output arc comes out negative against an ideal top clock (``u_channel0/idle`` at -0.714 ns), so they say little before both trees exist. The fab_clk misses are SRAM data inputs (dwell table and detection log), left for the hold chains. Flat timing across the hierarchy has not been run.
