# Criccieth-LDR

Criccieth-LDR is the lane distributor and fault-remap block of an eight-port fabric-link group, in ASAP7 at 1.47 GHz
(0.680 ns). Each port's 640-bit words are spread over its eight 80-bit SerDes lanes by a 64-slot calendar and an 8x8
crossbar in a hardened tile (`ldr_tile`, placed eight times). When a lane goes down, its port drains, rebuilds its
calendar on the remaining lanes (down to four) and resumes without losing, duplicating or reordering a word, while
words accepted during the stall wait in a shared drain buffer of three fakeram7_256x256 SRAMs in the top (`ldr_top`),
which also holds the remap manager, an AHB-Lite register port, an IEEE 1149.1 TAP and memory BIST.

![Routed top: eight tiles along the south edge, three SRAMs in the strip above (M4 to M7 and outlines)](runs/ldr_top_routed.png)

**Status.** The tile is signed off: its full sign-off run passes every judged check (SIGNOFF PASS, figures recorded
in `runs/signoff.csv`). The top is routed to GDS with no router violation and meets timing in the flow. Its second
full sign-off run (layout of commit 5da72b2, constraints of commit bcbbf21) had not ended at the time of writing: every
check it had finished passed, and its timing sessions showed setup -4.2 ps at SS on five rx_data inputs (listed in
`signoff/pending`), so the top is not signed off. Open items are listed in `signoff/pending` and below. The RTL is frozen at commit
5ca00cf (see the specification, RTL freeze).

## Targets against results

Figures from the runs named in `runs/runs.rst`, on the layouts built from commit 5da72b2 (tile: flow of commit
bc22299, unchanged since).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Port throughput | >= 940 Gb/s | 940.8 Gb/s | bench, workload and rates runs | met |
| Accept to last lane_valid | <= 8 cycles | 8 | bench, rates run (k = 4 and 5) | met |
| Resume after lane-down | <= 64 cycles | 43 | bench, multidown run | met |
| Tile setup / hold, all modes and corners | >= 0 | +33.1 / +8.9 ps | tile sign-off with --record | met |
| Top setup / hold in the flow (SS / FF, extracted) | >= 0 | +8.3 / +8.0 ps | top final stage | met |
| Top setup / hold, all modes and corners | >= 0 | -4.2 ps setup (SS, func and mbist, five rx_data inputs), +9.3 ps hold, from the five mode-corner sessions finished at the time of writing | top sign-off, second run | open (setup) |
| Flat timing across the hierarchy | >= 0 | +10.8 ps setup (SS), +8.9 ps hold (FF), between registers, every mode | own flat-timing check | met |
| Tile insertion delay (SS, derated) | <= 380 ps | 238.9 ps | own insertion check, routed tile | met |
| Top insertion delay, pin to any flop (SS, derated) | <= 645 ps | 604.8 ps | own insertion check, routed top | met |
| Tile static IR drop | <= 0.8% | 0.74% | tile sign-off | met |
| Top static IR drop | <= 1.6% | not yet reported | top sign-off | open |
| SLVT share | <= 32% | tile 5.6%, top 10.3%, all 7.1% | own SLVT check, routed | met |
| Tile utilization | 66% | 65.5% placed, 72.3% routed | tile sign-off, placement | met at placement |
| Channels between tiles | <= 12 um | 11.88 um | own floorplan check, routed | met |
| Chains within 2% | | tile 2495/2496, top 4623 x 4 | own floorplan check, routed | met |
| Scan hop | <= 15 um | tile 13.0 um, top 82.6 um | own floorplan check, routed | tile met, top open |
| Scan shift through every chain | pass | 36 of 36 chains | own scan-shift check, routed netlists | met |
| Mutants, all modules / control | >= 26 of 30 / 14 of 20 | top 28 / 20, tile 27 / 19 | sign-off mutants (top full run; tile draw rerun after the last bench change) | met |
| Coverage, lines and branches | >= 90% | 99.5% / 99.2% (top bench) | sign-off coverage | met |
| Router DRC | 0 | tile 0, top 0 | final stage and check_drc | met |
| Routed netlist equal to RTL | proved | both levels | equivalence targets (`make equiv`) | met |

## What is closed and open

Closed: specification, interface and review documents; remap protocol models; full RTL of every unit, frozen;
reference model and self-checking testbench (12 runs, BENCH PASS); constraints by mode; the tile to GDS with views and
signed off; the top to GDS with scan, clock tree and no router violation; equivalence of both routed netlists with the
RTL; scan shift through all 36 chains and MBIST of all three SRAMs on the routed netlists (MBIST through the bench's
mbist run in sign-off's gate-level simulation); the clock-domain crossings of the top, listed and checked;
testability study with two test points in the RTL; coverage in CI.

Open:

* The top's scan hops: its flops fall into seven groups more than 15 um apart, so four chains cannot keep every hop
  within 15 um on this placement (worst 82.6 um, 28 hops over 15 um; listed in `signoff/pending`).
* The top's full sign-off run: not yet complete. Of its checks, lock, size, structure, design, bench, equivalence,
  the RTL comparison, coverage, gate-level simulation, placement, mutants, power and DRC pass. Its timing sessions
  show setup -4.2 ps at SS on five rx_data inputs into the ingress registers of ports 3 and 4, each behind three or
  four hold buffers, where the flow's own extracted timing read +8.3 ps (listed in `signoff/pending`). The fix is a
  scripted ECO on the routed top that trades those buffers for delay cells.
* Mutants: two survivors of the top's all-modules draw and three of the tile's draws (survivors 8, 31 and 101) are
  argued in `tests/cases/bench_mutant_checks.txt` to change no output, without a formal proof. The tile's survivor 7
  (the FIFO room check two cycles ahead, one entry too cautious in lane 4 of every tile) is caught by the credits
  run's comparison of ports by rank, seen on a copy of the RTL with the change applied. The sign-off mutants check
  has not been rerun since.
* Six crossings are accepted on their written reason and not verified structurally by sign-off: the test-mode reset
  mux, the asynchronous clears of the TAP and of the MBIST handshake's tck half, `scan_in` and the SRAM bypass.
* The equivalence proof runs with registers free and the reference's unknowns as don't-care (see `tools/README.rst`);
  sign-off's own equivalence and RTL checks pair the registers and pass.
* The top carries about 32,700 hold buffers, most on the rx inputs and on shift paths; the lane outputs' hold is met in
  the tiles.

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
