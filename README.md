# Plumbago-BHS

Plumbago-BHS is the beam-hopping superframe sniffer of a satellite repeater chip, in IHP SG13G2.
It listens to four receive chains.
Each chain feeds a channel partition (`bhs_channel`, placed four times) that derotates its samples by the predicted Doppler of the beam in view, correlates them against the start-of-superframe and header sequences at 16 lags, adds every 64-sample segment coherently into that beam's totals across dwells, and reports a detection at the end of each dwell.
The top level (`bhs_top`) runs the hop plan from a 256-entry dwell table, merges the reports into a 256-entry log, owns the 32-bit AHB-Lite register port on the 100 MHz fabric clock, and stops and restarts each channel on request while the others run.
The channels run at 137.5 MHz on their own clocks, and the block holds 14 SRAMs.

![bhs_top after its clock trees: channels 0 to 3 as dark blocks, the top's own cells between channels 1 and 2 and in the south strip, the dwell table and the detection log beside them](runs/bhs_top_placed.png)

The picture shows cell placement after the clock trees (`make pictures`); the routed layout does not exist yet.

The specification is in `doc/spec.rst` and `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is at full size at both levels and has no sign-off yet: no level has had a whole `signoff` run, so nothing is signed off.

Closed:

- the specification, the interface document and the review table, with a test or run named for every finding;
- the RTL of both levels (`LAGS` = 16), a bit-exact reference model and a self-checking testbench of eleven runs, which pass under `signoff` at both levels with lock and design;
- mutants (30 of 30 in the `all` draw, 18 of 20 in `control`) and coverage (90% of lines and branches) at the top level;
- synthesis with scan flops, floorplan, power grid and placement of both levels, with placed timing inside the 5% target; clock trees at both levels; scan chains stitched at both levels;
- the project's own checks (scan flush, four-state reset check, flat timing, clock tree, utilization and gaps, TopMetal2 spacing), each seen to fail on a bad case.

Open:

- routing. The partition's global route overflows over and between its SRAM columns (9,711 overflows, run 012), and the top's south strip overflows where fabric logic was placed under the partitions (run 010). The fixes lie in the floorplan and in hierarchical synthesis with unit fences, not in router settings, and are the next work;
- detailed routing, GDS, routed partition views, the whole `signoff` run at each level, and the own checks on the final layout, none of which has been reached;
- RTL freeze, which waits for the first whole sign-off run.


## Targets and results

Figures from commit d25fb6b and the runs it names. Placed and clock-tree figures use placement parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ch_clk setup at slow, 137.5 MHz, 5% OCV | WNS >= 0 (placement: >= -0.36 ns) | +0.031 ns after the partition's clock tree; -2.43 ns after global route | 011, 012 |
| fab_clk setup at slow, 100 MHz | WNS >= 0 (placement: >= -0.50 ns) | +0.176 ns after the top's clock trees | 009 |
| hold at fast and slow | WNS >= 0 | partition +0.087 / +0.196 ns, top +0.069 / +0.118 ns after the trees | 009, 011 |
| clock insertion, port to any flop or SRAM, flat | <= 4.6 ns | 2.29 to 2.94 ns, pin loads only | 013 |
| clock skew per domain, flat | <= 0.6 ns | 0.56 ns in the partition alone; flat through both trees 0.428 to 0.694 ns on ch_clkN and 0.793 ns on fab_clk, pin loads only | 011, 013 |
| partition utilization | 52% +/- 2 | 52.3% after the clock tree; not yet measured on a final layout | 011 |
| gaps between channels 0-1 and 2-3 | <= 25 um | 20.16 and 19.68 um | 006 |
| die outline | 5:1 | 5,107.20 x 1,016.82 um (5.02:1) | 004 |
| cells, partition (`LAGS` = 16) | planned 17,000, limit 34,000 | 16,618 at synthesis | 001 |
| cells, top's own logic | planned 14,000, limit 28,000 | 7,714 at synthesis (plan corrected to 7,700) | 006 |
| samples derotated per 1,000 cycles | >= 1000 | 1000 | bench `test=workload` |
| accumulator updates per complete segment | >= 100% | 100% | bench `test=workload` |
| restart, stop_req low to stop_ack low | <= 64 cycles | 12 cycles | bench `test=stop_restart` |
| scan shift through every chain, 0101 | all chains | 4 partition chains and 20 top chains pass on the clock-tree netlists | 013 |
| global route overflow, top (R10) | 0 | 22,864 as placed; 1,015 with the top region fenced | 010 |
| global route overflow, partition | 0 | 9,711 | 012 |
| static IR drop, partition / top | 2.0% / 1.0% | not measured (not routed) | |
| DRC, LVS, antennas | clean | not reached | |


## Building and testing

The tools come with the machine: OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design and bench at both levels, mutants, the partition through global placement, `signoff run --early` at both levels, the floorplan and scan check (this is what CI runs) |
| `make place-bhs_channel`, `make place-bhs_top` | synthesis, floorplan and placement of a level |
| `make own-checks` | the project's own checks on the final layout: scan flush, four-state reset check, flat timing, clock tree, utilization and gaps, TopMetal2 spacing |

`build/` holds every result and is not committed.
Each stage is redone when the content of its inputs changes.
