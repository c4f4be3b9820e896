# Criccieth-LDR

Criccieth-LDR is the lane distributor and fault-remap block of an eight-port fabric-link group, in ASAP7 at 1.47 GHz
(0.680 ns). Each port's 640-bit words are spread over its eight 80-bit SerDes lanes by a 64-slot calendar and an 8x8
crossbar in a hardened tile (`ldr_tile`, placed eight times). When a lane goes down, its port drains, rebuilds its
calendar on the remaining lanes (down to four) and resumes without losing, duplicating or reordering a word, while
words accepted during the stall wait in a shared drain buffer of three fakeram7_256x256 SRAMs in the top (`ldr_top`),
which also holds the remap manager, an AHB-Lite register port, an IEEE 1149.1 TAP and memory BIST.

![Floorplan of the routed top: eight tiles along the south edge under their lane pins, the rx pins above them on the north edge, three SRAMs in the strip with the drain buffer around them, the register port, TAP and MBIST at the west end by their pins](runs/ldr_top_floorplan.png)

**State of main.** The tile's layout is that of release 1.3. The top's layout is that of commit 5bdbc32: the RTL
mends of release 1.4 (09c752a), laid out with the flow of release 1.4, whose port ECO stage now also moves a short
scan run that the chain enters and leaves across a gap beside its chain neighbours (`runs/top_scan_run_eco.rst`).
Sign-off ran in the order that `make signoff` gives, on commit 7955d12: the tile's run first, then one full run of
the top at every mode and corner, started after the tile's report was written.

* Tile: `SIGNOFF PASS ldr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`. The
  tile is signed off.
* Top: `SIGNOFF OPEN ldr_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
  faults`. Levels, power and the drop count the tiles' current. The one open item is sign-off's port-buffer item,
  which takes each pin of the hardened tile as logic, so the 5,248 lane outputs that join a tile pin straight count as
  unbuffered, although the tile buffers each of those pins itself. It is a tool row in `signoff/pending`, tried again
  in this run and in an electrical-only run on the CI build of 94f6e75, with the same 5,248 lane outputs; the own check `make port-buffers` stands in and passes. The own checks pass,
  among them the routed floorplan checks of both levels.

Since 7955d12 only the testbench, one bench target and the notes have changed: a lane-down's stall window now also
checks that `rx_ready` rises at most once before the commit, which catches a gather that stops after every word that
follows an idle cycle (`make bench-mutant-one-below`, `runs/bench_gather_stop.rst`). The RTL, the constraints and the
flow are those of 7955d12, and CI rebuilt the same layout byte for byte, so the sign-off run of 7955d12 still
describes it; no full sign-off run was made on a later commit. The lock, design, bench, coverage and mutants checks
of both levels were run again on bc1e253 on their own (`signoff run --only`) and pass, with the figures below.

**Release 1.4** is commit 0075a10 (`runs/release_1.4.rst`); its hand-off is the latest. Its top layout is that of
6d7fa2e, whose worst scan hop is 35.34 um against the 15 um limit; the layout on main is not handed off.

The figures below come from the sign-off run of 7955d12 unless a row names another run. The RTL froze at commit
5ca00cf; the changes since then are listed in the specification (RTL freeze). The tools behind each step are in
`tools/README.rst`.

## Targets against results

