==========================
Plumbago-BHS interface
==========================

This document gives what is seen at the ports and registers of ``bhs_top`` and ``bhs_channel``, fully enough to verify from.
The structure and arithmetic behind it are in the specification (*Plumbago-BHS specification*).

Top ports
=========

``N`` is the channel number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ch_clkN``
     - in
     - 1
     -
     - channel clock, 137.5 MHz, may stop while the channel is stopped
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - active-low reset of the fabric domain, asserted at any time, released synchronously
   * - ``chN_rst_n``
     - in
     - 1
     - ``ch_clkN``
     - active-low reset of channel N, asserted at any time, released synchronously
   * - ``chN_axis_tdata``
     - in
     - 16
     - ``ch_clkN``
     - sample, ``[7:0]`` I and ``[15:8]`` Q, two's complement
   * - ``chN_axis_tvalid``
     - in
     - 1
     - ``ch_clkN``
     - sample valid, no backpressure
   * - ``chN_stop_req``
     - in
     - 1
     - ``ch_clkN``
     - stop request from the payload controller
   * - ``chN_stop_ack``
     - out
     - 1
     - ``ch_clkN``
     - stop acknowledge
   * - ``superframe_pulse``
     - in
     - 1
     - ``fab_clk``
     - start of superframe, rising edge taken
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     -
     - chains ``4N`` to ``4N + 3`` belong to channel N (``ch_clkN``), chains 16 to 19 to the top (``fab_clk``)

Channel ports
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ch_clk``
     - in
     - 1
     - channel clock, before the root gate
   * - ``rst_n``
     - in
     - 1
     - channel reset, from ``chN_rst_n``
   * - ``axis_tdata``, ``axis_tvalid``
     - in
     - 16, 1
     - samples
   * - ``clk_en``
     - in
     - 1
     - enable of the root clock gate, from the stop controller; high while ``rst_n`` is low
   * - ``hold``
     - in
     - 1
     - datapath reset from the stop controller, gated off by ``test_mode``
   * - ``stop``
     - in
     - 1
     - stop request from the stop controller
   * - ``idle``
     - out
     - 1
     - the channel has stopped, see *Stop and restart*
   * - ``msg_in_req``, ``msg_in_type[2:0]``, ``msg_in_data[15:0]``
     - in
     -
     - command crossing from ``fab_clk``
   * - ``msg_in_ack``
     - out
     - 1
     - command acknowledge
   * - ``msg_out_req``, ``msg_out_type[2:0]``, ``msg_out_data[15:0]``
     - out
     -
     - report crossing to ``fab_clk``
   * - ``msg_out_ack``
     - in
     - 1
     - report acknowledge
   * - ``sf_mark``
     - in
     - 1
     - superframe mark level from ``fab_clk``
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - scan

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - every ``fab_clk`` register: the register file and master copy, sequencer (disabled), merge, log count and drop count, the fab ends of all crossings
     - the channels
   * - ``chN_rst_n``
     - 8 ``ch_clkN`` cycles
     - every register of channel N and its stop controller, which resets into the stopped state; the channel is clocked during the reset
     - the other channels, the top's ``fab_clk`` logic, channel N's SRAM contents if the channel was stopped

The minimum lengths cover every pipeline and handshake a reset must clear.
A four-phase transfer cut by a reset of either end has its request or acknowledge seen by the other end within three of that end's cycles, and 8 cycles of the slower ``fab_clk`` (80 ns) or of ``ch_clkN`` (58 ns) cover three cycles of the other clock with margin.
The superframe mark level, eight ``fab_clk`` cycles long, is cleared by ``fab_rst_n``.

No port accepts a transfer while the logic behind it is in reset.
While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low, and transfers are ignored.
An AHB-Lite transfer whose address phase is in the first cycle after ``fab_rst_n`` rises is served.
Samples are ignored while ``chN_rst_n`` is low.

A reset of one domain alone has these outcomes:

