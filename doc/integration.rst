==============================
Plumbago-BHS integration notes
==============================

Plumbago-BHS is a hard block of 5,152.32 x 1,035.72 um that fills the strip between the front end to the north and the payload controller to the south.
It contains four copies of the channel partition (``bhs_channel``) in a row, with the top's own logic between the second and the third.
Samples and clocks enter on the north edge, and every other port is on the south edge, facing the payload controller.
The block has one supply pair, ``VDD`` and ``VSS``, brought out as TopMetal2 straps across the whole die.

The figures here come from the layout of run 027, release 1.2 (commit 6242169), which both levels' sign-off and the project's own checks pass.
What is seen at the ports and registers is specified in the interface document (*Plumbago-BHS interface*), and the structure behind it in the specification (*Plumbago-BHS specification*).

Outline
=======

The origin is the south-west corner of the die.
The outline gives 4.97:1 and 5,336,361 um2, within the 5,336,400 um2 fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Note
   * - die
     - 0, 0
     - 5,152.32, 1,035.72
     - 4.97:1
   * - core
     - 4.32, 3.78
     - 5,148.00, 1,031.94
     - rows of CoreSite, 0.48 x 3.78 um
   * - south strip
     - 4.32, 3.78
     - 5,148.00, 64.26
     - stop controllers below each partition, east-west routes to the top region
   * - north margin
     - 4.32, 1,009.26
     - 5,148.00, 1,031.94
     - sample and clock routes from the pins down to the partitions

The partitions are placed in one row, each 1,112.16 x 945.00 um.
Channels 2 and 3 are mirrored so that every partition's south pins face the top region.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Span in x (um)
   * - ``u_channel0``
     - 4.32, 64.26
     - R0
     - 4.32 to 1,116.48
   * - ``u_channel1``
     - 1,136.64, 64.26
     - R0
     - 1,136.64 to 2,248.80
   * - top region
     -
     -
     - 2,248.80 to 2,903.52
   * - ``u_channel2``
     - 2,903.52, 64.26
     - MY
     - 2,903.52 to 4,015.68
   * - ``u_channel3``
     - 4,035.36, 64.26
     - MY
     - 4,035.36 to 5,147.52

The gaps between channels 0 and 1 and between channels 2 and 3 are 20.16 and 19.68 um, against 25 um (run 027).
The top region holds the dwell table (R90, at its west side) and the detection log (R270, at its east side), both hanging from the top of the core.

The block's abstract is written with every layer it occupies turned into an obstruction over the outline.
Signals use Metal2 to Metal5 inside the partitions and Metal2 to TopMetal1 in the top, and the supply straps take TopMetal1 and TopMetal2, so the chip routes nothing across the block.

Signal pins
===========

All 219 signal pins are on Metal4, 0.20 um wide and 0.72 um deep from the die edge, on the 0.48 um Metal4 track grid and at least 0.96 um apart.
Each channel's pins sit above or below the partition they serve.
The positions are those of the run 027 layout, which are run 026's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Span in x (um)
   * - channel 0 clock and samples
     - ``ch_clk0``, ``ch0_axis_tdata[15:0]``, ``ch0_axis_tvalid``
     - north
     - 396.48 to 422.40
   * - channel 1 clock and samples
     - ``ch_clk1``, ``ch1_axis_*``
     - north
     - 1,528.32 to 1,554.24
   * - fabric clock
     - ``fab_clk``
     - north
     - 2,595.84
   * - channel 2 clock and samples
     - ``ch_clk2``, ``ch2_axis_*``
     - north
     - 3,607.68 to 3,624.00
   * - channel 3 clock and samples
     - ``ch_clk3``, ``ch3_axis_*``
     - north
     - 4,739.52 to 4,755.84
   * - channel 0 reset, stop handshake, scan chains 0 to 3
     - ``ch0_rst_n``, ``ch0_stop_req``, ``ch0_stop_ack``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - 979.20 to 1,047.36
   * - channel 1, chains 4 to 7
     - ``ch1_rst_n``, ``ch1_stop_*``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - south
     - 2,112.00 to 2,179.20
   * - AHB-Lite, superframe pulse, fabric reset, scan control, chains 16 to 19
     - ``ahb_*``, ``superframe_pulse``, ``fab_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:16]``, ``scan_out[19:16]``
     - south
     - 2,269.44 to 2,605.44
   * - channel 2, chains 8 to 11
     - ``ch2_rst_n``, ``ch2_stop_*``, ``scan_in[11:8]``, ``scan_out[11:8]``
     - south
     - 2,973.12 to 3,040.32
   * - channel 3, chains 12 to 15
     - ``ch3_rst_n``, ``ch3_stop_*``, ``scan_in[15:12]``, ``scan_out[15:12]``
     - south
     - 4,104.96 to 4,172.16

