# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 019); `runs/bhs_channel.png` is the partition alone.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Both levels were rebuilt in run 019 from the synthesis that fixes the scan enables of the inferred clock gates (L3), with the stop controller that runs the partition's clock during reset (L4, run 018) and SRAM tie cells locked beside their pins.
Neither level is signed off.
The partition's `signoff` run ends SIGNOFF OPEN: DRC, LVS, routing, gate-level simulation, equivalence and every other check pass, and what fails (two antenna nets, slew and load, recovery and setup by about 0.2 ns) is on the pending list.
The top's run ends SIGNOFF OPEN as well: LVS, gate-level simulation from random starts, equivalence, macros, clocks and the rest pass, and setup (-2.858 ns after the ECO), slew and load, 28 antenna nets, one TopMetal1 spacing fault and the partition's own open run are on the pending list.
RTL freeze is declared at commit e8f99ac: the last RTL changes were the stop controller's reset state (run 018) and the AHB-Lite read starts (from sign-off's setup report of run 017), and the die outline that the measured utilization gives is 5,152.32 x 1,035.72 um (4.97:1).

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, and the layout findings L1 to L4;
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of eleven runs, which pass under `signoff` at both levels, from random starts too (60 of 60 RTL runs, run 018); mutants and coverage pass;
- both levels placed, clock-tree built, routed and streamed to GDS; the partition with no router marker and two antenna nets;
- at sign-off on the partition (run 019): DRC, LVS, routing, macros, structure, crossings, placement, grid, parasitics, power, IR drop, gate-level simulation, equivalence, RTL against the final netlist, corners, constraints, clocks, mutants and coverage;
- at sign-off on the top (run 019): LVS, gate-level simulation, equivalence, macros, clocks, crossings, recovery and hold, IR drop, power, mutants and coverage;
- the project's own checks on the final layout (run 019): scan flush at both levels, the four-state reset check, partition utilization 52.4%, gaps 20.16 and 19.68 um, outline 4.97:1, TopMetal2 spacing, and flat clock insertion (at most 3.022 ns against 4.6).

Open (figures in `signoff/pending` and the runs named):

- partition: two antenna nets, slew on 8 pins (2.856 ns against 2.507) and SRAM output load (78.5 fF against 64), recovery -0.208 ns and setup -0.178 ns at slow; its ECO stage is written but off (run 019);
- top: setup -2.858 ns and output setup -2.258 ns at slow, slew up to 4.2 ns and load up to 464 fF on the wires to channel 3, 28 antenna nets and one TM1.b fault, all left by the ECO, which routes the whole top again after its repairs and in each antenna round (run 019);
- flat timing across the hierarchy: setup -3.045 ns, recovery of the channel resets -0.740 ns at slow, hold -0.019 ns at fast; flat skew 0.806 ns on `ch_clk0` and 0.912 ns on `ch_clk3` (the stop controllers are clocked early), against 0.6;
- `make signoff` and `make handoff` from a clean checkout (written, not yet run), and `runs/signoff.csv`.

## Targets and results

Figures from the layout that commit 6167a45 built (run 019), and the runs they name. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | setup -0.178 ns (16 endpoints); recovery -0.208 ns (139) | 019 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | -2.858 ns (132 endpoints); output -2.258 ns; recovery met | 019 |
| hold at fast and slow | WNS >= 0 | partition +0.005 ns; top +0.006 ns | 019 |
| flat timing across the hierarchy | met | setup -3.045 ns, recovery -0.740 ns at slow; hold -0.019 ns at fast | 019 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 3.022 ns at slow | 019 |
| clock skew per domain, flat | <= 0.6 ns | 0.806 ns (ch_clk0), 0.912 ns (ch_clk3), 0.465 and 0.491 ns (ch_clk1, ch_clk2), 0.538 ns (fab_clk) at slow | 019 |
| partition utilization, final layout | 52% +/- 2 | 52.4% | 019 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 019 |
| die outline | 5:1 | 5,152.32 x 1,035.72 um (4.97:1) | 019 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 18,441 at synthesis, hierarchy kept | 014, 019 |
| cells, top's own logic | planned 14,000, limit 28,000 | 7,817 at synthesis (plan corrected to 7,900) | 019 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| scan shift through every chain, 0101 | all chains | pass: 4 chains in the partition, 20 at the top | 019 |
| global route overflow, top (R10) | 0 | 0 | 015, 019 |
| global route, partition | no overflow | 681 in CUGR's count; detailed route ends with no marker | 019 |
| static IR drop, partition / top | 2.0% / 1.0% | 0.074% / 0.050% at sign-off (ideal supplies at the pins) | 019 |
| DRC, LVS, antennas | clean | partition: DRC and LVS clean, 2 antenna nets; top: LVS clean, 1 TM1.b marker, 28 antenna nets | 019 |
| power on the workload, partition / top | reported | 24.6 mW / 106.5 mW (98.6 mW of it in the four partitions) | 019 |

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
| `make own-checks` | the project's own checks on sign-off's final netlists and parasitics: scan flush, four-state reset check, flat timing, clock tree, utilization and gaps, TopMetal2 spacing |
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
