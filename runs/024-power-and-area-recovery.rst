Power and area recovery, and the release review's findings
==========================================================

Release 1.0 (run 023) spent power and area in its clock trees that the design did not need, and clocked registers on every cycle that hold on almost all of them.
This run takes that out, answers the four findings of the release review, and builds and signs off both levels in a clean clone, in the steps that *The release run* lists.
Function does not change: the RTL changes only where registers now load under an enable, and each changed module is proven output-equivalent to release 1.0.

Power of run 023
----------------

``scripts/power_report.py`` regroups sign-off's per-instance power (``power/instances.tsv``) with the workload's activity and the final netlist, by cell class, unit, clock-tree level and clock gate.
On run 023's signed-off partition it gave (shortened):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Note
   * - registers
     - 3,161
     - 9.77
     - 809 without a clock gate draw 5.2 mW; 430 of them change in under 5% of cycles (2.3 mW)
   * - clock tree
     - 1,074
     - 7.06
     - 773 ``sg13g2_buf_8``, 301 ``sg13g2_buf_4``, 18 levels below the port
   * - logic
     - 
     - 3.39
     - 
   * - SRAMs
     - 3
     - 1.09
     - 
   * - other buffers
     - 2,505
     - 0.91
     - 1,857 ``sg13g2_buf_1`` from placement's fanout repair
   * - hold delay cells
     - 639
     - 0.20
     - 
   * - clock gates
     - 61
     - 0.16
     - ``u_correlators``' gate of 525 registers is open in 99.6% of cycles

The ungated registers that changed least were ``u_commands.fresh_flags`` and ``initialized_flags`` (32 each), ``u_detector.correction`` (32), ``signed_q`` (17) and the magnitude stage, and ``u_prediction.product_sum`` and ``product_carry`` and the low and high halves of its two adders.
The top's own logic drew 8.35 mW, 5.96 mW of it in 1,242 clock-tree cells.
Each ``ch_clkN`` tree was a chain of about 20 ``sg13g2_buf_16`` that holds the stop controller's 12 registers at the partition's internal latency (0.45 to 0.61 mW each), and ``fab_clk`` was 14 levels deep with 403 ``sg13g2_buf_16`` and 630 ``sg13g2_buf_8`` (4.25 mW at the tree stage).

Clock trees
-----------

Three settings made the partition's tree about one buffer for three sinks.
The builder's default cluster diameter of 50 um gave the 809 ungated registers 202 clusters, about four sinks a leaf, and the gated subtrees' H-trees also ended in leaves of four.
It rooted each of the 61 gated subtrees, and their first branches, in the root buffer (``sg13g2_buf_8``, 464 cells).
And it balanced the gated subtrees against each other with chains of delay buffers (78, up to 7 in a row) sized from its own estimate of each subtree's latency, which ran long for the large ones, so that the small subtrees behind the chains became the latest sinks.

The partition's tree is now built from its sinks (``flow/bhs_channel/clock.tcl``):