Supplies and power grid
=======================

Inside a partition the grid is the Metal1 followpins and TopMetal1 straps, 3.2 um wide at a pitch of 50 um per net, joined by stacked vias.
The partition's supply pins are its TopMetal1 straps (22 for ``VDD``, 21 for ``VSS``).
The top uses the same Metal1 and TopMetal1 grid for its own cells and adds TopMetal2 straps, which join the partitions' TopMetal1 pins where they cross them.

The TopMetal2 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres in y (um)
     - Span in x (um)
   * - ``VDD``
     - 35, east-west
     - 4.0 um
     - 11.28 + 30k, k = 0 to 34 (up to 1,031.28)
     - 4.32 to 5,148.00
   * - ``VSS``
     - 34, east-west
     - 4.0 um
     - 26.28 + 30k, k = 0 to 33 (up to 1,016.28)
     - 4.32 to 5,148.00

Each net has a strap every 30 um, and a ``VDD`` and a ``VSS`` strap alternate every 15 um, 11 um apart edge to edge.
TopMetal2 is the kit's top metal, so the chip cannot cross the block on a higher layer.
It connects at the west and east ends of the straps, 4.32 um inside the die edges, for example from a ring or from collinear straps beside the block.

The straps are 4.0 um wide, under the 5 um at which the kit's TM2.bR spacing rule applies.
The project's TopMetal2 check found 69 TopMetal2 shapes in the block's GDS and none wider than 5 um (run 026).
A chip TopMetal2 line wider than 5 um that runs beside a strap for over 50 um must keep 5 um from it.
The north ``VDD`` strap ends 2.44 um below the north die edge, so such a line along the north edge must stay at least 2.56 um outside the outline.
The south strap is 9.28 um above the south edge.

The 3% static IR-drop budget per rail is shared between the levels, because their drops add.
A partition has 2.0% of it and the top 1.0%.
Sign-off measured the static drop with ideal supplies over the whole of each level's supply pins (run 027).
The top's analysis loads each partition with the power of its own run.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - partition, below its TopMetal1 pins
     - 2.0%
     - 0.045% (0.539 mV)
     - 0.052% (0.626 mV)
   * - top, below its TopMetal2 pins
     - 1.0%
     - 0.045% (0.545 mV)
     - 0.050% (0.603 mV)

The drop along the straps from where the chip feeds them is not in these figures, because sign-off treats every strap as a source along its whole length.
We have not measured it.
As an estimate, a strap of 5,143.68 um at 4.0 um and the 0.0145 ohm per square that sign-off uses for TopMetal2 is about 18.6 ohm end to end.
With the block's 76.3 mW on the bench's workload spread evenly over 35 straps (about 1.8 mA each), a strap fed at both ends drops about 4.3 mV (0.4%) at its middle, which fits the top's 1.0% share.
Fed from one end only, it drops about 17 mV (1.4%), which does not, so the chip should feed both ends.

Power on the bench's sustained workload at typical is 76.3 mW for the block, of which 17.1 mW is each partition (sign-off, run 027).
The activity comes from a simulation without cell delays, so glitch power is not included.

Clocks
======

Five clocks enter on the north edge, all mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty, setup / hold
     - Domain
   * - ``ch_clk0`` to ``ch_clk3``
     - 7.2727 ns (137.5 MHz)
     - 40 ns (25 MHz)
     - 0.22 / 0.05 ns
     - channel N and its stop controller
   * - ``fab_clk``
     - 10.0 ns (100 MHz)
     - 40 ns (25 MHz)
     - 0.30 / 0.05 ns
     - AHB-Lite, registers, hop sequencer, merge and log

Timing is signed off at slow (1.08 V, 125 C) with 5% OCV, and hold at fast as well.
The limits are an insertion delay of at most 4.6 ns from the port to any flop or SRAM, and a skew of at most 0.6 ns per domain, both measured flat across the hierarchy.

