Run 026: two RTL faults and the run-state exception, both levels laid out again
===============================================================================

Two faults of the RTL returned wrong data at the block's ports on inputs that the interface document allows, and the top's run-state exception was written from clock to clock.
This run mends the three at their causes, adds bench runs that fail on the old RTL and pass on the new, and lays out and signs off both levels again from a clean clone.
The flow scripts are run 025's; of the constraints only the run-state exception and two comments changed.

Back-to-back one-segment dwells
-------------------------------

The detector took its copy of a dwell (start sample, beam, threshold, gain and the working frequency, rate, phase and generation) when the dwell's last segment started.
A one-segment dwell's last segment starts 16 samples after the previous dwell ends, while that dwell's last lags (lag ``k`` finishes on segment sample ``63 + k``) are still in the magnitude, peak, threshold and estimate stages.
The copy was overwritten, so the previous dwell's report, pending-word write and ``fresh`` flag went to the new dwell's beam, and the previous dwell's done then cleared the detector, so the new dwell's own totals were ignored.
The bench's new run ``short_dwell`` shows it on commit cee0685 at every channel:

.. code-block:: text

   [142969000] MISMATCH peak lag is not the beam's own lag
   [142969000] log entry 0 = 0x8002818a4260013b: channel 1 start 315 beam 6 lag 1 magnitude 1577
            model: start 40 beam 1 lag 1 magnitude 1577
   [142969000] MISMATCH log entry differs from the model

The detector now holds a second copy (``next_*``).
A dwell whose last segment starts while the copy in use is still deciding, reporting or writing waits there, and moves into the copy in use only once that dwell's report has been accepted and its state write granted, or the dwell was decided against.
A beam initialization also waits for the waiting dwell's beam.
Two assertions state the timing that this relies on: the second copy is never overwritten while full, and no dwell's final totals arrive while a report or a state write is outstanding (the report queue has room for a report by design, so a report is accepted within three cycles).

Late replies of cut window reads
--------------------------------

The report receiver matched a reply to the newest read by a one-bit tag that toggles two cycles after the read's address phase and restarts with ``fab_rst_n``.
A read cut by a stop is carried out by the channel after its restart; its ``REPLY_HI`` could reach the receiver in the cycle after the next read's address phase, before the tag toggled.
After a read cut by ``fab_rst_n``, the first read after the reset carries the cut read's tag again.
Either way the new read completed with the cut read's data (``late_reply`` on cee0685: 4 of 90 reads after a cut read returned 0x0000_0010, word 648's value).

The command sender now keeps a flag that is set when the newest read's ``READ`` beat goes to the crossing and cleared by the next read's start and whenever the run state is low, which a stop, a channel reset and ``fab_rst_n`` all bring.
The receiver takes reply beats only while that flag is set and the tag matches.
The channel queues a cut read's reply before it takes the first beat of the configuration replay that every restart sends ahead of any ``READ``, so that reply reaches the top during the replay's 33 beats, behind at most 16 queued beats, before the next ``READ`` goes out.
The interface document (*Channel read window*) states this mechanism as the reason.

The run-state exception
-----------------------

Both modes of the top had ``set_max_delay 7.2727 -ignore_clock_latency`` and ``set_false_path -hold`` from the four channel clocks to ``fab_clk``, so every ``ch_clkN``-to-``fab_clk`` path was bounded at one period and had no hold check, including any that a later change could add.
Both commands now run from the stop controllers' run-state registers (``u_stop_control*.running_reg``) to the D pins of the synchronizer's first stage (``u_run_sync.stage1``), the path that their reason names.

Mutants
-------

The first partition sign-off of this build failed its mutation check: the draw follows each expression's text, so it moved with the detector's new lines, and the control draw caught 13 of 20 against a bar of 14.
Among the new survivors, a detector whose second copy never takes its threshold (``hold_next`` stuck at 0 in the logic of ``next_threshold``) went unseen, because ``short_dwell`` set ``THRESHOLD`` 0 on every channel.
The run now gives channel 3 a ``THRESHOLD`` of 1,600, between the peaks of its 4-segment dwells (2,414 to 2,701) and of its 1-segment dwells (150 to 245), so that only the first kind detects; with the mutant the bench logged the 1-segment dwells and failed (Icarus, ``LAGS`` 8, 51 mismatches).
Channels 0 to 2 keep ``THRESHOLD`` 0 and between them every gap from 0 to 6 samples.
The partition's draw then caught 26 of 30 and 14 of 20, exactly at both bars.
The new survivors are equivalent at the block's ports, as far as we can tell:

