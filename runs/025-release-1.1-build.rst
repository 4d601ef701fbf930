Release 1.1 build: flat setup with the kit's Liberty, SRAM BIST ties, ECO buffer sizes
======================================================================================

Run 024 left release 1.1 waiting on one of the project's own checks: flat setup timing across the hierarchy, with the kit's own standard-cell Liberty and the top's clock tree in front of each partition, missed by 0.010 ns at ``u_correlators.total_q[179]`` of every channel.
The stricter antenna deck of ``signoff help closing`` also read 230.62 at a gate of the state SRAM, over the 220 that may stand.
This run fixes both at their causes, finds and fixes two more faults of the ECO on the way (the size of the buffers its design repair adds, and a register on a trunk of the clock tree), and builds both levels from a clean clone, in the steps that *The release run* lists.
It meets flat setup, but two other items of the flat check, recovery into channel 3 and hold at channel 1's stop controller, now fail at the top's side, so release 1.1 is still not declared.

The flat setup miss
-------------------

The flow and sign-off read the flow platform's copy of the standard-cell Liberty (revision 0.1.3); the flat check reads the kit's own copy (revision 0.1.4).
On run 024's signed-off partition, in an OpenSTA session with the partition's netlist, sign-off's slow SPEF and its functional constraints with propagated clocks, the path from ``u_derotator.out_q[0]`` through ``fanout1203``, ``fanout1202`` and ``fanout1155`` to ``u_correlators.total_q[179]`` reads:

.. list-table::
   :header-rows: 1

   * - Liberty
     - Launch clock at the register
     - Data arrival
     - Data required
     - Slack
   * - flow platform's copy
     - 2.484 ns
     - 8.835 ns
     - 9.114 ns
     - +0.279 ns
   * - kit's copy
     - 2.503 ns
     - 9.113 ns
     - 9.103 ns
     - -0.010 ns, the flat check's figure to the picosecond

Cell by cell the kit's copy is up to 0.022 ns (up to 8.7%) slower on this path, 0.26 ns over its 26 cells, 0.02 ns at the launch clock and 0.01 ns at the capture side.
The partition's ECO repaired setup to a margin of 0.25 ns, put there in run 022 for the same difference, taken then as about 2%; the path sat at +0.279 ns, above the margin, so repair never touched it.
A margin stands in for a difference that varies by cell and slew, so the ECO now times the kit's copy itself: where a level sets ``eco_extra_corners`` (the partition sets ``slow_kit``), the ECO session loads a third corner with the kit's Liberty and the slow corner's parasitics, repairs against every corner, and reports ``setup_slow_kit`` in its summary.
The margin came down to 0.1 ns.

On run 024's routed partition (its ``5_route`` and extraction, rounds run by hand in a scratch folder with commit c64997f) the three rounds ended at +0.349 ns with the flow's Liberty and +0.11 ns with the kit's, with 23,763 cells against 23,752.

The ECO's fanout buffers
------------------------

The first clean build of this run (commit 50f3f42) ran the partition's ECO rounds with the kit corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow, flow's Liberty, extracted
     - Failing endpoints
   * - before the ECO
     - -0.466 ns
     - 18
   * - round 1
     - +0.151 ns
     - 0
   * - round 2
     - -0.179 ns
     - 5
   * - round 3 (final)
     - -0.857 ns
     - 75

