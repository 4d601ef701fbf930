Run 027: a beam initialization at the rise of the run state, the top laid out again
===================================================================================

A ``BEAM_INIT`` whose run-state check fell in the ``fab_clk`` cycle in which a channel's run state rose was sent ahead of the configuration replay, so the beam got the channel's ``INIT`` words from before the rise.
This run mends it in the command sender, adds a bench run that fails on the old RTL and passes on the new, and lays out and signs off both levels again from a clean clone.
The partition's RTL, flow and constraints did not change, and its layout came out the same as run 026's.
The top's flow gained one ECO step, for a clock leaf that the first layout left over the clock slew limit.

The fault
---------

The command sender queued a ``BEAM_INIT`` when a request was waiting, the run state was high, its slot was free and no register was marked.
The replay's marks are set at the edge after the run state rises, so in the cycle of the rise a waiting ``BEAM_INIT`` found no mark, was queued, and in the next cycle went ahead of the marked registers, as a queued ``BEAM_INIT`` does.
After ``chN_rst_n`` the channel's copy of ``INIT_LO`` and ``INIT_HI`` was still at its reset value, after a stop it could hold an ``INIT_HI`` whose group the stop had cut, and after ``fab_rst_n`` it held the words from before the reset.

The sender now queues a ``BEAM_INIT`` only outside the cycle of the rise, so one that arrives there waits behind the replay's marks like any later one.
The rule acts at every rise of the run state, whatever brought it.

The bench run
-------------

``init_at_rise`` (joined to the entry ``state,rules``) retries ``BEAM_INIT`` after each ERROR with 0 to 3 idle ``fab_clk`` cycles between tries, on all four channels in turn, and compares the beam's committed and pending words through the window with the expected ``{INIT_HI, INIT_LO}`` and with the model.
It places the tries from the fall of ``chN_stop_ack`` measured in the round before, since the run state rises at the second ``fab_clk`` edge after it, and counts from the ports the tries that meet that cycle.
It has four cases: 16 rounds after ``chN_rst_n`` of a running channel, 16 after a stop that cuts the write of a new ``INIT_HI``, 8 after ``fab_rst_n`` with the channel running and 8 with the channel stopped across ``fab_rst_n``.
In each of the last two cases four rounds are controls (a later try, or ``INIT`` words written again before the restart, which mark the registers).

On commit 4a32809 the entry fails at both levels with 74 mismatches: 26 tries met the rise, 22 of them with no register marked, and exactly those 22 rounds fail.

.. code-block:: text

   channel 1 window word 552 read 0x00000000 with OKAY, INIT 0x5895e073, model 0x5895e073
   channel 2 window word 577 read 0x69bc638f with OKAY, INIT 0x489db378, model 0x489db378
   channel 0 window word 592 read 0x7a8d2bb9 with OKAY, INIT 0x00000000, model 0x00000000

The lines are after ``ch1_rst_n``, after a stop (the old ``INIT_HI``) and after ``fab_rst_n``.
On the mended RTL every entry passes at both levels, with the same 26 tries at the rise, and the run alone passed with seeds 2 to 9.

The build
---------

A clean clone of commit 87f62c1 (the mend and the documents), with ``build/`` linked to an empty folder, ran ``make -j3 signoff``.
The partition's synthesis gave the same netlist as run 026's, and its routed database, views and sign-off figures came out the same (setup +0.440 ns, 19,243 cells at synthesis); its timing views are byte for byte those of run 026.
The top was synthesized again with the mended command sender (7,996 cells against 7,939) and laid out on the same floorplan, so the partition boxes and every pin stay where run 026 put them.

A second clone of the same commit started from a copy of run 026's build folder, so that the top was laid out about an hour sooner; it found every partition stage current and gave the same top layout as the first clone would.
Its top sign-off failed the clock slew check:

