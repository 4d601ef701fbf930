Partition area, timebase timing and the top region
=================================================

Run 021 left the partition at -0.305 ns of setup in the timebase tracking logic and at 54.1% utilization, and the top congested in a region narrowed to 562.56 um.
This run shortens the tracking paths in the RTL, finds where the partition's area went, and gives the area back to the top region.

Timebase tracking in the RTL
----------------------------

The failing paths ran from the timebase register through the skip test (a 20-bit increment compared with the held start) and through the measurement to the pending correction, about 25 logic levels.
The skip test now compares the timebase with ``S - 1``, which is registered with the descriptor, and the end test ``t[19:1] + 1 == L[20:1]`` is made bit by bit without the increment's carry chain.
The measurement's outcome is registered, so the pending correction takes it one cycle after the measured sample, and no step is taken in that cycle either.
The specification (Timebase tracking) and the interface's table of conflicting requests say so.
Synthesis puts the worst of these paths at 4.00 ns, against 5.92 ns before, for 109 more cells (18,972).
This is an RTL change after freeze, with the sign-off report of run 021 as its reason.

Timing-driven placement and the fences
--------------------------------------

The first placement of that RTL read -35.2 ns after global placement and -12.1 ns after repair, on paths such as this one, where every net is a long wire:

.. code-block:: text

   u_dwell._3151_/Y (sg13g2_nand3_1)   cap 0.183 pF  delay 2.134 ns
   u_dwell._3166_/Y (sg13g2_nand4_1)   cap 0.152 pF  delay 2.745 ns
   u_dwell._3215_/Y (sg13g2_xnor2_1)   cap 0.241 pF  delay 3.723 ns
   slack -35.213 ns (u_dwell.timebase[0] to u_dwell.outcome_error[5])

The cells that no fence holds had moved to the free corners beside the SRAMs: about 4,200 of them against about 300 in run 021, among them the message endpoints, whose pins are at the south edge, at the north-east corner.
Timing-driven placement inserts buffers (2,610 in its first pass) that join no group, and the placer treats the fences as blocked for them, so once it converges it spreads them over the only free area, the corners.
Run 021 escaped by chance: its placement diverged after the second timing pass and went back to an earlier snapshot in which the buffers still sat inside the fences.