- ``fab_rst_n`` alone: the master copy returns to its reset values, which disable every channel, and the top replays it to every running channel as after a restart. A report in flight is delivered whole or dropped, never logged torn. Running channels finish their current dwell. Any word of the dwell table and the log may be undefined afterwards, so software must write the dwell table again and treat the log as empty.
- ``chN_rst_n`` alone: channel N and its controller reset, ``chN_stop_ack`` rises and stays high until the controller samples ``chN_stop_req`` low, and the channel then restarts as after a stop, with configuration replay. A command in flight is delivered whole or dropped. If the channel was running, any word of its accumulator banks and state SRAM may be undefined afterwards, so software must send ``BEAM_INIT`` for every beam in use, which also restarts its totals. A channel reset while stopped keeps its SRAM contents, because their enables stay low and ``ch_clkN`` runs cleanly or stays stopped through the reset.

The root gate is open while ``chN_rst_n`` is low and for the first ``ch_clkN`` edge after its release, with the datapath still held.
``ch_clkN`` must run cleanly or stay stopped over that time, although ``chN_stop_ack`` is high.
Word 649 counts that edge.

Stop and restart
================

.. list-table::
   :header-rows: 1

   * - Step
     - Seen at the ports
   * - ``chN_stop_req`` rises
     - the channel finishes its segment in progress, starts no new segment or dwell, and sends every message it holds. Samples after the request that the segment in progress does not need may be dropped without derotation, so word 640 need not count them.
   * - channel idle
     - ``chN_stop_ack`` rises; ``ch_clkN`` may then stop, except while ``chN_rst_n`` is low
   * - ``chN_stop_req`` falls in the first cycle of a stable ``ch_clkN``
     - the channel restarts; with a valid sample on every cycle, ``chN_stop_ack`` falls within 64 cycles of that cycle, one cycle after the first derotated sample
   * - after the restart
     - the top replays the configuration; the channel starts no dwell before the next superframe mark

A request withdrawn before the acknowledge still completes the stop, and the channel then restarts at once.
A stop cuts a dwell at the first guard sample or segment start that arrives while the stop is requested.
A dwell whose last segment is under way when the stop is requested is not cut: it completes, with its detection.
A dwell cut before any of its totals is written (in its guard or at its first segment start) gives its ``fresh`` flag back to the beam, so the beam's next dwell still starts fresh.
The channel raises ``idle`` only after its last message handshake has completed, so a stop waits while ``fab_rst_n`` holds the report crossing's acknowledge high.
The SRAMs, the configuration mirror, the ``fresh`` and initialized flags, the status counters and the crossing endpoints keep their state through a stop.
A dwell cut short by a stop keeps the totals of its completed segments and makes no report.
The other channels keep running.

Register map
============

Every register is 32 bits wide and takes only word accesses.
Unlisted bits of every register read 0 and ignore writes.
Registers answer with zero wait states, and windows with wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - R
     - 0x4248_5301
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``SEQ_ENABLE``: the sequencer walks the dwell table
   * - 0x0008
     - ``TABLE_LEN``
     - RW
     - 0
     - bits 8:0, number of dwell table entries in use, 0 to 256; larger values act as 256
   * - 0x000C
     - ``STATUS``
     - R
     - 0
     - bits 3:0 run state of channels 0 to 3, bits 7:4 commands pending for channels 0 to 3 (configuration replay or update, or ``DROP``)
   * - 0x0010
     - ``LOG_COUNT``
     - R
     - 0
     - bits 8:0, entries in the log, 0 to 256
   * - 0x0014
     - ``LOG_DROPPED``
     - R
     - 0
     - reports dropped since the last clear because the log was full
   * - 0x0018
     - ``LOG_CLEAR``
     - W
     -
     - writing any value empties the log and clears ``LOG_DROPPED``
   * - 0x001C
     - ``SF_COUNT``
     - R
     - 0
     - superframe pulses seen, 32-bit wrapping
   * - 0x0020
     - ``BEAM_INIT``
     - W
     -
     - bits 4:0 beam, bits 9:8 channel: initialize the beam from the channel's ``INIT_LO`` and ``INIT_HI``
   * - 0x0100 + 0x40 N + 4 i
     - channel N configuration register ``i``
     - RW
     - 0
     - see the table below
   * - 0x1000 + 4 e
     - dwell table entry ``e``, 0 to 255
     - RW
     - undefined
     - see *Dwell table*
   * - 0x2000 + 8 e
     - log entry ``e``, low word
     - R
     -
     - reading latches the entry's high word
   * - 0x2004 + 8 e
     - log entry ``e``, high word
     - R
     -
     - the high word latched by the last low-word read of any entry
   * - 0x4000 + 0x1000 N + 4 a
     - channel N read window, word ``a`` (0 to 1023)
     - R
     -
     - see *Channel read window*