- leaves of up to 8 sinks (the library's fanout limit) within 150 um, each driven by an ``sg13g2_buf_2``, whose worst clock-pin slew stays under the 150 ps limit;
- every branch, the root and the gated subtrees' roots on ``sg13g2_buf_4``, and gate cells clustered by eight as registers are;
- a balance step (``flow/lib/clock_balance.tcl``) that takes the latest sink round by round and removes the delay buffer nearest it, or, where a leaf clusters gate cells of deep and shallow subtrees, moves the deep branch up one stage onto the input net of the buffer that drives it; neither may bring any sink below the earliest;
- a buffer over the fanout limit is cloned, one copy for each further group of eight, instead of getting a stage below it.
  Sign-off's first run of the partition (below) found three gated-subtree roots driving 16, which the flow's own report listed but did not stop on; a buffer added below such a root made its subtree 0.2 ns later than the rest.

The top's trees
~~~~~~~~~~~~~~~

The same settings at the top (``sg13g2_buf_4`` root and branches, ``sg13g2_buf_2`` leaves) took its tree-stage clock cells from 1,211 to 992 and their power, at the tree stage with default activity, from 6.4 to 2.6 mW; each ``ch_clkN`` chain became 13 to 19 ``sg13g2_buf_4``.
A ``sg13g2_buf_2`` root was too weak for the trunk across the top region (337 balance buffers).
The top built so passed every check of sign-off that was run on it but the clock slew: 19 register clock pins at up to 227 ps at typical, against 150 ps.
They sat on three leaves of sparse gated subtrees (the superframe counter, a report receiver's buffer and a group of configuration registers), whose sinks lay 300 to 650 um apart.
Two ECO changes followed, each in the same clean tree:

- drivers of such leaves sized up to ``sg13g2_buf_8`` and ``sg13g2_buf_16`` (commit 757aaf9): 12 pins still over, at up to 258 ps, since the wire's own resistance sets the slew;
- such leaves split into stretches of at most 150 um, each behind its own buffer (commit 2e40172): the next ECO round's leaf balancing then padded 2,241 leaves and left hold at -0.34 ns.

The top's trees went back to release 1.0's settings (commit 53ded52), and the top of this release is built with them.
Its own clock network is therefore what it was (see Results); a tree for the top's sparse gated subtrees that meets the slew limit with small buffers is left open.

.. list-table::
   :header-rows: 1

   * - Clock tree, after the tree stage
     - Run 023
     - This run
   * - partition, cells (final netlist)
     - 1,074 (``buf_8``, ``buf_4``)
     - 849 (``buf_4`` 698, ``buf_2`` 151), and 67 gates
   * - partition, sinks at slow, tree stage
     - 2.05 to 2.69 ns
     - 2.183 to 2.618 ns
   * - partition, delay buffers
     - 78
     - 38 (7 removed, 6 branches moved up)

Clock gating
------------

Registers that load on every cycle but change in under 5% of them now load under an enable, so that synthesis puts them behind a clock gate (``sg13g2_slgcp_1``, its test enable tied low for scan as before):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - ``u_commands``
     - ``fresh_flags``, ``initialized_flags`` (64)
     - a dwell start, an initialization request, a detection or a flag handed back
   * - ``u_detector``
     - magnitude stage (38), ``signed_q`` (17), ``correction`` (32)
     - the cycle that sets the stage's valid flag
   * - ``u_prediction``
     - product sum and carry (58), the adders' low and high halves (98)
     - the cycle that sets the stage's valid flag
   * - ``u_sequencer`` (top)
     - each channel's cursor (4 x 8)
     - that channel's fetch or restart
   * - ``u_sequencer`` (top)
     - dwell-table capture (32)
     - the cycle after a read, and the first cycle after reset

The register file's configuration words were left: each is written under its own enable and has fewer than the 8 bits that synthesis gates.
Every enable comes from registers or shallow logic; at slow on the synthesized netlist the latest, the commands' flags, arrives at 2.90 ns against 6.82 ns.

``scripts/enable_equivalence.py`` (``make prove-enables``) builds a miter of each changed module against its RTL at commit 1223408, with the same inputs and reset in the first cycle, and proves with sby (abc pdr) that every output is equal in every cycle.
Where registers now load only when read (the detector, the prediction), the proof carries invariants that the valid flags are equal and that each register is equal whenever its reader's valid flag is set.
All four modules pass (the prediction in 842 s), and with ``--bad`` a broken enable in each fails: the detector's correction a cycle late, the prediction's low stage on the wrong flag, the commands' enable without the returned flag, and the sequencer's capture without ``capture_reg``.
The bench passes at both levels, coverage passes, and mutants pass at both levels: the partition's draw gives 28 of 30 and 15 of 20 (bars 26 and 14), with release 1.0's six survivors and ``u_commands.hold_held`` never reset, which was not in release 1.0's draw and which a clock edge in reset makes equivalent at the ports, and the top's 29 of 30 and 20 of 20, with one new survivor, ``u_sequencer.table_loaded`` stuck at 0, which only restores release 1.0's capture on every cycle and which no test can tell apart.

Synthesis went from 60 to 66 gates and 2,352 to 2,659 gated registers in the partition, and from 84 to 89 gates and 2,185 to 2,249 in the top.

Fanout buffers
--------------

IHP's Liberty sets ``default_max_fanout`` to 8, and sign-off's electrical check holds every net to it, clocks included.
Placement's ``repair_design`` therefore builds a buffer tree on every net with more than eight loads, from ``sg13g2_buf_1``.
In this run's partition 1,914 fanout buffers sit on 433 nets, where trees of fanout 8 need at least 1,426.
The scan enable alone has 580 of them for its 3,244 loads (463 at least), and ``select_lag[2]`` 44 for 258.
They are needed, and the scan enable's tree does not switch in the functional mode; the 488 above the least are repair's own placement-driven shapes, and together these buffers draw under 0.5 mW.

Hold cells
----------

``scripts/hold_causes.tcl`` follows the worst fast-corner hold path through each hold cell of the tree stage:

.. list-table::
   :header-rows: 1

   * - Cause
     - Run 023
     - This run
   * - SRAM inputs
     - 159
     - 195
   * - sample inputs (``axis_tdata``, ``axis_tvalid``) and ``scan_in``
     - 89
     - 85
   * - scan shift, capture clock later by over 50 ps
     - 116
     - 243
   * - scan shift, capture clock within 50 ps
     - 206
     - 68
   * - functional, register to register
     - 19
     - 34
   * - total at the tree stage
     - 589
     - 625
   * - total in the final netlist
     - 639
     - 699

The SRAM inputs and the sample inputs need their cells whatever the tree: the SRAMs' hold time at fast and the samples' source-synchronous budget.
The cause that the tree makes is skew between neighbouring flops of a scan chain.
The chains are stitched by position before the tree is built, and with clusters of 150 um and fewer, deeper-balanced gated subtrees, more neighbours now sit on leaves whose clocks arrive over 50 ps apart: the hold cells for scan shift went from 322 to 311, but those caused by skew from 116 to 243.
This run did not remove that cause; stitching the chains after the tree, in the order of their clock arrival within each stretch of the chain, would.
The hold cells draw 0.20 mW.

Partition floorplan
-------------------

The partition's free area is derived from its synthesized cell area and hold estimate, times a growth factor for the tree, repair and hold cells, at 52% utilization.
A first run of this design at the old growth factor of 1.16 ended at 401,289 um2 of cells against 354,877 um2 synthesized with the hold estimate, 50.7% utilization.
The factor is now 1.13, so the partition is 1,091.52 um wide instead of 1,112.64, and the top region between channels 1 and 2 takes the 84.48 um that the four partitions give up, at the same die outline, pin edges and 20 um gaps.

The partition's ECO
-------------------

The first build of this commit's partition ended at -0.098 ns, nine endpoints at the commands' flags from ``u_msg_in.data_reg[0]``: its first ECO round had left +0.270 ns, and the second round's fanout repair put an ``sg13g2_buf_1`` on a net of 160 fF (1.0 ns slew), timed without its wire.
The partition now takes a third round, as the top does, which ended at +0.262 ns.

Release review findings
-----------------------

**Hand-off Liberty.**
``flow/liberty_supplies.tcl`` rewrites each timing model in the session that writes it: ``VDD`` and ``VSS`` become ``pg_pin`` groups (``primary_power``, ``primary_ground``) with a ``voltage_map`` at the corner's voltage, and every signal pin names them as ``related_power_pin`` and ``related_ground_pin``.
The read-back checks them and failed with 19 findings on run 023's models; on this run's it passes (below).

**Sequences.**
The specification (*Sequences and threshold*) derives the split peak of a dwell with a slipped sample, ``P * (64 + R1) / 128`` at worst, and the interface document (*Sequences and threshold*) gives software the rule: references with a correlation of 0 or more at a shift of one, and ``THRESHOLD`` at least ``4 * sigma_T + 2N`` below ``P / 2``.
The review table has the row B1.

**Antenna.**
The SRAMs join the gates of address pins 2 and 3 only on Metal3, and each such pin carries 10.6 to 13.1 um2 of Metal2 inside the macro.
The flow had tied up to eight neighbouring BIST pins to one tie cell, and the router strapped them on Metal2 at the pin edge, where the neighbours' gates, which are on Metal2, collected that metal: bank 0's ``A_BIST_ADDR[7]``, 216 on Metal2 in run 023, and 223.86 cumulative in the top's GDS.
Neither the flow's ``check_antennas`` nor sign-off's check sees a macro's own metal or the layer that joins its gate.
Each pin whose gate the LEF gives only above the pin's layer now gets a tie cell of its own (``flow/lib/floorplan.tcl``): 10 in each partition, 4 in the top.
The stricter deck of ``signoff help closing`` ran by hand, outside the flow, on this run's GDS of both levels:

.. list-table::
   :header-rows: 1

   * - GDS
     - Gates over 200
     - Highest ratio, cumulative from Metal1
     - Where
   * - partition
     - 2
     - 230.62 from Metal4 up
     - inside ``u_state_sram.u_macro``, at the BIST pins' end of its pin edge
   * - partition
     - 
     - 201.91 from Metal4 up
     - a cell in the logic column at (250.22, 583.91)
   * - top with the trees of ``sg13g2_buf_4``, before the ECO changes
     - none in the top's own cells
     - the partition's two, reported in cell ``bhs_channel``
     - 
   * - top with release 1.0's trees, after three ECO rounds
     - none in the top's own cells
     - the partition's two, reported in cell ``bhs_channel``
     - 

The first top GDS is the one built with the top's trees on ``sg13g2_buf_4`` (see *The top's trees*), the second the final top's before its fourth ECO round, which rerouted the nets of 15 new overload buffers; the deck was not run on the final top GDS.
The gate of bank 0 that read 223.86 is no longer flagged, and no gate of the top's own logic is over 200, where run 023 had four at 200.16 to 203.75.
The state SRAM's gate is new: it sits by ``A_BIST_ADDR[5]``, which shares its tie cell, 10 um from the pin edge, with seven more BIST pins of that SRAM spread over 12 um (``A_BIST_ADDR[0]``, ``[1]``, ``A_BIST_EN``, ``A_BIST_REN``, ``A_BIST_WEN``, ``A_BIST_MEN``, ``A_BIST_CLK``), all with their gates on Metal2.
A first build of this run's partition, 21 um wider and without the clock gates, read 201.23 at most, so the tie net's wiring, not its pins, decides it; the deck counts no driver, and the tie cell's output is the net's only diffusion.
It was not traced further, and it stands above the 220 that the same text lets stand (see the README).

**Overload buffers.**
The ECO's search for overloaded nets took nets from the report one at a time while inserting buffers, so a net that it had buffered was found again through a later pin of the same report and buffered again, with the parasitics of before the round.
It now takes every net from the report first, and a net that the session buffered, or made for a buffer, is left to the next round, which extracts the new wires.
On this run's final top, the four ECO rounds put in 146 overload buffers (76, 37, 18 and 15 by round, the searches on port and partition-pin nets included), against 309 in run 023.
42 of them drive only another overload buffer, against 184: each is a repeater that a later round, on that round's extraction, put on a long net that an earlier round had buffered; 38 of them stand 54 to 351 um from the buffer that they drive, and four 7 to 38 um.

Results
-------

Sign-off's figures, workload at typical:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - partition power
     - 22.60 mW
     - 17.13 mW
   * - partition clock network
     - 7.22 mW
     - 3.44 mW
   * - partition sequential
     - 9.77 mW
     - 8.08 mW
   * - partition combinational
     - 4.52 mW
     - 4.52 mW
   * - partition SRAMs
     - 1.09 mW
     - 1.09 mW
   * - top's own power
     - 8.35 mW
     - 7.83 mW
   * - top's own clock network
     - 6.10 mW
     - 5.76 mW
   * - block power
     - 98.75 mW
     - 76.34 mW
   * - partition cell area
     - 413,781 um2
     - 404,410 um2
   * - partition logic utilization
     - 52.2%
     - 52.4%
   * - partition width
     - 1,112.64 um
     - 1,091.52 um
   * - top region width
     - 652.80 um
     - 737.28 um
   * - top cell area
     - 295,446 um2
     - 286,102 um2
   * - partition setup / hold
     - +0.300 / +0.059 ns
     - +0.262 / +0.054 ns
   * - top setup / hold
     - +0.284 / +0.051 ns
     - +0.397 ns / +0.053 ns
   * - partition clock-tree cells (final netlist)
     - 1,074
     - 849, and 67 gates
   * - partition fanout buffers
     - 1,857 ``sg13g2_buf_1``
     - 1,843 ``sg13g2_buf_1`` (1,914 fanout buffers)
   * - partition hold cells
     - 639
     - 699

The partition's power by unit moved most in the gated units: ``u_prediction`` from 0.96 to 0.20 mW, ``u_detector`` from 0.52 to 0.08 mW and ``u_commands`` from 1.06 to 0.70 mW.

The release run
---------------

A clean clone of commit 217f1f5, with ``build/`` linked to an empty folder, ran ``make -j3 signoff``.
Each later commit was pulled into the same tree, and make redid only the stages whose inputs it changed (the ECO stages by hand, since their round count lives in the Makefile):

.. list-table::
   :header-rows: 1

   * - Commit
     - Step
     - Result
   * - 217f1f5
     - partition, synthesis to GDS (55 minutes)
     - -0.098 ns after the second ECO round; the run was stopped
   * - 481d42a
     - partition ECO again with three rounds, final stage, GDS and views
     - +0.262 ns, hold +0.054 ns
   * - 481d42a
     - partition sign-off; ``--record``; ``--release``
     - only the record check failed, on the moved figures; recorded; SIGNOFF PASS with ``--release``, 30 checks
   * - 481d42a
     - top, floorplan to GDS, with its trees on ``sg13g2_buf_4``
     - the record run's clock check failed on 19 register pins at up to 227 ps
   * - 757aaf9, 2e40172
     - top ECO again, twice (see *The top's trees*)
     - 12 pins at up to 258 ps; then hold -0.34 ns after round 2, stopped
   * - 53ded52
     - top from its tree stage with release 1.0's trees (54 minutes, beside the partition's sign-off)
     - setup +0.402 ns, hold +0.053 ns; partition SIGNOFF PASS, 30 checks
   * - 97cc479
     - top ``--record``; top sign-off
     - setup +0.402 ns; the electrical check failed on one pin, ``wire2908/X`` (a ``sg13g2_buf_1`` of repair_design) at 305.9 fF against 300 fF at slow, rerouted by the third ECO round
   * - 5f8c579
     - the top's fourth ECO round, run by hand on a copy of the third round's database under the name the Makefile gives it, then the final stage and GDS
     - 15 nets buffered; setup +0.397 ns, hold +0.053 ns; no pin over its load limit
   * - 5f8c579
     - ``make -o signoff-bhs_channel signoff`` (the top's sign-off and the own checks; the partition's sign-off of the same files, which passed at 53ded52, not repeated); ``--release`` at both levels; ``make handoff-views``
     - top SIGNOFF PASS (31 checks) in ``make signoff`` and with ``--release``; partition SIGNOFF PASS with ``--release`` (30 checks); own checks: every check passes but flat setup at slow in the functional mode, -0.010 ns on ``u_correlators.total_q[179]`` of each channel; hand-off read-back passes, the models with supply pins included

.. code-block:: text

   SIGNOFF PASS bhs_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (with --release, and without at 53ded52)
   SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults             (with --release, and in make signoff)
   FAIL setup func slow: worst slack -0.010 ns, 4 failing endpoints                     (own flat timing check)
OWN CHECKS FAILED: flat-timing-func_slow                                              (every other own check passes)
   HAND-OFF READ-BACK PASSED


What was not done or not checked
--------------------------------

- The top's clock trees with small buffers (see The top's trees) were not made to meet the clock slew limit, and the top keeps release 1.0's trees.
- The scan chains were not stitched after the tree, so the tree's skew between neighbouring scan flops costs the partition 60 more hold cells than run 023.
- The register file's configuration words at the top load under enables of fewer than 8 bits each and have no clock gate.
- The stricter antenna deck's 230.62 at the state SRAM's BIST pins was not traced to the route, and the deck was run on the partition's final GDS and on a top GDS built before the last changes of the top (see Release review findings).
- Power comes from the workload's activity without cell delays, so glitch power is left out, as sign-off notes.
- The power report of run 023 was taken on run 023's signed-off databases, which this machine no longer holds; its figures are quoted from that report.