Each round had read its own result as met (round 3: +0.137 ns).
The last round's worst path runs through ``fanout4031``, a ``sg13g2_buf_1`` that the round's ``repair_design`` put on a net of 11 loads, which routed to 281 fF: slew 1.752 ns, delay 1.415 ns.
``repair_design`` in the ECO times the nets it makes without wires (EST-0027, no parasitics until the next extraction), so it picks the smallest buffer, as it did in run 024 (160 fF in the partition, 306 fF at the top; see that run's record).
Every buffer that ``repair_design`` adds in an ECO round is now made ``sg13g2_buf_8``, the size of the ECO's own overload and long-wire buffers, before setup repair.
The same third round rerun from the same database then read +0.257 ns (flow's Liberty) and +0.11 ns (kit's); the three rounds rerun from the same routed database read +0.314, +0.365 and +0.365 ns, with 6, 7 and 0 such buffers.
The build was stopped and started again from an empty folder at commit 9335fa9.

The state SRAM's BIST tie net
-----------------------------

Run 024's 230.62 sits at the gate of the state SRAM's ``A_BIST_ADDR[5]``, a tie net of eight BIST pins (``A_BIST_ADDR[0,1,5]``, ``A_BIST_REN``, ``WEN``, ``EN``, ``MEN``, ``CLK``) on one ``sg13g2_tielo``, 12.2 um from end to end.
The deck's figures for that gate: Metal1 0.91, Metal2 62.18, Metal3 125.41, Metal4 42.13, nothing above.
The route to that pin is a Metal2 stub and a few um of Metal3; its Metal4 is a 3.8 um jumper between two of the eight pins.
So 188 of the ratio lies in the macro's own Metal2 and Metal3 before any routed metal, where the LEF declares 68.9 on Metal2 (``ANTENNAMAXAREACAR``), and the Metal4 that the shared net brought took it over 220.
The SRAM ties now give a tie cell of its own to every input pin whose LEF declares a cumulative area ratio of 40 or more, besides the pins whose gates the macro joins only above the pin's layer: the BIST address pins 0, 1 and 4 to 7 (28 more tie cells in each partition, 12 at the top).
At the measured 2.7 times the declared figure such a pin holds more than half of the rule's 200 inside the macro.

The first build's partition GDS (commit 50f3f42, before its ECO was fixed) already read no more than 216.17 on the stricter deck, at a gate inside bank 1; the state SRAM's BIST pins were no longer flagged.

The clock sink on a trunk
-------------------------

The first build's partition sign-off failed one check: ``clocks``, clock slew at typical, 164.61 ps against 150 ps at ``u_msg_in.full``, in both modes.
The tree builder had hung that register straight on ``clknet_4_4__leaf_clk_regs``, the net of an H-tree buffer (``sg13g2_buf_4``, 133 fF) that also feeds leaf buffers, so it got a trunk's long wire instead of a leaf's; in run 024 it sat on a leaf (``clknet_leaf_61_clk_regs``).
Five registers sat so in that build.
Where a level sets ``eco_trunk_sink_buffer`` (the partition: ``sg13g2_buf_2``, its leaf cell), the ECO now gives each register clock pin on a net of the tree that also feeds buffers a buffer of its own, placed beside the register, before any other repair; clock gates are left where they are, since they hang on the trunk by design.
The first build was stopped during the partition's sign-off (its mutants had not run) and the top's flow, and both levels were built again at commit 1658071.

Results
-------

Sign-off's figures (workload at typical for power):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (release 1.0)
     - Run 024
     - Run 025 (release 1.1)
   * - partition setup / hold
     - +0.300 / +0.059 ns
     - +0.262 / +0.054 ns
     - +0.329 / +0.050 ns
   * - partition setup at slow with the kit's Liberty (own flat check, in the top)
     - +0.048 ns
     - -0.010 ns
     - +0.102 ns
   * - top setup / hold
     - +0.284 / +0.051 ns
     - +0.397 / +0.053 ns
     - +0.316 / +0.053 ns
   * - partition power
     - 22.60 mW
     - 17.13 mW
     - 17.13 mW (clock network 3.46, sequential 8.07, combinational 4.51, SRAMs 1.09)
   * - top's own power
     - 8.35 mW
     - 7.83 mW
     - 8.04 mW (clock network 5.97)
   * - block power
     - 98.75 mW
     - 76.34 mW
     - 76.58 mW
   * - partition cell area
     - 413,781 um2
     - 404,410 um2
     - 404,323 um2
   * - partition logic utilization
     - 52.2%
     - 52.4%
     - 52.4%
   * - top cell area
     - 295,446 um2
     - 286,102 um2
     - 285,879 um2
   * - partition placed cells
     - 
     - 23,752
     - 23,771
   * - clock slew at typical, partition / top
     - 
     - 127.9 / 96.0 ps
     - 146.3 / 87.8 ps
   * - static IR drop, partition / top
     - 
     - 0.040 / 0.095%
     - 0.077 / 0.051%
   * - stricter antenna deck, highest ratio in the partition GDS
     - 
     - 230.62 (state SRAM, ``A_BIST_ADDR[5]``)
     - 214.55 (inside ``u_bank1.u_macro``)

The partition's ECO rounds, each on the extraction of its own result with the flow's Liberty: -0.466 ns before the ECO, then +0.328, +0.329 and +0.329 ns, hold +0.044, +0.050 and +0.050 ns at fast; the first round buffered the five trunk sinks, and the rounds made 6, 5 and 0 design-repair buffers ``sg13g2_buf_8`` (as their logs count them).
The top's own power rose by 0.20 mW, 0.21 of it in its clock network (5.76 to 5.97 mW); its trees are built from the same settings as run 024's on the partition's new views, and the cause was not traced.
The partition's clock slew rose to 146.3 ps at ``u_accumulator.capture_i[13]``, a leaf register, 3.7 ps under the limit; it was not traced.

The stricter antenna deck
-------------------------

``signoff help closing``'s stricter copy of the kit's antenna deck (it counts a diode only where the layer itself joins it, and no driver) was run by hand with KLayout on the final GDS of both levels.
Partition: highest 214.55 from Metal4 up, at a gate inside ``u_bank1.u_macro`` (1,001.4 to 1,003.5, 429.6 um), then 201.71 at one cell of the logic column (251.2, 586.5 um, 201.91 in run 024); nothing else over 200.
The state SRAM's BIST pins are no longer flagged.
Top (its final GDS, with the partitions merged in): the same partition figures in each channel, and two gates of the top's own logic over 200 from Metal4 up, 205.00 at (2,327.1, 715.2 um) and 200.75 at (2,598.9, 372.0 um), in the top region; none over 220.
The 214.55 inside bank 1 and the top's two gates are over the rule's 200 and under the 220 that the same text lets stand; their pins and routes were not traced.

The own flat timing check
-------------------------

On run 025's final netlists and sign-off's parasitics, with the kit's Liberty and the top's clock trees in front of the partitions (``make own-checks``):

.. code-block:: text

   PASS setup func slow: worst slack 0.102 ns, 0 failing endpoints
   PASS hold func slow: worst slack 0.110 ns, 0 failing endpoints
   FAIL recovery func slow: worst slack -0.084 ns, 62 failing endpoints
   PASS removal func slow: worst slack 0.738 ns, 0 failing endpoints
   PASS setup func fast: worst slack 2.522 ns, 0 failing endpoints
   FAIL hold func fast: worst slack -0.065 ns, 5 failing endpoints
   PASS recovery func fast: worst slack 1.928 ns, 0 failing endpoints
   PASS removal func fast: worst slack 0.124 ns, 0 failing endpoints
   (shift mode: the same hold miss at fast; setup, recovery and removal met)

The setup miss of run 024 is gone: the kit's corner in the partition's ECO did what the margin did not.
Two items that passed in run 024 (recovery +0.074 ns at slow, hold +0.032 ns at fast) now fail; both lie at the top's side of the partitions, and both were read from one path report each, in an OpenSTA session like the check's own:

- Recovery, channel 3 only, at ``u_detector.threshold[1]`` and 61 more registers of the detector and dwell units: the reset leaves the top's port ``ch3_rst_n`` (input delay 3.640 ns after the reference register's clock at 2.750 ns) through ``hold2802``, a ``sg13g2_dlygate4sd3_1`` of 0.593 ns at slow that the top's ECO inserted for hold at that input, then ``input528`` and the partition's reset tree (1.75 ns); data arrives at 9.118 ns against 9.034 ns required.
  The top's sign-off times the partition through its timing model, whose reset input carries the partition's recovery as a constraint at the pin, and passes; the delay cell's cost to the registers behind it shows only flat.
