=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, from the requirements and the plan alone.
Each row is a fault they showed with a failing case, the fix now in the specification, and the test or run that exercises it.
A second pass over the plan raised the cases in the second table.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Four channels hopping at one superframe edge saw their dwell-start strobes 4 to 11 cycles late after a table read and a crossing, so the NCO was loaded about 27 cycles after the hop, against 16.
     - serious
     - Descriptors are sent ahead of time and the strobe is the channel's own event at the start sample.
     - RTL assertion in the channel that the NCO holds its new values by sample S + 16, active in every bench run; bench run ``test=workload`` with simultaneous hops, totals compared with the model.
   * - R2
     - An asynchronous strobe landed one or two samples apart in different superframes, so totals at one lag mixed dwells with different timing and the model could not predict them.
     - serious
     - A free-running sample timebase, aligned once by the superframe mark.
     - Bench run ``test=superframe_phase``: one beam over several superframes at different clock phase offsets, totals compared with the model.
   * - R3
     - A strobe mid-segment mixed two beams' samples into both beams' totals, and the throughput figures could not both hold.
     - serious
     - A dwell is 16 guard samples and whole segments, and the figures count samples per kcycle and updates per complete segment.
     - Bench run ``test=workload``: back-to-back dwells of different beams against the model, and the two FIGURE lines against the goals.
   * - R4
     - Per-segment reports filled the 256-entry log in 30 us, and 64-bit entries could be read torn.
     - serious
     - One report per dwell, a full log drops and counts new reports, and a low-word read latches the high word.
     - Bench run ``test=ahb``: log filled, drop count, entry read while the merge writes.
   * - R5
     - The stop hold cleared the crossing endpoints, which logged phantom or zeroed reports and lost or replayed dwell starts.
     - serious
     - Endpoints are reset only by their own domain's reset, and the root gate freezes them during a stop.
     - Bench runs ``test=stop_restart``, with stops placed against command, report, descriptor and read traffic, and ``test=cut``.
   * - R6
     - After ``fab_rst_n`` alone a channel saw a toggle edge and started a dwell for beam 0; after ``chN_rst_n`` alone the channel ran on zeroed configuration.
     - serious
     - Four-phase handshakes started only by a request's rising edge, held payloads without reset, and a configuration master copy replayed after every reset and restart.
     - Bench runs ``test=reset_each``, ``test=reset_min`` and ``test=rules`` (``rules`` and ``reset_stopped`` run after ``state`` and ``reset_each`` in one simulation each) (replay after ``fab_rst_n`` alone); ``test=sweep_commands`` and ``test=sweep_reports`` (after ``reset_min``) assert ``chN_rst_n`` and ``fab_rst_n`` in every cycle of a ``BEAM_INIT``, a ``READ`` and its reply, and of a report, and check each transfer whole once or not at all against the model.
   * - R7
     - The stop controller had no defined state when its clock stopped or when ``chN_rst_n`` asserted during a stop, and opened the gate on a starting clock.
     - serious
     - The controller resets into the stopped state and leaves it only after sampling ``chN_stop_req`` low on a running clock. Since L4 the gate is open during the reset and for one edge after it, with the datapath held.
     - Bench run ``test=reset_stopped``, with the SRAMs compared before and after.
   * - R8
     - The first AHB-Lite access after ``fab_rst_n`` was accepted while a reset synchronizer still held the slave in reset.
     - serious
     - Every reset port is released synchronously by the system and timed as an input on its clock, with no synchronizer and no exception.
     - Bench run ``test=reset_each`` (access in the first cycle after each reset); ``signoff`` recovery and removal.
   * - R9
     - In shift mode the stop hold, itself a scan flop, reset the channel's datapath on every other shift cycle.
     - serious
     - The hold is gated off by ``test_mode``.
     - Scan shift simulation through every chain with a 0101 pattern, with ``hold`` toggling in the partition: passed on the clock-tree netlists of both levels (run 013); fails on the final netlists of run 017, where the partition's inferred clock gates kept their test enable tied low after the synthesis began to keep the hierarchy; with the synthesis fixed it passes at the partition's global placement (run 017), and the final layout is still to be rebuilt.
   * - R10
     - Wide parallel crossings put about 250 to 290 nets across the cut beside the top region, against 128 to 190 usable tracks.
     - serious
     - 16-bit message crossings, channels 2 and 3 mirrored, and the south strip sized from the counted nets at 60% track use.
     - Global routing of the top with no overflow: met, 0 overflows with the fabric fenced, shared SRAM ties and the SRAMs at the region's north end (run 015); the top routed with no marker (run 016); floorplan check in CI.
   * - R11
     - The first-cut sizes did not follow from 52% utilization and ignored the growth from the clock tree, repair and hold chains.
     - serious
     - One cell area for both levels, free area sized as 1.2 times the synthesized area plus hold chains over 0.52, partition and die derived together.
     - Utilization measured on the final layout by the floorplan check: 52.6% on the routed partition (run 017), within 52% +/- 2.
   * - m1
     - The detector's state write met the prediction on the single-port 64x64.
     - minor
     - The prediction has priority and the detector's write waits in a one-word buffer.
     - Bench run ``test=state`` (back-to-back dwells of one beam).
   * - m2
     - Configuration read-back across a crossing could not be zero-wait, and a write raced a dwell start.
     - minor
     - Reads return the master copy, and configuration applies from the next dwell start.
     - Bench run ``test=ahb`` (threshold written just before a dwell start).
   * - m3
     - An AHB-Lite write to the dwell table met the sequencer's fetch.
     - minor
     - Table writes get ERROR while the sequencer is enabled.
     - Bench run ``test=ahb``.
   * - m4
     - Rotated SRAM supply bars run parallel to the Metal5 straps, so a crossing macro grid makes no via.
     - minor
     - Straps laid over the bars, or stacked vias from TopMetal1.
     - Every SRAM supply bar reached by a via stack and both nets connected by ``check_power_grid`` at placement (run 002); on the routed partition, with stacks on every fourth bar of each net over the banks (run 016), ``signoff`` macros, grid and IR drop pass (run 017).
   * - m5
     - Sample-input hold is checked at slow as well as fast.
     - minor
     - The delay chains cover the insertion at both corners.
     - ``signoff`` hold at both corners: the partition's hold is met at +0.013 ns (run 017), and its sample inputs are among the paths it times.
   * - m6
     - The SRAM data-input hold is about 1.05 ns at slow, not 0.85.
     - minor
     - Budget corrected.
     - ``signoff`` hold at slow.
   * - m7
     - Saturation of totals and peak ties were undefined, and a withdrawn stop request had no outcome.
     - minor
     - Saturation at 16 bits, the lowest lag wins a tie, and a withdrawn request completes the stop and then restarts.
     - Bench runs ``test=state`` and ``test=stop_restart``.
   * - m8
     - The 64-cycle restart had no defined starting cycle.
     - minor
     - It counts from the first cycle of a stable clock, in which ``chN_stop_req`` falls.
     - Bench run ``test=stop_restart`` measures it from that cycle and prints the largest count as ``FIGURE restart_cycles``.

