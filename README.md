# Criccieth-LDR

Criccieth-LDR is the lane distributor and fault-remap block of an eight-port fabric-link group, in ASAP7 at 1.47 GHz
(0.680 ns). Each port's 640-bit words are spread over its eight 80-bit SerDes lanes by a 64-slot calendar and an 8x8
crossbar in a hardened tile (`ldr_tile`, placed eight times). When a lane goes down, its port drains, rebuilds its
calendar on the remaining lanes (down to four) and resumes without losing, duplicating or reordering a word, while
words accepted during the stall wait in a shared drain buffer of three fakeram7_256x256 SRAMs in the top (`ldr_top`),
which also holds the remap manager, an AHB-Lite register port, an IEEE 1149.1 TAP and memory BIST.

![Routed top: eight tiles along the south edge, three SRAMs in the strip above (signal routing on M4 to M7)](runs/ldr_top_routed.png)

**Status.** The tile is signed off: its full sign-off run at commit 7140b88 passes every judged check (SIGNOFF PASS,
figures recorded in `runs/signoff.csv`). The top is routed to GDS with no router violation. Its third full sign-off
run (layout of commit e0c03b0, repository at commit 14c0f8c) meets timing in every mode and corner (+11.4 ps setup at
SS, +9.7 ps hold at FF) and passes every check but one: the static IR drop, which misses by far on VDD in the three
rows of lane output buffers under the tiles (24.7% against 1.6%). The top is therefore not signed off. Open items are
listed in `signoff/pending` and below. The RTL is frozen at commit 5ca00cf (see the specification, RTL freeze).

## Targets against results