Channel configuration registers
-------------------------------

The register file holds the master copy of every channel's configuration.
Writes always land there, reads return it, and the top keeps each channel's mirror in step.

.. list-table::
   :header-rows: 1

   * - ``i``
     - Name
     - Bits
     - Function
     - Takes effect in the channel
   * - 0
     - ``CH_CTRL``
     - 0 ``ENABLE``
     - 1 arms the timebase alignment and lets dwells start, and a write of 1 while the timebase is aligned changes nothing; 0 drops the alignment, an armed alignment, the pending timebase correction and the held descriptor, and a running dwell completes (a descriptor received while ``ENABLE`` is 0 is held)
     - on receipt
   * -
     -
     - 1 ``TRACK``
     - 1 measures every later superframe mark and corrects the timebase between dwells (see *Timebase tracking*); 0 ignores later marks and clears the pending correction
     - on receipt
   * - 1
     - ``SF_LEN``
     - 19:0
     - superframe length in samples; the timebase wraps to 0 after the sample with timebase ``SF_LEN - 1``, and with 0 or a value below the current timebase it runs on to 2^20 - 1 before wrapping
     - on receipt
   * - 2
     - ``THRESHOLD``
     - 16:0
     - detection threshold on ``|TI| + |TQ|``
     - at the next dwell start
   * - 3
     - ``DET_CFG``
     - 2:0 ``SCALE``, 7:4 ``GAIN``
     - segment shift, frequency correction gain
     - at the next dwell start
   * - 4, 5
     - ``SOF_REF_LO``, ``SOF_REF_HI``
     - 31:0
     - start-of-superframe chips 0 to 31 and 32 to 63
     - at the next dwell start
   * - 6, 7
     - ``HDR_REF_LO``, ``HDR_REF_HI``
     - 31:0
     - header chips 0 to 31 and 32 to 63
     - at the next dwell start
   * - 8, 9
     - ``INIT_LO``, ``INIT_HI``
     - 31:0
     - state word for ``BEAM_INIT``, bits 31:0 and 63:32
     - at the ``BEAM_INIT`` command

Any write to a channel's registers marks that register for sending, and the top sends marked registers in increasing ``i``.
After a channel's run state rises (after ``chN_rst_n``, a stop, or ``fab_rst_n``), the top replays the channel's configuration before any other command to that channel: ``CH_CTRL`` with ``ENABLE`` 0, registers 1 to 9, then ``CH_CTRL`` with its master value.
The first ``CH_CTRL`` keeps a channel that is still aligned and holds a descriptor (after ``fab_rst_n`` alone) from starting a dwell on a half-replayed configuration.
``STATUS`` bit ``4 + N`` is high while any register of channel N is still to be sent or being sent, and while its ``DROP`` is marked or in flight (see *Dwell table*).
While the run state is low, bit ``4 + N`` shows only registers written and not yet sent, and the replay counts from the rise of the run state.
A write while the channel is stopped also marks the register, and it is sent with the replay.

The top sends each channel one command at a time, in this order of priority: a marked ``DROP``, a queued ``BEAM_INIT``, marked registers, a window read, a descriptor.
A command group (``DATA_LO``, ``DATA_HI`` and its final beat) is never interrupted, so a ``DROP`` waits for the group in progress.
While ``fab_rst_n`` is high and the channel runs with a valid sample on every cycle, a marked register reaches the channel within 40 us of the write, and a ``BEAM_INIT`` within 3 us of its OKAY response.
These bounds leave out the time that a ``BEAM_INIT`` waits in the channel for a dwell of its beam (see *Commands, fab to channel*), and they hold while no other register of the channel is written twice.
A descriptor is sent only while the master copy's ``CH_CTRL.ENABLE`` and ``SEQ_ENABLE`` are 1, the replay is done, and the channel has taken the previous descriptor.
The channel counts as having taken it after a ``TAKEN`` message, after its run state rises, after ``SEQ_ENABLE`` rises, and after ``CH_CTRL`` with ``ENABLE`` 0 has been sent.
Each of the last three advances the channel's 2-bit descriptor epoch, which every ``DWELL`` carries, and the top ignores a ``TAKEN`` whose epoch is not the current one.
A ``DROP`` neither returns the credit nor advances the epoch, because every descriptor after it follows a rise of ``SEQ_ENABLE``, which does both.
A ``TAKEN`` still in flight when software toggles ``ENABLE`` or ``SEQ_ENABLE`` therefore cannot release a second descriptor while the channel holds one.

