The top's last antenna net, and the release run from a clean checkout
=====================================================================

Run 022 left the top's sign-off with one failing check, the antenna rule on one net.
This run finds why the ECO's diode rounds did not mend that net, changes the ECO, and then builds and signs off both levels, runs the own checks and builds the hand-off views in one ``make handoff`` from a clean checkout of commit 1e34b02.

The antenna net
---------------

Run 022's sign-off of the top:

.. code-block:: text

   FAIL  antenna  u_report_receiver0.beat_data[8] Metal4 ratio 207.92 (at most 200)

The ECO's own check of its last round names the same pin:

.. code-block:: text

   Net: u_report_receiver0.beat_data\[8\]
     Pin:   u_report_receiver0.reply_low\[8\]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
       Layer: Metal4
         Partial area ratio:  206.15
         Cumulative area ratio:  207.92
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net spans 530 um from south to north between its driver and five of its seven loads, with a 218 um run on Metal4.
The ECO's three diode rounds added four, one and one diodes and left the net.
Three more rounds, run by hand on the routed database of that round, each added one more diode and left the same pin at 207.92 or 208.30.
In each report the pin's required ratio stayed at the bare 200, so none of the diodes entered that pin's Metal4 ratio.

The fix (``flow/lib/antennas.tcl``): a gate pin that the diode rounds leave gets a ``sg13g2_buf_8`` beside it, which drives that pin alone, and the diode rounds run again.
The long wire then ends on the buffer's input, with a gate area of 0.7254 um2 against the scan flop's 0.2262 um2 for ``D``.
Tried by hand on the same routed database, one buffer and one detailed route left no antenna net, with the path through the buffer at +7.59 ns on the old parasitics.
The partition's ECO rounds and the top's first two end clean within their diode rounds, so the buffer stage runs only in the top's last round; the partition's database of this run is byte-identical to run 022's.

.. list-table::
   :header-rows: 1

   * - Top, last ECO round
     - Antenna nets
     - Cells
     - fab_clk setup at slow
     - Hold at fast
   * - run 022
     - 1 (ratio 207.92)
     - 13,078
     - +0.286 ns
     - +0.051 ns
   * - this run
     - 0
     - 13,079
     - +0.286 ns
     - +0.051 ns

The ECO stage's own timing on extracted parasitics, and the final stage's, are the same to the picosecond in every clock; only the cell count and area differ.

The release run
---------------

