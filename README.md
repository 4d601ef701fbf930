# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 023, the release run); `runs/bhs_channel.png` is the partition alone, from the same run.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Release 1.0 is commit 6444ebc: its layouts and hand-off views come from a clean checkout of commit 1e34b02 (run 023), and sign-off passes at both levels at 6444ebc on those databases.
In a fresh clone with `build/` linked to an empty folder, one `make -j3 handoff` ran every stage of both levels, `signoff run` at each level, `make own-checks` and the hand-off views in 104 minutes:

```
SIGNOFF PASS bhs_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
SIGNOFF PASS bhs_top: 31 passed; not applicable: frozen, rebuilt, faults
OWN CHECKS PASSED
HAND-OFF READ-BACK PASSED
```

`signoff run --record` then wrote `runs/signoff.csv` at each level in a run of its own (SIGNOFF PASS at both), and `signoff run --release` ended in SIGNOFF PASS at each level, `bhs_channel` with 29 checks passed and `bhs_top` with 31.
Commit 6444ebc then strengthened the bench's drift run, so that each tracked channel needs corrections of both directions: the top's control draw had left one mutant alive (`!start_next` stuck at 0 in channel 0's `step_skip`, so channel 0 never skipped), because channel 0 ran fast for the whole run.
No flow stage reads the bench, so the layouts stand, and `signoff run --release` on the same databases at 6444ebc ended in SIGNOFF PASS at both levels again (`bhs_channel` 29 checks passed, `bhs_top` 31), with the top's mutants at 30 of 30 and 20 of 20.
`signoff/pending` is empty.
Besides the bench, the commits after 1e34b02 change only documents, run records and one comment in the flow; every figure below comes from run 023.

Run 023 changed one thing in the flow against run 022: a gate pin that the ECO's diode rounds leave gets a buffer of its own (the top's `u_report_receiver0.beat_data[8]`, ratio 207.92 against 200 on Metal4 in run 022, which three more diode rounds did not move).
The partition's final database of run 023 is byte-identical to run 022's, and the top's timing is the same to the picosecond, with one buffer more.

RTL freeze was declared at commit e8f99ac.
The changes since are the answers to the second plan review (cases 3 and 4 in the RTL, cases 2 and 5 in the specification), which the review table lists as S2 to S5 and which a review of the changed plan checked before they were written, and the shorter timebase tracking paths of run 022 (with run 021's setup report as their reason), which the bench, equivalence and sign-off of both levels cover.
The die outline stays 5,152.32 x 1,035.72 um (4.97:1).

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, the layout findings L1 to L4 and the second review's cases S1 to S5;
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of twelve runs, which pass under `signoff` at both levels: among them the clock offset of +/-300 ppm with tracking, the hop plan changed under a held descriptor, a next beam in a dwell's tail, reset sweeps over every cycle of a transfer in both directions, and stop and restart with the SRAMs compared word by word;
- sign-off of both levels from a clean checkout (run 023), with `runs/signoff.csv` recorded from it;
- the project's own checks on run 023: scan flush of every chain at both levels, the four-state reset check on RTL, synthesized and final netlists, utilization (52.2%), keep-outs, pins, gaps, TopMetal2 spacing, flat setup, hold, recovery and removal, flat clock insertion and skew, in both modes at slow and fast;
- the hand-off views, built from run 023's signed-off databases and read back (`make handoff`);
- no pulse shorter than half a period on any partition's gated root clock over 48 stops and restarts of run 023's final netlists with the cells' delays at slow and fast (`make clock-gate-glitch`, an own check, since `signoff`'s gate-level runs cannot carry a monitor); the latch's setup and hold are left to sign-off's timing.

Open, and weaknesses found (none of them is a sign-off item):

- sign-off's mutants leave survivors in the partition's draw that the bench cannot see from the block's ports (listed below);
- the drift run holds a tracked channel's last error to +/-4 samples, while the specification's figures allow 5 (a dead band of 2, 1.2 samples of drift between marks and 2.375 of measurement error), so a correct design could fail it on another seed (over 60 seeds, -4 came 12 times in 120 and 5 never); and its step checks take each correction's direction from the channel's own measured error, so a correction of the right size in the wrong direction is caught only by the guard and last-error checks;
- the stricter copy of the kit's antenna deck that `signoff help closing` gives (it counts a diode only where the layer itself joins it, and no driver) was run once on run 023's top GDS, by hand and outside the flow: its highest ratio is 223.86, cumulative from Metal2 up, at a gate inside the partition's SRAM `u_bank0.u_macro`, above the 220 that the same text lets stand; three more gates of the partition and four of the top read 200.16 to 203.75; sign-off's antenna check and the flow's pass all of them, and the deck's driver-blind rule was not traced further on that SRAM pin;
- the ECO's search for overloaded nets runs on the netlist as it was extracted, so a net that it buffered once can be buffered again in the same round: 184 of the top's 309 overload buffers drive only another overload buffer (run 023); timing and electrical limits are met with them.