The run state of channel N, seen in ``STATUS``, falls when the stop controller first sees ``chN_stop_req`` high or when ``chN_rst_n`` asserts, and rises when ``chN_stop_ack`` falls.
``fab_rst_n`` holds every run state at 0 until two ``fab_clk`` cycles after its release.
A window read whose address phase falls in those two cycles gets ERROR, and a ``STATUS`` read in the first of them returns 0 in bits 3:0.

Sequences and threshold
-----------------------

A clock offset slips the signal by one sample against the timebase now and then, and a dwell with a slip in it has its peak split between two neighbouring lags.
Software must choose ``SOF_REF``, ``HDR_REF`` and ``THRESHOLD`` so that such a dwell is still detected:

- each reference has a cyclic correlation at a shift of one, ``R1 = sum over n of c(n) * c((n + 1) mod 64)`` with chips as +1 and -1, of 0 or more, so that at most 32 of its 64 pairs of neighbouring chips (chips 63 and 0 included) differ;
- ``THRESHOLD`` is at least ``4 * sigma_T + 2N`` below ``P / 2``.

``P = 64 * N * A / 2^SCALE`` is the peak of a dwell of ``N`` segments whose chips all lie at one lag, with ``A = |YI| + |YQ|`` the derotated amplitude of a chip.
``sigma_T = 8 * sigma * sqrt(N) / 2^SCALE`` is the noise on a total, for noise of standard deviation ``sigma`` per sample and component.
A split peak is at least ``P / 2`` when ``R1`` is 0 or more, and falls to ``P * (64 + R1) / 128`` otherwise (specification, *Sequences and threshold*).
With a reference or threshold outside the rule, a dwell split near its middle can miss its detection: no report is sent, the beam's estimate is not updated and its totals are not restarted, so its next dwell adds onto them.

Dwell table
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - start sample
   * - 24:20
     - beam
   * - 26:25
     - channel
   * - 31:27
     - segments, 1 to 31; 0 makes the entry a skip

While ``SEQ_ENABLE`` is 1 the sequencer keeps one cursor per channel.
Each cursor walks entries 0 to ``TABLE_LEN - 1`` and wraps, and sends its channel the next entry that names it, as soon as the channel has taken the previous descriptor.
A ``TABLE_LEN`` written while ``SEQ_ENABLE`` is 1 applies at each cursor's next fetch, and a length of 0 stops the fetches.
A cursor at or past the new length reads the entry it points to and then wraps to 0, and descriptors already fetched still run.
The table must give each channel its entries in the order of their start samples within a superframe.
When ``SEQ_ENABLE`` rises, when a channel's run state rises, and when a channel's ``CH_CTRL.ENABLE`` is written from 0 to 1, that channel's cursor restarts at entry 0.
When ``SEQ_ENABLE`` falls, no further descriptors are sent, and the top marks a ``DROP`` for every channel whose run state is high.
The ``DROP`` makes the channel discard its held descriptor, and a running dwell completes.
A channel whose run state falls needs none, because its hold clears the held descriptor and the replay's first ``CH_CTRL`` drops any descriptor still in the crossing, so its marked ``DROP`` is cleared.
``STATUS`` bit ``4 + N`` stays high from the fall of ``SEQ_ENABLE`` until the ``DROP``'s handshake has completed, by which time the channel has carried it out.
A dwell of the old plan can start only until then.
Software that needs no such dwell after disabling the plan waits for these bits of the running channels to fall before it rewrites the table and sets ``SEQ_ENABLE`` again.
A new plan's descriptors follow the ``DROP`` on the same in-order crossing, so a held descriptor of the old plan never precedes them.

