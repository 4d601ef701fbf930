Runs
====

Setup is the worst slack at slow with OCV and the functional constraints, hold the worst at fast. Up to run 013 they use ideal clocks and placement parasitics; later rows say which parasitics, and run 017 gives sign-off's own figures on extracted parasitics. Overflow and DRC figures come with routing. Area is placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - bhs_channel
     - placement, 40 um channels
     - -0.017 (scan_en)
     - -0.135
     - -0.153
     - not routed
     - not routed
     - 358,300
   * - 003
     - bhs_channel
     - placement, 68 um channels, one repair pass
     - -0.269
     - -0.336
     - -0.118
     - not routed
     - not routed
     - 357,987
   * - 003
     - bhs_channel
     - placement, buffer chains removed
     - -0.042
     - -0.125
     - -0.138
     - not routed
     - not routed
     - about 359,000 (46.6%)
   * - 007
     - bhs_channel
     - placement, scan chains stitched
     - -0.051
     - -0.142
     - -0.134
     - not routed
     - not routed
     - 358,945
   * - 006
     - bhs_top
     - placement, partition models estimated
     - +0.227 (ch_clk2), +0.406 (fab_clk)
     - 0.000
     - -0.828
     - not routed
     - not routed
     - 231,164
   * - 009
     - bhs_top
     - clock trees, scan stitched, partition models estimated
     - +0.100 (ch_clk2), +0.176 (fab_clk)
     - 0.000
     - +0.069 (fast), +0.118 (slow)
     - not routed
     - not routed
     - 292,704
   * - 010
     - bhs_top
     - global route, committed placement
     - not reported
     - not reported
     - not reported
     - 22,864
     - not routed
     - 292,704
   * - 010
     - bhs_top
     - global route, scratch placement with the top region fenced, after repair
     - -2.647 (ahb_hrdata)
     - -4.5 (endpoints)
     - +0.070
     - 1,015 before repair, 2,721 after
     - 12,413 after two detailed-route iterations, stopped
     - about 300,000
   * - 011
     - bhs_channel
     - clock tree, repaired (carry-save prediction)
     - +0.031
     - 0.000
     - +0.087 (fast), +0.196 (slow)
     - not routed
     - not routed
     - 408,115 (52.3%)
   * - 012
     - bhs_channel
     - global route, advised adjustments
     - not reported
     - not reported
     - not reported
     - 12,783 (stopped)
     - not routed
     - 408,115
   * - 012
     - bhs_channel
     - global route, column fences in placement
     - not reported
     - not reported
     - not reported
     - 44,637
     - not routed
     - about 410,000
   * - 012
     - bhs_channel
     - global route, overflow allowed over the SRAMs, after repair
     - -2.704 (reply_data)
     - -175.8
     - -1.274 (fast), -0.983 (slow)
     - 8,550 over the SRAMs, 1,161 elsewhere
     - not routed
     - 423,073 (54.2%)
   * - 014
     - bhs_channel
     - global route, units fenced, bank 1 at the east edge, shared SRAM ties, 120 um middle column (FastRoute)
     - -2.572 before repair
     - -763.4 before repair
     - -1.095 (fast) before repair
     - 1,043 over the SRAMs, 296 elsewhere
     - not routed
     - 433,892 (54.2%)
   * - 015
     - bhs_top
     - global route, fabric fenced, shared SRAM ties, SRAMs at the north end, after repair
     - -0.477 (ahb_hrdata)
     - -1.780
     - +0.037 (fast)
     - 0
     - not routed
     - 277,164
   * - 016
     - bhs_channel
     - global route by CUGR, after repair (placement parasitics)
     - -0.231
     - -0.231
     - +0.094 (fast), +0.171 (slow)
     - 1,653 (CUGR)
     - not routed
     - 420,785 (52.6%)
   * - 016
     - bhs_channel
     - detailed route, ten iterations
     - -0.829 (CUGR estimate before detailed routing)
     - -1.296
     - +0.037 (fast)
     - 1,653 (CUGR)
     - 465 (461 Metal5 shorts over bank 0)
     - 420,785
   * - 016
     - bhs_top
     - detailed route, before the ECO, extracted
     - +0.296 (ch_clk0), +1.979 (fab_clk)
     - 0.000
     - -0.392 (fast), -0.908 (slow)
     - 0
     - 0 markers, 0 antenna nets
     - 278,024
   * - 017
     - bhs_channel
     - final layout, whole sign-off run (no ECO)
     - -0.536
     - -3.175
     - +0.013
     - 1,653 (CUGR)
     - router markers not counted (the stage report read a missing router report as zero); sign-off DRC and LVS clean; 1 antenna net
     - 421,600 (52.6%)
   * - 017
     - bhs_top
     - final layout after the ECO, whole sign-off run
     - -1.987 (ahb_hwdata to the SRAMs)
     - -26.1
     - met
     - 0
     - 0 router markers; LVS 11 faults at a partition edge
     - 280,180
   * - 019
     - bhs_channel
     - final layout, tie cells locked, whole sign-off run (no ECO)
     - -0.208 (recovery), -0.178 (setup)
     - -7.7 (recovery), -1.488 (setup)
     - +0.005 (fast)
     - 681 (CUGR)
     - 0 router markers; sign-off DRC, LVS and routing clean; 2 antenna nets
     - 419,829 (52.4%)
   * - 019
     - bhs_top
     - final layout on the routed partition's views, after the ECO, whole sign-off run
     - -2.858 (u_command_sender3), output -2.258
     - -103.4
     - +0.006 (fast)
     - 0
     - 0 router markers; sign-off LVS clean, 1 TM1.b marker, 28 antenna nets
     - 283,210
   * - 020
     - bhs_top
     - run 019's routed top, ECO rebuilt (extracted parasitics, incremental routes), two rounds, flow timing
     - +0.008
     - 0.000
     - +0.051 (fast)
     - not rerouted
     - 0 router markers, 0 antenna nets
     - 281,168
   * - 020
     - bhs_channel
     - run 019's routed partition, ECO rebuilt, one round, flow timing
     - +0.300
     - 0.000
     - +0.057 (fast)
     - not rerouted
     - 0 router markers, 0 antenna nets
     - 423,180
   * - 021
     - bhs_channel
     - rebuilt with timebase tracking and drop, reset trees, SRAM read registers at pins; two ECO rounds; whole sign-off run
     - -0.305 (u_dwell timebase tracking)
     - -4.518
     - +0.055 (fast)
     - 400 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 440,883
   * - 021
     - bhs_top
     - rebuilt on run 021's partition, top region 562.56 um; stopped in the first ECO round (DRT-0352 in its antenna round)
     - -14.354 before the ECO (u_command_sender1, an o21ai_1 on 1.04 pF)
     - -208.4
     - -0.036 (fast)
     - 0
     - 3 router markers before the antenna round
     - not recorded
   * - 022
     - bhs_channel
     - timebase paths shortened in the RTL, placement without timing-driven buffers, clock tree without sg13g2_buf_16, 1,112.64 um wide, ECO to 0.25 ns; sign-off PASS
     - +0.300
     - 0.000
     - +0.059 (fast)
     - 33 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 413,781
   * - 022
     - bhs_top
     - top region 652.80 um, three ECO rounds; second build: sign-off open on one SRAM read pin (64.61 fF against 64), flat setup -0.028 ns
     - +0.135
     - 0.000
     - +0.050 (fast)
     - 0
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 294,880
   * - 022
     - bhs_top
     - final ECO to 0.25 ns, partition and port nets routed only when changed; sign-off fails only the antenna rule on one net (207.92 against 200); flat checks pass
     - +0.284
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router markers; sign-off DRC and LVS clean, 1 antenna net
     - 295,422
   * - 023
     - bhs_channel
     - release run from a clean checkout of 1e34b02; final database byte-identical to run 022's; sign-off PASS, --release PASS
     - +0.300
     - 0.000
     - +0.059 (fast)
     - 33 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 413,781
   * - 023
     - bhs_top
     - release run; a buffer of its own for the gate pin that the diode rounds left; sign-off PASS, --release PASS; own checks and hand-off read-back pass
     - +0.284
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 295,446
   * - 024
     - bhs_channel
     - clock tree from its sinks, clock gates for low-change registers, narrower floorplan (growth 1.13), third ECO round; sign-off PASS, --release PASS; 17.13 mW
     - +0.262
     - 0.000
     - +0.054 (fast)
     - 38 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 404,410
   * - 024
     - bhs_top
     - release 1.0's clock trees after three tries with smaller buffers that missed the clock slew limit; one buffer tree per overloaded net and round; sign-off PASS, --release PASS; block 76.34 mW
     - +0.397
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 286,102
   * - 025
     - bhs_channel
     - ECO times slow with the kit's Liberty too (margin 0.1 ns), sizes its design-repair buffers to sg13g2_buf_8 and gives registers on a tree trunk a leaf buffer; SRAM pins of antenna ratio 40 or more tied alone; sign-off PASS, --release PASS; 17.13 mW
     - +0.329
     - 0.000
     - +0.050 (fast)
     - 29 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 404,323
   * - 025
     - bhs_top
     - rebuilt on the partition's new views, same settings as run 024; sign-off PASS but for the record check (own power 8.04 mW), then --release PASS; block 76.58 mW; own flat check: recovery -0.084 ns (channel 3) and hold -0.065 ns (u_stop_control1) not met
     - +0.316
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 285,879
   * - 026
     - bhs_channel
     - detector with a second dwell copy, run 025's flow; first sign-off failed record and mutants (control 13 of 20), then with the bench's threshold case sign-off PASS in make signoff; 17.07 mW
     - +0.440
     - 0.000
     - +0.059 (fast)
     - 31 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 413,184
   * - 026
     - bhs_top
     - newest-read flag for window replies, run-state exception from register to synchronizer; sign-off PASS in make signoff; block 76.38 mW; own flat check met (recovery +0.105 ns at slow, hold +0.030 ns at fast)
     - +0.325
     - 0.000
     - +0.055 (fast)
     - 0
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 290,084
   * - 027
     - bhs_channel
     - same RTL, flow and constraints as run 026, laid out again from a clean clone with the same result; sign-off PASS in make signoff with the bench's init_at_rise, --release PASS; 17.07 mW
     - +0.440
     - 0.000
     - +0.059 (fast)
     - 31 (CUGR)
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 413,184
   * - 027
     - bhs_top
     - command sender holds a BEAM_INIT at the run state's rise; first layout failed clock slew (151.48 ps) and the flat hold check (-0.027 ns); ECO buffers the far clock leaf and repairs stop-request hold against the flat reference; sign-off PASS in make signoff, --release PASS; block 76.31 mW; own flat check met (hold +0.019 ns at fast)
     - +0.208
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router markers; sign-off DRC, LVS, antennas clean
     - 290,273