Figures from the runs named in `runs/runs.rst`, on the layouts built from commit e0c03b0 (the top after its port-path
ECO; the tile's layout is unchanged since commit bc22299).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Port throughput | >= 940 Gb/s | 940.8 Gb/s | bench, workload and rates runs | met |
| Accept to last lane_valid | <= 8 cycles | 8 | bench, rates run (k = 4 and 5) | met |
| Resume after lane-down | <= 64 cycles | 43 | bench, multidown run | met |
| Tile setup / hold, all modes and corners | >= 0 | +33.1 / +8.9 ps | tile sign-off with --record | met |
| Top setup / hold in the flow (SS / FF, extracted) | >= 0 | +9.8 / +8.0 ps | top final stage, after the ECO | met |
| Top setup / hold, all modes and corners | >= 0 | +11.4 ps setup (SS), +9.7 ps hold (FF) | top sign-off, third run | met |
| Flat timing across the hierarchy | >= 0 | +10.9 ps setup (SS), +8.9 ps hold (FF), between registers, every mode | own flat-timing check on the third run's parasitics | met |
| Tile insertion delay (SS, derated) | <= 380 ps | 238.9 ps | own insertion check, routed tile | met |
| Top insertion delay, pin to any flop (SS, derated) | <= 645 ps | 550.7 ps | own insertion check, routed top | met |
| Tile static IR drop | <= 0.8% | 0.74% | tile sign-off | met |
| Top static IR drop | <= 1.6% | VDD 24.7%, VSS 2.06% | top sign-off ir check, sources from the whole bump list | open |
| SLVT share | <= 32% | tile 5.6%, top 8.7%, all 6.6% | own SLVT check, routed | met |
| Tile utilization | 66% | 65.5% placed, 72.3% routed | tile sign-off, placement | met at placement |
| Channels between tiles | <= 12 um | 11.88 um | own floorplan check, routed | met |
| Chains within 2% | | tile 2495/2496, top 4623 x 4 | own floorplan check, routed | met |
| Scan hop | <= 15 um | tile 13.0 um, top 69.9 um | own floorplan check, routed | tile met, top open |
| Scan shift through every chain | pass | 36 of 36 chains | own scan-shift check, routed netlists | met |
| Mutants, all modules / control | >= 26 of 30 / 14 of 20 | top 28 / 20, tile 28 / 19 | sign-off mutants (top third run; tile check after the credits run's comparison by rank) | met |
| Coverage, lines and branches | >= 90% | 99.5% / 99.2% (top bench) | sign-off coverage | met |
| Router DRC | 0 | tile 0, top 0 | final stage and check_drc | met |
| Routed netlist equal to RTL | proved | tile; top not yet rerun after the ECO | equivalence targets (`make equiv`) | tile met, top open |

## What is closed and open

Closed: specification, interface and review documents; remap protocol models; full RTL of every unit, frozen;
reference model and self-checking testbench (12 runs, BENCH PASS); constraints by mode; the tile to GDS with views and
signed off; the top to GDS with scan, clock tree and no router violation, and its timing met in sign-off at every mode
and corner after a scripted ECO on its port paths (`flow/eco.tcl`, see `runs/top_signoff.rst`); scan shift through all
36 chains and MBIST of all three SRAMs on the routed netlists (MBIST through the bench's mbist run in sign-off's
gate-level simulation); the clock-domain crossings of the top, listed and checked; testability study with two test
points in the RTL; coverage in CI.

Open:

* The top's static IR drop (listed in `signoff/pending`). On VDD, the three rows under the tiles, which hold the lane
  output buffers, are fed only along their M1 and M2 rails from the channels between tiles, because the straps are cut
  for 1.08 um below each tile so that the router reaches the tiles' edge pins on M5; the drop there reaches 173 mV
  (24.7%). On VSS the sign-off configuration listed no bump above y = 150 um, because its sources had been written
  for an earlier, lower die; with sources written again from the grid stage's bump list, a run of the ir check alone
  on the same layout gives VDD 24.7% and VSS 2.06%, both in those rows (`runs/top_signoff.rst`). The VDD fix needs a supply path for those rows under
  the tiles that leaves the edge pins reachable, and then a new layout and a full run.
* The top's scan hops: its flops stand in groups more than 15 um apart, so four chains cannot keep every hop
  within 15 um on this placement (worst 69.9 um, 28 hops over 15 um; listed in `signoff/pending`).
* The equivalence proof of the top's routed netlist has not been run again since the ECO took out hold buffers; CI
  runs it on every full build.
* Mutants: the two survivors of the top's all-modules draw (10 and 28) are proved equal to the RTL
  (`make survivors-equiv`). The tile's three (survivors 8, 31 and 101) are argued in
  `tests/cases/bench_mutant_checks.txt` to change no output of the top, and their equivalence proofs, in wrappers that
  drive the tile as the remap manager does, end without an answer (`runs/mutant_survivors.rst`).
* Six crossings are accepted on their written reason and not verified structurally by sign-off: the test-mode reset
  mux, the asynchronous clears of the TAP and of the MBIST handshake's tck half, `scan_in` and the SRAM bypass.
* The equivalence proof runs with registers free and the reference's unknowns as don't-care (see `tools/README.rst`);
  sign-off's own equivalence and RTL checks pair the registers and pass.
* The top carries 29,105 hold buffers (final netlist of commit e0c03b0), most on the rx inputs and on shift paths.
* A four-state gate-level run of the mbist test on the routed top fails from unknown register contents, through the
  unreset synchronizer of the TAP's status handshake; with that synchronizer started at either value it passes, so it
  is pessimism of four-state simulation (`runs/top_fourstate_gates.rst`). The own four-state check runs on the RTL only.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size (both levels to
GDS, the tile's views), the flow gate on each level's routed database, the equivalence of both routed netlists with the
RTL, early sign-off on both placed levels and the floorplan checks on both routed levels, each against
`signoff/pending`. It took about 40 minutes on this machine. Other targets: `make signoff` (both levels to GDS, the
sign-off command at each level and the own checks), `make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, chain
definitions), `make model` (protocol models, outside CI), `make checks` and `make check-faults` (own checks and their
bad inputs), `make equiv`, and `make LEVEL-synth` through `make LEVEL-gds` (one stage at a time, rerun when an input's
content changes).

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
