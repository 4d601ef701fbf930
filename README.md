# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 019); `runs/bhs_channel.png` is the partition alone, from run 021.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Neither level is signed off.

The partition was rebuilt in run 021 from the RTL that answers the second plan review (timebase tracking and the descriptor drop, cases 3 and 4), with the flow of run 020: reset trees built as balanced trees, SRAM read registers locked beside their pins, and an ECO that repairs on extracted parasitics and routes only what it changed.
Its `signoff` run ends with one class failing: setup at slow, -0.305 ns on 28 endpoints, all in the new timebase tracking logic, which the ECO's repairs could not shorten.
DRC, LVS, routing, antennas, slew and load, recovery and hold, parasitics, equivalence, gate-level simulation, bench, coverage, mutants, power and IR drop pass.
Its utilization is 54.1%, just above the 52% +/- 2 target, since the RTL grew by 422 cells after the die outline was fixed.

The top was rebuilt on that partition (run 021) but stopped in its ECO: routed in the top region that the wider partitions left (562.56 um instead of 623.52), it read -14.35 ns before the ECO, on a few very long routes, and the ECO's antenna round stopped the detailed router (DRT-0352).
Its figures below are therefore those of its last sign-off run (run 019), which predate the ECO fixes of run 020.
On run 019's routed top, the rebuilt ECO met setup and hold in the flow, with no router marker and no antenna net, and re-balanced the stop controllers' clocks (run 020).

RTL freeze was declared at commit e8f99ac.
The changes since are the answers to the second plan review (cases 3 and 4 in the RTL, cases 2 and 5 in the specification), which the review table lists as S2 to S5, and which a review of the changed plan checked before they were written.
The die outline stays 5,152.32 x 1,035.72 um (4.97:1): the partitions grew by 13.92 um each and the top region gave up the difference.

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, the layout findings L1 to L4 and the second review's cases S1 to S5;
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of twelve runs, which pass under `signoff` at both levels: among them the clock offset of +/-300 ppm with tracking, the hop plan changed under a held descriptor, a next beam in a dwell's tail, reset sweeps over every cycle of a transfer in both directions, and stop and restart with the SRAMs compared word by word;
- on the partition (run 021): every sign-off check but setup; scan flush, the four-state reset check, keep-outs, pins, chains;
- no pulse shorter than half a period on any partition's gated root clock over 48 stops and restarts of the final netlists with the cells' delays at slow and fast (`make clock-gate-glitch`, an own check, since `signoff`'s gate-level runs cannot carry a monitor; partition of run 021, top of run 019); the latch's setup and hold are left to sign-off's timing;
- the flow's timing now agrees with sign-off's: the ECO reads its corner's parasitics, scaled as sign-off scales them, and the constraints again after them (runs 020 and 021).

Open (figures in `signoff/pending` and the runs named):

- partition: setup -0.305 ns in the timebase tracking logic, and utilization 54.1% (run 021);
- top: run 021 stopped in the ECO (-14.35 ns before it on very long routes in the narrower top region; DRT-0352 in the antenna round); run 019's figures stand in the table below;
- flat timing and flat clock skew across the hierarchy, to be measured on run 021's layout (run 019: setup -3.045 ns, recovery -0.740 ns, skew 0.806 and 0.912 ns);
- `make signoff` and `make handoff` from a clean checkout, `runs/signoff.csv` and release 1.0.

## Targets and results

Partition figures come from the layout that commit 9f42664 built (run 021), top and flat figures from that of commit 6167a45 (run 019), the top's last sign-off run; each row names its run. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | -0.305 ns (28 endpoints, timebase tracking); recovery met | 021 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | -2.858 ns (132 endpoints); output -2.258 ns; recovery met | 019 |
| hold at fast and slow | WNS >= 0 | partition +0.055 ns (021); top +0.006 ns (019) | 021, 019 |
| flat timing across the hierarchy | met | setup -3.045 ns, recovery -0.740 ns at slow; hold -0.019 ns at fast | 019 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 3.022 ns at slow | 019 |
| clock skew per domain, flat | <= 0.6 ns | 0.806 ns (ch_clk0), 0.912 ns (ch_clk3), 0.465 and 0.491 ns (ch_clk1, ch_clk2), 0.538 ns (fab_clk) at slow | 019 |
| partition utilization, final layout | 52% +/- 2 | 54.1% | 021 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 019 |
| die outline | 5:1, at most 5,336,400 um2 | 5,152.32 x 1,035.72 um (4.97:1) | 021 (floorplan) |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 18,863 at synthesis, hierarchy kept | 021 |
| cells, top's own logic | planned 14,000, limit 28,000 | 8,078 at synthesis (plan corrected to 7,900) | 021 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| dwell start error at +/-300 ppm, with TRACK | within the 16 guard samples | at most 4 samples over 20 superframes | bench `test=drift` |
| scan shift through every chain, 0101 | all chains | partition: 4 chains of 782 to 783 flops (021); top: 20 chains (019) | 021, 019 |
| global route overflow, top (R10) | 0 | 0 | 015, 019 |
| global route, partition | no overflow | 400 in CUGR's count; detailed route ends with no marker | 021 |
| static IR drop, partition / top | 2.0% / 1.0% | 0.056% (021) / 0.050% (019) at sign-off, ideal supplies at the pins | 021, 019 |
| DRC, LVS, antennas | clean | partition: DRC, LVS and antennas clean (021); top: LVS clean, 1 TM1.b marker, 28 antenna nets (019) | 021, 019 |
| power on the workload, partition / top | reported | 25.85 mW (021) / 106.5 mW (019) | 021, 019 |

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
| `make signoff`, `make handoff` | every level from a clean checkout to GDS, `signoff run` at each level and the own checks; then the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) under `build/handoff` (both written, not yet run from a clean checkout) |