With no configuration traffic, the next descriptor reaches a channel within 1.5 us of the channel taking the previous one, provided the table holds no more than 16 entries between two entries of one channel.
Window reads do not count as configuration traffic here, because the bus carries only one at a time.
A dwell followed back-to-back by another must therefore have at least 4 segments (272 samples, 1.98 us).
A shorter dwell can find its successor late, which then waits for its start sample in the next superframe.

Channel read window
-------------------

.. list-table::
   :header-rows: 1

   * - Word ``a``
     - Content
   * - 0 to 511
     - accumulator total of lag ``a[8:5]`` and beam ``a[4:0]``, ``{TQ, TI}``; lags at or above ``LAGS`` read 0
   * - 512 to 639
     - beam state: beam ``a[6:2]``, ``a[1]`` 0 committed or 1 pending, ``a[0]`` 0 bits 31:0 or 1 bits 63:32
   * - 640
     - samples derotated since ``rst_n``
   * - 641
     - accumulator updates (port B writes) since ``rst_n``
   * - 642
     - complete segments since ``rst_n``, counted when the segment's last lag is written
   * - 643
     - dwells started since ``rst_n``
   * - 644
     - reports since ``rst_n``, counted when the report is queued for sending
   * - 645
     - ``fresh`` flags, bit ``b`` for beam ``b``
   * - 646
     - initialized flags, bit ``b`` for beam ``b``
   * - 647
     - bit 20 timebase aligned, bits 19:0 the timebase of the last valid sample (after a skip, the skipped value), 0 while not aligned
   * - 648
     - ``LAGS``
   * - 649
     - cycles of the gated channel clock since ``rst_n``, as latched by the last read of word 640
   * - 650
     - bits 7:0 the last measured timebase error ``e`` (see *Timebase tracking*) in two's complement, clamped to -128 to 127 and written by every measurement, also in step or out of range. Bits 15:8 count the correction steps taken, one per repeated or skipped value, and bits 23:16 the measurements ignored because ``|e|`` was above 16. Bits 31:24 read 0. The three fields are 0 after ``rst_n``, the hold leaves them alone, and the counts wrap at 256
   * - others
     - 0

Reading a window takes about 40 ``fab_clk`` cycles of wait states, because the request and the reply cross to the channel and back.
A read is answered from the word as it is when the channel serves it.
The top takes a reply only after the ``READ`` of the channel's newest read has gone out, and only with that read's tag, so every other reply is discarded.
The reply of a read cut by a stop or by ``fab_rst_n`` is queued in the channel before it takes the first beat of the configuration replay that follows, and the next ``READ`` goes out only after the replay's 33 beats, so that reply reaches the top first, behind at most 16 queued beats.

AHB-Lite transfers
==================

The slave decodes ``ahb_hsel`` with ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high.
IDLE and BUSY transfers get a zero-wait OKAY response.
ERROR is the two-cycle response of AHB-Lite: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
A refused write changes nothing.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - ``ahb_hsize`` other than word, or address not word-aligned
     - ERROR
   * - address not in the register map
     - ERROR
   * - write to a read-only register, to the log or to a read window
     - ERROR
   * - read of ``LOG_CLEAR`` or ``BEAM_INIT``
     - reads 0, OKAY
   * - write to the dwell table while ``SEQ_ENABLE`` is 1
     - ERROR
   * - ``BEAM_INIT`` or a read-window read for a channel whose run state is low
     - ERROR
   * - a read-window read pending when the channel's run state falls
     - ERROR; the late reply is discarded
   * - dwell table read, log read
     - one or two wait states
   * - ``BEAM_INIT``
     - wait states until no register of the channel is marked and the channel's command slot is free, so ``INIT_LO`` and ``INIT_HI`` written before it always reach the channel first; ERROR if the run state falls while it waits

Superframe mark
===============

On each rising edge of ``superframe_pulse`` the top raises every channel's ``sf_mark`` for eight ``fab_clk`` cycles and increments ``SF_COUNT``.
A channel whose alignment is armed takes the mark within 10 ``fab_clk`` cycles plus 4 ``ch_clkN`` cycles of the pulse's rising edge.
The first valid sample after that has timebase 0.
A testbench that holds ``axis_tvalid`` low across that window makes the aligned sample independent of the phase between the clocks.

Timebase tracking
-----------------