- ``u_root_gate.clk`` inverted at the gate's clock pin: the channel then runs on the falling edge, which the bench's stimulus (inputs change 1 ns after the rising edge) and the crossings do not tell apart;
- ``u_detector.next_frequency`` never reset: the second copy is read only after it has been loaded;
- ``detector_next_beam == init_beam`` stuck at 1, which holds back every beam initialization while a second copy waits: a copy waits only while its own dwell is still running, for about ten cycles after the previous dwell's last lag, so an initialization is at most that much later.

The build
---------

A clean clone of commit 1b10131 (the three mends and the comments of both levels' shift constraints and the synthesis script), with ``build/`` linked to an empty folder, ran ``make -j3 signoff``.
It routed both levels and stopped at the partition's sign-off, which failed on its record check (cell area, timed endpoints and wire length over 2% from run 025's record) and on the mutation check above.
The bench commits, the interface document's rules and the renewed records (``signoff run --record --only``, both levels, each with its own ``--out``) were pulled into the same clone; none of them is an input of a flow stage.
At commit 80ede3e ``make -j3 signoff`` then found every stage current and ran both sign-offs and the own checks.

The partition's ECO rounds, each on the extraction of its own result: -0.326 ns (19 endpoints) before the ECO, then +0.330, +0.440 and +0.440 ns, hold +0.050, +0.059 and +0.059 ns at fast.
The top's four rounds: -0.996 ns (29 endpoints) before, then +0.185, +0.325, +0.326 and +0.325 ns, hold +0.055 ns at fast.
The partition's global route ended with 31 overflows in CUGR's count (29 in run 025) and detailed routing with no marker; the top's with none.

Results
-------

Sign-off's figures (workload at typical for power):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026 (release 1.1)
   * - partition setup / hold
     - +0.329 / +0.050 ns
     - +0.440 / +0.059 ns
   * - top setup / hold
     - +0.316 / +0.053 ns
     - +0.325 / +0.055 ns
   * - partition cells at synthesis / placed
     - 19,002 / 23,771
     - 19,243 / 24,009
   * - partition cell area, utilization
     - 404,323 um2, 52.4%
     - 413,184 um2, 52.2%
   * - partition outline
     - 1,091.52 x 945.00 um
     - 1,112.16 x 945.00 um
   * - partition power
     - 17.13 mW
     - 17.07 mW (clock network 3.37, sequential 8.06, combinational 4.55, SRAMs 1.09)
   * - top cells at synthesis, top cell area
     - 7,934, 285,879 um2
     - 7,939, 290,084 um2
   * - top's own power, block power
     - 8.04 mW, 76.58 mW
     - 8.08 mW (clock network 6.00), 76.38 mW
   * - excepted endpoints at the top
     - 1,040
     - 704
   * - clock slew at typical, partition / top
     - 146.3 / 87.8 ps
     - 147.9 / 99.0 ps
   * - static IR drop, partition / top (worst rail)
     - 0.077 / 0.051%
     - 0.052 / 0.043%
   * - mutants caught at the partition (all / control)
     - 28 of 30 / 15 of 20
     - 26 of 30 / 14 of 20

The partition's floorplan derives its width from the synthesized area, so each channel is 20.64 um wider in the same die, and the top region between channels 1 and 2 narrows from 737.28 to 654.72 um. The gaps between channels 0 and 1 and between 2 and 3 stay 20.16 and 19.68 um, and every signal pin of the block moved with its partition (the integration notes give the new positions).
The partition's area goal (under 413,781 um2) is met by 597 um2.
The narrowed exception leaves 336 fewer endpoints excepted at the top; sign-off's timing, crossing and exception checks pass on it, and the hand-off constraints of both modes give both commands from the four ``running_reg`` cells to the four ``u_run_sync.stage1`` D pins, with no clock-to-clock exception left.