Sign-off is the `signoff` command: `signoff run signoff/bhs_channel.toml`, then `signoff run signoff/bhs_top.toml`, each writing under `build/signoff/`.
Only SIGNOFF PASS signs a level off.

`build/` holds every result and is not committed.
Each stage is redone when the content of its inputs changes.

## Hand-off views

`make handoff` builds the views that chip integration takes, under `build/handoff`, once `make signoff` has run.
`make handoff-views` builds the same views from the final databases and sign-off's outputs as they stand, and runs no flow stage.
It stops when sign-off's layout is not the final database of a level, or when a GDS or the partition's abstract is older than that database.
Neither level is signed off yet, so the views come from the best routed databases (run 019).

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
The models declare `VDD` and `VSS` as plain input pins, since OpenROAD writes no supply pins into a timing model.

The committed constraints source the sign-off installation's helpers, so the hand-off constraints are read against the final netlist with propagated clocks and written again with `write_sdc`.
Every port delay then counts from the clock pin of one named register (`-reference_pin`), so these files hold only for these netlists.
The target fails if a file still holds `source` or an absolute path.

The parasitics are of the whole layout and match `*.physical.v` pin for pin.
Against `bhs_top.v` and `bhs_channel.v` the antenna diodes' pins are missing, so the nets that hold a diode are only partly annotated (48 in the top, 19 in the partition), which moves the top's worst slack by up to 0.05 ns.
Timing with parasitics should therefore use `*.physical.v`.

We read every view back in the tool that uses it, and any failure fails the target:

- LEF and Liberty in OpenROAD, with each model's pins matched against the abstract of its level;
- each GDS in KLayout, for its top cell, its shapes and, in the block, the four partitions;
- each netlist with each mode's constraints in a plain OpenSTA session with the kit's cells, the SRAM views and, for the top, the partition's models, at all three corners with their parasitics, through `report_checks` and `check_setup -verbose`.

A warning fails the read-back, except those on supply pins and on the physical-only cells' pins, which are counted.
`check_setup` may list only the supply ports of `*.physical.v`, which carry no timing.