.. code-block:: text

   run 021: [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   this RTL: [INFO GPL-1001] Global placement finished at iteration 661
             Available Free Area 76988.6208 (the top-level region)

The partition is now placed without the timing-driven option.
The repair that follows global placement inserts the buffers, and the legalizer puts each one beside its driver; only the 260 free cells of the netlist are placed by the placer, and they stay near their pins and SRAMs.

Clock tree buffers
------------------

Cell area grew by 46,700 um2 in the clock tree stage of run 021, 10% of the partition's cells.
The tree had 788 ``sg13g2_buf_16`` (35,744 um2): offered the largest buffer, the builder used it at every level of the 60 gated branches and for the delay buffers that balance them.
Built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only, the tree's latency and skew stay within 0.05 ns of run 021's:

.. list-table::
   :header-rows: 1

   * - Clock tree
     - sg13g2_buf_16
     - sg13g2_buf_8
     - Latency at slow
     - Cell area after the tree stage
   * - run 021
     - 788
     - 359
     - 2.19 to 2.80 ns
     - 437,900 um2
   * - this run
     - 36 (reset trees)
     - 1,083
     - 2.06 to 2.71 ns
     - 409,833 um2

Outline
-------

From synthesis to the final layout the cell area now grows by 1.16 times, not 1.2, so the floorplan sizes the partition with that factor: 1,112.64 x 945.00 um, against 1,135.20 um in run 021.
The top region, which takes what the four partitions leave of the frozen die width, is 652.80 um wide, against 623.52 um by its own area and 562.56 um in run 021.

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow
     - Hold at fast
     - Cell area
     - Utilization
   * - global placement
     - (unbuffered)
     - 
     - 350,990 um2
     - 44.3%
   * - placement, repaired
     - -0.020 ns
     - -0.152 ns
     - 377,471 um2
     - 47.7%
   * - clock tree, repaired
     - +0.065 ns
     - +0.090 ns
     - 409,833 um2
     - 51.8%
   * - global route
     - +0.049 ns
     - +0.098 ns
     - 411,103 um2
     - 51.9%
   * - routed, extracted
     - -0.718 ns, 24 endpoints
     - +0.060 ns
     - 411,549 um2
     - 52.0%
   * - ECO round 1
     - +0.103 ns
     - +0.056 ns
     - 
     - 
   * - ECO round 2, final
     - +0.102 ns
     - +0.056 ns
     - 413,063 um2
     - 52.2%

The final layout has no router marker and no antenna net.
Before the ECO the worst path ran from the message input's data register through command decode back to its ``full`` flag, on two ``sg13g2_nand3_1`` driving 0.10 and 0.12 pF; the ECO's long-wire buffers repaired it.
The whole flow took 29 minutes.

Partition sign-off, first build
-------------------------------

Sign-off on that partition passed every check of the layout, timing and function (setup +0.102 ns, hold +0.056 ns, DRC, LVS, antennas, electrical limits, equivalence, gate-level simulation, bench, coverage, IR drop) but one: the mutants of the control draw.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Seven of the survivors are those of run 021.
The new one, ``u_dwell.measure_sample`` inverted where commands copy the measured error into window word 650, only delays that copy by one cycle now that the error is registered.

Flat timing and the kit's Liberty
---------------------------------

The project's flat timing check, run on that partition and a first top, missed setup inside every partition:

.. code-block:: text

   FAIL setup func slow: worst slack -0.087 ns, 4 failing endpoints
       -0.087  u_channel0/u_prediction.product_sum[21]$_DFF_PN0_/D

The same path has +0.102 ns in the partition's own sign-off.
Each cell on it is about 2% slower in the flat session, because the check reads the kit's own standard-cell Liberty (revision 0.1.4), while the flow and sign-off read the flow platform's copy (revision 0.1.3):

.. code-block:: text

   partition sign-off: fanout1599/X  cap 0.104  delay 0.563   data path 6.146 ns
   flat check:         fanout1599/X  cap 0.106  delay 0.575   data path 6.297 ns

The check keeps the kit's revision, and the partition's ECO now repairs setup to 0.25 ns instead of 0.05 ns, so that the partition meets timing with either copy.
Rerun from the routed partition, the ECO reached +0.300 ns at slow, hold +0.059 ns at fast, with no router marker and no antenna net.

ECO fixes found on the top
--------------------------

The first top built on this partition met setup and hold after its ECO (+0.158 ns and +0.050 ns), and its sign-off failed only the electrical limits, on two pins:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: worst u_command_sender0.u_send.data_hold[12]$_SDFFCE_PN0P_/Q 326.4 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: worst clkbuf_0__05267_/X 16 (at most 8)

- The ECO's search for overloaded nets skipped every pin of a bus bit: the timing report prints ``data_hold[12]`` without escapes, and ``get_pins`` read the brackets as a pattern that matched nothing. So no net driven from a bus bit, whether a register's output or an SRAM's read pin, was ever buffered there. The names are now escaped, and a name that is still not found is printed.
- Every pin has the same 300 fF limit, so a buffer beside the driver does not help a long wire. A buffered net longer than 300 um now gets its buffer halfway along it.
- Nets on the partitions' pins are routed again in every ECO round, so the top holds them a fifth below the limits, the other nets a tenth.
- Where an H-tree's segments are short, the tree builder leaves out the buffers of its upper levels; one root drove the 16 buffers of its fourth level. The top's ECO splits such loads into groups of at most 8, each behind a buffer of the driver's size.
- Removing buffers to meet setup left nets of 10 to 14 loads; the top's ECO no longer removes buffers.

Top, second build
-----------------

The top was built again on the partition's final views, with the ECO fixes above and a third ECO round, since the second still left one ``ahb_hrdata`` output 0.078 ns short and three drivers over their limits.
Global route ended without overflow, against 25 extra iterations to clear it in run 021.

.. list-table::
   :header-rows: 1

   * - Stage
     - fab_clk setup at slow
     - ch_clkN setup at slow
     - Hold at fast
     - Repairs
   * - global route
     - -0.862 ns, 11 endpoints
     - +0.147 ns
     - -0.026 ns
     - 
   * - routed, extracted
     - -2.161 ns, 50 endpoints
     - +0.733 ns
     - -0.021 ns
     - 
   * - ECO round 1
     - -0.782 ns, 13 endpoints
     - +0.745 ns
     - +0.029 ns
     - 2 clock buffers, 207 overloaded nets, 80 long wires, 12 hold buffers
   * - ECO round 2
     - -0.078 ns, 1 endpoint
     - +0.744 ns
     - +0.049 ns
     - 65 overloaded nets, 8 long wires, 4 hold buffers
   * - ECO round 3, final
     - +0.135 ns
     - +0.742 ns
     - +0.050 ns
     - 44 overloaded nets, 2 long wires, 2 hold buffers

Every round ended with no router marker and no antenna net.
Before the ECO the worst paths were the ``ahb_hrdata`` outputs, where a ``sg13g2_nand4_1`` of the read multiplexer drove 0.155 pF to the output buffer, and the report receivers' data registers.
Of the 316 buffers that the overloaded-net repair left, 187 drive only another such buffer. Across rounds a long net is halved again, which is intended; within a round the driver keeps the extracted net after ``insert_buffer`` and still reads as overloaded, so the second search can buffer a net that the first already split. That costs delay and area but breaks no limit, and is left for the next build of the top.
The stop controllers' registers arrive at 2.58 to 2.74 ns, against 3.00 to 3.04 ns of insertion into the partitions' registers (the flow's clock report, with the partitions' timing models).

One driver is left over its fanout limit: ``fanout1471`` drives 9 loads, because the ECO's antenna repair, which runs after its load and fanout repairs, put six diodes on its net to channel 1.

Sign-off of the second build
----------------------------

The partition's sign-off with the bench's new checks recorded ``runs/signoff.csv``, and the run after it ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bhs_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's sign-off, run with ``--record``, ended open on one item; sign-off counts no fanout over 8 at ``fanout1471``, whose extra loads are diodes:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer.u_table.u_macro/A_DOUT[28] 64.61 fF (at most 64)
   SIGNOFF OPEN bhs_top (not signed off): 29 passed; open: electrical

The flow's extraction had that pin just under 64 fF.
Unlike the partition, the top has no read registers locked beside its SRAMs' pins.

The project's flat checks on both final netlists and sign-off's parasitics:

.. code-block:: text

   FAIL setup func slow: worst slack -0.028 ns, 1 failing endpoints
       -0.028  u_merge.u_log.u_macro/A_DIN[4]
   PASS hold func fast: worst slack 0.025 ns, 0 failing endpoints
   PASS recovery func slow: worst slack 0.201 ns, 0 failing endpoints
   PASS skew ch_clk0 func slow: 0.547 ns at most 0.6 (latency 2.476 to 3.023 ns)
   PASS skew fab_clk func slow: 0.451 ns at most 0.6 (latency 1.903 to 2.353 ns)

The partitions' internal paths now pass flat, and the last miss is the top's own, with the kit's Liberty against the platform copy's +0.135 ns at sign-off.
Flat recovery, which failed by 0.740 ns in run 019, and flat skew, which reached 0.912 ns, now pass.
Scan flush of every chain, the four-state reset check, utilization (52.2%), the gaps (20.16 and 19.68 um) and TopMetal2 spacing pass, and ``make handoff-views`` built and read back every view from these databases.

The clock gate glitch check passed at slow and fast on these netlists, with no pulse under half a period over 48 stops and restarts.

A further top build, not adopted
--------------------------------

To clear both open items, the top's ECO was run again from the same routed top with setup repaired to 0.25 ns, as in the partition, and the SRAMs' output pins held a tenth under their 64 fF when it looks for overloaded nets.
Its three rounds reached setup +0.288 ns and hold +0.052 ns in the flow, with no router marker and no antenna net, but the last round's reroute of the partitions' and ports' nets left two new load faults, where the build above has one:

.. code-block:: text

   _05340_/Y                         0.30    0.32   -0.02 (VIOLATED)
   u_merge.u_log.u_macro/A_DOUT[56]  0.06    0.07   -0.00 (VIOLATED)

Each ECO round routes every net on a partition pin or a port again (the detailed router could not read their wires back, DRT-1010), so every round can break a limit on nets that it did not repair.
A single round on the same routed top that left those wires in place, timed as a trial, read them back without DRT-1010 and ended with no marker, so the next build kept them.

Top, final ECO
--------------

The ECO of the final top keeps the setup target of 0.25 ns and the tenth under the SRAMs' output limit, and routes a net on a partition pin or a port again only when a repair changes it.
Each round now routes far fewer nets again:

.. list-table::
   :header-rows: 1

   * - Round
     - fab_clk setup at slow
     - Hold at fast
     - Cells added, nets routed again
     - Flow's limits after the round
   * - before the ECO
     - -2.161 ns, 50 endpoints
     - -0.021 ns
     - 
     - 
   * - 1
     - -0.918 ns
     - +0.047 ns
     - 427, 985
     - slew on one register input, fanout and load on three buffers
   * - 2
     - +0.190 ns
     - +0.050 ns
     - 95, 157
     - fanout 9 to 12 on three buffers
   * - 3, final
     - +0.286 ns
     - +0.051 ns
     - 36, 59
     - none

The final round left no router marker and one antenna net, which sign-off reports as the only failure of the top:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_report_receiver0.beat_data[8] on Metal4 at u_report_receiver0.reply_low[8]$_DFFE_PN0P_/D (ratio 207.92, at most 200.00)
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF FAIL bhs_top (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

The run recorded the top's figures in ``runs/signoff.csv`` (setup +0.284 ns, hold +0.051 ns) and was made before the antenna net had its pending row, so it reads FAIL where the row now makes it open.
The project's flat checks on this top all pass, setup included:

.. code-block:: text

   PASS setup func slow: worst slack 0.048 ns, 0 failing endpoints
   PASS hold func fast: worst slack 0.023 ns, 0 failing endpoints
   PASS recovery func slow: worst slack 0.199 ns, 0 failing endpoints
   PASS skew ch_clk0 func slow: 0.547 ns at most 0.6 (latency 2.476 to 3.023 ns)
   PASS skew fab_clk func slow: 0.437 ns at most 0.6 (latency 1.907 to 2.344 ns)

Scan flush of the top's 20 chains, the four-state reset check on its final netlist, the floorplan checks and TopMetal2 spacing pass on it, and ``make handoff-views`` built and read back every view from it.
The antenna net is the ECO's to repair in its last round; its antenna loop stops after three repairs, and this net was still 4% over.
The clock gate glitch check passed on this top's netlist too, at slow and fast.