The measured figures below come from the project's flat clock check of run 027, on sign-off's final netlists and parasitics.
They are the same in both modes, and every domain meets both limits.
The last column is the mean clock arrival at the block's port registers from sign-off (run 027), which the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
     - Arrival at port registers, slow
   * - ``ch_clk0``
     - 2.912 ns
     - 0.492 ns
     - 1.137 ns
     - 0.180 ns
     - 2.431 ns
   * - ``ch_clk1``
     - 2.875 ns
     - 0.492 ns
     - 1.157 ns
     - 0.206 ns
     - 2.420 ns
   * - ``ch_clk2``
     - 2.871 ns
     - 0.492 ns
     - 1.167 ns
     - 0.221 ns
     - 2.410 ns
   * - ``ch_clk3``
     - 2.915 ns
     - 0.492 ns
     - 1.138 ns
     - 0.180 ns
     - 2.409 ns
   * - ``fab_clk``
     - 2.275 ns
     - 0.456 ns
     - 0.970 ns
     - 0.218 ns
     - 1.840 ns

``ch_clkN`` may stop only as the stop handshake allows (see *Stop and restart*).
The stop controller is clocked by ``ch_clkN`` ahead of the partition's root gate, so the clock must stop and start again without runt pulses.

Port budgets
============

In the functional mode each interface has its own budget, a minimum delay of 0, and the clock of its domain.
Every budget except the samples' counts from the clock as it arrives at the port's registers inside the block, so the block's insertion delay is not part of it, and the chip's flops at the other end must be balanced against that arrival.
The samples are source synchronous and count from the ``ch_clkN`` pin, and the partition's delay chains cover its insertion delay for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, max
     - Output, max
   * - samples
     - ``chN_axis_tdata[15:0]``, ``chN_axis_tvalid``
     - ``ch_clkN``, at the pin
     - 3.6 ns
     -
   * - stop handshake
     - ``chN_stop_req``, ``chN_stop_ack``
     - ``ch_clkN``
     - 3.6 ns
     - 3.6 ns
   * - channel reset
     - ``chN_rst_n``
     - ``ch_clkN``
     - 3.64 ns
     -
   * - channel scan chains
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - ``ch_clkN``
     - 3.64 ns
     - 3.64 ns
   * - AHB-Lite
     - ``ahb_*``
     - ``fab_clk``
     - 4.5 ns
     - 4.0 ns
   * - superframe pulse
     - ``superframe_pulse``
     - ``fab_clk``
     - 5.0 ns
     -
   * - fabric reset, scan control, fabric scan chains
     - ``fab_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``fab_clk``
     - 5.0 ns
     - 5.0 ns

In the shift mode every port has half the 40 ns period each way on its own clock (``scan_en`` and ``test_mode`` on ``fab_clk``).
In both modes every input is driven by sg13g2_buf_4 and every output sees 10 fF.
A weaker driver or a larger load must be timed on the block's Liberty models or netlists.

Rising edges of ``superframe_pulse`` must be at least 16 ``fab_clk`` cycles apart.

At slow, sign-off of run 027 meets every one of these budgets: no path of the top, inputs and outputs included, has less than +0.208 ns.
Hold at the ports is met at fast (+0.051 ns for the whole top).
These figures time each partition by its Liberty model.
Flat, with the partitions' netlists in place of their models, every path of the block meets setup at slow (+0.159 ns) and hold at fast (+0.030 ns).

Resets
======

Each domain has its own active-low reset port.
The system may assert a reset at any time, and must release it synchronously to the reset's own clock, within the budget above.
There is no synchronizer inside, so the logic leaves reset on the first edge after the release, and an access in that cycle is served.
Every reset pin is timed as a single-cycle recovery path at slow and a removal path at fast, with no exception.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
     - Leaves
   * - ``fab_rst_n``
     - ``fab_clk``
     - 8 cycles (80 ns)
     - every ``fab_clk`` register: register file and configuration master copy, sequencer (disabled), merge, log and drop counts, the fabric ends of all crossings
     - the channels
   * - ``chN_rst_n``
     - ``ch_clkN``
     - 8 cycles (58 ns)
     - every register of channel N and of its stop controller, which resets into the stopped state
     - the other channels, the ``fab_clk`` logic, and channel N's SRAM contents if the channel was stopped

