Global route by CUGR, detailed routing and the ECO stage
=========================================================

Partition: the global router's model of the SRAMs
-------------------------------------------------

After run 014 the partition's global route (FastRoute, ``global_route``) had 1,339 overflows, and setup read -2.572 ns before repair on the paths that cross bank 0, from ``u_accumulator.write_data`` to ``u_detector.magnitude`` and from ``u_accumulator.capture0`` to ``u_commands.reply_data``.
After repair it read -6.365 ns: repair had put hold delay cells on paths whose long wires it had not buffered.
At the clock tree stage, with placement parasitics, the same paths met timing.

The SRAMs' LEF obstructs Metal1 to Metal4 only, so the 200 nets between the middle and the west column could cross bank 0 on Metal5.
We read the router's resources in three probes on the clock tree database (``global_route -verbose``, resources before adjustment):

.. list-table::
   :header-rows: 1

   * - Probe
     - Metal4 resources
     - Metal5 resources
   * - as built
     - 203,091
     - 268,476
   * - every power via over the SRAMs removed
     - not read
     - 270,999
   * - every Metal4 obstruction of the SRAM masters removed
     - 202,997
     - 268,619
   * - SRAMs removed (run 012)
     - not read
     - 326,154

The router gives no capacity over the SRAMs on any layer, whatever their obstructions or the grid's vias, so every crossing net detoured through the channels above and below the banks.
CUGR (``global_route -use_cugr``) routes over them: on the same clock tree database it read -0.51 ns of setup before repair, against -2.57.

.. list-table::
   :header-rows: 1

   * - Partition global route
     - Setup WNS at slow before / after repair (ns)
     - Hold WNS at fast after repair (ns)
     - Overflow
   * - FastRoute, 100 congestion iterations
     - -2.572 / -6.365
     - -0.637
     - 1,339
   * - CUGR
     - -0.578 / -0.231 (placement parasitics after repair)
     - +0.094
     - 1,653 (CUGR's count)

A second CUGR call in one session added to the first one's usage (8,098 overflows) and lost the clock nets' guides (GRT-0076), so the global route stage routes once and repairs on that route, and the route stage routes the repaired database again before detailed routing.

Partition: detailed routing
---------------------------

The detailed router came down from 5,936 markers after its first pass to 266 by the fifth iteration, and then held at 245 to 253 while each iteration took longer; the 13th had run 25 minutes in one thread when we stopped it.
The stage now stops after ten iterations (``flow/bhs_channel/routing.tcl``), so that the layout reaches sign-off with its markers counted, and the ECO stage routes eight more.

Top: detailed routing and ECO
-----------------------------

The top (global route of run 015) routed with no marker in 10.5 minutes, and three rounds of antenna repair left no antenna violation (156 diodes).
With extracted parasitics its setup met on every clock (fab_clk +1.979 ns at slow) and hold did not: fab_clk -0.392 ns at fast and -0.908 ns at slow, on the data inputs of the two SRAMs and on the AHB-Lite write data into the dwell table.

The ECO stage (``flow/eco.tcl``) repairs hold and setup from extracted parasitics.
On the top, reading the routed database back into the detailed router stopped at a partition pin::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4740, 1005.48) end=(4739.52, 1005.9), layer Metal4 on net net510

so the top's ECO routes every net again from a fresh global route after its repairs, and the partition's reroutes only the nets of changed cells.
