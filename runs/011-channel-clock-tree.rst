Channel clock tree and hold chains
==================================

We ran ``make cts-bhs_channel`` on the placed partition, with the prediction built as a carry-save tree. The tree is built below the root gate ``u_root_gate.u_gate``, which feeds 54 inferred gates, 3,094 flops and five SRAM clock pins. Leaf clusters hold 8 sinks at most, because IHP's Liberty limits every net to a fanout of 8, and buffers stand 100 um apart.

The first tree used the tool's own sink buffer, ``sg13g2_buf_16``. It added 48,300 um2 (1,233 cells, with 907 ``sg13g2_buf_16`` tree buffers and 197 dummy loads), which took the placed utilization from 46.6% to 52.9% before any repair and to 54.0% after it. We then built trial trees on one placement at the slow corner. Skew is taken between the registers' arrivals, each the mean of its early and late latency, and insertion is the latest late arrival.

.. list-table::
   :header-rows: 1

   * - Tree (leaf buffer, tree buffers, root)
     - Area added (um2)
     - Skew at slow (ns)
     - Insertion at slow (ns)
   * - buf_16, buf_4 to buf_16, buf_16, dummy loads
     - 48,300
     - 0.47
     - 2.97
   * - buf_4, buf_4 and buf_8, buf_16
     - 30,302
     - 0.60
     - 3.15
   * - buf_2, buf_2 to buf_8, buf_8
     - 20,156
     - 0.69
     - 3.17
   * - buf_4, buf_4 to buf_16, buf_16
     - 37,518
     - 0.49
     - 3.08

We kept the last one (``flow/bhs_channel/clock.tcl``). The two smaller trees save area but reach or pass the 0.6 ns skew limit, and the widest spread is between the gated branches (``u_dwell.dwell_threshold`` early, ``u_correlators.dump_i`` late), which the tool balances only coarsely. Dummy loads are left out, since they serve no function.

After the tree the constraints are read again, so that port budgets count from the mean clock arrival, and timing is repaired: setup at slow, hold at fast and slow with a 0.1 ns margin. The sample inputs are timed against the clock pin, so their hold demand is the whole insertion at both corners, and the SRAM inputs need their own hold. Repair added 516 ``sg13g2_dlygate4sd3_1`` cells for both.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placement parasitics
     - Setup WNS at slow (ns)
     - Hold WNS at fast / slow (ns)
     - Cells
     - Utilization
   * - tree built, before repair
     - -0.295 (153 endpoints)
     - -1.282 / -2.652
     - 22,210
     - 51.2%
   * - after repair and legalization
     - +0.031
     - +0.087 / +0.196
     - 22,731
     - 52.3%

With the tree built and placement parasitics, the latency at the register and SRAM clock pins runs from 2.38 to 2.94 ns at slow (0.56 ns of skew, latest late arrival 3.09 ns) and from 1.11 to 1.44 ns at fast. That leaves the top about 1.5 ns of the 4.6 ns insertion limit. The SRAM clock pins lie between 2.71 and 2.78 ns at slow, near the mean.

These figures rest on placement parasitics. They have not been measured on a routed layout.