.. code-block:: text

   FAIL  clocks       32 of 34 items passed, 183 s
           fail slew/func/typ_1p20V_25C: 151.48 ps (at most 150), u_report_receiver2.start_low[8]$_DFFE_PN0P_/CLK; 3 of 2586 pins over

The tree builder had left the leaf buffer ``clkbuf_2_0_0__05181_`` (``sg13g2_buf_8``) of a gated subtree about 250 um south of its four registers, and its routed net carried 156 fF, twice that of a net of the same span elsewhere; the next register pin read 108 ps.
The top's ECO now gives every clock net whose register pins read over 0.19 ns of slew at slow (about 130 ps at typical) a buffer of its driver's cell halfway between the driver and the sinks' centre.
On this layout it picked that net alone, in the first round, and the four registers read at most 57.7 ps at typical.
The step was pulled into the first clone before its top reached the ECO stage, and the second clone was stopped.

With that, the first clone's top sign-off passed every check but the record check, where the top's wire length had grown 3.0% over run 026's record (1.3989e6 to 1.4407e6 um).
We recorded the top again (``signoff run --record --only``, own ``--out``).
The project's flat check then missed hold at fast:

.. code-block:: text

   FAIL hold func fast: worst slack -0.027 ns, 2 failing endpoints
       -0.027  u_stop_control1.state[5]$_DFF_PN0_/D
       -0.000  u_stop_control1.state[0]$_DFF_PN1_/D

Both paths start at ``ch1_stop_req``, whose budget counts from the register nearest ``ch_clk1``'s mean arrival.
At the top that register is ``u_stop_control1.state[0]`` itself, so the top read +0.10 ns on the path; flat, with the partition's registers counted, it is ``u_channel1/u_commands.queue[2][9]``, clocked at 0.930 ns at fast against the stop controller's 1.155 ns.
Run 025's flat miss at the same controller (-0.065 ns) had this cause too, as far as the two reports show.
The top's ECO now repairs hold on the four stop requests as if they were launched 0.25 ns earlier, in the session only; the later stages, sign-off and the flat check read the constraints unchanged.
Setup on those paths keeps 1.09 ns and more at slow.
The top's ECO ran again from the routed database, and ``make -j3 signoff`` at commit 6242169 ran both levels' sign-off and the own checks.

The top's ECO rounds, each on the extraction of its own result: -1.656 ns (72 endpoints) before the ECO, then +0.174, +0.209, +0.209 and +0.208 ns, hold +0.051 ns at fast in every round.
The first round buffered the far clock leaf and inserted 10 hold buffers, with the stop requests' hold read at -0.152 ns against the earlier reference; ``ch_clk1``'s hold at the top went from +0.096 to +0.182 ns.
On the layout before the stop request step the same rounds had ended at +0.249 ns.

Results
-------

Sign-off's figures (workload at typical for power):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 027 (release 1.2)
   * - partition setup / hold
     - +0.440 / +0.059 ns
     - +0.440 / +0.059 ns
   * - top setup / hold
     - +0.325 / +0.055 ns
     - +0.208 / +0.051 ns
   * - top cells at synthesis, top cell area
     - 7,939, 290,084 um2
     - 7,996, 290,273 um2
   * - top wire length
     - 1.3989e6 um
     - 1.4408e6 um
   * - top's own power, block power
     - 8.08 mW, 76.38 mW
     - 8.01 mW (clock network 5.93), 76.31 mW
   * - partition power
     - 17.07 mW
     - 17.07 mW
   * - excepted endpoints at the top
     - 704
     - 704
   * - clock slew at typical, partition / top
     - 147.9 / 99.0 ps
     - 147.9 / 96.6 ps
   * - static IR drop, top (VDD / VSS)
     - 0.039 / 0.043%
     - 0.045 / 0.050%
   * - mutants caught, partition (all / control)
     - 26 of 30 / 14 of 20
     - 27 of 30 / 15 of 20
   * - mutants caught, top (all / control)
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The partition's draw is the same as run 026's, and the new bench catches ``u_commands.hold_held`` and ``u_accumulator.macro_valid`` never reset, which survived there.
The top's draw follows the RTL's text and moved with the command sender's edit; it drew ``u_channel3.u_dwell.segment_scale`` never reset, which survives.
That register is loaded at the first sample of every segment, before the correlators take it at the segment's start, so we argue it is equivalent at the ports; no test was added and no proof made.

