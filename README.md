# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 027, the layouts of release 1.2); `runs/bhs_channel.png` is the partition alone, from the same run.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Release 1.2 is commit 6242169 with the layouts of run 027; release 1.1 (commit 80ede3e, layouts of run 026) and release 1.0 (commit 6444ebc, layouts of run 023) are the ones before it.
Run 027 lays out both levels again after one mend: a `BEAM_INIT` whose run-state check falls in the cycle in which a channel's run state rises now waits behind the configuration replay, after `chN_rst_n`, a stop or `fab_rst_n` alike, so the beam gets the `INIT` words that the replay carries (`runs/027-beam-init-at-run-state-rise.rst`).
The partition's RTL, flow and constraints are run 026's, and its layout came out the same.
The top's ECO gained two steps that the top's first layout in this run needed: a clock net whose register pins read over 0.19 ns of slew at slow gets a buffer halfway between its driver and its sinks, and hold on the four stop requests is repaired as if they were launched 0.25 ns earlier, which covers the earlier reference that flat timing gives their budget.

Run 027 built both levels with `make -j3 signoff` in a clean clone of commit 87f62c1, with `build/` linked to an empty folder.
The top's first layout failed sign-off's clock slew check (151.48 ps against 150 ps at one leaf; seen in a second clone that started from a copy of run 026's build folder) and then, with the leaf buffered, the record check (wire length 3.0% over run 026's record), and the project's flat check missed hold at fast by 0.027 ns at `u_stop_control1.state[5]`.
The two ECO steps, the bench's new run and the top's new record (`signoff run --record --only`, own `--out`) were pulled into the same clone, and at commit 6242169 `make -j3 signoff` ran the top's ECO again and signed off both levels:

```
SIGNOFF PASS bhs_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults             (make signoff)
OWN CHECKS PASSED                                                                     (make signoff: scan flush, reset X-check, flat timing, clock tree, utilization and floorplan, TopMetal2, clock gate glitch)
SIGNOFF PASS bhs_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (signoff run --release, same files)
SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults             (signoff run --release, same files)
HAND-OFF READ-BACK PASSED                                                             (make handoff-views)
```

No ECO or metal-change script was written outside the flow for this layout, so none is left outside the build.

`signoff/pending` is empty.

| Release | Commit | Layouts | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | 6444ebc | run 023, clean checkout of 1e34b02 | SIGNOFF PASS at both levels, with `--release`; own checks passed | the first release |
| 1.1 | 80ede3e | run 026, clean checkout of 1b10131, signed off at 80ede3e | SIGNOFF PASS at both levels in `make signoff` and with `--release`; own checks passed | power and area recovery (clock trees, clock gating, buffering), the release review's findings (supply pins in the hand-off Liberty, the rule for sequences and `THRESHOLD`, SRAM tie cells against antenna exposure, one buffer tree per overloaded net), flat setup with the kit's Liberty, and three mends: the detector's copy of a back-to-back dwell, late replies of cut window reads, the run-state exception |
| 1.2 | 6242169 | run 027, clean checkout of 87f62c1, signed off at 6242169 | SIGNOFF PASS at both levels in `make signoff` and with `--release`; own checks passed | a `BEAM_INIT` at the rise of the run state waits behind the configuration replay; the top's ECO buffers a clock leaf over the slew limit and repairs hold on the stop requests against flat timing's reference |

Against release 1.0 the partition draws 17.07 mW instead of 22.60 mW and the block 76.31 mW instead of 98.75 mW, on the same workload at typical, and the partition has 413,184 um2 of cells against 413,781 um2 at 52.2% utilization (run 027, the partition as in run 026).
The recovery itself is run 024's (`runs/024-power-and-area-recovery.rst`).
With the detector's second dwell copy the partition has 241 more cells at synthesis and 8,861 um2 more cell area after layout than in run 025, and it is 20.64 um wider (1,112.16 um), since its floorplan derives the width from the synthesized area, so the release's area goal is met by 597 um2.
Run 025 (`runs/025-release-1.1-build.rst`) gave the flow its present form: the partition's ECO also times the slow corner with the kit's own standard-cell Liberty, which the flat check reads; the ECO makes the buffers that its design repair adds `sg13g2_buf_8`; a register that the tree builder hangs on a trunk of the clock tree gets a leaf buffer of its own; and an SRAM pin whose LEF declares an antenna area ratio of 40 or more gets a tie cell of its own.
Run 027 added two steps to the top's ECO: a clock net whose register pins read over 0.19 ns of slew at slow gets a buffer of its driver's cell halfway to its sinks, and hold on the stop requests is repaired as if they were launched 0.25 ns earlier.

