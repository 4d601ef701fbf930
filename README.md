# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 022); `runs/bhs_channel.png` is the partition alone, from the same run.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The partition (`bhs_channel`) is signed off: `signoff run signoff/bhs_channel.toml` ends in SIGNOFF PASS, and so does the same run with `--release` (run 022).
The top (`bhs_top`) is not: its last sign-off run fails only the antenna check, on one net at ratio 207.92 against 200 on Metal4, which a pending row now lists.
Every other check of the top passes, among them setup (+0.284 ns), hold, electrical limits, DRC, LVS, equivalence, gate-level simulation, bench, mutants and the partition's own sign-off.
The project's flat checks pass in both modes at slow and fast: setup, hold, recovery and removal across the hierarchy, clock insertion and skew.

Run 022 shortened the timebase tracking paths in the RTL (a change after freeze, with run 021's setup report as its reason), placed the partition without timing-driven buffers, built its clock tree without `sg13g2_buf_16`, and sized it with the growth it now shows (1.16), so the partition is 1,112.64 um wide and the top region 652.80 um within the frozen die outline.
The ECO stage was corrected on the way: its search for overloaded nets had never found a pin of a bus bit, long overloaded nets get their buffer halfway along, the top splits clock nets over the fanout limit, repairs setup to 0.25 ns at both levels, because the kit's own Liberty is about 2% slower than the flow platform's copy that the flow and sign-off read, and the top's three rounds route a net on a partition pin or port again only when a repair changes it.

RTL freeze was declared at commit e8f99ac.
The changes since are the answers to the second plan review (cases 3 and 4 in the RTL, cases 2 and 5 in the specification), which the review table lists as S2 to S5 and which a review of the changed plan checked before they were written, and the shorter timebase tracking paths of run 022, which the bench, equivalence and sign-off of both levels cover.
The die outline stays 5,152.32 x 1,035.72 um (4.97:1).

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, the layout findings L1 to L4 and the second review's cases S1 to S5;
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of twelve runs, which pass under `signoff` at both levels: among them the clock offset of +/-300 ppm with tracking, the hop plan changed under a held descriptor, a next beam in a dwell's tail, reset sweeps over every cycle of a transfer in both directions, and stop and restart with the SRAMs compared word by word;
- the partition's sign-off (run 022), with `runs/signoff.csv` recorded from it;
- on the top (run 022): every sign-off check but the antenna rule on one net;
- the project's own checks on run 022: scan flush of every chain at both levels, the four-state reset check on RTL, synthesized and final netlists, utilization (52.2%), keep-outs, pins, gaps, TopMetal2 spacing, flat setup, hold, recovery and removal, flat clock insertion and skew, in both modes at slow and fast;
- the hand-off views, built from run 022's databases and read back (`make handoff-views`);
- no pulse shorter than half a period on any partition's gated root clock over 48 stops and restarts of run 022's final netlists with the cells' delays at slow and fast (`make clock-gate-glitch`, an own check, since `signoff`'s gate-level runs cannot carry a monitor); the latch's setup and hold are left to sign-off's timing.

Open (figures in `signoff/pending` and the runs named):

- top: one net over the antenna rule, `u_report_receiver0.beat_data[8]` at ratio 207.92 against 200 on Metal4, left by the ECO's last round (run 022);
- sign-off's mutants leave survivors that the bench cannot see from the block's ports (listed below);
- `make signoff` and `make handoff` from a clean checkout, and release 1.0.

The surviving mutants of the partition's last run are `u_dwell.stage_i` never reset, `u_nco.out_valid` and `u_accumulator.macro_valid` never reset, `held_segments == 0` stuck at 0, `start_now` inverted in commands' epoch of the last TAKEN, and `measure_sample` inverted where commands copy the measured error; the first five are equivalent at the block's ports (a reset always comes with a clock edge that clears the valid flags, the sequencer never sends a descriptor of 0 segments, and no new epoch can reach the channel within two cycles of a dwell start), and the last only delays window word 650 by one cycle.
The bench's sweeps across a stop and across dwell starts were placed from latencies measured on the RTL and do not check that they still span the cycles that matter.

## Targets and results

Figures come from the layouts that the scripts of commit c047f84 build (run 022) unless a row names another run. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | +0.300 ns; recovery met | 022 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | +0.284 ns (all clocks of the top) | 022 |
| hold at fast and slow | WNS >= 0 | partition +0.059 ns, top +0.051 ns | 022 |
| flat timing across the hierarchy, kit Liberty | met | setup +0.048 ns and recovery +0.199 ns at slow; hold +0.023 ns and removal +0.064 ns at fast | 022 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 3.023 ns at slow | 022 |
| clock skew per domain, flat | <= 0.6 ns | 0.547 ns on each ch_clkN, 0.437 ns on fab_clk at slow | 022 |
| partition utilization, final layout | 52% +/- 2 | 52.2% | 022 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 022 |
| die outline | 5:1, at most 5,336,400 um2 | 5,152.32 x 1,035.72 um (4.97:1) | 022 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 18,969 at synthesis, hierarchy kept | 022 |
| cells, top's own logic | planned 14,000, limit 28,000 | 8,072 at synthesis (plan corrected to 7,900) | 022 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| dwell start error at +/-300 ppm, with TRACK | within the 16 guard samples | at most 4 samples over 20 superframes | bench `test=drift` |
| scan shift through every chain, 0101 | all chains | partition: 4 chains of 790 to 791 flops; top: 20 chains of 633 to 802 flops | 022 |
| global route overflow, top (R10) | 0 | 0 | 022 |
| global route, partition | no overflow | 33 in CUGR's count; detailed route ends with no marker | 022 |
| static IR drop, partition / top | 2.0% / 1.0% | 0.063% / 0.057% at sign-off, ideal supplies at the pins | 022 |
| DRC, LVS, antennas | clean | partition clean; top DRC and LVS clean, one net at antenna ratio 207.92 against 200 | 022 |
| electrical limits | met | met at both levels | 022 |
| power on the workload, partition / top | reported | 22.60 mW / 98.75 mW | 022 |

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
The views of run 022 come from the signed-off partition and from the top, whose sign-off has one item open.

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