The minimum lengths cover every pipeline and handshake that the reset must clear, including three cycles of the other clock at each crossing.
No port accepts a transfer while the logic behind it is in reset.
While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low and transfers are ignored.
Samples are ignored while ``chN_rst_n`` is low.

The root clock gate of channel N is open while ``chN_rst_n`` is low and for the first ``ch_clkN`` edge after the release, with the datapath still held.
Over that time ``ch_clkN`` must run cleanly or stay stopped, although ``chN_stop_ack`` is high.
After the reset ``chN_stop_ack`` stays high until the stop controller samples ``chN_stop_req`` low on a running clock, and the channel then starts as after a stop.
A payload controller that keeps ``chN_stop_req`` low through the reset therefore sees the channel start right after it.

Top-level sign-off meets recovery at slow (+1.194 ns) and removal at fast (+0.115 ns) on the reset ports (run 023).
Flat across the hierarchy, channel resets included, run 027 meets recovery at slow (+0.108 ns) and removal at fast (+0.130 ns).

Reset of a running domain
-------------------------

``chN_rst_n`` alone, while channel N runs, may leave any word of its accumulator banks and beam state SRAM undefined.
After it software must:

- wait for the channel's run state (``STATUS`` bit N) to rise, which happens when ``chN_stop_ack`` falls;
- leave the configuration to the top, which replays it without any software action (``STATUS`` bit 4 + N is high until it is done);
- write ``INIT_LO``, ``INIT_HI`` and ``BEAM_INIT`` again for every beam in use, which also restarts its totals.

The channel starts no dwell before the next superframe mark, which aligns its timebase again.

``fab_rst_n`` alone leaves the channels running, and they finish their current dwell.
Any word of the dwell table and the detection log may be undefined afterwards, and ``LOG_COUNT`` returns to 0, so the log reads as empty.
The master copy returns to its reset values, which disable every channel, and the top replays it to every running channel.
After ``fab_rst_n`` software must:

- write every channel's configuration registers again;
- write the whole dwell table and ``TABLE_LEN`` again, and set ``CTRL.SEQ_ENABLE``.

The beams' state and totals in the channels are kept, so no ``BEAM_INIT`` is needed.
Each channel aligns its timebase again at the first superframe pulse after its ``ENABLE`` is written to 1.
A report in flight is delivered whole or dropped, never logged torn.

Stop and restart
================

The payload controller stops a channel's clock with a four-phase handshake on that channel's clock.
The other channels keep running.

.. list-table::
   :header-rows: 1

   * - Step
     - At the ports
   * - 1
     - ``chN_stop_req`` rises.
   * - 2
     - The channel finishes its segment in progress, including every accumulator and state write, starts no new segment or dwell, and sends the messages it holds. Its SRAM enables are then low.
   * - 3
     - The stop controller asserts the datapath hold, closes the root clock gate and raises ``chN_stop_ack``.
   * - 4
     - The front end may now stop ``ch_clkN``, except while ``chN_rst_n`` is low.
   * - 5
     - The front end starts ``ch_clkN`` again, and ``chN_stop_req`` falls in the first cycle of a stable clock.
   * - 6
     - The controller opens the gate and releases the hold. With a valid sample on every cycle, ``chN_stop_ack`` falls within 64 cycles of step 5, one cycle after the first derotated sample.
   * - 7
     - The top replays the channel's configuration, and the channel starts no dwell before the next superframe mark.

The interface gives no cycle bound for step 3, because the channel also waits for its report crossing, which ``fab_rst_n`` can hold.
A request withdrawn before the acknowledge still completes the stop, and the channel then restarts at once.
While the channel is stopped its samples are ignored, the top sends it no commands, and configuration writes land in the master copy and go out with the replay.
``BEAM_INIT`` and read-window reads for a channel whose run state is low get an AHB-Lite ERROR.
A dwell cut by the stop keeps the totals of its completed segments and makes no report.

The restart took 12 cycles from step 5 to ``chN_stop_ack`` falling in every restart of the bench's stop-and-restart run, on the RTL and on the final netlists, against 64 (sign-off, run 023).
In the superframe-phase run, where channel 3's samples have gaps, the count reached 17 cycles.

SRAMs
=====