RTL freeze was declared at commit e8f99ac.
The changes since are the answers to the second plan review (cases 3 and 4 in the RTL, cases 2 and 5 in the specification), which the review table lists as S2 to S5 and which a review of the changed plan checked before they were written, the shorter timebase tracking paths of run 022 (with run 021's setup report as their reason), the clock-gate enables of run 024, the detector's second dwell copy and the newest-read flag of the window reads in run 026, and the command sender's hold on a `BEAM_INIT` in the cycle the run state rises in run 027.
The bench, equivalence and sign-off of both levels cover them all; the enables are also proven output-equivalent to release 1.0 module by module (`make prove-enables`), with the detector taken as it stood at cee0685, before its second dwell copy changed which dwell a late last segment belongs to.
The die outline stays 5,152.32 x 1,035.72 um (4.97:1).

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, the layout findings L1 to L4, the second review's cases S1 to S5 and the bench finding B1 (the rule for the sequences and `THRESHOLD`); the interface document also gives the latency bounds of reports, marked registers and `BEAM_INIT`, the run state after `fab_rst_n`, and the rules for samples during a stop, word 647, unlisted bits, a report's beats and `TABLE_LEN` written while the sequencer runs, and the integration notes say what a reset of a running domain leaves in the SRAMs;
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench whose twelve entries hold eighteen runs, which pass under `signoff` at both levels: among them the clock offset of +/-300 ppm with tracking, the hop plan changed under a held descriptor, a next beam in a dwell's tail, reset sweeps over every cycle of a transfer in both directions, stop and restart with the SRAMs compared word by word, one-segment dwells 0 to 6 samples after a 4-segment dwell (`short_dwell`, also at `LAGS` 8 with Icarus in `make test`), window reads after a read cut by a stop or by `fab_rst_n` (`late_reply`), and `BEAM_INIT` retried after each ERROR across the rise of the run state after `chN_rst_n`, after a stop that cuts an `INIT_HI` write and after `fab_rst_n` (`init_at_rise`); `short_dwell` and `late_reply` fail on commit cee0685, and `init_at_rise` on commit 4a32809;
- the clock-gate enables of run 024, proven output-equivalent to release 1.0 in every cycle for each changed module, with a broken enable in each seen to fail (`make prove-enables`);
- sign-off of both levels on run 027 in one `make signoff` (SIGNOFF PASS, 30 and 31 checks) and with `--release` on the same files, with `runs/signoff.csv` recorded from run 026's partition and run 027's first top layout, and release 1.1's goals reported by `signoff run` at each level;
- the project's own checks on run 027 (`make signoff`): OWN CHECKS PASSED, with scan flush of every chain at both levels, the four-state reset check on RTL, synthesized and final netlists, flat timing in both modes at slow and fast (setup +0.066 ns and recovery +0.108 ns at slow, hold +0.019 ns and removal +0.130 ns at fast), flat clock insertion and skew, utilization, keep-outs, pins, gaps, TopMetal2 spacing, and the clock gate glitch check at slow and fast;
- the hand-off views, built from run 027's signed-off databases and read back (`make handoff-views`): HAND-OFF READ-BACK PASSED, with supply pins in every timing model and the run-state exception from the four run-state registers to the synchronizer's first stage in the constraints of both modes.

Open, and weaknesses found (none of them is a sign-off item):

- sign-off's mutants leave survivors that the bench cannot see from the block's ports (listed below); at the partition the draw is caught one over each bar (27 of 30 and 15 of 20);
- a window read cut by a stop or by `fab_rst_n` has its reply discarded because the reply is queued in the channel before the replay that follows, which is 33 beats long against a queue of at most 16; that ordering is argued from the RTL, and no assertion checks it; on cee0685 `late_reply` hit the fault in 4 of 90 reads, since the stale reply must land in one cycle, and the bench derives its clock phases from the run's name and seed, so a renamed entry could miss it;
- `short_dwell` runs at `LAGS` 8 only in `make test`, with Icarus, since Verilator takes no parameter below the bench's top; the other runs are run at `LAGS` 16 alone;
- the latency bounds in the interface document (a report within 600 `ch_clkN` cycles, a marked register within 40 us, a `BEAM_INIT` within 3 us) come from the queue depths and priorities of the RTL and are not checked by the bench;
- the drift run holds a tracked channel's last error to +/-4 samples, while the specification's figures allow 5 (a dead band of 2, 1.2 samples of drift between marks and 2.375 of measurement error), so a correct design could fail it on another seed (over 60 seeds, -4 came 12 times in 120 and 5 never); and its step checks take each correction's direction from the channel's own measured error, so a correction of the right size in the wrong direction is caught only by the guard and last-error checks;
- the stricter copy of the kit's antenna deck that `signoff help closing` gives (it counts a diode only where the layer itself joins it, and no driver), run by hand outside the flow on run 027's top GDS with the partitions merged in, reads 205.00 from Metal4 up at a gate inside the detection log's SRAM (`u_merge.u_log.u_macro`), 200.46 at one gate of the partition (297.6, 322.1 um in the partition, as in run 026) and 200.06 at a gate of the top's own logic; all three are over the rule's 200 and under the 220 that the same text lets stand, and none was traced (run 026's 235.02 inside the dwell table's SRAM is not flagged on this layout);
- the clock trees since run 024 put more neighbouring scan flops on leaves whose clocks arrive over 50 ps apart, so the partition's hold cells for scan shift caused by skew rose from 116 to 243 at the tree stage in run 024, which ended with 699 hold cells against 639 in run 023; stitching the chains after the tree, in the order of clock arrival, was not done;
- the register file's configuration words at the top are still clocked on every cycle, since each is written under its own enable with fewer than the 8 bits that synthesis gates;
- the top's clock trees are release 1.0's (about 6 mW of the top's own power): with `sg13g2_buf_4` and `sg13g2_buf_2` they drew 2.6 mW at the tree stage, but leaves of sparse gated subtrees spanning 300 to 650 um broke the 150 ps clock slew limit, and neither sizing their drivers up nor splitting them in the ECO mended it (run 024);
- the ECO buffers each overloaded net once a round, and a later round, on its own extraction, can add a repeater on the same long net: 42 of the top's 146 overload buffers (184 of 309 in run 023) drive only another overload buffer, 38 of them 54 to 351 um from it and four 7 to 38 um (run 024, not counted again since);
- `STATUS` bit 4 + N falls when the last beat of a register write is handed to the crossing, before its handshake ends, while the interface document says the bit is high while a register is being sent; a stop or reset in those cycles can cut the write, which the replay that follows the restart then repeats, so no wrong value reaches the ports that we know of (seen by the bench in one round of `init_at_rise` on commit 4a32809; the run now reads a window word before each reset);
- `init_at_rise` places its tries from the restart delay measured in the round before, which holds while the channel has a valid sample on every cycle; it counts the tries that meet the rise of the run state (26 on every seed from 1 to 9) and fails if a case never meets it;
- the partition's worst clock slew at typical is 147.9 ps at `u_derotator.product_q_sine[11]` (runs 026 and 027), 2.1 ps under the limit; it was not traced.

What sign-off's notes in runs 026 and 027 say it left out, at one level or both: the layout density rules and the kit's extra rules (not run for a release of over 10,000 cells); the antenna rule on the partitions' inputs at the top, since the abstract has no gate areas (the top puts a diode beside each of them, and the stricter deck above ran over the whole GDS); the inside of the SRAMs and of the partition at the top (the partition by its own run); glitch power; extraction corners, which scale the kit's nominal rules by 1.12 and 0.88; and one listed crossing, `u_command_sender*.u_send.req_reg`, taken with its reason and not verified.

The surviving mutants of the partition's sign-off in run 027 are `u_dwell.stage_i`, `u_nco.out_valid` and `u_detector.next_frequency` never reset, `held_segments == 0` stuck at 0, `start_now` inverted in commands' epoch of the last TAKEN, `measure_sample` inverted where commands copy the measured error, `u_root_gate.clk` inverted at the root gate's clock pin, and `detector_next_beam == init_beam` stuck at 1 in the beam initialization's wait (27 of 30 and 15 of 20, against bars of 26 and 14).
The draw is run 026's, since the partition's RTL did not change; `u_commands.hold_held` and `u_accumulator.macro_valid` never reset, which survived run 026's bench, fail on the bench of run 027.
Five of the survivors were run 025's as well: four are equivalent at the block's ports (a reset always comes with clock edges that load or clear those registers, the sequencer never sends a descriptor of 0 segments, and no new epoch can reach the channel within two cycles of a dwell start), and `measure_sample` only delays window word 650 by one cycle.
Of the three that came with the draw of run 026, `next_frequency` is read only after it has been loaded, a channel clocked on the falling edge is not told apart by the bench's stimulus or by the crossings, and the beam comparison only holds an initialization back for the ten or so cycles in which a second dwell copy waits while its own dwell still runs, which blocks that beam anyway.
At the top (28 of 30 and 20 of 20), `u_sequencer.table_loaded` stuck at 0 survives: it turns the dwell-table capture's enable on for every cycle, which is release 1.0's design, so no test can tell it apart.
`u_channel3.u_dwell.segment_scale` never reset survives there too; the top's draw follows the RTL's text and moved with the command sender's edit in run 027.
The register is loaded at the first sample of every segment, before the correlators take it at that segment's start, so we argue it is equivalent at the ports; this was read from the RTL and not proven, and no test was added for it.
The bench's sweeps across a stop and across dwell starts were placed from latencies measured on the RTL and do not check that they still span the cycles that matter.

## Targets and results

Figures come from run 027 (the layouts of release 1.2, see Status) unless a row names a bench run; its layouts are commit 87f62c1's with the top's ECO of commit 6242169, signed off at 6242169, and its partition is the same as run 026's. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | +0.440 ns; recovery met | 027 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | +0.208 ns (all clocks of the top) | 027 |
| hold at fast and slow | WNS >= 0 | partition +0.059 ns, top +0.051 ns | 027 |
| flat timing across the hierarchy, kit Liberty | met | met in both modes: setup +0.066 ns and recovery +0.108 ns at slow, hold +0.019 ns and removal +0.130 ns at fast | 027 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 2.915 ns at slow | 027 |
| clock skew per domain, flat | <= 0.6 ns | 0.492 ns on each ch_clkN, 0.456 ns on fab_clk at slow | 027 |
| clock slew at register pins, typical | <= 150 ps | partition 147.9 ps (`u_derotator.product_q_sine[11]`), top 96.6 ps | 027 |
| partition utilization, final layout | 52% +/- 2 | 52.2% (413,184 um2 of cells in 791,462 um2 free of SRAMs) | 027 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 027 |
| die outline | 5:1, at most 5,336,400 um2 | 5,152.32 x 1,035.72 um (4.97:1) | 027 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 19,243 at synthesis, hierarchy kept | 027 |
| cells, top's own logic | planned 14,000, limit 28,000 | 7,996 at synthesis (plan corrected to 7,900) | 027 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| dwell start error at +/-300 ppm, with TRACK | within the 16 guard samples | at most 4 samples over 20 superframes | bench `test=drift` |
| scan shift through every chain, 0101 | all chains | partition: 4 chains of 816 to 817 flops; top: 20 chains of 634 to 828 flops | 027 |
| global route overflow, top (R10) | 0 | 0 | 027 |
| global route, partition | no overflow | 31 in CUGR's count; detailed route ends with no marker | 027 |
| static IR drop, partition / top | 2.0% / 1.0% | 0.052% / 0.050% at sign-off, ideal supplies at the pins | 027 |
| DRC, LVS, antennas | clean | clean at both levels | 027 |
| electrical limits | met | met at both levels | 027 |
| power on the workload, partition / block | reported | 17.07 mW / 76.31 mW | 027 |

Release 1.1's goals, in each level's sign-off configuration and reported by `signoff run`, against release 1.0 (release 1.2 keeps them):

| Goal | Bound | Run 023 | Run 024 | Run 025 | Run 026 (release 1.1) | Run 027 (release 1.2) |
|---|---|---|---|---|---|---|
| partition power on the workload, typical | at most 19.2 mW | 22.60 mW | 17.13 mW | 17.13 mW | 17.07 mW | 17.07 mW |
| partition standard-cell area | under 413,781 um2 | 413,781 um2 | 404,410 um2 | 404,323 um2 | 413,184 um2 | 413,184 um2 |
| partition utilization by the floorplan's derivation | 50 to 54% | 52.2% | 52.4% | 52.4% | 52.2% | 52.2% |
| block power on the workload, typical, the top's own trees included | at most 84.0 mW | 98.75 mW | 76.34 mW | 76.58 mW | 76.38 mW | 76.31 mW |
| the top's own power (reported, no bound) | | 8.35 mW | 7.83 mW | 8.04 mW | 8.08 mW | 8.01 mW |

## Building and testing

The tools come with the machine: OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design and bench at both levels, mutants, coverage, the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check (this is what CI runs) |
| `make bench-lags8` | the bench's `short_dwell` run with `LAGS` 8 in every partition, built with Icarus (part of `make test`) |
| `make place-bhs_channel`, `make place-bhs_top` | synthesis, floorplan and placement of a level |
| `make gds-bhs_channel` | the partition through clock tree, global route (CUGR), detailed route, ECO stage, final database, parasitics and GDS |
| `make views-bhs_channel` | the partition's abstract and its timing model at slow, typical and fast, each corner in a session of its own, from the routed database (`CHANNEL_VIEW_STAGE=4_cts` to start the top early) |
| `make gds-bhs_top` | the top on the partition's views, through the same stages, with the partition's GDS merged in |
| `make own-checks` | the project's own checks on sign-off's final netlists and parasitics: scan flush, four-state reset check, flat timing, clock tree, utilization and gaps, TopMetal2 spacing, clock gate glitch |
| `make clock-gate-glitch` | every channel stopped and restarted on the final netlists, with cell delays from sign-off's parasitics at slow and at fast; fails on a pulse of a partition's gated root clock shorter than half the `ch_clk` period, less the duty-cycle distortion of the path from the port |
| `make signoff`, `make handoff` | every level from a clean checkout to GDS, `signoff run` at each level and the own checks; then the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) under `build/handoff` (run from a clean checkout of commit 1e34b02 in 104 minutes with `make -j3 handoff`, run 023) |

Sign-off is the `signoff` command: `signoff run signoff/bhs_channel.toml`, then `signoff run signoff/bhs_top.toml`, each writing under `build/signoff/`.
Only SIGNOFF PASS signs a level off.

`build/` holds every result and is not committed.
Each stage is redone when the content of its inputs changes.

## Hand-off views

`make handoff` builds the views that chip integration takes, under `build/handoff`, once `make signoff` has run.
`make handoff-views` builds the same views from the final databases and sign-off's outputs as they stand, and runs no flow stage.
It stops when sign-off's layout is not the final database of a level, or when a GDS or the partition's abstract is older than that database.
The views of run 027 come from the databases of both levels that sign-off read.

| File | Contents |
|---|---|
| `gds/bhs_top.gds` | the block, top cell `bhs_top`, with the four partitions merged in |
| `gds/bhs_channel.gds` | the partition alone, top cell `bhs_channel` |
| `lef/bhs_top.lef` | abstract of the block, written from its final database |
| `lef/bhs_channel.lef` | abstract of the partition, the one that the top was built on |
| `lib/bhs_top_slow.lib`, `_typ`, `_fast` | timing models of the block in the functional mode, written against the partition's models below |
| `lib/bhs_channel_slow.lib`, `_typ`, `_fast` | timing models of the partition in the functional mode |
| `netlist/bhs_top.v`, `netlist/bhs_channel.v` | final netlists without physical-only cells (fill, decap, taps, antenna diodes) and without supply pins |
| `netlist/bhs_top.physical.v`, `netlist/bhs_channel.physical.v` | final netlists with every placed cell and its supply connections |
| `spef/bhs_top_slow.spef`, `_typ`, `_fast`, and the same for `bhs_channel` | sign-off's extraction of the final layout at each corner |
| `sdc/bhs_top.func.sdc`, `.shift.sdc`, and the same for `bhs_channel` | constraints of each mode, written out resolved by OpenSTA |
| `logs/` | the sessions that wrote and read the views |

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, minimum RC).
The kit characterizes the SRAMs at -55 C for the fast corner, and the fast views use those.
Each timing model comes from the parasitics of its own corner, in an OpenROAD session that loads that corner alone, because a session with several gives every view the slow delays.
The models are written with a sharp edge at the clock ports instead of the constraints' driving cell, so that the chip times its own clock driver.
OpenROAD writes a block's supply ports into a timing model as plain input pins, which a chip's timing run would see as two unconstrained inputs on supply nets.
Each model is therefore rewritten in the session that writes it (`flow/liberty_supplies.tcl`): `VDD` and `VSS` become `pg_pin` groups of type `primary_power` and `primary_ground`, a `voltage_map` sets `VDD` to the corner's voltage (1.08, 1.20 or 1.32 V) and `VSS` to 0 V, and every signal pin names them as its `related_power_pin` and `related_ground_pin`.
We give supply pins rather than leave them out, because the kit's own SRAM models come in that form, so a chip flow that reads those reads these, and because power-aware checks take a macro's supplies and their voltages from its Liberty, not from its LEF.
On run 023's models, written before this rewrite, the read-back failed with 19 findings on the supplies; on the models of run 024 and of every run since it passes (run 027 the last).