What sign-off's notes in run 023 say it left out, at one level or both: the layout density rules and the kit's extra rules (not run for a release of over 10,000 cells); the antenna rule on the partitions' inputs at the top, since the abstract has no gate areas (the top puts a diode beside each of them, and the stricter deck above ran over the whole GDS); the inside of the SRAMs and of the partition at the top (the partition by its own run); glitch power; extraction corners, which scale the kit's nominal rules by 1.12 and 0.88; and one listed crossing, `u_command_sender*.u_send.req_reg`, taken with its reason and not verified.

The surviving mutants of the partition's last run are `u_dwell.stage_i` never reset, `u_nco.out_valid` and `u_accumulator.macro_valid` never reset, `held_segments == 0` stuck at 0, `start_now` inverted in commands' epoch of the last TAKEN, and `measure_sample` inverted where commands copy the measured error; the first five are equivalent at the block's ports (a reset always comes with a clock edge that clears the valid flags, the sequencer never sends a descriptor of 0 segments, and no new epoch can reach the channel within two cycles of a dwell start), and the last only delays window word 650 by one cycle.
The bench's sweeps across a stop and across dwell starts were placed from latencies measured on the RTL and do not check that they still span the cycles that matter.

## Targets and results

Figures come from the release run 023 (commit 1e34b02, clean checkout) unless a row names a bench run. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | +0.300 ns; recovery met | 023 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | +0.284 ns (all clocks of the top) | 023 |
| hold at fast and slow | WNS >= 0 | partition +0.059 ns, top +0.051 ns | 023 |
| flat timing across the hierarchy, kit Liberty | met | setup +0.048 ns and recovery +0.199 ns at slow; hold +0.023 ns and removal +0.064 ns at fast | 023 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 3.023 ns at slow | 023 |
| clock skew per domain, flat | <= 0.6 ns | 0.547 ns on each ch_clkN, 0.437 ns on fab_clk at slow | 023 |
| partition utilization, final layout | 52% +/- 2 | 52.2% | 023 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 023 |
| die outline | 5:1, at most 5,336,400 um2 | 5,152.32 x 1,035.72 um (4.97:1) | 023 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 18,969 at synthesis, hierarchy kept | 023 |
| cells, top's own logic | planned 14,000, limit 28,000 | 8,072 at synthesis (plan corrected to 7,900) | 023 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| dwell start error at +/-300 ppm, with TRACK | within the 16 guard samples | at most 4 samples over 20 superframes | bench `test=drift` |
| scan shift through every chain, 0101 | all chains | partition: 4 chains of 790 to 791 flops; top: 20 chains of 633 to 802 flops | 023 |
| global route overflow, top (R10) | 0 | 0 | 023 |
| global route, partition | no overflow | 33 in CUGR's count; detailed route ends with no marker | 023 |
| static IR drop, partition / top | 2.0% / 1.0% | 0.063% / 0.057% at sign-off, ideal supplies at the pins | 023 |
| DRC, LVS, antennas | clean | clean at both levels | 023 |
| electrical limits | met | met at both levels | 023 |
| power on the workload, partition / top | reported | 22.60 mW / 98.75 mW | 023 |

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
The views of run 023 come from the signed-off databases of both levels.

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
The models with supply pins were built by `make handoff-views` from run 023's final databases and sign-off outputs.
Their arcs are those of run 023's models, the top's included, although the top's are now written against partition models with supply pins, and every other view is byte-identical to run 023's.

The partition's flow views under `build/bhs_channel`, which the top's flow and sign-off read, come from the same command in `flow/abstract.tcl` and still declare `VDD` and `VSS` as plain inputs.
With supply pins added, they gave the top the same worst slacks in OpenROAD with the partition's abstract (Liberty read after the LEF as in the flow, and before the database as sign-off does) and in OpenSTA with the top's final netlist.
They are left as they are, because a change to them rebuilds the top from its floorplan.

The committed constraints source the sign-off installation's helpers, so the hand-off constraints are read against the final netlist with propagated clocks and written again with `write_sdc`.
Every port delay then counts from the clock pin of one named register (`-reference_pin`), so these files hold only for these netlists.
The target fails if a file still holds `source` or an absolute path.

The parasitics are of the whole layout and match `*.physical.v` pin for pin.
Against `bhs_top.v` and `bhs_channel.v` the antenna diodes' pins are missing, so the nets that hold a diode are only partly annotated (48 in the top, 19 in the partition), which moves the top's worst slack by up to 0.05 ns.
Timing with parasitics should therefore use `*.physical.v`.

We read every view back in the tool that uses it, and any failure fails the target:

- LEF and Liberty in OpenROAD, with each model's pins matched against the abstract of its level, and its supplies checked as `pg_pin` groups of the abstract's supply pins, at the corner's voltage and related to every signal pin;
- each GDS in KLayout, for its top cell, its shapes and, in the block, the four partitions;
- each netlist with each mode's constraints in a plain OpenSTA session with the kit's cells, the SRAM views and, for the top, the partition's models, at all three corners with their parasitics, through `report_checks` and `check_setup -verbose`.

A warning fails the read-back, except those on supply pins and on the physical-only cells' pins, which are counted.
`check_setup` may list only the supply ports of `*.physical.v`, which carry no timing.
