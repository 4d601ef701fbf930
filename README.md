# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 025, the layouts of the release 1.1 candidate); `runs/bhs_channel.png` is the partition alone, from the same run.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Release 1.0 (commit 6444ebc, layouts of run 023) stands.
Release 1.1 is not declared yet.
Its candidate, commit 1658071 with the layouts of run 025, passes `signoff run --release` at both levels and meets the flat setup check that held run 024 back (+0.102 ns), but two other parts of the own flat timing check now fail: recovery at slow in channel 3, by 0.084 ns, behind a hold delay cell that the top's ECO put on that channel's reset input, and hold at fast at the top's stop controller of channel 1, by 0.065 ns (below, and `runs/025-release-1.1-build.rst`).

Run 025 built both levels with `make -j3 signoff` from a clean clone, with `build/` linked to an empty folder.
The clone started at commit 9335fa9; the partition's sign-off found one register's clock slew over its limit, and the fix (commit 1658071) was pulled into the same tree, where make redid the partition from its ECO stage and the whole top.
Its results, at 1658071:

```
SIGNOFF PASS bhs_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (in make signoff, and with --release)
SIGNOFF FAIL bhs_top: 30 passed; failed: record                                      (in make signoff: own_power_mw 8.04 against 7.84 recorded)
SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults             (with --release, after --record)
FAIL recovery func slow: worst slack -0.084 ns, 62 failing endpoints                 (own flat timing check, channel 3)
FAIL hold func fast: worst slack -0.065 ns, 5 failing endpoints                      (own flat timing check, u_stop_control1; the same in shift)
OWN CHECKS FAILED: flat-timing-func_slow flat-timing-func_fast flat-timing-shift_fast   (every other own check passes; make own-checks)
HAND-OFF READ-BACK PASSED                                                             (make handoff-views)
```

The top's sign-off in `make signoff` failed only its record check, on the top's own power, which moved by 2.6% with the new partition views; the figures were recorded again (`signoff run --record --only`, both levels) and `signoff run --release` was run on the same files.
The own checks ran as `make own-checks` on the same files, since make stops at a failed sign-off.
A second clean clone started at 1658071 was stopped during its partition's sign-off, to give its processors to the first one, so no single uninterrupted `make signoff` of 1658071 ran.

