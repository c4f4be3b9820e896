# Criccieth-LDR

Criccieth-LDR is the lane distributor and fault-remap block of an eight-port fabric-link group, in ASAP7 at 1.47 GHz
(0.680 ns). Each port's 640-bit words are spread over its eight 80-bit SerDes lanes by a 64-slot calendar and an 8x8
crossbar in a hardened tile (`ldr_tile`, placed eight times). When a lane goes down, its port drains, rebuilds its
calendar on the remaining lanes (down to four) and resumes without losing, duplicating or reordering a word, while
words accepted during the stall wait in a shared drain buffer of three fakeram7_256x256 SRAMs in the top (`ldr_top`),
which also holds the remap manager, an AHB-Lite register port, an IEEE 1149.1 TAP and memory BIST.

![Routed top: eight tiles along the south edge, three SRAMs in the strip above (signal routing on M4 to M7)](runs/ldr_top_routed.png)

**Status.** Both levels were built and judged by `make signoff` from one clean checkout of commit a1465d5 with an
empty build folder. The tile is signed off (SIGNOFF PASS, 27 checks; `runs/ldr_tile_signoff.txt`). The top is not:
its run passed every check that had ended when this was written, the static drop (VDD 1.12%, VSS 1.00%) and timing
in all twelve mode-corner sessions among them, but its electrical check fails one item. Sign-off takes each pin of the
hardened tile as logic, so the 5,249 top ports that join a tile pin straight (the lane pins, which the tile buffers
itself) count as having no buffer. That item is listed in `signoff/pending` as a tool row, and the own check
`make port-buffers` stands in for it. The top's exceptions audit, which runs one mode at a time and had spent 68
minutes on shift alone, and the checks after it had not ended when the run was stopped (`runs/ldr_top_signoff.txt`,
`runs/signoff_wall_time.rst`). Other open items are in `signoff/pending` and below. The RTL froze at commit 5ca00cf;
one change since then is listed in the specification (RTL freeze).

## Targets against results

