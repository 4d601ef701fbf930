Closure rebuild with the review changes
=======================================

Both levels were rebuilt from the RTL that adds timebase tracking and the descriptor drop (second plan review, cases 3 and 4), with the flow of run 020: designed reset trees, SRAM read registers at their pins, and the ECO on extracted parasitics.
The partition was built three times in this run, each time for a fault that the one before showed.

Partition outline and utilization
---------------------------------

Synthesis gave 18,863 cells against 18,444, and the floorplan, which sizes the partition from the synthesized area, widened it from 1,121.28 to 1,135.20 um.
The die outline is a goal fixed at RTL freeze, so the top region now takes what the four partitions gained: 562.56 um wide instead of 623.52 um by area (``FLOORPLAN top region 562.56 um wide at the frozen die width``), and the die stays 5,152.32 x 1,035.72 um.

Utilization came out above its target:

.. code-block:: text

   FAIL utilization 54.1% (target 52% within two points)

The reset trees with ``sg13g2_buf_8`` leaves gave 54.3% at global route; one size smaller, 54.0% there and 54.1% on the final layout.
Against run 019 the cell area grew by 22,000 um2: the RTL by 5,700, the reset trees by about 2,000 after the trim, and timing-driven global placement put 705 more ``sg13g2_buf_1`` on the new logic's nets.
The partition stays as the floorplan derives it, and the miss is listed as open.

Names and parasitics
--------------------

The first build reached sign-off with a reset tree buffer and its output net of the same name, which Verilog does not allow:

.. code-block:: text

   ERROR: Cannot add cell `\rst_n_gate1_level1_0' because a signal with the same name was already created

Sign-off's gate-level simulation and power stopped on it, and 405 nets lost their parasitics.
The tree's nets are now named apart.

That build's ECO also met setup in the flow (+0.016 ns) where sign-off read -0.304 ns.
Timing the same path in a plain session with sign-off's database and SPEF gave sign-off's figure exactly, and the difference was in the SPEF's header:

.. code-block:: text

   slow_1p08V_125C.spef  *C_UNIT 1.12 PF
   fast_1p32V_m40C.spef  *C_UNIT 0.88 PF

Sign-off scales the extracted capacitance by corner.
The flow now writes its corner SPEFs the same way (``flow/lib/parasitics.tcl``), and the ECO, the final stage and the partition's timing models read their corner's.
With that, the flow's final figure and sign-off's agree to the picosecond (-0.305 and -0.30463 ns).

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow
     - Hold at fast
     - Markers, antenna nets
   * - routed, extracted, before the ECO
     - -0.399 ns, 49 endpoints
     - +0.037 ns
     - 0, 1
   * - ECO round 1
     - -0.241 ns, 24
     - +0.054 ns
     - 0, 0
   * - ECO round 2 (final)
     - -0.305 ns, 28
     - +0.055 ns
     - 0, 0

Every failing path lies in dwell control's timebase tracking: from the timebase register to the enable of its own clock gate (``u_dwell._3599_/GATE``), to the next count through the skip test's 20-bit increment and comparison, and through the measurement to the pending correction.
They are logic depth, not wire: the repair sized 36 cells in round 2 and could do no more (``RSZ-0062 Unable to repair all setup violations``).
A version of the RTL with the skip test registered and the measurement pipelined by a cycle passes the bench and cuts those paths from 5.92 to 4.00 ns at synthesis, but its first placement diverged (``Target density 0.62 too low``, -12 ns) for a reason not yet found, so it is not in this run.

Recovery, which failed by 0.208 ns in run 019, is met: the reset trees have slack at every register.
Sign-off on the final partition: DRC, LVS, routing, antennas, electrical limits, parasitics, equivalence, RTL against netlist, gate-level simulation, bench, coverage, mutants, power and IR drop pass; setup fails as above.

Top: stopped in the ECO
-----------------------

The top was built on the partition's run 021 views, with the top region 562.56 um wide.
Routed and extracted, before the ECO, it read far worse than run 019's routed top (-0.824 ns):

.. code-block:: text

   setup_slow fab_clk wns -14.354 tns -208.422 failing 179
   _07311_/Y (sg13g2_o21ai_1)  cap 1.042 pF  slew 15.464 ns  delay 10.819 ns

The gate stands at (2,449, 922) um and its load, a wire buffer, at (2,341, 593) um, about 430 um away, so 1.04 pF means a route far longer than the distance; the ECO's first round found 244 nets over their slew or load limit and 206 long wires on failing paths, and added 584 cells.
Its detailed route ended with 3 markers after 24 iterations, and its first antenna round (54 nets, 119 diodes) stopped the router:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

This is the error that run 019 met when repair_antennas rerouted its diodes' nets in the ECO session.
The run was not continued: the cause of the long routes in the narrower top region (congestion around the command senders, which the global route stage's estimates did not show) and the antenna round's reroute are the next work.
The top's figures in the README and in the pending list therefore remain those of its last sign-off run (run 019).

A second try of the same ECO round, with the antenna repair done on the global routes before the detailed route (87 nets, 267 diodes, none left), stopped the detailed router with the same error before its first pass, so the guides were already congested by the round's own incremental global route.
Run 019's top, in a top region 623.52 um wide, took the same ECO without it (run 020).
The narrower top region is therefore the first suspect for both the long routes and the congestion, and the split of the fixed die between the partitions and the top region has to be decided again; neither this try's flow change nor a new split is committed.
