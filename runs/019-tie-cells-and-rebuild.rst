SRAM tie cells, reset trees and the rebuild of both levels
===========================================================

Both levels were rebuilt from the synthesis that fixes the scan enables of the inferred clock gates (L3), with the stop controller of run 018 and the AHB-Lite read starts that no longer wait on ``ahb_hwdata``.

Partition: tie cells in the south-east corner
---------------------------------------------

The first rebuild, with four tied SRAM pins per tie cell to cut the slew on the BIST pins (run 017), had 4,316 overflows in CUGR against 2,736 with eight, and -1.026 ns of setup at global route against +0.063.
With eight it routed to 984 router markers, and sign-off found them real:

.. code-block:: text

   FAIL  routing      4 of 12 items passed
         fail rules/Short/Metal5: 407 ... VDD and accumulator_data[17] at 816.820 157.920 um ...
         fail shorts: 234 shorts: net3158 to net3351 on Metal2 at 716.640 74.760 um ...
   FAIL  lvs          10 of 11 items passed
         fail shorts: 20 shorts ...

Every marker lay between x = 700 and 900 um and below y = 200 um, at the south-west corner of bank 0, and several named tie nets of the state SRAM, whose pins are at the west edge.
The tie cells had been placed beside their pins at the floorplan, but global placement took all 93 of them to the free south-east corner of the partition (the state SRAM's to x = 771 to 1,011 um, the banks' to x = 1,103 to 1,115 um, all below y = 52 um).
Their nets then ran hundreds of micrometres through the south channel, which explains both the hot spot and the BIST pin slew of run 017.

The tie cells are now put on a free site of a row beside the pin edge and locked, so that the placer leaves them there.
The first try left their supply pins unconnected (PSM-0069 at global placement), because the orientation was set after the location and moved the cell off its row; setting it first fixed that.

Partition: reset trees
----------------------

Sign-off's recovery misses of run 017 were on chains of ``sg13g2_buf_1`` that repair_design had built, each 0.5 to 1.0 ns on up to 160 fF.
Sizing every buffer of the reset trees to ``sg13g2_buf_4`` before repair (``flow/reset_trees.tcl``) made the trees faster, but removal at fast then drew a 0.6 ns delay cell onto the root of ``rst_n``, and recovery read -0.298 ns on 753 endpoints at global route.
The partition's global route stage therefore leaves its reset trees as repair builds them; the top's global route stage and the ECO stage size them.

.. list-table::
   :header-rows: 1

   * - Partition build
     - CUGR overflow
     - Setup at global route (placement parasitics)
     - Router markers
   * - eight pins per tie, ties free (as run 017)
     - 2,736
     - +0.063 ns
     - 984, sign-off routing and LVS fail
   * - four pins per tie, ties free
     - 4,316
     - -1.026 ns
     - stopped at 2,576 in the eighth iteration
   * - eight pins per tie, ties locked, reset trees sized
     - 681
     - -0.298 ns (recovery, 753 endpoints)
     - not routed
   * - eight pins per tie, ties locked
     - 681
     - +0.041 ns
     - see below

ECO stage
---------

The partition's ECO was tried on an earlier routed database in a scratch build: the repairs in one session (107 hold buffers, 491 reset buffers sized, 7 for fanout), saved without signal wires, and CUGR with detailed routing in a second session, since CUGR loses guides in a session that has read a routed database.
That second route ended its ten iterations with 499 markers and rose to about 950 in its antenna rounds, on the congested placement of before the tie fix, so the partition's ECO stays off.

The top's ECO stopped in its antenna round with DRT-0352 (input route guides are congested): repair_antennas routes the diodes' nets in the global router of the session, and that stopped the detailed router with the layers' derating or without it.
Each antenna round now routes the whole top again with its diodes in place; on a trial top this went from 74 antenna nets to 0 router markers.

Partition with the ties locked
------------------------------

With the tie cells locked the partition routed to no marker in its third iteration, and the route stage's antenna round left two nets.
Sign-off (``signoff run``, the whole configuration) ends SIGNOFF OPEN: DRC, LVS, routing, gate-level simulation (22 runs) and equivalence pass, and what fails is on the pending list.

.. list-table::
   :header-rows: 1

   * - Partition, sign-off
     - Run 017
     - Run 019
   * - DRC, LVS, routing
     - pass
     - pass
   * - antenna nets
     - 1
     - 2 (ratios 345.12 and 238.03)
   * - setup at slow
     - -0.536 ns (26 endpoints)
     - -0.178 ns (16)
   * - recovery at slow
     - -0.225 ns (42)
     - -0.208 ns (139)
   * - hold at fast
     - +0.013 ns
     - +0.005 ns
   * - slew on the tied BIST pins
     - 0.985 ns (limit 0.595)
     - within the limit
   * - SRAM output load
     - 86.6 fF (limit 64)
     - 78.5 fF
   * - other slew
     - none
     - 2.856 ns on 8 pins (limit 2.507)

Top on the routed partition's views
-----------------------------------

The top was built again from synthesis on the partition's views written from its final database (one corner a session).
Its global route had no overflow.
Routed and extracted, before the ECO, the flow read +2.065 ns of setup on ``fab_clk`` and hold misses of 0.318 ns at fast and 0.738 ns at slow on about 100 endpoints.
The ECO sized 446 reset buffers, put in 228 hold buffers, routed the top again, and then ran three antenna rounds, each routing the whole top again; they found 72, 54 and 41 antenna nets, and 28 were left.
Sign-off's setup at slow then read -2.858 ns (132 endpoints, ``u_command_sender3.marks[4]`` to ``u_command_sender3.group_value[30]`` through ``sg13g2_buf_1`` fanouts on 230 fF and a ``sg13g2_nand4_1`` on 213 fF, 3.76 ns of slew), so the wires that the ECO's repair saw are not the final ones.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  macros       15 of 15 items passed
   OPEN  slack        fail setup/func/slow_1p08V_125C: -2.858 ns ... 132 of 5527 endpoints miss
   OPEN  antenna      fail nets: 28 nets break an antenna rule
   OPEN  drc          fail rule/TM1.b: 1 ... at (2809.21, 258.00) in bhs_top

Gate-level simulation of the top now passes from random starts (second run, after the pending rows of run 017 were removed), so L4 is closed at gate level too; LVS and the macro check pass, since the top was laid out on the routed partition's abstract.
Recovery at the top is met.
The DRC of the top took 500 s here, against more than 90 minutes in run 017.

Own checks
----------

``make own-checks`` on sign-off's final netlists and parasitics of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush, 0101
     - pass: partition 4 chains of 773 to 774 flops, top 20 chains of 630 to 785 flops
   * - four-state reset check
     - pass on the RTL, the synthesized and the final netlists of both levels
   * - flat timing
     - fail: setup -3.045 ns and recovery -0.740 ns (7,131 endpoints) in func at slow, hold -0.019 ns (19) at fast; shift passes at slow
   * - clock insertion
     - pass: at most 3.022 ns (ch_clk3, slow)
   * - clock skew
     - fail: ch_clk0 0.806 ns and ch_clk3 0.912 ns at slow, both from the stop controllers' early clocks; ch_clk1 0.465, ch_clk2 0.491, fab_clk 0.538 ns
   * - partition utilization
     - pass: 52.4%
   * - gaps, outline
     - pass: 20.16 and 19.68 um, 4.97:1 (the south strip grew by a row with the final RTL's crossing nets)
   * - TopMetal2 spacing
     - pass: no line wider than 5 um

Not done: the partition's ECO, and any repair after the top's last route; ``make signoff`` from a clean checkout.
