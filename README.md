# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top routed: channels 0 to 3, the top's own logic between channels 1 and 2 with the dwell table and the detection log at its sides](runs/bhs_top.png)

The picture is the top's GDS with the four routed partitions merged in (run 017); `runs/bhs_channel.png` is the partition alone.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan and the findings of the layout in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Both levels have a GDS and a whole `signoff` run (run 017), and neither is signed off: the partition's run ends SIGNOFF FAIL, and the top's had reported every check but DRC (still running after 90 minutes), mutants, levels and record when this was written; the open items are in `signoff/pending`. RTL freeze is not declared, because the top's gate-level simulation fails from random starts: the partition's registers stay behind a root clock gate that is closed during reset, so in simulation a reset that starts low never reaches them (run 017), and the fix, running the partition's clock during reset, is an RTL change that needs review first.

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding, and the layout findings L1 and L2 (L3 is fixed in synthesis and awaits the rebuilt layout, L4 is open);
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of eleven runs, which pass under `signoff` at both levels; mutants and coverage pass;
- both levels placed, clock-tree built, routed and streamed to GDS: the partition with one antenna net (its router marker count was not recorded), the top with no marker and no antenna net;
- at sign-off, on both levels: structure, crossings, placement, grid, parasitics, routing, power, IR drop, RTL against the final netlist, corners, constraints; on the partition also DRC, LVS, macros, gate-level simulation and equivalence (with the scan chains declared as inserted at layout, run 017);
- the project's own checks on the final layout: partition utilization 52.6%, gaps 20.16 and 19.68 um, outline 5.00:1, TopMetal2 spacing, the four-state reset check on the final netlists, and flat clock insertion (at most 3.161 ns against 4.6).

Open (figures in `signoff/pending` and run 017):

- scan: in this layout the partition's inferred clock gates have their test enable tied low, so no chain through a partition shifts (the flush fails); the synthesis script is fixed and the flush passes at the partition's global placement, and both levels must be rebuilt from it;
- timing: the partition misses setup by 0.536 ns and recovery by 0.225 ns, the top setup by 1.987 ns (AHB-Lite write data into the SRAMs) and output setup by 1.387 ns (`ahb_hrdata`); flat, setup misses by 2.151 ns and the channel resets' recovery by 1.074 ns; flat skew is 0.907 ns on `ch_clk0` and `ch_clk3` and 0.616 ns on `ch_clk1` and `ch_clk2`, against 0.6;
- electrical: slew on the SRAMs' tied BIST pins in the partition, and slew and load on the message wires between the top and the partitions;
- one antenna net in the partition; the partition's ECO stage is off (run 016);
- the top's LVS and macros checks: the top was laid out on the partition's clock-tree abstract, whose edge obstructions are 2.5 um short of the routed partition's; the flow now builds the top on the routed partition's views;
- the top's gate-level simulation from random starts (cause found, fix pending review), and the top's `levels` check, which waits for a signed-off partition;
- RTL freeze, `make signoff` and `make handoff` from a clean checkout (written, not yet run), and `runs/signoff.csv`.

## Targets and results

Figures from the layout that commit 219aa3c built, and the runs they name. Timing is sign-off's, at slow with 5% OCV for setup and at fast for hold, on extracted parasitics, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup, partition, 137.5 MHz | WNS >= 0 | -0.536 ns (26 endpoints); recovery -0.225 ns | 017 |
| fab_clk setup, top, 100 MHz | WNS >= 0 | -1.987 ns (62 endpoints); output -1.387 ns; recovery -0.352 ns | 017 |
| hold at fast and slow | WNS >= 0 | partition +0.013 ns; top met | 017 |
| flat timing across the hierarchy | met | setup -2.151 ns, recovery -1.074 ns at slow; hold -0.011 ns at fast | 017 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 3.161 ns at slow | 017 |
| clock skew per domain, flat | <= 0.6 ns | 0.907 ns (ch_clk0), 0.616 ns (ch_clk1, ch_clk2), 0.453 ns (fab_clk) at slow | 017 |
| partition utilization, final layout | 52% +/- 2 | 52.6% | 017 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 017 |
| die outline | 5:1 | 5,155.68 x 1,031.94 um (5.00:1) | 014, 017 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 18,441 at synthesis, hierarchy kept | 014 |
| cells, top's own logic | planned 14,000, limit 28,000 | 7,895 at synthesis (plan corrected to 7,900) | 014 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| scan shift through every chain, 0101 | all chains | fails through the partitions (clock gates' test enable tied low); passes at the partition's global placement after the fix | 017 |
| global route overflow, top (R10) | 0 | 0 | 015 |
| global route, partition | no overflow | 1,653 in CUGR's count; sign-off DRC clean, router markers not recorded | 016, 017 |
| static IR drop, partition / top | 2.0% / 1.0% | within limits at sign-off | 017 |
| DRC, LVS, antennas | clean | partition: DRC and LVS clean, 1 antenna net; top: LVS fails at 11 points on a partition edge, no antenna net, DRC not finished | 017 |
| power on the workload, partition | reported | 24.7 mW | 017 |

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
