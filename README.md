# Criccieth-LDR

Criccieth-LDR is the lane distributor and fault-remap block of an eight-port fabric-link group, in ASAP7 at 1.47 GHz
(0.680 ns). Each port's 640-bit words are spread over its eight 80-bit SerDes lanes by a 64-slot calendar and an 8x8
crossbar in a hardened tile (`ldr_tile`, placed eight times). When a lane goes down, its port drains, rebuilds its
calendar on the remaining lanes (down to four) and resumes without losing, duplicating or reordering a word, while
words accepted during the stall wait in a shared drain buffer of three fakeram7_256x256 SRAMs in the top (`ldr_top`),
which also holds the remap manager, an AHB-Lite register port, an IEEE 1149.1 TAP and memory BIST.

![Placed top: eight tiles along the south edge, SRAMs in the strip above](runs/ldr_top_placed.png)

**Status: not signed off.** The tile is routed to GDS and passes most of sign-off; the top is placed and globally
routed, but its detailed routing did not close at the first die height (200 um), and at the new one (230 um) the
global route overflows under the tiles once hold repair pads the lane outputs. Open items are listed in `signoff/pending` and below.

## Targets against results

Figures from the commit before this README's (the runs named in `runs/runs.rst`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Port throughput | >= 940 Gb/s | 940.8 Gb/s | bench, workload and rates runs | met |
| Accept to last lane_valid | <= 8 cycles | 8 | bench, rates run (k = 4 and 5) | met |
| Resume after lane-down | <= 64 cycles | 43 | bench, multidown run | met |
| Tile setup / hold, all modes and corners | >= 0 | +25.6 / +10.2 ps | tile sign-off, second run | met |
| Top setup | >= 0 | -74.8 ps at global route | top global route | open |
| Tile insertion delay (SS, derated) | <= 380 ps | 237 ps | own insertion check | met |
| Top insertion delay (SS, derated) | <= 645 ps | 567 ps at top flops, 559 ps at tile flops | top clock-tree stage | estimate, top not routed |
| Tile static IR drop | <= 0.8% | 0.78% | tile sign-off, second run | met |
| Top static IR drop | <= 1.6% | not measured | | open |
| SLVT share | <= 32% | 15.5% overall | own SLVT check, placed | met |
| Tile utilization | 66% | 65.5% placed, 71.2% routed | tile final run | met at placement |
| Channels between tiles | <= 12 um | 11.88 um | own floorplan check | met |
| Chains within 2% | | tile 2495/2496, top 4621 x 4 | own floorplan check | met |
| Scan hop | <= 15 um | tile 14.5 um, top 82 um | own floorplan check | tile met, top open |
| Scan shift through every chain | pass | 36 of 36 chains, placed netlists | own scan-shift check | met on placed, not final |
| Mutants (all modules) | >= 26 of 30 | 26 of 30 (survivors: FIFO room constant, a port's waiting flag, the register port's error in a core reset, the request lane count) | sign-off mutants, CI run of commit 5ca00cf | met; survivors still need better tests |
| Router DRC | 0 | tile 0, top 2,624 (200 um die) | detailed route | top open |

## What is closed and open

Closed: specification, interface and review documents; remap protocol models; full RTL of every unit; reference model
and self-checking testbench (12 runs, BENCH PASS); constraints by mode with early sign-off passing at both levels; tile
to GDS with views; top floorplan, power grid, scan, placement, clock tree and global route; testability study with two
test points in the RTL.

Open: top routing at the 230 um die (hold padding of the lane outputs overflows the strip under the tiles), its GDS and its sign-off run; top timing (-75 ps at global route);
gatesim of the tile's sign-off run (the assertion guards that fix it are in the RTL but not yet re-run through
sign-off); `runs/signoff.csv` (no recorded run yet); better tests for the four mutants that survive; top scan hops between flop clusters;
flat timing, which needs the routed top. RTL freeze is not declared.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow at full size (tile to GDS, top through
placement), the flow gate on each level's last checkpoint, early sign-off on both placed levels and the floorplan
checks, each against `signoff/pending`. Other targets: `make signoff` (both levels to GDS, the sign-off command at each
level and the own checks), `make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, chain definitions), `make model`
(protocol models, outside CI), `make checks` and `make check-faults` (own checks and their bad inputs),
`make LEVEL-synth` through `make LEVEL-gds` (one stage at a time, rerun when an input's content changes).

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME`, KLayout, Verilator, Python 3 and Tcl. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, SRAM simulation model, protocol models |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings, one script per stage |
| `tools/` | tool variables, synthesis script, tool versions |
| `scripts/` | own checks (floorplan, scan shift, four-state, insertion, SLVT, flat timing, testability, CI gates) |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models, testability |
| `runs/` | run table, run records, pictures, report excerpts |
| `tests/cases/` | test inputs written by the project |
