Partition clock during reset
============================

Run 017 traced the top's gate-level failures from random starts to the partition's root clock gate, which the stop controller held closed during reset (review finding L4).
In a two-state simulation a register behind that gate sees no edge at all when its reset net is low from time zero.
We tried three fixes on the top's RTL bench, built with sign-off's own Verilator command and run with ``+verilator+rand+reset+2`` and ten tests (``ahb``, ``cut``, ``reset_each``, ``reset_min``, ``reset_stopped``, ``rules``, ``state``, ``stop_restart``, ``superframe_phase``, ``workload``).

Enable from the reset port
--------------------------

The first attempt opened the gate from the partition's ``rst_n`` (``clk_en || !rst_n``).
All 40 runs (seeds 1 to 4) passed, but a review of the change measured the new path on run 017's partition at slow: the release must reach the gate's latch about 2.4 ns before the registers see the same edge, and the reset port's budget leaves it +0.043 ns with no wire and about -0.45 ns with the 930 um it must cross.
A runt edge into a partition that has just left reset has no honest timing exception, so the change was dropped.

Resets that start high in the bench
-----------------------------------

The second attempt left the RTL alone and drove every reset high at time zero, so that power-on makes a falling edge.
It made things worse: 23 of 40 runs failed, with one extra accumulator update, an extra report or an extra ``fresh`` flag in the first channel read.

.. code-block:: text

   [104832000] channel 2 window word 644 = 0x00000001, model 0x00000000
   [105072000] channel 2 window word 645 = 0x80000000, model 0x00000000

The datapath reset is ``rst_n && !hold``, and ``hold`` is a register of the stop controller.
From a random start with ``hold`` at 1, that net is low from time zero and never falls, so the datapath registers keep their start values until the first gated edge.
At that edge the logic on ``rst_n`` alone, already out of reset, samples them (``fresh_set``, the report and update strobes).
In silicon both resets act by level, so this is a property of the simulation only, but no bench change can give a register-derived reset an edge.

Clock running during reset
--------------------------

The change kept is in the stop controller: ``clk_en`` resets to 1, so the root gate is open while ``chN_rst_n`` is low, and in ``STOPPED`` the controller loads 0 while ``chN_stop_req`` is high.
After a release the partition sees one more edge, with ``hold`` still asserted, and the gate then closes unless the request was sampled low.
The enable stays a flop output on the ungated clock, on a path that had +1.895 ns at slow in run 017.
Three immediate assertions that fired on start values during reset are now disabled in reset; the synthesized partition netlist is unchanged by them (compared byte for byte).
A second review worked the stop, restart and reset cases through the change and found no corruption; it asked for the interface rule that ``ch_clkN`` runs cleanly or stays stopped while ``chN_rst_n`` is low and until the first edge after its release, which is now in the interface document.

.. list-table::
   :header-rows: 1

   * - RTL bench
     - Before (run 017)
     - Bench resets start high
     - Clock during reset
   * - random starts, seeds 1 to 4
     - ``test=ahb`` seeds 1 and 4 failed
     - 17 of 40 passed
     - 40 of 40 passed
   * - random starts, seeds 1 to 6
     - not run
     - not run
     - 60 of 60 passed
   * - zero starts, seeds 1 and 2
     - passed
     - not run
     - 20 of 20 passed

Not yet run: ``signoff`` gatesim on netlists that contain the change; it needs the top rebuilt (run 019).