Second pass
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Beam totals were never cleared and nothing loaded a beam's first frequency and rate. After a detection at lag 3, a signal that disappears left the total near the threshold, so every later dwell reported falsely; a lasting signal saturated and hid timing changes; the first prediction after power-up used random state.
     - serious
     - A beam's totals restart (the first segment of its next dwell overwrites) after each detection and after a ``BEAM_INIT`` command, which writes the beam's initial state word; a beam not initialized since reset runs from a zero word and starts fresh.
     - Bench run ``test=state`` (signal that disappears, uninitialized beam).
   * - S2
     - With 16 lags, lag 15 of a dwell's last segment sums samples up to 78, and samples 64 to 78 are the next dwell's first guard samples, taken while the beam hops, so they enter the old beam's totals.
     - minor
     - No change: a beam whose signal arrives ``k`` samples late peaks at lag ``k`` and its hop is seen late by the same ``k`` samples, so the window at its peak lag holds only its own samples; lags beyond its offset see part of the next beam as they would see noise. The specification says so.
     - Bench run ``test=guard_tail``: a strong next beam in the old dwell's tail; totals equal the model's and the old beam's reported lag is its own.
   * - S3
     - The channel clocks are asynchronous to the superframe, so a timebase aligned once drifts (137.5 samples a second at 1 ppm) until dwells leave their guard and mix beams.
     - serious
     - With ``CH_CTRL.TRACK`` set, every later mark is measured; an error beyond a dead band of 2 samples (up to 16) is corrected one timebase value per sample outside a dwell, never skipping a held start. The change was reviewed before it was written.
     - Bench run ``test=drift``: +300 and -300 ppm over 20 superframes, with every offset changing sign at the middle pulse so that each tracked channel both repeats and skips. Every dwell stays within its guard with tracking, each mark's correction matches its measured error, and the channels without tracking are seen to drift out and back.
   * - S4
     - A descriptor held from a hop plan that software has disabled and rewritten still starts, and takes the place of the new plan's first descriptor.
     - serious
     - A fall of ``SEQ_ENABLE`` sends each running channel a ``DROP`` ahead of any other command, which discards the held descriptor; ``STATUS`` shows it pending until taken. Across a stop, the hold and the replay's ``ENABLE`` 0 drop it.
     - Bench run ``test=plan_change``: re-enable with the old start between the re-enable and the new plan's first descriptor, and the same across a stop.
   * - S5
     - A reset asserted on a running domain clears address and enable registers asynchronously and may clip the clock, which can damage any SRAM word, not only one being written.
     - minor
     - The specification no longer promises more than the SRAM does: after a reset of a running domain its SRAM contents are undefined, software re-initializes the beams (``BEAM_INIT``) or rewrites the dwell table; retention stands for stop and restart and for a reset of a stopped channel.
     - Specification and interface document; every bench run treats the SRAM words of a channel reset while running as unknown and initializes its beams again before comparing; bench run ``test=reset_stopped`` for the retained case.

