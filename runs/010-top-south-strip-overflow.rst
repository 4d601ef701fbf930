Top global routing and the south strip
======================================

We global-routed the top after its clock trees (``flow/bhs_top/global_route.tcl``), on Metal2 to TopMetal1 with adjustments of 0.5 on Metal2, 0.3 on Metal3 and 0.15 above.
It overflowed heavily, so design review finding R10 (no overflow at the top) is not met::

    Metal2          111581         62368           55.89%             1 / 10 / 8279
    Metal3          201136        115790           57.57%            11 /  1 / 11639
    ...
    Total           807627        332755           41.20%            21 / 19 / 22864

Cause
-----

Nearly all of the overflow lies between x = 2,750 and 3,250 um and below y = 400 um, that is under the detection log SRAM and the west end of ``u_channel2``.
Inside the partition, where Metal1 to Metal5 are blocked, the router reports capacity 0 and still sends nets across, for example ``u_command_sender3.beat_data[15]`` and a ``fab_clk`` leaf.

The south strip was sized for the nets that must cross the cut beside the top region, 139 of them.
Placement, however, left much of the fabric logic in the strip under the partitions.
The report receivers of channels 2 and 3 have their median at x = 3,286 and 3,581 um, under ``u_channel2``, and even channel 0's receiver reaches x = 3,288 um.
Their report and reply outputs then cross back to the merge and the register file, and we counted 488 nets crossing x = 2,800 um (the log SRAM) and 360 crossing x = 2,300 um (the dwell table).
The timing-driven placer pulls each receiver towards its partition's pins, because the crossing bound of 7.27 ns also holds the partition model's clock-to-output, with its internal latency of up to 2.89 ns.

Layer adjustments do not change this.
With 0 on every layer the overflow was 11,637, and with 0.3, 0.1 and 0.05 it was 15,712.

Fix tried
---------

The fix belongs in the top's floorplan and placement, which this run does not change.
In scratch copies we fenced every top cell but the stop controllers into the top region (between ``u_channel1`` and ``u_channel2``, full height) and removed the fence after placement.

.. list-table::
   :header-rows: 1

   * - Placement
     - Global route overflow
   * - as committed, after the clock trees
     - 22,864
   * - fence held through the timing-driven global placement, placed database
     - 0
   * - the same, after the clock trees, skew buffers and edge diodes
     - 1,015
   * - fence in a first wirelength pass only, then a timing-driven pass without it, placed database
     - 7,423

The fence has to hold through the timing-driven pass, since the second pass pulls the receivers back out.
The 1,015 left after the trees lie in the strip under the dwell table (x = 2,100 to 2,400 um) and in the north margin over ``u_channel2``, where the tree builder put the delay buffers that balance the stop controller against the partition.
A taller strip, or a track use below 60% in its sizing, would be the next step there.

On the fenced placement the stage went on to repair at global-route parasitics.
Before repair the worst setup path was the ``fab_rst_n`` tree at -5.313 ns (recovery, a ``sg13g2_buf_1`` driving 0.84 pF with a 4.9 ns slew), and after it the AHB-Lite read path to ``ahb_hrdata[6]`` at -2.647 ns, through a chain of ``nand4_1`` and ``a221oi_1`` cells.
The repair's 217 buffers raised the overflow from 1,015 to 2,721.
Incremental global routing after repair ran for over half an hour on one core without finishing, so the stage now routes again from scratch (four minutes).
The antenna repair that followed also rerouted incrementally and had not finished after 40 minutes, so antennas are now repaired only after detailed routing.

Timing and clocks at global route
---------------------------------

After the repair and the second global route, the fenced top read at global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ch_clk0
     - ch_clk1
     - ch_clk2
     - ch_clk3
     - fab_clk
   * - setup WNS at slow (ns)
     - +0.080
     - -0.489
     - -0.557
     - +0.072
     - -3.251 (TNS -129.8)
   * - hold WNS at fast (ns)
     - +0.133
     - +0.009
     - -0.255
     - +0.157
     - -0.030
   * - skew at slow (ns)
     - 0.562
     - 1.200
     - 1.252
     - 0.562
     - 0.588
   * - insertion at slow (ns)
     - 3.294
     - 3.948
     - 3.963
     - 3.295
     - 2.173

The worst ``fab_clk`` paths are the ``fab_rst_n`` recovery paths to ``u_command_sender0``.
The stop controllers of channels 1 and 2 now arrive 1.0 ns later than at placement, because their clock runs from the north pin to the south strip across the partition on TopMetal1 and the routed wire is far longer than the placement estimate.
The skew balancing therefore has to be repeated on routed parasitics, or the stop controllers' clock has to be planned along a fixed route.

Detailed routing
----------------

Detailed routing of the fenced top started from this database with the router's default of 64 iterations.
It reported 29,160 violations after the first iteration and 12,413 after the second, and had not converged when this record was written.
The partitions' M1 to M5 keep-out leaves the strip the only east-west path below TopMetal1, and the violations follow the overflow there.

Not run
-------

No detailed route finished, so there is no DRC count, GDS or picture for the top, and sign-off has not run beyond the checks of run 009.
Every figure here rests on the partition's estimated abstract and models.
