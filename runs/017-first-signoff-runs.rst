First whole sign-off runs of both levels
========================================

Both levels were taken to GDS and through a whole ``signoff run`` (``signoff run signoff/bhs_channel.toml`` and ``signoff run signoff/bhs_top.toml``, six cores each), and the project's own checks ran on sign-off's final netlists and parasitics (``make own-checks``).

What was built
--------------

- Partition: the floorplan of run 014, SRAM supply via stacks on every fourth bar of each net, CUGR global route, ten detailed-route iterations, no ECO (run 016). Its stage report gave no marker and one antenna net, but that marker count was a zero read from a router report that the pass-through ECO stage never writes, so the router's own final count is not known; run 016 had about 250 after nine iterations. Sign-off's DRC passed. Cell area 421,605 um2, 52.6% of the free core by the project's utilization check.
- Top: the layout of run 015, routed with no marker, then the ECO (hold repair from extracted parasitics, every net routed again, no marker, no antenna net). It was laid out against the partition's views from its clock tree stage; the sign-off run used the routed partition's views, written from its final database and extracted parasitics, one corner per session.
- Between the top's stages, flow scripts were changed in ways that leave the top's result as it was (a procedure the top does not call, comments, the partition's ECO switch), and the build cache's digests were brought up to date by hand instead of rebuilding. A clean checkout rebuilds everything with ``make``.

Sign-off verdicts
-----------------

The partition's run ended SIGNOFF FAIL; the top's had not ended when this record was written, with every check but drc, mutants, levels, goals, faults and record reported. Most failures were pending rows for checks that now pass ("nothing fails under the pending row: remove the row"); those rows are gone. What remains open is in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - bhs_channel
     - bhs_top
   * - lock, design, size, bench, coverage, sdc, constrained, exceptions, corners
     - pass
     - pass
   * - mutants
     - pass
     - not reached when this record was written (CI runs them at this level and they pass)
   * - structure, crossings, placement, grid, parasitics, routing, power, ir, rtl
     - pass
     - pass
   * - gatesim
     - pass
     - fails from random starts, passes from all ones
   * - equiv
     - failed as configured (scan ports declared as inserted in synthesis); passes with the chains declared as inserted at layout
     - pass
   * - drc
     - pass (SRAM interiors not checked: kit black boxes)
     - not finished when this record was written: the kit's decks had run for over 90 minutes on the top's GDS
   * - lvs
     - pass
     - 11 top wires touch the partition's Metal4 at its edge
   * - macros
     - pass
     - the partition's LEF differs from the one the top was laid out with
   * - antenna
     - 1 net (ratio 253.98, limit 200)
     - pass
   * - electrical
     - tied SRAM BIST pins 0.985 ns of slew (limit 0.595); SRAM outputs 86.6 fF (limit 64)
     - 3.281 ns of slew and 450 fF on the message wires between the top and the partitions
   * - slack
     - setup -0.536 ns (26 endpoints), recovery -0.225 ns (42); hold +0.013 ns
     - setup -1.987 ns (62), output setup -1.387 ns (18), recovery -0.352 ns (65)
   * - clocks
     - pass
     - clock-pin slew 178 ps at typical on 2 pins (limit 150)
   * - levels, record
     - record: no runs/signoff.csv
     - levels: the partition is not signed off; record as for the partition

Partition figures from its run: 18,441 synthesized cells, die 1,121.28 x 945.00 um, cell area 421,600 um2, signal wire 1,637,700 um, 24.7 mW on the workload, setup slack -0.536 ns, hold slack +0.013 ns.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush, 0101 through every chain
     - fails at both levels: every chain of the partition reads 0 at ``scan_out`` (128 mismatches); at the top the 16 chains through the partitions fail and the four ``fab_clk`` chains pass
   * - four-state reset check
     - passes on the RTL, both synthesized netlists and both final netlists
   * - flat timing, both netlists and sign-off's parasitics
     - func slow: setup -2.151 ns (257 endpoints), recovery -1.074 ns (5,548); func fast: hold -0.011 ns (4); shift: setup and recovery met, hold -0.011 ns at fast
   * - clock insertion, flat
     - 3.126 to 3.161 ns at slow on ``ch_clkN``, 2.171 ns on ``fab_clk`` (limit 4.6)
   * - clock skew, flat
     - ``ch_clk0`` 0.907 ns and ``ch_clk3`` 0.895 ns (stop controllers early), ``ch_clk1`` and ``ch_clk2`` 0.616 ns (partition registers), ``fab_clk`` 0.453 ns, at slow (limit 0.6); all within 0.36 ns at fast
   * - partition utilization on the final layout
     - 52.6% (52% within two points)
   * - gaps, outline, TopMetal2 spacing
     - 20.16 and 19.68 um (limit 25), 5.00:1, no TopMetal2 line wider than 5 um

The flat recovery misses are the channel resets: the partition's budget for ``rst_n`` assumed 4.2 ns outside it, and flat the top's reset buffers and the partition's reset tree take about 1 ns more.

Scan flush and the inferred clock gates
----------------------------------------

The flush had passed on the clock tree netlists of run 013 and failed here at the partition's global placement already.
``flow/synth.tcl`` joins the test enable of every clock gate that synthesis infers to ``scan_en``, and found them by their private names (``$...``).
With the hierarchy kept (run 014) the cells are renamed to public names before flattening, the selection found none, and 56 of the partition's 57 gates kept their test enable tied low, so every register behind an inferred gate stops in shift mode.
In the synthesized netlist, 56 gates had ``SCE`` on a tie net and one on ``scan_en``.
The gates are now marked by an attribute as they are inferred; in a scratch build of the fixed synthesis all 57 reach ``scan_en``, and the flush passes at global placement (4 chains of 773 to 774 flops, no mismatch).
The layout of this run predates the fix and must be rebuilt; sign-off's checks do not trace chains and passed it.

Top gate-level simulation
-------------------------

Every bench run fails on the top's synthesized and final netlists from three random starts, and passes from all ones.
The top's only flops without a reset are the 76 message payload holds, which the specification leaves unreset on purpose.
The RTL bench passes from the simulator's zero start, but the same RTL bench fails the same way from a random start (``+verilator+rand+reset+2 +verilator+seed+1``, ``test=ahb``: a window read of channel 3 never completes).
The partition's own gate-level runs, where its netlist stands among the top's RTL and the bench also starts at random, passed all 88 runs.
We rebuilt the RTL bench with sign-off's own Verilator command plus ``--x-initial-edge``, which lets a value set at time zero make an edge: seeds 1 and 4 of ``test=ahb``, which had failed, then passed with no mismatch.
The partition's registers sit behind its root clock gate, which the stop controller holds closed during reset (R7). When a reset net starts low, an RTL register sees neither a falling reset edge nor a clock edge and keeps its random value; the cell models reset by level, which is why the partition's netlist passes.
In silicon the reset acts by level, so the RTL is not wrong there, but sign-off's gate-level check fails it. The likely fix is to run the partition's clock while its reset is low, which changes the stop controller's reset behaviour that R7 fixed and so needs a review first; RTL freeze waits for it.