The block contains 14 SRAMs of the kit, each behind a wrapper that ties its BIST pins off and its A_DLY and B_DLY pins to 1.
Memory BIST from the chip cannot reach them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Clock
   * - ``u_channelN/u_bank0.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - accumulator totals of lags 0 to 7, 32 beams
     - ``ch_clkN``, gated
   * - ``u_channelN/u_bank1.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - accumulator totals of lags 8 to 15, 32 beams
     - ``ch_clkN``, gated
   * - ``u_channelN/u_state_sram.u_macro``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - committed and pending state word of each beam
     - ``ch_clkN``, gated
   * - ``u_sequencer.u_table.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - dwell table
     - ``fab_clk``
   * - ``u_merge.u_log.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - detection log
     - ``fab_clk``

Their contents follow these rules.

.. list-table::
   :header-rows: 1

   * - Event
     - Channel N's banks and beam state
     - Dwell table and log
   * - power-up
     - undefined, and not used before each beam's first dwell or ``BEAM_INIT``
     - undefined. The table must be written before ``SEQ_ENABLE`` is set, and the log reads as empty.
   * - stop and restart of channel N
     - kept, because the enables are low before the gate closes
     - kept
   * - ``chN_rst_n`` while channel N is stopped
     - kept, because the enables stay low
     - kept
   * - ``chN_rst_n`` while channel N runs
     - undefined, so every beam in use needs ``BEAM_INIT`` (see *Reset of a running domain*)
     - kept
   * - ``fab_rst_n``
     - kept and still used
     - undefined, so the table must be written again, and the log reads as empty

Scan
====

Every flop is a scan flop and no chain crosses a clock domain.
There are 20 chains.
Each partition has four chains on its channel clock, and channel N's stop controller is stitched at the tail of the partition's chain 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain (run 027)
   * - 4N
     - ``ch_clkN``
     - 828 (816 in the partition, 12 in the stop controller)
   * - 4N + 1 to 4N + 3
     - ``ch_clkN``
     - 817
   * - 16 and 18
     - ``fab_clk``
     - 634
   * - 17 and 19
     - ``fab_clk``
     - 635

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - as in *Clocks*
   * - shift
     - 1
     - 1
     - all five at 25 MHz

In the shift mode ``scan_en`` forces the root clock gates open, and ``test_mode`` gates the stop hold off, so shift sees only the reset ports, which the tester holds high.
Only the functional and shift modes are constrained.
A 0101 pattern flushed through all 20 chains of the final netlists with no mismatch over 1,752 shift cycles at 25 MHz (run 027).

Views
=====

The hand-off views are built under ``build/handoff`` by ``make handoff`` after ``make signoff``, or by ``make handoff-views`` from the databases as they stand.
The README (section *Hand-off views*) lists every file, the corners and how each view is read back.
``make handoff-views`` built and read back every view from the databases of run 027.

.. list-table::
   :header-rows: 1

   * - Task
     - View
   * - floorplanning, placing and routing the chip around the block
     - ``lef/bhs_top.lef``
   * - chip GDS assembly and DRC
     - ``gds/bhs_top.gds``, with the partitions merged in
   * - chip LVS
     - ``gds/bhs_top.gds`` and ``netlist/bhs_top.physical.v`` with ``netlist/bhs_channel.physical.v``
   * - chip timing in the functional mode, with the block as one cell
     - ``lib/bhs_top_slow.lib``, ``_typ`` and ``_fast``
   * - timing with the block's parasitics, and any timing in the shift mode
     - ``netlist/*.physical.v`` of both levels, ``spef/*`` of the same corner, and ``sdc/bhs_top.func.sdc`` or ``.shift.sdc``
   * - gate-level simulation
     - ``netlist/bhs_top.v`` and ``netlist/bhs_channel.v``

The Liberty models cover the functional mode only and take the clock ports with a sharp edge, so the chip times its own clock drivers.
The hand-off constraints hold only for the hand-off netlists, because every port delay refers to a named register's clock pin.
The partition's own views are for analysis of the block, since the chip places ``bhs_top`` alone.

Open items
==========

In run 027 ``signoff run`` passes at both levels in ``make signoff``, and the project's flat timing check passes; no item is open at sign-off.
The README lists the weaknesses found besides: the mutants that the bench cannot see from the ports, a stricter antenna deck's readings of 200 to 205 at three gates, one of them inside the detection log's SRAM, and the top's clock trees, which keep release 1.0's settings.

The flow places the signal pins within their edge regions again on every rebuild, so the positions in *Signal pins* can change, and the abstract of the release is the one to place from.
Timing figures and the views will change with every rebuild.