Against release 1.0 the partition draws 17.13 mW instead of 22.60 mW and the block 76.58 mW instead of 98.75 mW, on the same workload at typical, and the partition has 404,323 um2 of cells instead of 413,781 um2 at 52.4% utilization (run 025; the recovery itself is run 024's, `runs/024-power-and-area-recovery.rst`).
The partition's clock tree is built from its sinks, registers that hold on most cycles of the workload now sit behind clock gates, the hand-off Liberty has supply pins, the rule for the sequences and `THRESHOLD` is in the specification and the interface document, SRAM pins with high antenna exposure get tie cells of their own, and the ECO buffers each overloaded net once a round.
Run 025 adds four changes of the flow: the partition's ECO also times the slow corner with the kit's own standard-cell Liberty, which the flat check reads; the ECO makes the buffers that its design repair adds `sg13g2_buf_8`, since it times their nets without wires; a register that the tree builder hangs on a trunk of the clock tree gets a leaf buffer of its own; and an SRAM pin whose LEF declares an antenna area ratio of 40 or more gets a tie cell of its own.
`signoff/pending` is empty.

| Release | Commit | Layouts | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | 6444ebc | run 023, clean checkout of 1e34b02 | SIGNOFF PASS at both levels, with `--release`; own checks passed | the first release |
| 1.1 (candidate, not declared) | 1658071 | run 025, clean checkout of 9335fa9, partition from its ECO and the top redone at 1658071 | SIGNOFF PASS at both levels with `--release`; own flat recovery and hold checks fail | power and area recovery (clock trees, clock gating, buffering), the release review's findings (supply pins in the hand-off Liberty, the rule for sequences and `THRESHOLD`, SRAM tie cells against antenna exposure, one buffer tree per overloaded net), flat setup with the kit's Liberty |

RTL freeze was declared at commit e8f99ac.
The changes since are the answers to the second plan review (cases 3 and 4 in the RTL, cases 2 and 5 in the specification), which the review table lists as S2 to S5 and which a review of the changed plan checked before they were written, the shorter timebase tracking paths of run 022 (with run 021's setup report as their reason), and the clock-gate enables of run 024.
The bench, equivalence and sign-off of both levels cover them all; the enables are also proven output-equivalent to release 1.0 module by module (`make prove-enables`).
The die outline stays 5,152.32 x 1,035.72 um (4.97:1).

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, the layout findings L1 to L4, the second review's cases S1 to S5 and the bench finding B1 (the rule for the sequences and `THRESHOLD`);
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of twelve runs, which pass under `signoff` at both levels: among them the clock offset of +/-300 ppm with tracking, the hop plan changed under a held descriptor, a next beam in a dwell's tail, reset sweeps over every cycle of a transfer in both directions, and stop and restart with the SRAMs compared word by word;
- the clock-gate enables of run 024, proven output-equivalent to release 1.0 in every cycle for each changed module, with a broken enable in each seen to fail (`make prove-enables`);
- sign-off of both levels on run 025 (the partition in `make signoff` and with `--release`; the top in `make signoff` but for the record check, then SIGNOFF PASS with `--release`, 31 checks), with `runs/signoff.csv` recorded from it and release 1.1's goals reported by `signoff run` at each level;
- the project's own checks on run 025 but the two flat timing items below: scan flush of every chain at both levels, the four-state reset check on RTL, synthesized and final netlists, flat setup at slow and fast in both modes (+0.102 ns at slow, where run 024 missed by 0.010 ns), flat removal, flat hold at slow, flat recovery at fast, flat clock insertion and skew in both modes at slow and fast, utilization, keep-outs, pins, gaps, TopMetal2 spacing, and the clock gate glitch check at slow and fast;
- the hand-off views, built from run 025's signed-off databases and read back (`make handoff-views`): HAND-OFF READ-BACK PASSED, with supply pins in every timing model.

Open, and weaknesses found (none of them is a sign-off item):

- the own flat timing check fails two items on run 025. Recovery at slow in the functional mode, -0.084 ns on 62 registers of channel 3 (`u_detector.threshold[1]` first): the path from `ch3_rst_n` runs through `hold2802`, a `sg13g2_dlygate4sd3_1` that the top's ECO put on that input for hold (0.593 ns at slow), then the partition's reset tree; the top's sign-off sees the partition through its timing model and passes. Hold at fast, in both modes, -0.065 ns at `u_stop_control1.state[0]` and four more of that controller's registers: `ch1_stop_req`'s input delay counts from the partition's register nearest the mean clock arrival (0.943 ns flat at fast), while the top's tree, balanced to the partition's timing model, clocks the stop controller at 1.222 ns. Neither was mended (release 1.1 waits on both);
- sign-off's mutants leave survivors that the bench cannot see from the block's ports (listed below);
- the drift run holds a tracked channel's last error to +/-4 samples, while the specification's figures allow 5 (a dead band of 2, 1.2 samples of drift between marks and 2.375 of measurement error), so a correct design could fail it on another seed (over 60 seeds, -4 came 12 times in 120 and 5 never); and its step checks take each correction's direction from the channel's own measured error, so a correction of the right size in the wrong direction is caught only by the guard and last-error checks;
- the stricter copy of the kit's antenna deck that `signoff help closing` gives (it counts a diode only where the layer itself joins it, and no driver), run by hand outside the flow on run 025's GDS, reads 214.55 from Metal4 up at a gate inside bank 1 (`u_bank1.u_macro`) and 201.71 at one cell of the logic column of the partition, over the rule's 200 and under the 220 that the same text lets stand; on the top's final GDS two gates of the top's own logic read 205.00 and 200.75, also under 220; the state SRAM's 230.62 of run 024 is gone since its BIST address pins got tie cells of their own; the bank's pin was not traced;
- the clock trees since run 024 put more neighbouring scan flops on leaves whose clocks arrive over 50 ps apart, so the partition's hold cells for scan shift caused by skew rose from 116 to 243 at the tree stage in run 024, which ended with 699 hold cells against 639 in run 023; stitching the chains after the tree, in the order of clock arrival, was not done;
- the register file's configuration words at the top are still clocked on every cycle, since each is written under its own enable with fewer than the 8 bits that synthesis gates;
- the top's clock trees are release 1.0's (about 6 mW of the top's own power): with `sg13g2_buf_4` and `sg13g2_buf_2` they drew 2.6 mW at the tree stage, but leaves of sparse gated subtrees spanning 300 to 650 um broke the 150 ps clock slew limit, and neither sizing their drivers up nor splitting them in the ECO mended it (run 024);
- the ECO buffers each overloaded net once a round, and a later round, on its own extraction, can add a repeater on the same long net: 42 of the top's 146 overload buffers (184 of 309 in run 023) drive only another overload buffer, 38 of them 54 to 351 um from it and four 7 to 38 um (run 024, not counted again in run 025);
- run 025's figures that moved without a traced cause: the top's own power rose from 7.83 to 8.04 mW (its clock network from 5.76 to 5.97 mW), the partition's worst clock slew at typical from 127.9 to 146.3 ps (`u_accumulator.capture_i[13]`, 3.7 ps under the limit), its static drop from 0.040% to 0.077%, and the flat skew of each `ch_clkN` at slow from 0.520 to 0.576 ns (limit 0.6).

What sign-off's notes in run 025 say it left out, at one level or both: the layout density rules and the kit's extra rules (not run for a release of over 10,000 cells); the antenna rule on the partitions' inputs at the top, since the abstract has no gate areas (the top puts a diode beside each of them, and the stricter deck above ran over the whole GDS); the inside of the SRAMs and of the partition at the top (the partition by its own run); glitch power; extraction corners, which scale the kit's nominal rules by 1.12 and 0.88; and one listed crossing, `u_command_sender*.u_send.req_reg`, taken with its reason and not verified.

The surviving mutants of the partition's release run (run 025, the same as run 024's) are `u_dwell.stage_i`, `u_commands.hold_held`, `u_nco.out_valid` and `u_accumulator.macro_valid` never reset, `held_segments == 0` stuck at 0, `start_now` inverted in commands' epoch of the last TAKEN, and `measure_sample` inverted where commands copy the measured error (28 of 30 and 15 of 20, against bars of 26 and 14); the first six are equivalent at the block's ports (a reset always comes with clock edges that load `hold_held` and clear the valid flags, the sequencer never sends a descriptor of 0 segments, and no new epoch can reach the channel within two cycles of a dwell start), and the last only delays window word 650 by one cycle.
`u_commands.hold_held` was not in release 1.0's draw, which follows each expression's text and moved with the edits to that file.
At the top, `u_sequencer.table_loaded` stuck at 0 survives (29 of 30 and 20 of 20): it turns the dwell-table capture's enable on for every cycle, which is release 1.0's design, so no test can tell it apart.
The bench's sweeps across a stop and across dwell starts were placed from latencies measured on the RTL and do not check that they still span the cycles that matter.

## Targets and results

Figures come from run 025 (the layouts of release 1.1, see Status) unless a row names a bench run; its commit is 1658071. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | +0.329 ns; recovery met | 025 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | +0.316 ns (all clocks of the top) | 025 |
| hold at fast and slow | WNS >= 0 | partition +0.050 ns, top +0.053 ns | 025 |
| flat timing across the hierarchy, kit Liberty | met | not met: recovery -0.084 ns at slow on 62 registers of channel 3; hold -0.065 ns at fast on 5 registers of `u_stop_control1` (both modes); setup +0.102 ns at slow; removal +0.124 ns at fast | 025 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 3.034 ns at slow | 025 |
| clock skew per domain, flat | <= 0.6 ns | 0.576 ns on ch_clk2 and ch_clk3, 0.440 ns on fab_clk at slow | 025 |
| clock slew at register pins, typical | <= 150 ps | partition 146.3 ps (`u_accumulator.capture_i[13]`), top 87.8 ps | 025 |
| partition utilization, final layout | 52% +/- 2 | 52.4% (404,323 um2 of cells in 772,113 um2 free of SRAMs) | 025 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 025 |
| die outline | 5:1, at most 5,336,400 um2 | 5,152.32 x 1,035.72 um (4.97:1) | 025 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 19,002 at synthesis, hierarchy kept | 025 |
| cells, top's own logic | planned 14,000, limit 28,000 | 7,934 at synthesis (plan corrected to 7,900) | 025 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| dwell start error at +/-300 ppm, with TRACK | within the 16 guard samples | at most 4 samples over 20 superframes | bench `test=drift` |
| scan shift through every chain, 0101 | all chains | partition: 4 chains of 790 to 791 flops; top: 20 chains of 633 to 802 flops | 025 |
| global route overflow, top (R10) | 0 | 0 | 025 |
| global route, partition | no overflow | 29 in CUGR's count; detailed route ends with no marker | 025 |
| static IR drop, partition / top | 2.0% / 1.0% | 0.077% / 0.051% at sign-off, ideal supplies at the pins | 025 |
| DRC, LVS, antennas | clean | clean at both levels | 025 |
| electrical limits | met | met at both levels | 025 |
| power on the workload, partition / block | reported | 17.13 mW / 76.58 mW | 025 |

Release 1.1's goals, in each level's sign-off configuration and reported by `signoff run`, against release 1.0:

| Goal | Bound | Run 023 | Run 024 | Run 025 (release 1.1) |
|---|---|---|---|---|
| partition power on the workload, typical | at most 19.2 mW | 22.60 mW | 17.13 mW | 17.13 mW |
| partition standard-cell area | under 413,781 um2 | 413,781 um2 | 404,410 um2 | 404,323 um2 |
| partition utilization by the floorplan's derivation | 50 to 54% | 52.2% | 52.4% | 52.4% |
| block power on the workload, typical, the top's own trees included | at most 84.0 mW | 98.75 mW | 76.34 mW | 76.58 mW |
| the top's own power (reported, no bound) | | 8.35 mW | 7.83 mW | 8.04 mW |

## Building and testing

The tools come with the machine: OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design and bench at both levels, mutants, coverage, the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check (this is what CI runs) |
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
The views of run 025 come from the databases of both levels that sign-off read.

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
On run 023's models, written before this rewrite, the read-back failed with 19 findings on the supplies; on run 024's and run 025's it passes.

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