With ``CH_CTRL.TRACK`` at 1, every later mark that the channel takes while its timebase is aligned and ``ENABLE`` is 1 is measured on the first valid sample after it, in the same window as the aligning mark.
The error, the dead band, the range of 16 samples and the correction between dwells are given in the specification (*Plumbago-BHS specification*, section *Timebase tracking*).
The correction shows at the ports only through the start samples of later dwells, their reports and window words 647 and 650.

Every mark is measured on a tracking channel, so a testbench that compares against the model holds ``axis_tvalid`` low across the landing window of every mark on every aligned channel with ``TRACK`` at 1, and takes its throughput figures away from the marks.

Messages
========

Each message crossing carries one beat per four-phase handshake: a 3-bit type and a 16-bit payload, held by the sender from the request's rise to the acknowledge's rise.

Commands, fab to channel
------------------------

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Action in the channel
   * - 0
     - ``DATA_LO``
     - data
     - staging bits 15:0
   * - 1
     - ``DATA_HI``
     - data
     - staging bits 31:16
   * - 2
     - ``CFG_WRITE``
     - 3:0 register ``i``
     - mirror register ``i`` takes the staging word
   * - 3
     - ``DWELL``
     - 4:0 beam, 9:5 segments, 11:10 epoch
     - the held descriptor takes the beam, the segments, the epoch and start sample = staging bits 19:0, replacing any held one
   * - 4
     - ``BEAM_INIT``
     - 4:0 beam
     - writes ``{INIT_HI, INIT_LO}`` as the beam's committed and pending words, and sets its ``fresh`` and initialized flags
   * - 5
     - ``READ``
     - 9:0 word ``a``, 15 tag
     - reads window word ``a`` and replies
   * - 6
     - ``DROP``
     - 0
     - the held descriptor is discarded; a running dwell completes
   * - 7
     -
     -
     - ignored

The top sends a configuration register as ``DATA_LO``, ``DATA_HI``, ``CFG_WRITE``, and a descriptor as ``DATA_LO``, ``DATA_HI``, ``DWELL``, with nothing in between.
The top never sends a descriptor with 0 segments, since such a table entry is a skip.
A command that arrives while the channel is stopping, stopped or held waits in the receiver and is carried out after the restart.
A ``BEAM_INIT`` for a beam whose dwell is in progress (from its start until its detector write or commit is done) waits, and later commands wait behind it.
Each channel has one held descriptor.
The top sends a descriptor only after the channel has taken the previous one, and after the configuration replay.

Messages, channel to fab
------------------------

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0
     - ``REPORT0``
     - start sample bits 15:0
   * - 1
     - ``REPORT1``
     - 3:0 start sample bits 19:16, 8:4 beam, 13:9 peak lag, 15:14 peak magnitude bits 16:15
   * - 2
     - ``REPORT2``
     - peak magnitude bits 14:0 in 14:0, bit 15 zero
   * - 3
     - ``TAKEN``
     - 1:0 the epoch of the descriptor that has started, other bits zero
   * - 4, 5
     - ``REPLY_LO``, ``REPLY_HI``, tag 0
     - read data bits 15:0, 31:16
   * - 6, 7
     - ``REPLY_LO``, ``REPLY_HI``, tag 1
     - read data bits 15:0, 31:16

The channel sends a report's three beats in order, and a reply's two, with no other message between them.
The top logs a report only when it has received all three in order, and drops an incomplete one.
The reply tag echoes bit 15 of the ``READ`` payload, and the top accepts only the reply of its newest read (see *Channel read window*).

Detection log
=============

The merge takes complete reports from the four channels round-robin and writes each as the next log entry.
With a valid sample on every cycle and ``fab_rst_n`` high, a report is logged, or dropped and counted when the log is full, within 600 ``ch_clkN`` cycles of its dwell's last sample.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - dwell start sample
   * - 24:20
     - beam
   * - 29:25
     - peak lag
   * - 46:30
     - peak magnitude
   * - 48:47
     - channel
   * - 62:49
     - ``SF_COUNT`` bits 13:0 when the report was logged
   * - 63
     - 1

When the log holds 256 entries, new reports are dropped and counted in ``LOG_DROPPED``.
Entries at or above ``LOG_COUNT`` read as 0, and their low-word read latches 0 as the high word.