Figures from the sign-off run of 7955d12 on the layout of 5bdbc32 (`runs/top_scan_run_eco.rst`,
`runs/ldr_top_signoff_7955d12.txt`, `runs/ldr_tile_signoff_7955d12.txt`), and the own checks run after it in the same
build, unless the row says otherwise.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Port throughput | >= 940 Gb/s | 940.8 Gb/s | tile sign-off, bench (workload and rates runs) | met |
| Accept to last lane_valid | <= 8 cycles | 8 | tile sign-off, bench (rates run, k = 4 and 5) | met |
| Resume after lane-down | <= 64 cycles | 43 | tile sign-off, bench (multidown run) | met |
| Tile setup / hold, all modes and corners | >= 0 | +33.1 / +8.9 ps | tile sign-off | met |
| Top setup / hold, all modes and corners | >= 0 | +12.2 ps (SS), +7.3 ps (FF) | top sign-off (slack, twelve sessions) | met |
| Top setup / hold in the flow (SS / FF, extracted) | >= 0 | +2.2 / +8.3 ps | top finish stage | met |
| Flat timing across the hierarchy | >= 0 | +15.4 ps setup (SS), +7.3 ps hold (FF), between registers, every mode | own flat-timing check on the run's netlists and parasitics | met |
| Tile static IR drop | <= 0.8% | VDD 0.74%, VSS 0.74% | tile sign-off (ir) | met |
| Top static IR drop | <= 1.6% | VDD 1.12%, VSS 0.70%, every bump, the tiles' current counted; busiest bump 10.56 mA (VDD), 17.02 mA (VSS) | top sign-off (ir); `make bump-current` | met |
| Top static IR drop on half the bumps (design review L9) | <= 1.6% | VDD 1.56%, VSS 0.94%; busiest bump 18.37 mA (VDD), 30.27 mA (VSS) | `make ir-checkerboard` after the tile's run | met |
| Port buffers | at each port | top: 5,415 in the top, 5,248 at the tile's own buffer, none without | own port-buffers check (delay cells counted, on this run's databases); sign-off's item is a tool row | met by the own check |
| Top insertion delay, pin to any flop (SS, derated) | <= 645 ps | 579.0 ps | own insertion check | met |
| Clock slew at clock pins, TT | <= 60 ps | tile 28.9 ps; top 29.5 ps, none over | sign-off clocks | met |
| Port skew, clk | <= 34 ps | 20.7 ps (SS), 21.4 ps (FF) | top sign-off clocks | met |
| Tile insertion delay (SS, derated) | <= 380 ps | 238.9 ps | own insertion check | met |
| SLVT share | <= 32% | tile 5.55%, top 7.94%, all 6.31% | own SLVT check | met |
| Tile utilization | 66% | 65.5% placed, 72.3% routed | tile sign-off, placement | met at placement |
| Die and tile area (goals) | <= 248,000 / 8,700 um2 | 243,432 / 8,527.8 um2 | sign-off goals at both levels | met |
| Channels between tiles | <= 12 um | 11.88 um | own floorplan check, routed | met |
| Chains within 2% | | tile 2495/2496, top 4623 in each of four | own floorplan check, routed | met |
| Scan hop | <= 15 um | tile 13.01 um, top 13.93 um, the worst of every chain | own floorplan check, routed | met |
| Scan shift through every chain | pass | 36 of 36 chains | own scan-shift check, routed netlists | met |
| No control output unknown after reset | 0 | 0 at both levels (RTL and routed netlists) | own four-state checks | met |
| Mutants, all modules / control | >= 26 of 30 / 14 of 20 | tile 28 / 19; top 27 / 20 | function checks of bc1e253 (the tile's the same in the tile sign-off of 7955d12) | met |
| Coverage, lines and branches | >= 90% | tile 100% / 100%; top 98.93% / 98.77% | function checks of bc1e253 | met |
| Router DRC | 0 | tile 0, top 0 | finish stage, check_drc | met |
| Kit deck, judged rules | 0 | tile 0 in 36 of 99 windows; top 0 in 488 of 2,438 windows (one draw on this GDS) | sign-off drc | met where run |
| Routed netlist equal to RTL | proved | tile and top | sign-off equiv and rtl checks | met |
| Hold cells of the top | (no limit) | 28,637 cells, 1,895.2 um2 (release 1.3: 23,657 cells, 1,559.7 um2; release 1.2: 23,330; a trial on release 1.3's layout: 18,576, not signed off) | hold-cell count on the routed top | grown |

## What is closed and open

Closed: specification, interface and review documents; remap protocol models; full RTL of every unit, frozen;
reference model and self-checking testbench (12 runs, BENCH PASS); constraints by mode; the tile to GDS with views,
signed off; the top to GDS with scan, clock tree, static drop within its share (also on half the bumps), timing met in
every mode and corner,
clock slews within 60 ps, its exceptions, constraints,
crossings and record passed, no router violation, and no judged deck marker in the windows drawn; the top's fill with decoupling
cells first
(`runs/top_fill.rst`); scan shift through all 36 chains and MBIST of all three SRAMs on the routed netlists; a
four-state check of both routed netlists in `make signoff` (`runs/top_fourstate_gates.rst`), and on the RTL with
`rst_n` at its minimum length and `tck` stopped or with one edge (since 1ebc6ee); the clock-domain crossings of the
top, listed and checked; the hand-off views of release 1.4 and their read-back (`runs/release_1.4.rst`); the
testability study on the routed netlists of d6dbf98, the layout of release 1.3 (`doc/testability.rst`, not run on
main's layout); scan hops within 15 um on every chain of both levels; coverage in CI.

Open:

* The top is not signed off: sign-off's port-buffer item cannot see the tile's own pin buffers, so it stays a tool
  row in `signoff/pending`, with the own check standing in. Every other item of the run of 7955d12 passed.
* Main's layout is not handed off: the hand-off of release 1.4 has the layout of 6d7fa2e, with the 35.34 um scan
  hops; `make handoff` was not run on main's layout.
* The deck runs on a sample of windows: 488 of the top's 2,438 per draw, one draw on this GDS (release 1.4's two
  draws and release 1.3's five ran on their own GDS). The rest of the die was not checked.
* Setup and hold at sign-off are +12.2 ps and +7.3 ps. The flow reads the port paths differently from sign-off,
  because each picks its own port reference register and the candidates differ in their early-late spread: on
  the layout of 6d7fa2e, which main's layout keeps but for four scan flops, the flow's two-corner session read the rx
  inputs 13 ps below sign-off, and a session with the slow corner alone 6 ps above it (`runs/top_rtl_mends.rst`). The port ECO's threshold step aims at 15 ps in the
  flow's terms for that reason.
* The top carries 28,637 hold cells (23,657 in release 1.3), most on the rx inputs and the chain hops. Their count
  swings by thousands between layouts with the port reference register and with where the tree splits related
  registers; the global-route estimate also prices the clock trunks on the wrong layers, about 59 ps at FF behind the
  routed tree on release 1.3's layout. Kept to M6 and M7, with a hold step in the port ECO, the trunks gave 18,576
  hold cells on a trial of release 1.3's layout that has no sign-off run and is not in main's layout
  (`runs/top_hold_buffers.rst`).
* The decoupling cells have no Liberty view in the kit, so their leakage is in no power figure.
* Design review: L3 is open. The tile's constraints load its lane outputs with 4 fF, and on the routed top each
  drives 4.25 to 4.32 fF (`make lane-output-load`, a listed miss in `signoff/pending`). Timed at that load the tile
  stays within its budgets (0.75 ps less lane output setup, 2.4 ps more pin slew, 0.08 mW). A trial layout with the
  measured load in the tile's constraints came out with 4,039 more hold cells in the top, which the load does not
  explain, so it is not adopted (`runs/tile_lane_load.rst`). L4, L7 and L10 are partly fixed
  (`doc/design_review.rst`). The specification forbids pulses on `rst_n` shorter than its minimum length
  (S11), since such a pulse starts an MBIST run that nobody asked for: `make bench-reset-glitch` shows it and stays
  listed in `signoff/pending` (it still fails with the TAP mends), and noise on that net is not analysed. Electromigration is not checked, since the kit
  gives no current limit.
* Mutants: the top's survivors 10 and 29 are proved equal to the RTL (`make survivors-equiv`), and survivor 18 (the
  TAP's status request seen inverted) is argued to change no output while `clk` runs, not proved. Of the tile's
  survivors, the equivalence tool gives no answer on 8, 31 and 101. With the open tools (`make survivors-pdr`),
  all three are proved by induction with the lemmas of their arguments, on a data path cut to one bit a lane slice and
  with the RTL's unknowns read as 0, both argued rather than proved. Survivor 8's proof also takes no build at a tile in
  the cycle of a commit or the next, which `make survivors-build-hold` proves on the remap manager alone
  (`runs/mutant_survivors.rst`).
* Six crossings are accepted on their written reason and not verified structurally by sign-off: the test-mode reset
  mux, the asynchronous clears of the TAP and of the MBIST handshake's tck half, `scan_in` and the SRAM bypass.
* The equivalence proof of the own targets runs with registers free and the reference's unknowns as don't-care (see
  `tools/README.rst`); sign-off's own equivalence and RTL checks pair the registers and pass.
* The SRAMs are black boxes with a typical-only timing view; the SRAM paths, the power and the drop rest on them and
  are estimates (the drop on the 5 mW SRAM figure).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size (both levels to
GDS, the tile's views), the flow gate on each level's routed database, the equivalence of both routed netlists with the
RTL, early sign-off on both placed levels and the floorplan checks on both routed levels, each against
`signoff/pending`, and the register and TAP maps generated from the interface specification, with their bad input.
It took 54 min 28 s on this machine on a clean clone of commit 94f6e75 with an empty HOME, niced beside a bench build,
and gave the same top DEF and tile GDS, byte for byte, as the layout signed off on 7955d12. Other targets: `make signoff` (both levels to GDS, the
sign-off command at each level and the own checks), `make handoff` (after `make signoff`: GDS, LEF, Liberty with
power, netlists, SPEF and constraints of every mode, the scan-chain file, register and TAP maps; see
`doc/integration.rst`), `make handoff-readback` (reads the hand-off as the chip would, and its bad inputs), `make model` (protocol models, outside CI), `make checks` and `make check-faults` (own checks, among them the four-state run of
both routed netlists, the port buffers across the tile boundary and the lane pins on their M5 tracks, and their bad
inputs), `make bump-current` (current per bump from the top's drop analysis), `make ir-checkerboard` (the top's drop
analysis on every other bump of each rail), `make lane-input-slack` (setup and hold
of each lane input of the routed top), `make lane-output-load` (the load on each tile lane output in the routed top
against the tile's constraints) and `make tile-lane-load` (the routed tile's lane outputs at a given load), `make survivors-equiv` (equivalence of the argued mutant survivors), `make
survivors-pdr` (the tile's survivors proved with Yosys and ABC, and the manager's hold on build that survivor 8 needs,
also alone as `make survivors-build-hold`), `make bench-reset-glitch` (the short reset pulse of
design review S11, a listed miss), `make testability` and `make testability-points` (the testability
study on both routed netlists, and with each RTL test point taken out), `make ldr_top-floorplan-picture` (the floorplan picture above, from the routed top), `make equiv`, and `make LEVEL-synth` through `make LEVEL-gds` (one stage at a time, rerun when an input's
content changes).

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`, the ASAP7 platform under
`$FLOW_HOME`, KLayout, Verilator, Python 3 and Tcl, and for the survivor proofs outside CI Yosys with ABC (0.69 here)
and SymbiYosys (0.68 here). `build/` may be a link to a cache folder.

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