The own checks
--------------

On run 027's final netlists and sign-off's parasitics (``make signoff``):

.. code-block:: text

   PASS setup func slow: worst slack 0.066 ns, 0 failing endpoints
   PASS hold func slow: worst slack 0.100 ns, 0 failing endpoints
   PASS recovery func slow: worst slack 0.108 ns, 0 failing endpoints
   PASS removal func slow: worst slack 0.647 ns, 0 failing endpoints
   PASS setup func fast: worst slack 2.310 ns, 0 failing endpoints
   PASS hold func fast: worst slack 0.019 ns, 0 failing endpoints
   PASS recovery func fast: worst slack 2.018 ns, 0 failing endpoints
   PASS removal func fast: worst slack 0.130 ns, 0 failing endpoints
   (shift mode: hold +0.100 ns at slow and +0.019 ns at fast; setup, recovery and removal met)

The stop controller paths that missed on the first layout read +0.212 and +0.238 ns flat at fast.
Flat setup at slow fell from +0.159 to +0.066 ns, and flat hold at fast from +0.030 to +0.019 ns; neither endpoint was traced.
Flat clock insertion is at most 2.915 ns at slow (limit 4.6), the skew of each ``ch_clkN`` 0.492 ns and of ``fab_clk`` 0.456 ns (limit 0.6).
Scan flush passed at both levels (the partition's 4 chains of 816 and 817 flops, the top's 20 chains of 634 to 828), as did the four-state reset check, utilization, keep-outs, pins, gaps, TopMetal2 spacing and the clock gate glitch check at slow and fast.

The stricter antenna deck
-------------------------

``signoff help closing``'s stricter copy of the kit's antenna deck was run by hand with KLayout on the top's final GDS, which holds the four partitions.

.. list-table::
   :header-rows: 1

   * - Highest ratios, from Metal4 up
     - Where
   * - 205.00 (Metal4 188.9)
     - a gate inside the detection log's SRAM ``u_merge.u_log.u_macro`` at (2,786.9, 833.9 um)
   * - 200.46
     - the partition's gate at (297.6, 322.1 um), as in run 026
   * - 200.06
     - ``_10042_`` (``sg13g2_nand2_1``) of the top's own logic at (2,459.2, 887.0 um)

All three are over the rule's 200 and under the 220 that the same text lets stand.
Run 026's 235.02 and 209.97 inside the dwell table's SRAM are not flagged on this layout; the routes were not traced.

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
The hand-off constraints of both modes keep the run-state exception from the four ``running_reg`` cells to the four ``u_run_sync.stage1`` D pins.
Commit 6242169 is release 1.2.
The partition boxes, the signal pins and the partition's views are run 026's, so the integration notes' pin positions stand.

Not done or not checked
-----------------------

- The partition was not laid out differently from run 026, and its figures are run 026's; its sign-off ran again with the new bench.
- The clock leaf step reads slew at slow against 0.19 ns, set from one layout's ratio of typical to slow slew (151.5 to 211.6 ps); a leaf between about 130 and 150 ps at typical could pass the step and still be near the limit.
- The stop request step covers only ``chN_stop_req``, the input whose flat miss was seen; the other inputs on ``ch_clkN`` budgets (``chN_rst_n``, ``scan_in``) pass the flat check on this layout and get no such margin.
- Flat setup at slow (+0.066 ns) and flat hold at fast (+0.019 ns) came out lower than in run 026; their endpoints were not traced.
- ``u_channel3.u_dwell.segment_scale`` never reset, new in the top's draw, is argued equivalent and not proven.
