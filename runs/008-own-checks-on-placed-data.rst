Own checks, first runs on placed data
=====================================

We ran the project's own checks (``make own-checks`` in ``mk/checks.mk``) before any level was routed, with ``CHECK_STAGE=3_place`` and, for the clock tree and the scan flush, ``CHECK_STAGE=4_cts``.
These netlists have no parasitics, so the flat timing runs with ideal clocks and the clock tree check propagates clocks over pin loads alone.
No final netlist, SPEF or GDS existed, so utilization against the 52% target, the TopMetal2 spacing and every figure with parasitics are still unchecked.
Each check was also run on its bad case (``make own-checks-bad-cases``), and every bad case was refused.

Findings
--------

The scan flush stops before simulation on both levels, because each partition ``scan_out`` bit has two drivers in the written netlist::

    FAIL chain 0: after 773 flops, scan_out[0] has 2 drivers: [('sg13g2_buf_1', '_28109_', 'X'), ('assign', '\\scan_out[0]7848', '')]

The tie-low buffers that stood on ``scan_out`` before stitching are still in the database on nets named ``scan_out[0]`` to ``scan_out[3]``, while the ports moved to new nets.
Written as Verilog, both names are the port bit, so the dead tie buffer is shorted onto the chain's output.
Removing the four buffers from a scratch copy of the netlist made the flush pass (chains of 773, 774, 773 and 774 flops, 0 mismatches over 1,628 cycles, also with the clock tree of ``4_cts``).
The fix belongs in the stitching step, which should delete the tie buffers and their nets.

The top's ``fab_clk`` chains (``scan_in[19:16]``) are not stitched yet, so 2,561 top flops are on no chain.
The same scratch copy showed why test mode matters (design review finding R9): with ``--test-mode 0`` the toggling hold and the closed root gate left 128 mismatches.

The flat timing refuses the top constraints in every mode, because the crossing bounds end on the partitions' pins::

    Warning 1551: constraints/bhs_top.func.sdc line 87, 'u_channel0/msg_in_req' is not a valid endpoint.

In a flat netlist those are hierarchical pins, so 176 exceptions are dropped and the fabric-to-channel crossings are timed as ordinary paths (-0.302 ns at slow).
Naming the same pins with ``-through`` in place of ``-to`` was tried in a scratch copy of the constraints, and the bound then applied both flat and against the partition's timing model.

The reset X-check passes on the RTL and on both synthesized netlists.
On the stitched netlists, ``scan_out[0]`` and ``scan_out[1]`` of every partition stay unknown after reset in functional mode (8 of the top's 20 bits), because chains 0 and 1 end on held payload registers, which have no reset.
Ending each chain on a flop with a reset would clear it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Data
     - Result
   * - scan flush, partition and top
     - ``3_place``, ``4_cts``
     - FAIL, two drivers on each partition ``scan_out``; top chains 16 to 19 not stitched
   * - reset X-check, RTL and ``1_synth.v`` of both levels
     - RTL, ``1_synth``
     - PASS, 0 of 26 (top) and 0 of 7 (partition) control output bits unknown
   * - reset X-check, netlists with chains
     - ``3_place``
     - FAIL, 2 of 7 (partition) and 8 of 26 (top) bits unknown, all on ``scan_out``
   * - flat timing, func slow
     - ``3_place``, ideal clocks
     - FAIL, 176 dropped exceptions, setup -0.302 ns, hold -0.798 ns, recovery 1.036 ns, removal 0.239 ns
   * - flat timing, func fast
     - ``3_place``, ideal clocks
     - FAIL, setup 0.266 ns, hold -0.339 ns (hold not yet repaired)
   * - clock tree, func slow
     - ``4_cts``, no wires
     - FAIL, insertion 2.55 to 2.94 ns, skew ``ch_clk1`` and ``ch_clk2`` 0.822 ns, ``fab_clk`` 1.104 ns
   * - clock pin slew
     - all
     - not checked, the committed constraints set no clock-path transition limit
   * - utilization, partition
     - ``3_place``
     - 46.5% before the tree and repair (judged only on the final layout)
   * - partition gaps, top
     - ``3_place``
     - PASS, 20.16 um and 19.68 um
   * - TopMetal2 spacing
     - none
     - not run, no GDS of the top yet
