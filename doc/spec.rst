==========================
Plumbago-BHS specification
==========================

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater.
It listens to four receive chains.
Each chain feeds one channel partition, ``bhs_channel``, which derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences, and adds each 64-sample segment coherently into that beam's totals across dwells.
At the end of a dwell the channel thresholds the beam's totals and reports a detection.
The top level, ``bhs_top``, runs the hop plan, merges the reports into a log, owns the AHB-Lite register port and stops and restarts channels on request.

The ports, registers, messages and every rule that a testbench checks are in the interface document (*Plumbago-BHS interface*).
This document gives the structure, the arithmetic, the clocking and the physical plan, and derives the main sizes and margins.

Structure
=========

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - partition
     - ``bhs_channel``
     - ``u_channel0`` to ``u_channel3``, one abstract
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist (accumulator banks), 1 x RM_IHPSG13_1P_64x64_c2_bm_bist (beam state)
   * - top
     - ``bhs_top``
     - the block
     - 1 x RM_IHPSG13_1P_256x32_c2_bm_bist (dwell table), 1 x RM_IHPSG13_1P_256x64_c2_bm_bist (detection log)

Every SRAM sits behind a ``bhs_sram_*`` wrapper that ties the BIST pins off, ties A_DLY and B_DLY to 1 and exposes only the ports in use.
Clock gates (``bhs_clock_gate``, sg13g2_slgcp_1 with its test enable) and two-stage synchronizers (``bhs_sync``) are wrappers too.

The sizing parameter ``LAGS`` of ``bhs_channel`` sets the number of lag correlators.
The requirements accept 8 to 24 and plan 16.
Two 256-word banks hold 16 lags of 32 beams at most, so the RTL accepts 8 to 16.
``bhs_top`` instantiates the channels without a parameter override, so the default value of ``LAGS`` is the product's.