Collisions
==========

Requests that can meet on one address or resource, and the outcome.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB-Lite write to the dwell table and the sequencer's fetch
     - the write gets ERROR while ``SEQ_ENABLE`` is 1, so they never meet
   * - AHB-Lite read of the dwell table and the sequencer's fetch
     - the read takes a wait state, the fetch goes first
   * - AHB-Lite read of the log and the merge's write
     - the write goes first and the read takes a wait state; a read never returns half of an old and half of a new entry, since the high word is latched with the low word
   * - ``LOG_CLEAR`` and a merge write in the same cycle
     - the clear goes first, and the report becomes entry 0
   * - report and a full log
     - the report is dropped and counted
   * - configuration write and a dwell start in the channel
     - the register applies from the first dwell that starts after the channel receives ``CFG_WRITE``; a write made less than 1 us before a dwell start may take effect at that dwell or the next, and the order is free; the register read returns the new value at once
   * - ``DROP`` and a command group in progress, a replay, a queued ``BEAM_INIT``, marked registers, a read or a descriptor
     - the group in progress completes first; the ``DROP`` then goes before every other command, including the rest of a replay
   * - ``DROP`` and a dwell start in the channel
     - a dwell that starts before the ``DROP`` is carried out runs to completion; none of the old plan starts once ``STATUS`` bit ``4 + N`` has fallen
   * - ``SEQ_ENABLE`` falling and a stop of the channel
     - the stop clears the marked ``DROP`` and the hold clears the held descriptor; a descriptor still in the crossing is dropped by the replay's first ``CH_CTRL``
   * - superframe mark measured on a sample at which a correction is pending
     - neither the measured sample nor a sample in the cycle after it takes a step, and the measurement's outcome then replaces the pending correction (or leaves it when ``|e|`` is above 16) for the next samples outside dwells
   * - ``CH_CTRL`` with ``ENABLE`` 0 received in the cycle of a sample that would take a step
     - the timebase is cleared, and the step is neither taken nor counted
   * - ``DWELL`` or ``DROP`` received in the cycle of a correction sample
     - the skip test and the dwell-start test use the descriptor held before that command; the new descriptor, or its absence, applies from the next sample
   * - two writes to one configuration register before it is sent
     - the channel receives the later value
   * - ``CH_CTRL.ENABLE`` written 0 and back to 1 before the 0 has been sent
     - the channel receives only the 1, so it keeps its alignment and its held descriptor, which starts before the restarted cursor's entry 0
   * - prediction and the detector's write on the 64x64 state SRAM
     - the prediction goes first and the detector's write waits in a one-word buffer; a beam's detection (its estimate and the restart of its totals) applies to the first dwell of that beam that starts 32 or more samples after the detecting dwell's last sample; a dwell of the same beam that starts right after it (back-to-back) uses the state from before, and for starts 1 to 31 samples after the order is free
   * - ``BEAM_INIT`` and a dwell of the same beam in progress
     - the running dwell keeps its working copy; the initialization is written after any detector write of that dwell, so the initial word stands and the next dwell starts fresh
   * - read-window read and the accumulator or state traffic
     - the read waits for a free port cycle; it returns the word before or after an update in flight, and the order is free
   * - stop and each phase of a crossing handshake
     - the endpoints are frozen by the root gate and not reset, so a transfer in flight completes after the restart; a command delivered after the restart applies, and a descriptor is replaced by the replay's
   * - ``chN_rst_n`` and each phase of a crossing handshake
     - the transfer is delivered whole once or not at all
   * - ``fab_rst_n`` and each phase of a crossing handshake
     - the transfer is delivered whole once or not at all; a report cut by the reset is dropped
   * - ``chN_stop_req`` withdrawn before ``chN_stop_ack``
     - the stop completes, then the channel restarts at once
   * - ``chN_rst_n`` while the channel is stopped
     - the channel's clock runs during the reset and for one edge after it, with the datapath held, and the channel then stays stopped with ``chN_stop_ack`` high; it restarts when ``chN_stop_req`` is sampled low, and its SRAMs are unchanged because their enables stay low
   * - ``superframe_pulse`` pulses closer than 16 ``fab_clk`` cycles
     - not allowed; a pulse within the mark's eight cycles is merged with the previous one