- Hold, ``u_stop_control1.state[0]`` and four more registers of channel 1's stop controller, at fast: ``ch1_stop_req``'s input delay of 0 counts from the register nearest the mean clock arrival, which in the flat netlist is a partition register at 0.943 ns; the stop controller's clock comes through the top's chain of 17 ``sg13g2_buf_16`` delay buffers, balanced on the partition's timing model, at 1.222 ns, so the data arrives 0.065 ns inside the hold window.

Neither was mended in this run: a fix is a change to the top's ECO (a hold repair that leaves the reset inputs alone, or one that weighs the recovery behind them; the stop controllers' leaves balanced on flat latency), and then a new build of the top, its sign-off and the own checks, which did not fit in the session.

The release run
---------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Step
     - Result
   * - 50f3f42
     - ``make -j3 signoff`` in a clean clone, ``build/`` linked to an empty folder; partition synthesis to ECO
     - -0.857 ns after the third ECO round; stopped
   * - c64997f, 9335fa9
     - the ECO rounds by hand on copies of run 024's and this build's routed partition (see above)
     - +0.349, +0.257 and +0.365 ns with the flow's Liberty; +0.11 to +0.15 ns with the kit's
   * - 9335fa9
     - ``make -j3 signoff`` in the same clone, emptied again: the partition to GDS and views, its sign-off
     - +0.329 ns; sign-off failed one check, clock slew 164.61 ps at ``u_msg_in.full``; stopped with the top at its tree stage
   * - 1658071
     - pulled into the same clone, ``make -j3 signoff``: the partition from its ECO, its sign-off, the whole top, the top's sign-off
     - partition SIGNOFF PASS (30 checks); top SIGNOFF FAIL on the record check alone (own power 8.04 mW against 7.84 mW recorded)
   * - 1658071
     - a second clean clone, ``make -j3 signoff`` from an empty folder
     - stopped during its partition's sign-off, to give its processors to the first clone
   * - 1658071
     - ``signoff run --release`` (partition); ``--record --only`` at both levels; ``--release`` (top); ``make own-checks``; ``make handoff-views``; the stricter antenna deck on both GDS
     - partition SIGNOFF PASS with ``--release`` (30 checks); both records renewed; top SIGNOFF PASS with ``--release`` (31 checks); own checks: every check passes but flat recovery at slow and flat hold at fast (``OWN CHECKS FAILED: flat-timing-func_slow flat-timing-func_fast flat-timing-shift_fast``); ``HAND-OFF READ-BACK PASSED``; stricter deck as above

What was not done or not checked
--------------------------------

- The two flat timing misses above were not mended, so release 1.1 is not declared.
- No single uninterrupted ``make signoff`` of 1658071 from an empty folder ran to its end; the one that started was stopped.
- The rise of the top's own clock power (5.76 to 5.97 mW), of the partition's worst clock slew (127.9 to 146.3 ps) and of its static drop (0.040 to 0.077%) was not traced.
- The stricter deck's 214.55 inside bank 1 and the top's 205.00 and 200.75 were not traced to their pins and routes.
- The comment in the partition's setup file that gives the reason for the kit corner says the kit's copy runs "up to 7%" slower; the path measured above has 8.7% on one gate. It was left as it is in the built commit, so that the release candidate's flow stays the one that was built.