Trial synthesis at the slow corner, with every flop a scan flop, gave these sizes (runs 001 and 006, and run 014 for the synthesis that keeps the partition's hierarchy).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Standard-cell area (um2)
   * - ``bhs_channel``, ``LAGS`` = 16, hierarchy kept
     - 17,000
     - 18,441
     - 339,683
   * - ``bhs_top``, own logic, flat
     - 14,000
     - 7,895
     - 211,158

Flat, the partition mapped to 16,618 cells; keeping its hierarchy, which the floorplan needs, costs about 6% in cells and 4% in area.
A channel at ``LAGS`` = 8 maps to about 2,500 cells fewer than at 16, so 16 is the value in range that comes nearest the planned 17,000, and we keep it.
The top's own logic is about 56% of its planned size.
We correct the plan to 7,900 cells for the top, which makes the block about 82,000 cells, and size the top region from the synthesized area.

Channel datapath
================

The channel is a fixed pipeline without stalls.
Every stage advances on a valid sample (``axis_tvalid`` high) and holds otherwise, so all channel timing is counted in samples, never in cycles or crossing arrivals.

Timebase and dwells
-------------------

A 20-bit timebase counts samples modulo ``L``, where ``L`` is ``SF_LEN``, and 2^20 when ``SF_LEN`` is 0.
It is aligned by the first superframe mark that reaches the channel after ``CH_CTRL.ENABLE`` was written to 1.
The first valid sample after the synchronized rising edge of ``sf_mark`` has timebase 0.
With ``CH_CTRL.TRACK`` at 0 the timebase then runs free, and later marks have no effect on it.
With ``TRACK`` at 1 it follows later marks between dwells, as described under *Timebase tracking*.

The top sends each channel its next dwell ahead of time as a descriptor (beam, start sample, segment count).
The dwell-start strobe is the channel's own event: the sample whose timebase equals the descriptor's start, while the timebase is aligned, ``ENABLE`` is 1 and no earlier dwell is still running.
A dwell of ``N`` segments is 16 guard samples followed by ``N`` segments of 64 samples, so it covers samples ``S`` to ``S + 16 + 64N - 1``, where ``S`` is the strobe sample.
No segment is ever cut by a hop.
A descriptor whose start sample is reached while the previous dwell is still running waits for the next time the timebase reaches that value.

Timebase tracking
-----------------

The channel clocks are asynchronous to the superframe, so a free-running timebase drifts against the hop plan.
A clock that is off by ``p`` (as a fraction) moves the timebase by ``d = p * L`` samples per superframe, 6 at 300 ppm and ``L`` = 20,000.
Once the drift passes the 16 guard samples, segments mix two beams.
With ``TRACK`` at 1 the channel measures every later mark and moves its timebase between dwells.

Every synchronized rising edge of ``sf_mark`` that arrives while the timebase is aligned and ``ENABLE`` and ``TRACK`` are 1 is measured on the first valid sample after it, the sample that alignment would give timebase 0.
That sample's timebase ``t`` gives the error

- ``e = t`` when ``t < floor(L/2)``, so the channel counts ahead of the superframe;
- ``e = t - L`` otherwise, so it is behind.

A timebase at or above ``L``, left by lowering ``SF_LEN`` below it, is no position in the superframe, so its mark counts as out of range and its error reads as -128.
The measurement is taken against the timebase as corrected so far, and its outcome depends on ``|e|``:

- ``|e|`` of 2 or less counts as in step and clears any pending correction. The pulse is quantized to ``fab_clk``, which moves it by up to 1.375 samples (20,000 samples are 14,545.45 ``fab_clk`` cycles), and the synchronizer adds one sample.
- ``|e|`` of 3 to 16 becomes the pending correction, a direction and a size of ``|e|`` samples, and replaces an older one.
- ``|e|`` above 16 is ignored and counted, and the pending correction stays. A mark that does not belong to the channel's superframe (a different ``SF_LEN``) is therefore harmless.

A pending correction is applied one timebase value at a time.
Every valid sample at which no dwell is running and none starts decides the timebase of the next valid sample, other than the measured sample and a sample in the cycle after it:

- with ``e > 0`` the next sample gets the same timebase ``t``, so one value repeats, and the pending size falls by one;
- with ``e < 0`` the next sample gets ``t + 2``, or 0 when ``t + 2 = L``, or 1 when ``t + 1 = L``, so one value is skipped, and the pending size falls by one;
- with ``e < 0`` and a held descriptor whose start ``S`` is the value to be skipped (``t + 1``, or 0 when ``t + 1 = L``), the next sample gets ``S`` as usual and its dwell starts there, and the pending size stays.

The correction is done when its size reaches 0.
A running dwell therefore never changes and a held start is never skipped.
The dwell's own counters, not the timebase, place its segments, so only the following dwells move.
A correction of ``n`` samples takes ``n`` valid samples outside dwells, and a skip passes over a value as well, so a negative correction uses ``2n`` timebase values outside dwells and a positive one ``n``.
What is left at the next mark is measured again as part of the new error.

The steps are made in dwell control, at the stage where the timebase meets the held start.
``t + 1`` and ``t + 2`` share one increment of the upper 19 bits.
The skip test compares ``t`` with ``S - 1``, which is registered with the descriptor, and for ``S`` = 0 it uses the test for ``t = L - 1``, so a change of ``SF_LEN`` applies at once.
A repeat decided on a sample whose successor has not yet arrived is held for that successor, and a skip writes the skipped value at once, which the successor then advances.
The measurement compares ``t`` with ``floor(L/2)``, subtracts only the low byte of ``t - L``, and checks on the upper bits whether ``t`` lies in the last 128 values, which is all that the clamped error needs.
The error and its outcome are registered, and the pending correction takes them one cycle after the measured sample.

The pending correction is cleared by ``rst_n``, by the hold, by ``ENABLE`` written 0 and while ``TRACK`` is 0.
It exists only while the timebase is aligned, so the aligning mark always finds it clear.
Window word 650 gives the last measured error and the counts of corrections and of ignored marks (interface document, *Channel read window*).

The error grows by ``d`` samples between marks and is corrected in the gaps after each mark, so a dwell starts within about ``d + 2`` samples of its place in the hop.
Dwells stay within their guard when the plan leaves at least ``2(d + 2)`` samples outside dwells in every superframe and ``d + 2 <= 8``, which at 300 ppm holds up to ``SF_LEN`` = 20,000.
A plan with fewer gap samples carries the rest of each correction into the next superframe, and the error then grows until marks fall out of range.
A plan without gaps, or ``TRACK`` at 0, leaves the timebase free-running.

Sample capture
--------------

``axis_tdata[7:0]`` is I and ``axis_tdata[15:8]`` is Q, both two's complement.
Both are registered next to the north pins, together with ``axis_tvalid``.

NCO
---

The NCO holds a 32-bit phase ``P`` and a 32-bit frequency ``F`` and adds the beam's 16-bit signed rate ``R`` to ``F`` on every valid sample.
Both recurrences close in one cycle.
For the ``m``-th sample of the dwell's first segment (``m`` = 0 at sample ``S + 16``) and onwards, until the next dwell loads new values:

- ``P(0) = {PHASE, 25'b0}``, ``F(0) = FREQ + sext(RATE) * (S + 16)``, computed modulo 2^32 with ``S + 16`` as an unsigned 21-bit number;
- ``P(m+1) = P(m) + F(m)`` and ``F(m+1) = F(m) + sext(RATE)``, modulo 2^32.

``FREQ``, ``RATE`` and ``PHASE`` come from the beam's state word (see *Beam state*).
The stored ``FREQ`` is therefore the beam's frequency at timebase 0 of the superframe, and the prediction extrapolates it to the first segment sample.
Guard samples are derotated with the previous dwell's values, which keep running, so the lags of a dwell's last segment see a continuous phase.
After a reset, ``P``, ``F`` and ``R`` are 0.

The sine and cosine come from one 256-entry table indexed by ``theta = P[31:24]``:
``COS[i] = round(127 * cos(2 * pi * i / 256))``, rounded half away from zero, as 8-bit signed values, and ``SIN[i] = COS[(i - 64) mod 256]``.
The table is generated by ``scripts/sine_table.py``.

Derotation multiplies the sample by ``exp(-j * theta)``:

- ``YI = (XI * C + XQ * S + 64) >>> 7``
- ``YQ = (XQ * C - XI * S + 64) >>> 7``

with ``C = COS[theta]`` and ``S = SIN[theta]``.
The sums are at most 23,000 in magnitude, so the 9-bit signed results never overflow and need no saturation.

Lag correlators
---------------

Lag ``k`` (0 to ``LAGS - 1``) correlates the derotated samples ``Y[n + k]`` against the 64-chip reference of the segment, where ``n`` counts the segment's samples from 0 to 63.
Chip ``c(n)`` is bit ``n`` of the reference: 0 stands for +1 and 1 for -1.
Segment 0 of a dwell uses ``SOF_REF`` and later segments use ``HDR_REF``.
The segment result of lag ``k`` is

``SI(k) = sum over n of c(n) * YI[n + k]`` and ``SQ(k) = sum over n of c(n) * YQ[n + k]``,

15-bit signed values.
Lag ``k`` finishes on segment sample ``63 + k``, so the dumps are staggered by one sample and the accumulator sees one update per sample.
No two windows of one lag overlap.

In a dwell's last segment, lag ``k`` reads ``Y[64]`` to ``Y[63 + k]``, which the channel already takes as the next dwell's guard samples.
They still belong to this dwell for the lag that matters.
A beam whose signal arrives ``k`` samples late is seen at lag ``k``, and its hop is seen late by the same ``k`` samples, so at the lag where the beam's peak lies the window holds only that beam's samples.
Lags above the beam's own offset see part of the next beam, as they would see noise.

Cross-dwell accumulator
-----------------------

Each 32-bit accumulator word holds one complex total, ``{TQ[15:0], TI[15:0]}``.
Bank 0 holds lags 0 to 7 and bank 1 lags 8 to 15, at address ``{k[2:0], beam[4:0]}``.
For every segment and lag, port A reads the old total, and port B writes

``T' = sat16(T + (SI >>> SCALE))`` for each component,

or ``T' = SI >>> SCALE`` when the segment overwrites (see below).
``SCALE`` is ``DET_CFG[2:0]``, the shift is arithmetic (rounding down), and ``sat16`` clamps to -32,768 and 32,767.
The read, capture at the SRAM pins, add and write take four cycles.
One address is updated once per segment, so a read never meets a write to the same word in flight.

A beam's totals restart after a detection and after a beam initialization.
A 32-bit ``fresh`` flag per beam records this.
At each dwell start the channel takes the beam's ``fresh`` flag and clears it.
If it was set, every lag of the dwell's first segment overwrites its total instead of adding.

Detector
--------

The detector watches the totals written in a dwell's last segment, which are the final ones.
For each lag it forms the magnitude ``M(k) = |TI| + |TQ|`` (17 bits unsigned) and keeps the largest.
On a tie the lowest lag wins.
The dwell is a detection when the peak ``M`` is at least ``THRESHOLD``.

On a detection the detector:

- sends one report (start sample ``S``, beam, peak lag, peak magnitude) to the top;
- writes the beam's pending state word, made from the working copy used in this dwell, with ``FREQ' = FREQ + (sext(TQ) << GAIN)`` when ``TI >= 0`` and ``FREQ - (sext(TQ) << GAIN)`` otherwise, the peak lag in ``LAG``, ``GEN' = GEN + 1`` modulo 16, and ``RATE`` and ``PHASE`` unchanged (``TI`` and ``TQ`` are the peak lag's totals, ``GAIN`` is ``DET_CFG[7:4]``);
- sets the beam's ``fresh`` flag.

The detector takes its own copy of a dwell (start sample, beam, threshold, gain and working copy) when the dwell's last segment starts.
It holds two such copies, because the last segment of a one-segment dwell can start while the previous dwell's last lags are still being decided.
The second copy is used only once the previous dwell's report has been sent and its state word written.

A dwell cut short by a stop has no detection.

Sequences and threshold
-----------------------

A beam whose chips all lie at one lag ``k`` gives that lag the peak

``P = 64 * N * A / 2^SCALE``

over a dwell of ``N`` segments, where ``A = |YI| + |YQ|`` is the derotated amplitude of a chip.
In the bench's drift run (``A`` = 32, ``N`` = 12, ``SCALE`` = 2) ``P`` is 6,144.

A clock offset ``p`` moves the signal against the timebase by one sample every ``1/p`` samples (3,333 at 300 ppm), so about one dwell in four of 12 segments has a slip in it.
From the slip on, the chips lie at the neighbouring lag (``k + 1`` or ``k - 1``).
If a fraction ``f`` of the dwell lies at ``k``, each of the two lags holds its own share and the other share scaled by ``R1 / 64``:

- ``M(k) = P * (f + (1 - f) * R1 / 64)``
- ``M(k + 1) = P * ((1 - f) + f * R1 / 64)``

``R1`` is the cyclic correlation of the reference at a shift of one, ``sum over n of c(n) * c((n + 1) mod 64)`` with chips taken as +1 and -1.
Without that term (``R1`` = 0) the lags keep ``f * P`` and ``(1 - f) * P``, so the larger keeps at least ``P / 2``.
A positive ``R1`` adds to both lags and a negative one takes from both.
The worst case is a slip in the middle of the dwell, where both lags read ``P * (64 + R1) / 128``.

.. list-table::
   :header-rows: 1

   * - ``R1``
     - Split peak, drift run
   * - +16
     - 3,840
   * - 0
     - 3,072
   * - -16
     - 2,304

The drift run used to draw its references by their sidelobes alone (at most 16), so ``R1`` could be as low as -16, and with ``THRESHOLD`` at 2,600 a split dwell was missed in 2 seeds of 40 (run 023).
We ask for ``R1`` of 0 or more instead, which keeps a split peak at ``P / 2`` or above whatever the sequence.

``THRESHOLD`` must then stay below ``P / 2`` by the noise on the peak lag's ``TI`` and the loss of the segment shift.
For noise of standard deviation ``sigma`` per sample and component, a total carries ``sigma_T = 8 * sigma * sqrt(N) / 2^SCALE``, and the shift, which rounds down, loses less than ``N`` per component.
We leave ``4 * sigma_T + 2N``, which Gaussian noise undershoots in about one split dwell in 30,000.
In the drift run (uniform noise of +/-20, ``sigma`` = 11.8) ``sigma_T`` is 82, so the margin is 352, and ``THRESHOLD`` = 2,600 leaves 472 below 3,072.

A split peak under ``THRESHOLD`` is no detection.
The channel sends no report, keeps the beam's estimate and does not restart its totals, so the beam's next dwell adds onto them.
The resulting rule for software is in the interface document (*Sequences and threshold*).

Beam state
----------

The 64x64 SRAM holds, for each beam ``b``, a committed word at address ``{b, 0}`` and a pending word at ``{b, 1}``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``FREQ``
     - NCO frequency at timebase 0, in 2^-32 cycles per sample
   * - 47:32
     - ``RATE``
     - signed frequency change per sample
   * - 52:48
     - ``LAG``
     - timing estimate, the peak lag of the last detection
   * - 59:53
     - ``PHASE``
     - starting phase, the top 7 bits of ``P``
   * - 63:60
     - ``GEN``
     - generation, modulo 16

At the dwell-start strobe the channel reads the committed and the pending word of the beam.
The pending word is newer when ``(GEN_pending - GEN_committed) mod 16`` is 1 to 7.
Then it is written as the committed word and used, else the committed word is used.
That word is the dwell's working copy, from which the NCO is loaded and the detector's estimate is made.
The NCO holds its new values from the first segment sample, ``S + 16``.

A beam that has not been initialized since the channel's reset runs from a zero word.
At its first dwell the prediction writes zero to both of its words instead of reading them, treats the beam as fresh, and sets its initialized flag.

The prediction has priority on the single port.
The detector's write waits in a one-word buffer and goes to the SRAM in the first cycle the prediction leaves free.
The outcome, which the model follows, is given in the interface document (*Collisions*).

Prediction budget
-----------------

The NCO must hold its new values 16 samples after the strobe, and samples can arrive on every cycle.

.. list-table::
   :header-rows: 1

   * - Cycle after strobe
     - Step
   * - 1
     - committed word read issued
   * - 2
     - pending word read issued, committed word at the pins
   * - 3
     - committed word captured, pending word at the pins
   * - 4
     - pending word captured, newer-than compare
   * - 5
     - newer-than decision, commit write issued
   * - 6 to 7
     - carry-save tree of ``FREQ + sext(RATE) * (S + 16)``, then the low halves of the next frequency and phase
   * - 8 to 9
     - high halves, NCO load values registered at cycle 9
   * - 16
     - NCO switches to the new values at sample ``S + 16``

This leaves seven cycles of margin, and six at worst.
The prediction has priority on the state SRAM, so the detector's buffered write never delays it, but the second write of a beam initialization can delay the first read by one cycle.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - Crossing
     - From -> to
     - Scheme
   * - commands (configuration, dwell descriptors, beam initialization, reads)
     - fab -> chN
     - four-phase request and acknowledge, 3-bit type and 16-bit payload held by the sender
   * - reports, descriptor taken, read replies
     - chN -> fab
     - four-phase request and acknowledge, 3-bit type and 16-bit payload held by the sender
   * - superframe mark
     - fab -> chN
     - level held high for eight ``fab_clk`` cycles, rising edge taken after a synchronizer
   * - run state
     - chN -> fab
     - two-stage synchronizer

Each end of a crossing is reset only by its own domain's reset.
The held payload registers have no reset, and only a request's rising edge starts a transfer.
A receiver resets with its acknowledge high, so a request that is already high when its reset ends is acknowledged and dropped, never delivered.
A sender starts a transfer only when it sees the acknowledge low.
A transfer is therefore delivered whole once or not at all, and a reset never creates one.

Every crossing's data path is bounded by ``set_max_delay -ignore_clock_latency`` at one ``ch_clk`` period, with ``set_false_path -hold``.
There are no clock groups and no blanket false paths.

Clock stop and restart
======================

Each channel has a stop controller in the top, clocked by ``ch_clkN`` before the channel's root gate and reset by ``chN_rst_n`` into the stopped state.
It drives the channel's ``stop``, ``hold`` and ``clk_en``.
The root gate is open while ``chN_rst_n`` is asserted and for the first edge after its release, so that every register of the channel, including those behind the datapath reset, also sees clock edges in reset.
It then closes unless ``chN_stop_req`` was already sampled low.
``ch_clkN`` must therefore run cleanly or stay stopped while ``chN_rst_n`` is low and until that first edge, although ``chN_stop_ack`` is high.
The channel has two resets:

- ``rst_n``, from ``chN_rst_n``, clears every register of the channel;
- the datapath reset, ``rst_n`` or ``hold``, clears the capture registers, NCO, correlators, accumulator pipeline, detector, prediction, timebase, alignment, the pending timebase correction and the held descriptor.

The datapath reset leaves the configuration mirror, the crossing endpoints, the ``fresh`` and initialized flags and the status counters alone.
In ``test_mode`` the hold is gated off, so shift sees only the reset ports, which the tester holds high.

SRAM contents survive a stop and restart, because the channel's SRAM enables are low before the hold asserts.
They also survive ``chN_rst_n`` asserted while the channel is stopped, because their enables stay low and ``ch_clkN`` runs cleanly or stays stopped through the reset.
A reset asserted on a running domain (``chN_rst_n`` or ``fab_rst_n``) may leave any word of that domain's SRAMs undefined, not only one being written.
Its address and enable flops clear asynchronously, possibly close to a clock edge.
After ``chN_rst_n`` of a running channel, software must initialize again every beam in use with ``BEAM_INIT``, which also restarts its totals.
After ``fab_rst_n`` it must write the dwell table again and treat the log as empty.

The stop sequence is:

1. ``chN_stop_req`` rises and the controller raises ``stop``. The channel finishes the segment it is in (every accumulator write, the detector's write and any state commit), starts no new segment or dwell, sends every message it holds, and raises ``idle`` when its SRAM enables are low.
2. The controller asserts ``hold``, then closes the root clock gate, then raises ``chN_stop_ack``. The front end may now stop ``ch_clkN``.
3. ``chN_stop_req`` falls in the first cycle of a stable ``ch_clkN``. The controller opens the gate, releases ``hold`` and lowers ``stop``. The channel lowers ``idle`` when its first derotated sample leaves the NCO, and the controller lowers ``chN_stop_ack`` in the next cycle.

A request withdrawn before the acknowledge still completes the stop and then restarts at once.
While a channel is stopped the top sends it no commands and its samples are ignored.
After the restart the top replays the channel's configuration, and the channel waits for the next superframe mark before it starts a dwell.

Reset and hold trees
--------------------

Every reset port is released synchronously by the system and is used without a synchronizer, so the logic leaves reset on the first edge after the release.
Each release must reach the whole partition within one cycle at slow and meet removal at fast.
From the ``chN_rst_n`` port, half of the 7.27 ns period is outside the block, which leaves 3.64 ns for the port buffer, the top's south strip and the partition's reset tree, less recovery (about 0.2 ns) and the 0.22 ns uncertainty.
From the hold flop in the stop controller the whole cycle is available, and the gated datapath reset adds one AND gate ahead of its tree.

Scan
====

Every flop is a scan flop and chains never cross a clock domain.
Each partition has four chains on ``ch_clk``, stitched inside it.
The top has four ``fab_clk`` chains, and its ``ch_clkN`` flops extend channel N's chain 0.
No chain ends on a synchronizer's first stage.
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are declared in the RTL, with the outputs tied low until the chains are stitched.

Timing budgets
==============

SRAM read
  Clock to DOUT is 5.15 to 5.4 ns at slow, against a 7.27 ns period with 0.22 ns uncertainty and 5% derate.
  DOUT is captured by flops placed at the pins and nothing else happens in that cycle.

SRAM inputs
  Setup on SRAM inputs is negative, but hold is about 0.85 ns on address and 1.05 ns on data at slow, so SRAM inputs need hold delay chains.

NCO loop
  The 32-bit phase and frequency adds close in one cycle at 7.27 ns, with scan flops, OCV and uncertainty, so they need a fast adder.

Samples
  The sample inputs are timed against the clock pin with 3.6 ns of input delay, so the capture flops see the channel's insertion delay as hold demand.
  Delay chains must cover the insertion at slow and at fast, since hold is checked at both.

Clocks
  Insertion is at most 4.6 ns from the port to any flop or SRAM and skew is at most 0.6 ns per domain, both measured flat across the hierarchy.

Floorplan
=========

The block is a 5:1 strip.
Samples and clocks enter on the north edge, AHB-Lite, the superframe pulse, resets and stop handshakes on the south edge.
A row of five regions runs west to east: ``u_channel0``, ``u_channel1``, the top's own logic, ``u_channel2``, ``u_channel3``.
Channels 0 and 1 are placed R0 and channels 2 and 3 MY, so that every partition's south pins face the top region.
The gaps between channels 0 and 1 and between 2 and 3 are at most 25 um.

Inside a partition the SRAMs stand upright in columns that fill most of its height.

.. list-table::
   :header-rows: 1

   * - Column, west to east (R0)
     - Content
   * - state SRAM, R90, pins east
     - beam state, 64x64
   * - logic
     - dwell control, prediction, NCO, derotator, correlators, commands and detector (samples enter at the north edge here)
   * - accumulator bank 0, R90, pins east
     -
   * - logic, 120 um
     - read-add-write for both banks
   * - accumulator bank 1, R270, pins west, at the east edge
     - the message endpoints and the south pins lie below it

The plan had a third logic column east of bank 1 for the detector and the crossing endpoints.
Counted from the partition's instance ports, the detector shares 268 bits with prediction, commands and dwell control, and commands shares 463 with dwell control and prediction, so either unit east of the banks put those nets across both banks, whose channels overflowed (run 012).
Bank 1 therefore stands at the east edge and every unit but the read-add-write shares the west column, so that only about 200 nets cross bank 0 and none crosses bank 1 (run 014).
Synthesis keeps the partition's hierarchy, so that each cell carries its unit's instance path, and global placement holds each unit in its column; the top is synthesized flat.
The glue, the message endpoints and the buffers that repair adds are free.
The middle column is 120 um wide, against about 80 in the plan, because Metal2 and Metal4 are its only vertical layers and the read-add-write's nets to the west column reach the channels above and below the banks through it (run 014).
Tie cells for the SRAMs' tied pins are shared by up to eight pins along the pin edge, since a tie cell for each pin left 717 wires of some 370 um along the bank edges (run 014).

Each region's free area (core less macros) is 1.2 times its synthesized standard-cell area with scan, plus the hold delay chains, divided by 0.52.
The partition height is the SRAM column plus the north and south channels, and its width follows from the area.

- Partition core: 1.2 x (339,692 + 6,891) / 0.52 + 243,022 (SRAMs) = 1,042,829 um2, with 6,891 um2 allowed for hold chains.
- Top region: 1.2 x (211,173 + 2,776) / 0.52 + 142,669 (SRAMs) = 636,398 um2.
- The SRAM column is 784.48 um tall. Channels of 76 um above and below it make the partition 1,121.28 x 945.00 um and the die 5,155.68 x 1,031.94 um, which is 5.00:1. Thinner channels make the die longer than 5:1 (runs 004 and 014).
- The south strip is 56.70 um: 139 nets cross the cut beside the top region, which take 48.7 um at 60% of the Metal3 and Metal5 tracks, plus two rows for the stop controllers.
- The gaps between channels 0 and 1 and between 2 and 3 are 20 um.
- On the first routed partition the utilization script measured 52.6% (run 017), and 52.4% on the rebuilt one (run 019), within the 52% +/- 2 that sized it. With the final RTL, 141 nets cross the cut beside the top region, which adds a row to the south strip, so the die outline at RTL freeze is 5,152.32 x 1,035.72 um (4.97:1).
- After RTL freeze the timebase tracking (second plan review, case 3) and its shorter paths added 528 cells. Placement without timing-driven buffers and a clock tree without ``sg13g2_buf_16`` cut the growth from synthesis to the final layout to 1.16 (run 022), so the partition is now sized with that factor: 1.16 x (347,986 + 6,891) / 0.52 + 243,022 = 1,034,671 um2, which rounds to a core of 1,104.00 x 937.44 um and a partition of 1,112.64 x 945.00 um. The die keeps its frozen outline, and the top region takes the rest of its width, 652.80 um (623.52 um by its own area).

The stop controller opens the root gate during reset (review finding L4), so the RTL now resets from a random start in a two-state simulator as the cells do by level: the top's RTL bench passes 60 runs of 60 from random starts (run 018), and sign-off's gate-level simulation of the top passes (run 019).

RTL freeze is declared at commit e8f99ac. The last two RTL changes were the stop controller's reset state (L4) and the AHB-Lite read starts, which no longer wait on the write-only error terms (sign-off's setup report of run 017).

Power
=====

A partition's grid is the Metal1 followpins and TopMetal1 straps (3.2 um wide, 50 um pitch per net), joined by stacked vias, with supply pins on TopMetal1.
A macro grid drops stacked vias from every TopMetal1 strap onto every Metal4 supply bar of its net that it crosses, and each SRAM is shifted by less than half a strap pitch so that a strap crosses every supply pin.
Metal5 carries only the via landings and stays free for signals.
The plan's Metal5 straps were tried and dropped, because they run parallel to the followpins and to the rotated SRAMs' bars and so could not be joined to either (run 002).
The top adds TopMetal2 straps over the whole die, which are the block's supply pins.
The 3% static IR-drop budget per rail is shared as 2.0% inside a partition and 1.0% in the top.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um.
