Top clock trees and scan chains
===============================

We built the top's clock trees and stitched its scan chains on the placed top (``flow/bhs_top/clock.tcl``), with the partition still represented by the estimated abstract and models of run 005.

Scan
----

The top's 2,521 ``fab_clk`` flops form four chains on ``scan_in[19:16]`` and ``scan_out[19:16]``.
The flops are split west to east into four bands of equal count, and each chain runs north through the west half of its band and back south through the east half, in rows of 20 um, so that both ends lie near the south pins.
Every chain ends on a flop with a live reset that is not a synchronizer's first stage.
Each register's clock port is found by tracing its clock pin back through clock gates, so no chain mixes domains.

Each stop controller's 12 ``ch_clkN`` flops follow the partition's chain 0: ``u_channelN/scan_out[0]`` feeds the nearest of them, and the last drives the existing output buffer of ``scan_out[4N]``.
We first put them at the head of the chain, between ``scan_in[4N]`` and ``u_channelN/scan_in[0]``, but sign-off's equivalence check then failed on the partition inputs::

    fail macros: 4 of 644 macro inputs differ from the synthesised netlist: u_channel3/scan_in[0], ...

At the tail, the partition's inputs stay as synthesis left them, and ``signoff run --only equiv,crossings,structure`` passed on the database with the trees.

Clock trees
-----------

The tree builder counts the partition's clock pin with the internal latency of its model (2.36 ns min, 2.89 ns max at slow), so it delays each stop controller by about 2.5 ns to meet the partition's own registers.
It came out 0.15 ns too late on channels 1 and 2, and the gated and free branches of ``fab_clk`` ended 0.74 ns apart.
We then added a balancing step: a leaf whose earliest sink arrives more than 0.5 ns before the latest sink on any other leaf of its clock gets one more ``sg13g2_buf_4`` ahead of its sinks, round by round.
For ``ch_clkN`` that buffer goes ahead of the partition's clock pin, for ``fab_clk`` ahead of the early leaves.
Skew and insertion below are at slow (the tree-alone column is from the first run, on the netlist before the latest RTL change), from the port to every register and SRAM clock pin, with the partition's registers counted through its model's latency.

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew, tree alone (ns)
     - Skew, balanced (ns)
     - Insertion, balanced (ns)
   * - ch_clk0
     - 0.534
     - 0.534
     - 3.214
   * - ch_clk1
     - 0.749
     - 0.534
     - 3.466
   * - ch_clk2
     - 0.696
     - 0.534
     - 3.437
   * - ch_clk3
     - 0.534
     - 0.534
     - 3.208
   * - fab_clk
     - 0.739
     - 0.497
     - 3.227

The ``ch_clkN`` skew of 0.534 ns is the spread inside the partition's estimated model, so the top cannot go below it.
Balancing took 483 buffers over four rounds on the current netlist.
After the tree the constraints are read again with ``clock_tree_built`` set, and setup (margin 0.05 ns) and hold (margin 0.08 ns, at fast and slow) are repaired.
The hold repair put 344 delay cells in, most of them on the sample inputs, which are timed against the clock pin and must cover the partition's insertion.

.. list-table::
   :header-rows: 1

   * - Worst slack after the tree (ns)
     - ch_clk0
     - ch_clk1
     - ch_clk2
     - ch_clk3
     - fab_clk
   * - setup at slow
     - +0.300
     - +0.280
     - +0.100
     - +0.198
     - +0.176
   * - hold at fast
     - +0.081
     - +0.170
     - +0.160
     - +0.120
     - +0.069
   * - hold at slow
     - +0.194
     - +0.305
     - +0.377
     - +0.284
     - +0.118

Both modes then passed the stage's constraint checks (``flow/modes.tcl``).
On ``build/bhs_top/4_cts.odb``, ``signoff run --early`` passed lock, sdc, constrained and exceptions, and a run limited to equiv, crossings, structure and size passed all four, with the crossing entries and the unread ``ahb_htrans[0]`` now listed in the configuration.
All figures use placement parasitics and the partition's estimated models, so they are estimates.
The flat skew and insertion of the project's own clock tree check have not been run on this database.

Constraints
-----------

The partition-edge antenna diodes of the routing stage sit on the crossing nets, and the bound ``set_max_delay -through`` the partition outputs also ended on their pins, where no clock captures.
The stage report stopped there (``STA-2204 get_property NULL is not an object``).
Both crossing bounds out of the partitions now end on ``fab_clk`` (``-to [get_clocks fab_clk]``).
The bounds into the partitions name the partition pins with ``-through`` in place of ``-to``, because flat timing refuses a hierarchical pin as an endpoint (run 008).
Against the partition's model the bound still applies at the pin (``u_channel0/msg_in_req`` 4.88 ns of slack, no hold path).
