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
