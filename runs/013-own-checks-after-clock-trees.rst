Own checks after the clock trees
================================

We ran the project's own checks on the clock-tree netlists of both levels (``make scan-flush``, ``make reset-xcheck-netlist-bhs_top``, ``make flat-timing-func_slow``, ``make flat-timing-func_fast`` and ``make clock-tree-check-func_slow``, each with ``CHECK_STAGE=4_cts``), after the stitcher was changed to drop the buffers left on the old ``scan_out`` ties and to end every chain on a flop with a live reset (run 008 had found both faults).

Scan flush and reset check
--------------------------

::

    PASS scan flush bhs_channel: 4 chains of 773 to 774 flops, 0 mismatches over 1628 shift cycles at 25 MHz, the 0101 pattern left every scan_out after exactly its chain length
    PASS scan flush bhs_top: 20 chains of 630 to 785 flops, 0 mismatches over 1666 shift cycles at 25 MHz, the 0101 pattern left every scan_out after exactly its chain length
    PASS reset X-check bhs_top build/bhs_top/4_cts.v: 0 of 26 control output bits unknown within 64 cycles after each reset of 8 cycles

The partition run toggles ``hold`` on every shift cycle, so the flush also covers design review finding R9 on this netlist.
The top's 20 chains include each partition's chain 0 with the stop controller's twelve flops after it.

Flat timing and clock tree
--------------------------

These runs had no parasitics, and the flat timing script treats the clocks as ideal when no parasitics are given, so its slacks say little.
The sample capture registers showed -5.154 ns of setup at slow, which is the hold delay chains of the sample inputs timed against an ideal clock, and the hold misses (-0.685 ns at slow on state SRAM data inputs) are of the same kind.

The clock tree check propagates the clocks with pin loads only.

.. list-table::
   :header-rows: 1

   * - Clock (func, slow)
     - Insertion (ns)
     - Skew (ns)
   * - ch_clk0
     - 2.550
     - 0.428
   * - ch_clk1
     - 2.845
     - 0.596
   * - ch_clk2
     - 2.944
     - 0.694 (over 0.6)
   * - ch_clk3
     - 2.648
     - 0.527
   * - fab_clk
     - 2.293
     - 0.793 (over 0.6)

The latest ``ch_clkN`` sinks are the stop controllers, which the top's tree delays to meet the partition's model, and the earliest are partition registers. On ``fab_clk`` the command senders' registers come earliest.
The top's own balancing (run 009) reached 0.534 and 0.497 ns against the partition's model; measured flat through the partition's real tree the spread is larger, so the balancing must use the flat arrivals.

Not run: any of these on a routed layout, with parasitics, since none exists.