In a fresh clone of commit 1e34b02, with ``build/`` linked to an empty folder, ``make -j3 handoff`` ran every stage of both levels, ``signoff run`` at each level, ``make own-checks`` and the hand-off views, in 104 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - partition, synthesis to GDS and views
     - 28
     - 6_final.odb byte-identical to run 022's
   * - partition sign-off (beside the top's flow)
     - 16
     - SIGNOFF PASS, 29 passed
   * - top, synthesis to GDS
     - 50
     - 0 router markers, 0 antenna nets
   * - top sign-off
     - 10
     - SIGNOFF PASS, 31 passed
   * - own checks
     - 10
     - OWN CHECKS PASSED
   * - hand-off views and read-back
     - 6
     - HAND-OFF READ-BACK PASSED

.. code-block:: text

   SIGNOFF PASS bhs_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults
   OWN CHECKS PASSED
   HAND-OFF READ-BACK PASSED

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - bhs_channel
     - bhs_top
   * - setup at slow, func
     - +0.300 ns
     - +0.284 ns
   * - hold at fast
     - +0.059 ns
     - +0.051 ns
   * - cells placed
     - 23,849
     - 13,079
   * - standard-cell area
     - 413,781 um2
     - 295,446 um2
   * - power on the workload, typical
     - 22.60 mW
     - 98.75 mW
   * - static IR drop
     - 0.063%
     - 0.057%
   * - mutants, main / control draw
     - 96.7% / 75%
     - 100% / 95% (100% / 100% with the bench of 6444ebc, below)
   * - line and branch coverage
     - 99.6% / 98.9%
     - 99.7% / 99.0%

The own checks on sign-off's final netlists and parasitics:

.. code-block:: text

   PASS setup func slow: worst slack 0.048 ns, 0 failing endpoints
   PASS recovery func slow: worst slack 0.199 ns, 0 failing endpoints
   PASS hold func fast: worst slack 0.023 ns, 0 failing endpoints
   PASS removal func fast: worst slack 0.064 ns, 0 failing endpoints
   PASS setup shift slow: worst slack 1.973 ns, 0 failing endpoints
   PASS hold shift fast: worst slack 0.023 ns, 0 failing endpoints
   PASS insertion ch_clk0 func slow: 3.023 ns at most 4.6
   PASS skew ch_clk0 func slow: 0.547 ns at most 0.6
   PASS skew fab_clk func slow: 0.437 ns at most 0.6
   PASS utilization 52.2% (target 52% within two points)
   PASS scan flush bhs_top: 20 chains of 633 to 802 flops, 0 mismatches over 1700 shift cycles at 25 MHz
   PASS clock gate glitch slow: 0 short and 0 unknown pulses on the four gated root clocks over 48 stops and restarts

After it, ``signoff run --record`` wrote ``runs/signoff.csv`` at each level in a run of its own (``--record`` and ``--release`` cannot share a run), and ``signoff run --release`` ran at each level:

.. code-block:: text

   SIGNOFF PASS bhs_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

Against run 022's record, the top's figures moved by the one buffer: cell area 295,422 to 295,446 um2, setup +0.283655 to +0.283753 ns, hold +0.051416 to +0.051294 ns; the partition's did not move.

A stricter antenna deck, by hand
--------------------------------

``signoff help closing`` gives a copy of the kit's antenna deck that counts a diode only where the layer being checked joins it, and no driver, and says that a ratio up to 220 may stand.
It ran once on the top's GDS of this run, by hand and outside the flow, in 10 minutes, and flagged 8 gates (each on every layer from its first over the limit up to TopMetal2):

.. code-block:: text

   cell         gate at (um)         cumulative ratio
   bhs_channel  (788.46, 455.12)     223.86   inside the SRAM u_bank0.u_macro, from Metal2 up
   bhs_channel  (319.34, 348.565)    203.22   hold3385 (dlygate4sd3_1) A, net state_macro_address[5], 215 um
   bhs_channel  (536.11, 42.17)      200.33   u_detector.magnitude_q[12] D, net bank_write_data[28], 687 um
   bhs_channel  (930.86, 312.73)     200.27   hold3476 (dlygate4sd3_1) A, net bank1_read_enable, 179 um
   bhs_top      (2752.94, 767.93)    203.75
   bhs_top      (2790.58, 62.93)     201.47
   bhs_top      (2746.42, 110.21)    200.29
   bhs_top      (2392.01, 119.24)    200.16

Sign-off's antenna check and the flow's ``check_antennas`` pass every one of them; the flow's check counts the driver's diffusion where the same layer joins it, which this deck does not.
The gate inside the SRAM is 3.86 over the 220 that may stand; the SRAM pin that reaches it and where its driver joins the net were not traced.
The README lists it as a weakness.

Overload buffers
----------------

Of the top's 309 overload buffers, 184 drive only another overload buffer (the partition: 1 of 2), counted on the final database.
The search for overloaded nets reads the netlist as extracted, so a net that one call buffered can be buffered again by the next call of the same round.
Timing and electrical limits are met with them; the flow was not changed, since a change would also move the signed-off partition.

A survivor at the top, and the drift run
----------------------------------------

The top's sign-off in this run, as in run 022, left one mutant of its control draw alive:

.. code-block:: text

   note: survivor 107 (control): rtl/bhs_dwell_control.v:381: '!start_next' stuck at 0 in
         'eligible && !correction_ahead && !start_next', in the logic of u_channel0.u_dwell.step_skip

With it, channel 0 never takes a skip correction.
The bench's drift run kept channel 0 300 ppm fast for all 20 superframes, so channel 0 needed only repeats, and channel 1 only skips.
The run now reverses every channel's offset at its middle pulse, and reads window word 650 of both tracked channels in each superframe's gap, so that each mark's correction is checked against its measured error by the specification's rule, and the net correction at the middle and last marks against the drift seen so far.

.. code-block:: text

   channel 0 corrections: 12 repeats and 9 skips against 12.0 samples fast then 12.0 slow; 0.0 left at the middle mark, 3.0 at the last
   channel 1 corrections: 12 repeats and 12 skips against 12.0 samples slow then 12.0 fast; 0.0 left at the middle mark, 0.0 at the last
   channel 2 without tracking: outside its guard from superframe 7 to 12, as expected
   channel 3 without tracking: outside its guard from superframe 6 to 13, as expected

Mutated copies of the RTL, with skips or repeats held off on channel 0 or on channel 1, each fail the run, and sign-off's mutant check of the top then catches 30 of 30 and 20 of 20, with the drift run catching mutant 107.
The run takes 2.47 s against 2.45 s before.

Seeds other than sign-off's showed a flaw of the former bench: with a sample slipped, a dwell's peak splits between two lags, each part leaks into the other lag by the chips' correlation at a shift of one, and where that is negative the peak can fall under the detection threshold, so the dwell counts as outside its guard (seeds 36 and 40 of 40).
The chip sequences are now drawn with a non-negative correlation at a shift of one, and 60 seeds of 60 pass.

This is a bench change after the release build; no flow stage reads the bench, so the layouts stand, and sign-off ran again with ``--release`` at both levels on the same databases at commit 6444ebc:

.. code-block:: text

   SIGNOFF PASS bhs_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
   bhs_top mutants 100% / control 100%; bhs_channel 96.7% / 75%, the same six survivors as before

Weaknesses of the drift run, listed in the README: the last error of a tracked channel is held to +/-4 samples, while the specification's figures allow 5 (a dead band of 2, 1.2 of drift between marks and 2.375 of measurement error); over 60 seeds -4 came 12 times in 120 and 5 never.
The step checks take the direction of each correction from the channel's own measured error, so a channel that corrects by the right amount in the wrong direction is caught only by the guard and last-error checks.