Figures from the layouts of commit a1465d5, which a clean checkout rebuilds bit for bit (same top DEF and tile GDS as
the working build), and from the runs named in `runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Port throughput | >= 940 Gb/s | 940.8 Gb/s | bench, workload and rates runs (tile sign-off) | met |
| Accept to last lane_valid | <= 8 cycles | 8 | bench, rates run (k = 4 and 5) | met |
| Resume after lane-down | <= 64 cycles | 43 | bench, multidown run | met |
| Tile setup / hold, all modes and corners | >= 0 | +33.1 / +8.9 ps | tile sign-off, a1465d5 | met |
| Top setup / hold in the flow (SS / FF, extracted) | >= 0 | +7.3 / +10.0 ps | top final stage, a1465d5 | met |
| Top setup / hold, all modes and corners | >= 0 | +6.9 ps (SS), +9.9 ps (FF) | top sign-off, a1465d5 (slack, twelve sessions) | met |
| Tile static IR drop | <= 0.8% | 0.74% | tile sign-off, a1465d5 | met |
| Top static IR drop | <= 1.6% | VDD 1.12%, VSS 1.00% | top sign-off, a1465d5 (ir) and the ir-only run | met |
| Port buffers | at each port | top: 5,414 in the top, 5,249 at the tile's own buffer, none without | own port-buffers check; sign-off's item is a tool row | met by the own check |
| Flat timing across the hierarchy | >= 0 | +14.1 ps setup (SS), +8.9 ps hold (FF), between registers, every mode | own flat-timing check on the fourth run's netlists and parasitics (a1465d5) | met |
| Top insertion delay, pin to any flop (SS, derated) | <= 645 ps | 578.0 ps | own insertion check, routed top | met |
| Tile insertion delay (SS, derated) | <= 380 ps | 238.9 ps | own insertion check, routed tile | met |
| SLVT share | <= 32% | tile 5.55%, top 4.48%, all 5.21% | own SLVT check, routed | met |
| Tile utilization | 66% | 65.5% placed, 72.3% routed | tile sign-off, placement | met at placement |
| Die and tile area (goals) | <= 248,000 / 8,700 um2 | 243,432 / 8,527.8 um2 | tile sign-off goals; top from the outline | met |
| Channels between tiles | <= 12 um | 11.88 um | own floorplan check, routed | met |
| Chains within 2% | | tile 2495/2496, top 4623 x 4 | own floorplan check, routed | met |
| Scan hop | <= 15 um | tile 13.0 um, top 108.57 um | own floorplan check, routed | tile met, top open |
| Scan shift through every chain | pass | 36 of 36 chains | own scan-shift check, routed netlists | met |
| No control output unknown after reset | 0 | 0 at both levels (RTL and routed netlists) | own four-state checks | met |
| Mutants, all modules / control | >= 26 of 30 / 14 of 20 | tile 28 / 19 | tile sign-off, a1465d5 | met |
| Coverage, lines and branches | >= 90% | tile 100% / 100% | tile sign-off, a1465d5 | met |
| Router DRC | 0 | tile 0, top 0 | final stage and check_drc | met |
| Routed netlist equal to RTL | proved | tile; top (26 s, `make equiv-ldr_top`) | own equivalence targets | met |

## What is closed and open

Closed: specification, interface and review documents; remap protocol models; full RTL of every unit, frozen;
reference model and self-checking testbench (12 runs, BENCH PASS); constraints by mode; the tile to GDS with views and
signed off; the top to GDS with scan, clock tree and no router violation; the top's static drop, after the lane pins
lost the top's port buffers and the rows under the tiles went, and each rail got groups of M8 and M9 straps
(`runs/top_ir_drop.rst`); scan shift through all 36 chains and MBIST of all three SRAMs on the routed netlists; the
TAP's tck-side synchronizers reset with the rest of their half, and a four-state check of both routed netlists in
`make signoff` (`runs/top_fourstate_gates.rst`); the clock-domain crossings of the top, listed and checked; the
hand-off views and their read-back (`runs/handoff_readback.rst`); testability study on the routed netlists of a1465d5
with two test points in the RTL (`doc/testability.rst`);
coverage in CI.

Open:

* The top is not signed off: sign-off's port-buffer item (a tool row, see Status), and the top's exceptions audit,
  clocks, constraints, routing, levels, goals and record checks, which had not ended when this was written.
* The top's scan hops: worst 108.57 um, 34 hops over 15 um (listed in `signoff/pending`). A chain order that walks each
  clock's flops as one spanning forest, with groups drawn together and single flops moved to their chain neighbours,
  meets the rule at placement (13.93 um) but gave 21.65 um once routed, and put buffers on 189 lane outputs; it is kept
  as a patch beside `runs/top_scan_hops.rst` and is not in the flow.
* The top carries 28,553 hold buffers, about half on the rx inputs, from the derate spread between the port reference
  register and the ingress registers at the fast corner (`runs/top_hold_buffers.rst`). A tree that gives them more
  common path is not built.
* Design review rows S7 to S11 and L3 to L11 on the changes after the freeze are open or partly fixed
  (`doc/design_review.rst`), among them a TAP start updated in the tck cycle of the core reset's release (S7) and a
  reset pulse shorter than a clk period reaching the tck half only (S11).
* Mutants: the two survivors of the top's all-modules draw (10 and 28) are proved equal to the RTL
  (`make survivors-equiv`). The tile's three (survivors 8, 31 and 101) are argued in
  `tests/cases/bench_mutant_checks.txt` to change no output of the top, and their equivalence proofs, in wrappers that
  drive the tile as the remap manager does, end without an answer (`runs/mutant_survivors.rst`).
* Six crossings are accepted on their written reason and not verified structurally by sign-off: the test-mode reset
  mux, the asynchronous clears of the TAP and of the MBIST handshake's tck half, `scan_in` and the SRAM bypass.
* The equivalence proof runs with registers free and the reference's unknowns as don't-care (see `tools/README.rst`);
  sign-off's own equivalence and RTL checks pair the registers and pass.
* Release 1.0 (hand-off from one clean build at a release commit) is not made yet.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size (both levels to
GDS, the tile's views), the flow gate on each level's routed database, the equivalence of both routed netlists with the
RTL, early sign-off on both placed levels and the floorplan checks on both routed levels, each against
`signoff/pending`. It took about 40 minutes on this machine. Other targets: `make signoff` (both levels to GDS, the
sign-off command at each level and the own checks), `make handoff` (after `make signoff`: GDS, LEF, Liberty with
power, netlists, SPEF and constraints of every mode, the scan-chain file, register and TAP maps; see
`doc/integration.rst`), `make handoff-readback` (reads the hand-off as the chip would, and its bad inputs), `make model` (protocol models, outside CI), `make checks` and `make check-faults` (own checks, among them the four-state run of
both routed netlists and the port buffers across the tile boundary, and their bad inputs), `make survivors-equiv`
(equivalence of the argued mutant survivors), `make testability` and `make testability-points` (the testability
study on both routed netlists, and with each RTL test point taken out), `make equiv`, and `make LEVEL-synth` through `make LEVEL-gds` (one stage at a time, rerun when an input's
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
| `scripts/` | own checks (floorplan, scan shift, four-state, insertion, SLVT, flat timing, testability, CI gates), hand-off generators and read-back |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models, testability |
| `runs/` | run table, run records, pictures, report excerpts |
| `tests/cases/` | test inputs written by the project |