Layout findings
===============

Faults in the plan that only the layout showed, with the change made and the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - With the detector and the crossing endpoints in a logic column east of bank 1, about 1,300 nets crossed each bank, and the partition's global route overflowed in the channels above and below the SRAM columns (9,711 overflows).
     - serious
     - Bank 1 stands at the east edge; every unit but the read-add-write shares the west column, held there by unit fences in global placement, which needs the partition synthesized with its hierarchy. 204 nets cross bank 0 and none crosses bank 1.
     - Runs 012 and 014, global placement and global route.
   * - L2
     - An 80 um middle column could not carry the read-add-write's nets to the west column on its two vertical layers, and a tie cell for each of the SRAMs' 717 tied pins left wires of some 370 um along the bank edges.
     - serious
     - The middle column is 120 um wide, and up to eight tied pins share a tie cell beside the pin edge. Overflow fell from 22,733 to 1,339, 944 of it at the SRAM pin edges.
     - Run 014, global route.
   * - L3
     - Since the partition was synthesized with its hierarchy, the test enables of its 56 inferred clock gates were tied low, so in shift mode every register behind one of them stopped and no chain through a partition flushed.
     - serious
     - Synthesis marks each inferred gate by an attribute as it makes it and joins that gate's test enable to ``scan_en``; both levels were rebuilt from it (run 019).
     - Scan flush: fails on the final netlists of run 017; passes on the partition's final netlist of run 019 (4 chains of 773 to 774 flops).
   * - L4
     - From a random start, the bench fails on the top's netlists and on the RTL: the stop controller holds a partition's root clock gate closed during reset (R7), so in a two-state simulation a reset net that starts low gives the partition's RTL registers no edge at all. The datapath reset (``rst_n`` and the hold register) has no guaranteed edge even when the bench starts its resets high, and logic on ``rst_n`` then samples datapath registers that still hold their start values.
     - serious
     - The controller's ``clk_en`` register resets to 1, so the root gate is open during the reset and for the first edge after the release, with the datapath held; it then closes unless ``chN_stop_req`` was sampled low. ``ch_clkN`` must run cleanly over that time (interface rule). Three assertions are disabled in reset. An enable from ``rst_n`` itself was rejected, because it missed the gate's setup at slow by about 0.5 ns.
     - RTL bench from random starts, 60 of 60 runs, and from zero starts, 20 of 20 (run 018); ``signoff`` gatesim at the top.

Bench findings
==============

Faults in the specification that only the testbench showed, with the rule added and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - At 300 ppm about one dwell of 12 segments in four has a slipped sample, which splits its peak between two neighbouring lags. Each share also reaches the other lag by the reference's correlation at a shift of one. Where that is negative (down to -16 of 64 in the references drawn) a dwell split near its middle peaks as low as 2,304 against a ``THRESHOLD`` of 2,600, and its detection is missed.
     - minor
     - No change to the RTL. The specification derives the split peak, ``P * (64 + R1) / 128`` at worst, and the interface document gives software the rule: references whose correlation at a shift of one is 0 or more, and ``THRESHOLD`` at least ``4 * sigma_T + 2N`` below ``P / 2``. The drift run draws its references by that rule.
     - Bench run ``test=drift``: with references drawn by their sidelobes alone, seeds 36 and 40 of 40 missed a dwell; drawn by the rule, 60 seeds of 60 pass (run 023).