The own checks
--------------

On run 026's final netlists and sign-off's parasitics (``make signoff``):

.. code-block:: text

   PASS setup func slow: worst slack 0.159 ns, 0 failing endpoints
   PASS hold func slow: worst slack 0.100 ns, 0 failing endpoints
   PASS recovery func slow: worst slack 0.105 ns, 0 failing endpoints
   PASS removal func slow: worst slack 0.642 ns, 0 failing endpoints
   PASS setup func fast: worst slack 2.542 ns, 0 failing endpoints
   PASS hold func fast: worst slack 0.030 ns, 0 failing endpoints
   PASS recovery func fast: worst slack 2.017 ns, 0 failing endpoints
   PASS removal func fast: worst slack 0.113 ns, 0 failing endpoints
   (shift mode: hold +0.100 ns at slow and +0.030 ns at fast; setup, recovery and removal met)

Run 025's two misses, recovery into channel 3's reset behind a hold delay cell and hold at channel 1's stop controller, do not come back. The flow is the same, so the difference lies in what the ECO rounds made of the new layouts; it was not traced.
We did not change the top's ECO for them, so either can return on another layout: the hold repair still does not weigh the recovery behind a reset input, and the stop controllers' leaves are still balanced on the partition's timing model rather than on flat latency.
Flat clock insertion is at most 2.914 ns at slow (limit 4.6) and the skew of each ``ch_clkN`` 0.492 ns (limit 0.6, 0.576 in run 025).
Every other own check passes too (``OWN CHECKS PASSED``): scan flush of every chain at both levels (the partition's 4 chains of 816 and 817 flops, the top's 20 chains of 634 to 828), the four-state reset check on RTL, synthesized and final netlists, utilization (52.1% by the check's own count), keep-outs, pins, the gaps of 20.16 and 19.68 um, TopMetal2 spacing (69 shapes, none wider than 5 um), and the clock gate glitch check at slow and fast (48 stops and restarts each, no short or unknown pulse).

The stricter antenna deck
-------------------------

``signoff help closing``'s stricter copy of the kit's antenna deck was run by hand with KLayout on the final GDS of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Highest ratios, from Metal4 up
     - Where
   * - partition
     - 200.46 (Metal4 197.04)
     - one gate at (297.6, 322.1 um); 214.55 inside ``u_bank1.u_macro`` in run 025 is no longer flagged
   * - top
     - 235.02 (Metal2 39.98, Metal4 191.85), 209.97
     - gates inside the dwell table's SRAM ``u_sequencer.u_table.u_macro`` at (2,346.4, 813.2 um) and (2,369.4, 681.5 um); the partition's 200.46 in each channel

The 235.02 is over the 220 that the same text lets stand; the SRAM's pin, its net and its route were not traced, since this run was limited to the three mends.
Run 025's two gates of the top's own logic over 200 are no longer flagged.

The release run
---------------

On the same files, each in a folder of its own:

.. code-block:: text

   SIGNOFF PASS bhs_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults             (make signoff)
   SIGNOFF PASS bhs_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (signoff run --release)
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults             (signoff run --release)
   HAND-OFF READ-BACK PASSED                                                             (make handoff-views)

``make handoff`` is ``make signoff`` followed by ``make handoff-views``; we ran the second on the files of the first rather than sign off a third time.
Commit 80ede3e is release 1.1.

Not done or not checked
-----------------------

- The top's hold repair still can put a delay cell on a reset input, and flat recovery behind it is not weighed in the ECO; run 026 meets it by the layout it got.
- The detector's second copy relies on two timing facts that assertions state (a second copy is never overwritten while full, and no final totals arrive while a report or state write is outstanding); the bench runs them, and no formal proof was made.
- The late-reply mechanism relies on the replay being longer than the channel's outgoing queue; it was argued from the RTL and no assertion states it.
- ``short_dwell`` at ``LAGS`` 8 runs under Icarus in ``make test`` only.