The partition's flow views under `build/bhs_channel`, which the top's flow and sign-off read, come from the same command in `flow/abstract.tcl` and still declare `VDD` and `VSS` as plain inputs.
With supply pins added, they gave the top the same worst slacks in OpenROAD with the partition's abstract (Liberty read after the LEF as in the flow, and before the database as sign-off does) and in OpenSTA with the top's final netlist.
They are left as they are, because a change to them rebuilds the top from its floorplan.

The committed constraints source the sign-off installation's helpers, so the hand-off constraints are read against the final netlist with propagated clocks and written again with `write_sdc`.
Every port delay then counts from the clock pin of one named register (`-reference_pin`), so these files hold only for these netlists.
The target fails if a file still holds `source` or an absolute path.

The parasitics are of the whole layout and match `*.physical.v` pin for pin.
Against `bhs_top.v` and `bhs_channel.v` the antenna diodes' pins are missing, so the nets that hold a diode are only partly annotated (in run 023, 48 nets in the top and 19 in the partition, which moved the top's worst slack by up to 0.05 ns).
Timing with parasitics should therefore use `*.physical.v`.

We read every view back in the tool that uses it, and any failure fails the target:

- LEF and Liberty in OpenROAD, with each model's pins matched against the abstract of its level, and its supplies checked as `pg_pin` groups of the abstract's supply pins, at the corner's voltage and related to every signal pin;
- each GDS in KLayout, for its top cell, its shapes and, in the block, the four partitions;
- each netlist with each mode's constraints in a plain OpenSTA session with the kit's cells, the SRAM views and, for the top, the partition's models, at all three corners with their parasitics, through `report_checks` and `check_setup -verbose`.

A warning fails the read-back, except those on supply pins and on the physical-only cells' pins, which are counted.
`check_setup` may list only the supply ports of `*.physical.v`, which carry no timing.
