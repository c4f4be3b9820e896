Runs
====

One row per run that decided something, in the order they were made. Slack is at SS for setup and the worse of SS
and FF for hold, with 5% OCV and the specification's uncertainty. "Placement" rows are timed on estimated wires,
"final" rows on extracted parasitics. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 9 8 12 8 10 25

   * - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decision
   * - tile
     - placement
     - -6.0
     - -214
     - +9.8
     - 112% worst spot
     - \-
     - 5,421
     - First placed tile (FIFO_DEPTH 8), 65.6% utilization; one scan hop of 17.3 um.
   * - top
     - placement
     - -1,253.5
     - -1,902,506
     - +20.9
     - 123% near SRAMs
     - \-
     - 14,158
     - Scan ports and RTL long paths; see top_placement_first.rst.
   * - tile
     - placement
     - -23.1
     - -109
     - +8.0
     - \-
     - \-
     - 5,421
     - FIFO_DEPTH 10 and tighter boundary budgets; serpentine turn fixed, worst hop 14.09 um.
   * - tile
     - clock tree
     - +10.0
     - 0
     - +12.0
     - \-
     - \-
     - 5,810
     - Tree on M5 with LVT buffers, 207 to 228 ps nominal; kept.
   * - tile
     - global route
     - +11.6
     - 0
     - +12.0
     - 0
     - \-
     - 5,810
     - No real overflow, so detailed routing was started.
   * - tile
     - final
     - +23.3
     - 0
     - +8.4
     - 0
     - 0
     - 5,810
     - First routed tile; see tile_first_route.rst.
   * - tile
     - sign-off
     - +35.8
     - 0
     - +8.1
     - 0
     - 0
     - 5,891
     - IR drop 0.88% against 0.8%; see tile_ir_drop.rst.
   * - tile
     - sign-off
     - +25.6
     - 0
     - +10.2
     - 0
     - 0
     - 5,890
     - M7 straps at 5.4 um: drop 0.78%; open: gatesim, sdc, record.
   * - top
     - placement
     - -434.8
     - -23,591
     - +26.3
     - 202% at one gcell
     - \-
     - 14,184
     - Relay registers and SRAM inputs registered in the RTL; west fence for hclk and tck logic.
   * - top
     - global route
     - \-
     - \-
     - \-
     - 5,644 edges short
     - \-
     - \-
     - Stopped: repair on global routes added 60,511 buffers; see top_global_route.rst.
   * - top
     - global route
     - -74.8
     - -737
     - -43.8
     - 0
     - \-
     - \-
     - Slew and load repair skipped on global routes; route closes.
   * - top
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 2,624
     - \-
     - Does not close at 200 um die height; see top_detail_route.rst.
   * - top
     - global route
     - \-
     - \-
     - \-
     - 507 nets across 144 tracks
     - \-
     - \-
     - 230 um die: stopped (GRT-0232); hold repair padded the lane outputs with about 22,000 buffers in the strip under the tiles; see top_tile_edges.rst.
   * - tile
     - final
     - +14.9
     - 0
     - +8.7
     - 0
     - 0
     - 5,984
     - One delay cell ahead of each lane port buffer, lane outputs held 40 ps past the tile clock; tile lane output share 300 ps.
   * - top
     - global route
     - -27.5
     - -84
     - +0.8
     - 0
     - \-
     - \-
     - Lane hold met inside the tiles: 214 hold buffers under the tiles; route closes.
   * - top
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 1,575
     - \-
     - Does not close: violations at the tiles' north and south edge pins and at two SRAM edges; see top_tile_edges.rst.
   * - top
     - final
     - +10.0
     - 0
     - +9.6
     - 0
     - 0
     - \-
     - Rows, rails and straps cut 1.08 um above and below each tile and in each SRAM keep-out; SRAM0 and SRAM1 one grid step apart; router and check_drc clean, no antenna violation.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - SIGNOFF PASS, 26 checks, figures recorded in signoff.csv; see ldr_tile_signoff.txt.
   * - top
     - final
     - +8.3
     - 0
     - +8.0
     - 0
     - 0
     - \-
     - Rows cut over each tile's keep-out too, so the channel rows keep their taps (nine cells and three n-wells had none); the layout that sign-off reads.
   * - top
     - sign-off (partial)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Full run stopped: structure (ignored AHB-Lite inputs, zero read bits), taps and crossings (no entries) failed; listed, fixed, and the run started again. Shift-mode hold of the clk-hclk crossings into D pins missed by 152 ps at FF; see top_signoff.rst.
   * - top
     - sign-off (partial)
     - -4.2
     - \-
     - +9.3
     - \-
     - 0
     - \-
     - Second full run, stopped at 2 h 4 min with 17 checks passed: setup at SS missed on rx_data inputs behind hold buffers that the routed tree no longer needs; see top_signoff.rst.
   * - both
     - flat timing
     - +10.8
     - 0
     - +8.9
     - \-
     - \-
     - \-
     - All eight tiles with their parasitics, between registers, every mode; port budgets are judged at each level.
   * - top
     - final (ECO)
     - +9.8
     - 0
     - +8.0
     - 0
     - 0
     - \-
     - Scripted ECO after detailed routing: 1,413 hold buffers out of port paths under 25 ps of SS setup, every fed endpoint keeping 8 ps of FF hold; router clean.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - Layout unchanged, GDS now without timestamps: gatesim failed on the multidown run's idle remap count (30 for 29), a race of the bench's stimulus; see tile_gatesim_race.rst.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - SIGNOFF PASS after the bench drives that lane-down on a falling edge; see ldr_tile_signoff.txt.
   * - top
     - sign-off
     - +11.4
     - 0
     - +9.7
     - 0
     - 0
     - \-
     - Third full run, on the ECO'd layout: timing met in all twelve mode-corner sessions; ir failed (VDD 24.7% in the rows under the tiles, VSS 2.5% with sources missing the top bumps); see top_signoff.rst.
   * - top
     - sign-off (ir only)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Same layout, sources from the whole bump list: VDD 24.7%, VSS 2.06%, both in the rows of lane port buffers under the tiles.
   * - top
     - final
     - -15.1
     - -15
     - +10.5
     - 0
     - 0
     - \-
     - No rows under the tiles, lane port buffers out, grouped M8 and M9 straps (f367de7 without the gate move): rx_ready[7] missed, its gate placed 130 um west of both its pins; see top_ir_drop.rst.
   * - top
     - final
     - +7.3
     - 0
     - +10.0
     - 0
     - 0
     - \-
     - rx_ready gates above the tiles' in_ready pins (f367de7); the ECO took out 2,828 hold buffers.
   * - top
     - final (ECO trial)
     - +7.3
     - 0
     - -7.4
     - 0
     - \-
     - \-
     - The port ECO with every port endpoint a candidate: 5,884 buffers out, hold lost; rejected, see top_hold_buffers.rst.
   * - top
     - sign-off (ir only)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Layout of f367de7: VDD 1.12%, VSS 1.00% against 1.6% (the run's FAIL was only the stale pending row); see top_ir_drop.rst.
   * - top
     - sign-off (electrical only)
     - +6.9
     - 0
     - +9.9
     - \-
     - \-
     - \-
     - Layout of f367de7: the twelve timing sessions ran (worst setup SS tile lane_down_q to relay, hold FF on a shift path); the run was stopped by hand in its last session, before its verdict, to keep memory for the full run.
   * - top
     - placement
     - -222.8
     - -4,005
     - +24.5
     - \-
     - \-
     - 13,576
     - Scan hops: the chains walked as one spanning forest and cut in four, register groups drawn together across
       their gaps, stray runs moved to another chain and flops to their chain neighbours; 34 hops over 15 um down to
       none (worst 108.43 to 13.93 um); see top_scan_hops.rst.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - make signoff from a clean checkout of a1465d5: SIGNOFF PASS, figures unchanged; see ldr_tile_signoff.txt.
   * - top
     - sign-off
     - +6.9
     - 0
     - +9.9
     - 0
     - 0
     - \-
     - Fourth full run, same checkout: ir met (VDD 1.12%, VSS 1.00%), timing met in all twelve sessions, electrical failed only port_buffers (tile pins taken as logic, now a tool row); ended by the stop in the exceptions audit; see top_signoff.rst.

   * - top
     - final
     - +3.0
     - 0
     - +10.0
     - 0
     - 0
     - \-
     - df0caa7: fill with decoupling cells first, 574,361 fill cells (4,892,669), DEF 220 MB (594); worst path the same, 4.2 ps slower; see top_fill.rst.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - Release run, clean checkout of df0caa7: SIGNOFF PASS; under --release SIGNOFF PASS with record passing; see ldr_tile_signoff.txt and release_1.0.rst.
   * - top
     - sign-off
     - +6.9
     - 0
     - +9.9
     - 0
     - 0
     - \-
     - Release run, same checkout, 3 h 40 min: every check reported; SIGNOFF FAIL on clock slew at TT (79.9 ps on SRAM 0's leaf, now pending), port buffers open as the tool row; see top_signoff.rst and release_1.0.rst.
   * - top
     - final
     - +6.4
     - 0
     - +10.6
     - 0
     - 0
     - \-
     - Scan hops merged into the flow of 646ebb9: the routed trial again, worst hop 21.65 um (timing repair behind the tree moved port 7's relay registers) and hold buffers on 189 lane outputs; see top_scan_hops.rst.
   * - top
     - final
     - +2.3
     - 0
     - +10.2
     - 0
     - 0
     - \-
     - Chains ordered again after the repair on global routes, lane output nets kept from repair: the routed top passes the floorplan check (worst hop 13.93 um, no lane output with a cell) and the scan-shift simulation; see top_scan_hops.rst.
   * - top
     - sign-off (electrical only)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Layout of df0caa7 with signoff 1.6d: port_buffers names the same 5,249 ports; the tool row stays.
   * - top
     - final
     - +8.8
     - 0
     - +10.6
     - 0
     - 0
     - \-
     - Clock step with each SRAM leaf's buffer made BUFx12f: SRAM 2's pin still at 63.1 ps at TT; rejected, see top_sram_clock.rst.
   * - top
     - final
     - -2.6
     - -2.6
     - +9.6
     - 0
     - 0
     - \-
     - Clock step with a leaf buffer of its own for each SRAM pin: 31.4 ps at TT, but the new tree cost ``rx_valid[6]`` its setup; rejected.
   * - top
     - final
     - +3.0
     - 0
     - +1.8
     - 0
     - 0
     - \-
     - The same leaves by ECO on the routed release layout: 32.0 ps at TT, two shift hops under the 8 ps routed margin, which neither hold repair could mend; kept.
   * - top
     - final
     - +2.3
     - 0
     - +10.2
     - 0
     - 0
     - \-
     - 8556856: scan-hop flow and SRAM leaf ECO together; floorplan check passed (worst hop 13.93 um), 31.0 ps at TT, 27,634 hold buffers (28,516); the layout of release 1.1.
   * - top
     - final
     - +4.7
     - 0
     - -6.2
     - \-
     - 2
     - \-
     - Hold repair with the kit's delay cells (HB1xp67 to HB4xp67, all thresholds): 22,467 hold cells (27,634), but some lane inputs under the tiles got none and missed hold, and two M1 corner-spacing faults stayed; rejected, see top_hold_buffers.rst.
   * - top
     - final
     - +6.1
     - 0
     - +10.4
     - \-
     - 1
     - \-
     - The same with a second hold pass of plain buffers in each repair stage: hold met, one M1 fault at an HB4xp67 input pin; rejected.
   * - top
     - final
     - +2.4
     - 0
     - +9.2
     - \-
     - 0
     - \-
     - The same without HB4xp67: clean, 23,347 hold cells, but leakage at TT up 3.4% from SLVT delay cells; rejected.
   * - top
     - final
     - +4.0
     - 0
     - +8.7
     - \-
     - 0
     - \-
     - HB1xp67 to HB3xp67 in RVT alone: 21,029 hold cells (1,402.6 um2 against 2,255.8), leakage at TT 0.568 mW (0.585), floorplan check passed; kept, sign-off not run.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - Release run, clean checkout of 8556856: SIGNOFF PASS, and PASS under --release; see ldr_tile_signoff.txt and release_1.1.rst.
   * - top
     - sign-off
     - +19.5
     - 0
     - +5.2
     - 0
     - 0
     - \-
     - Release run, same checkout, under --release, 3 h 15 min: clock slew 30.2 ps, drop 1.15% / 0.80%, 273.4 mW; SIGNOFF FAIL on one V0.M1.AUX.3 marker (now listed) and the port-buffer tool row; see release_1.1.rst and top_drc_v0.rst.
   * - top
     - final
     - +14.5
     - 0
     - +1.5
     - 0
     - 0
     - \-
     - Trial with signals from M2: the deck passes in the release run's windows (no V0.M1.AUX.3), but the worst scan hop is 24.41 um and hold is under the routed margin; see top_drc_v0.rst.

   * - top
     - final
     - +3.9
     - 0
     - +10.5
     - 0
     - 0
     - \-
     - Signals from M2, delay cells, every scan flop held through repair (cc032dd): worst hop 13.93 um, but 28,582 hold cells; its sign-off run was stopped for the next; see top_scan_hops.rst.
   * - top
     - final
     - +5.8
     - 0
     - +9.6
     - 0
     - 0
     - \-
     - Flops sent back to their placed spots (b1890a0): worst hop 13.96 um, 23,330 hold cells (1,540.5 um2). Sign-off: SIGNOFF FAIL on the record's cell area alone (renewed), electrical open on the tool row; setup +11.0 ps, hold +2.0 ps, drc passed at three seeds; see top_signoff.rst.
   * - top
     - sign-off
     - +11.0
     - 0
     - +2.0
     - 0
     - 0
     - 14,819
     - Release 1.2 (d630baf, the layout of b1890a0 file for file) under the release bar: SIGNOFF FAIL on electrical alone, the listed port-buffer tool row; record passed; tile PASS, also under the bar; hand-off read back; see release_1.2.rst.
   * - top
     - final
     - +4.6
     - 0
     - +10.3
     - 0
     - 0
     - \-
     - Lane-input hold pad of 8 ps in the repair stages (d6dbf98): worst lane-input hold in the flow +21.5 ps, 23,657 hold cells (1,559.7 um2). Sign-off of slack, clocks and electrical only: setup +11.0 ps, hold +6.0 ps (an rx input, was +2.0 on a lane input), clock slew 30.3 ps; deck clean in its 488 windows; the full run was stopped for memory beside the release run; see top_signoff.rst.
   * - top
     - sign-off
     - +11.0
     - 0
     - +6.0
     - 0
     - 0
     - 15,094
     - Release 1.3 (7363430; sign-off run of fc40471, the layout of d6dbf98 file for file) under the release bar: SIGNOFF FAIL on electrical alone, the listed port-buffer tool row (5,254 ports); record passed; clock slew 30.3 ps, port skew 21.5 ps, drop VDD 1.12% VSS 0.71%, 268.7 mW; deck clean in five draws (seeds 1 to 5, about 1,033 of 2,438 windows); tile PASS, also under the bar; hand-off read back; see release_1.3.rst.
   * - tile
     - final
     - +7.7
     - 0
     - +10.1
     - 0
     - 0
     - 6,054
     - Lane outputs loaded with 4.35 fF, the die pin and the top's measured wire (design review L3): 640 BUFx2, 12 BUFx3 and 4 BUFx4 port buffers, 32,398 cells; worst lane output setup 6.4 ps at SS on one output behind a hold buffer (12.4 ps at 4 fF on d6dbf98); see tile_lane_load.rst.
   * - top
     - final
     - +10.1
     - 0
     - +10.5
     - 0
     - 0
     - \-
     - Top on that tile: 117,466 cells (24,806 hold cells), lane output loads 4.25 to 4.32 fF, lane load check passed; floorplan check failed on one scan hop of 26.92 um in the centre control band; sign-off not run; see tile_lane_load.rst.
   * - top
     - final
     - +4.7
     - 0
     - +10.4
     - 0
     - 0
     - \-
     - Same top with the scan repair sending back a flop that placement improvement moved into a long hop (SRAM 0's ce_q, 23.5 um): worst hop 13.85 um, floorplan check passed, chains 4,623 x 4, 118,398 cells (27,696 hold cells); main's layout with the same flow has the MD5 sums of its own build; sign-off not run; see Top: scan hops, lane output load.
   * - top
     - final (analysis)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Hold cells of main's layout of d6dbf98 (23,657) against the trial with the 4.35 fF tile and the flop sent back (27,696), by class and stage: +5,154 at global route, where the port budgets' reference, ranked without wires, sat 8.5 ps early in the trial and 10.6 ps late in main, and where the new tree parts gather, write and SRAM registers near the root; rank the reference on the stage's wires proposed, not laid out; see Top: hold buffers by path class, why the count swings between layouts.
   * - top
     - global route
     - -19.2
     - -63
     - +4.7
     - 0
     - \-
     - \-
     - Main's top with the port budgets' reference ranked on each stage's wires (798920f): the reference within 0.2 ps of the mean at the tree, global route and detailed route (main +0.2, +10.6, +6.9 ps), but 23,543 hold cells at global route against main's 21,472 (rx inputs +1,298, port 7's ingress into gather stage 6 +452) and setup -19.2 ps at rx_ready[7] against -6.0 ps; stopped before the detailed-route repair; main's finish timed with the reference on wires reads -25.1 ps at rx_ready[4] and +3.7 ps rx hold; sign-off not run; see Top: hold buffers by path class, trial: the reference chosen on the stage's wires.
   * - top
     - final
     - +4.8
     - 0
     - +8.0
     - 0
     - 0
     - 14,799
     - Main's top with the clock trunks kept to M6 and M7 in global routing (e4f4b8d): the global-route estimate puts the tree 18.4 ps at FF behind the routed tree against 58.8 ps on main, and global route adds 6,311 hold cells against 8,810 with setup +5.4 and hold +3.4 ps against -6.0 and -2.9 ps; the finish has 18,547 hold cells against 23,657 and 107,876 logic cells against 112,873, but every round of the routed repair that padded hold was undone, because the limit repair in each round rebuffers long wires across the die and cost 56 to 72 ps of setup, and 29 fast hold endpoints stayed under the 8 ps margin (+1.5 ps); with a hold step at the end of the port ECO (54ec07b), a delay cell in front of each end left under the margin, the finish reads +4.8 / +8.0 ps with no end under the margin and 18,576 hold cells, and main's ECO and finish come out byte for byte; sign-off not run; see Top: hold buffers by path class, clock arrivals at global route.

   * - top
     - final
     - -53.2
     - -6,138
     - +8.3
     - 0
     - 0
     - 15,252
     - RTL mends (09c752a), top laid out again with the flow of release 1.3: -8.7 ps after detailed routing, but the port ECO took out the BUFx2 ahead of 30 to 55 um wires to four tile lane inputs and left an HB1xp67 to drive them (106 ps on lane_down[25]); 28,637 hold cells; see top_rtl_mends.rst.
   * - top
     - final
     - -22.0
     - -5,845
     - +8.3
     - 0
     - 0
     - 15,252
     - ECO keeps a buffer whose driver is a delay cell and whose wire is over 10 um (5c25710), and puts a buffer back on a port that repair left without one (4963455, rx_data[2377]); -5.2 ps at SS in a session with the slow corner alone; see top_rtl_mends.rst.
   * - top
     - sign-off
     - -8.8
     - -181
     - +7.3
     - 0
     - 0
     - 15,252
     - Sign-off of 4963455, stopped after slack: setup missed on 78 rx inputs into the ingress registers in func, capture and mbist, through two or three delay cells each; electrical open on the tool row alone; see top_rtl_mends.rst.
   * - top
     - final
     - +2.2
     - 0
     - +8.3
     - 0
     - 0
     - 15,252
     - ECO threshold step (6d7fa2e): port paths still under 15 ps move cells from R to L to SL while the fed endpoints keep the hold floor, 1,296 steps on 900 paths, nothing routed again; see top_rtl_mends.rst.
   * - top
     - sign-off
     - +13.5
     - 0
     - +7.3
     - 0
     - 0
     - 15,252
     - Sign-off run of b8ca0f2 on the layout of 6d7fa2e with --record: SIGNOFF FAIL ldr_top (not signed off): 27 passed; failed: levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record (levels: the tile run, started beside it, had no report yet; --only levels afterwards passes), the listed port-buffer tool row (5,248 lane outputs) open; clock slew 29.4 ps, port skew 20.7 / 21.4 ps, drop VDD 0.93% VSS 0.70% without the tiles' current (1.56% / 0.94% with it on half the bumps), 267.1 mW; deck clean in two draws; see top_rtl_mends.rst and release_1.4.rst.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - Run of b8ca0f2 on the layout of release 1.3 beside the top's: SIGNOFF PASS; the run on the RTL mends before 2a23767 had failed gatesim in five runs from random start states, a TAP start that the bench's reset held from time zero did not clear; see top_rtl_mends.rst and ldr_tile_signoff_b8ca0f2.txt.
   * - top
     - final
     - -30.5
     - -451
     - +9.5
     - 0
     - 0
     - \-
     - Trial: small far scan trees moved at the stitch (top_scan_far_trees_trial.patch): the two 35 um hops went, but the layout from legalization on came out -30.5 ps at the finish (lane-down relay of tile 7, SRAM 1 write data behind hold cells, SRAM 0 read); not adopted; see top_scan_run_eco.rst.
   * - top
     - final
     - +2.2
     - 0
     - +8.3
     - 0
     - 0
     - 15,252
     - Scan run ECO on the routed design (5bdbc32): the four flops that chain 1 entered and left across 35 um move beside their chain neighbours (26.8 ps worst slack after); worst routed hop 13.93 um; the rest as 6d7fa2e; see top_scan_run_eco.rst.
   * - tile
     - sign-off
     - +33.1
     - 0
     - +8.9
     - 0
     - 0
     - 5,984
     - Run of 7955d12 (make signoff-tile, -j 6), before the top's: SIGNOFF PASS ldr_tile: 28 passed, in 32 min; see ldr_tile_signoff_7955d12.txt.
   * - top
     - sign-off
     - +12.2
     - 0
     - +7.3
     - 0
     - 0
     - 15,253
     - Run of 7955d12 on the layout of 5bdbc32 (make signoff-top, -j 11), after the tile's: SIGNOFF OPEN ldr_top (not signed off): 29 passed; open: electrical (the listed port-buffer tool row, 5,248 lane outputs); levels and record passed; drop VDD 1.12% VSS 0.70% with the tiles' current, busiest bump 10.56 / 17.02 mA; 267.2 mW; clock slew 29.5 ps; deck clean in 488 windows; 4 h 58 min; see top_scan_run_eco.rst and ldr_top_signoff_7955d12.txt.

Records
-------

* tile_first_route.rst: fillers of every threshold, hold on extracted wires.
* tile_ir_drop.rst: the tile's drop share and the M7 strap pitch.
* top_placement_first.rst: scan ports, tile in_ready to rx_ready and the RTL long paths.
* top_global_route.rst: repair on global routes and the 60,000 buffers.
* top_detail_route.rst: horizontal tracks beside the SRAM columns.
* mutants_first.rst: the first mutant draw on the top.
* top_tile_edges.rst: hold at the lane pins and the wires into the tiles' edge pins.
* top_signoff.rst: the top's sign-off runs and what each one changed, and the ECO on the port paths.
* tile_gatesim_race.rst: the idle remap count and the edge that samples a lane-down.
* top_fourstate_gates.rst: the TAP synchronizers' reset and the four-state check of both routed netlists.
* top_ir_drop.rst: the top's static drop before and after the rows under the tiles went, with drop maps.
* top_hold_buffers.rst: the top's hold buffers by path class, the ECO trial, the kit's delay cells in hold repair and why the count swings between layouts, and the clock arrivals at global route.
* top_scan_hops.rst: the top's long scan hops by class, and the chain order and flop moves that remove them.
* handoff_readback.rst: the hand-off views read back as an integrator would.
* signoff_wall_time.rst: the wall time of make signoff from a clean checkout.
* mutant_survivors.rst: equivalence proofs of the argued mutant survivors, two proved and three open.
* top_fill.rst: the top's fill with decoupling cells first, and what it did to the sign-off's run time.
* release_1.0.rst: the release run, its verdicts, own checks and hand-off files.
* release_1.1.rst: the release run of 8556856, its verdicts, own checks and hand-off files.
* release_1.2.rst: the release run of d630baf, its verdicts, own checks and hand-off files.
* release_1.3.rst: the release run of release 1.3 (sign-off of fc40471, hand-off at 7363430), its verdicts, own checks and hand-off files.
* ldr_top_signoff_release_1.3.txt and ldr_tile_signoff_release_1.3.txt: the sign-off excerpts of release 1.3.
* top_drc_v0.rst: the V0.M1.AUX.3 marker of release 1.1 and the trial that routes signals from M2.
* top_sram_clock.rst: the SRAM clock leaves, three ways to mend the clock slew, and the port budgets' reference.
* tile_lane_load.rst: the load on the tile's lane outputs in the routed top, its effect on the tile, and the layout built with it.
* ldr_top_signoff_b1890a0.txt and ldr_tile_signoff_b1890a0.txt: the sign-off excerpts of the run of b1890a0.
* ldr_top_signoff_release_1.2.txt and ldr_tile_signoff_release_1.2.txt: the sign-off excerpts of release 1.2.
* ldr_top_signoff_d6dbf98_partial.txt: the slack, clocks and electrical run on the layout of d6dbf98.
* top_rtl_mends.rst: the top laid out again for the RTL mends of 09c752a, the three ECO changes it took, the bench's reset at time zero, and the sign-off runs of 4963455 and b8ca0f2.
* release_1.4.rst: release 1.4, its sign-off run (b8ca0f2), own checks and hand-off files.
* ldr_top_signoff_b8ca0f2.txt and ldr_tile_signoff_b8ca0f2.txt: the sign-off excerpts of the run of b8ca0f2.
* top_scan_run_eco.rst: the top's scan hops of 35 um, the trial at the stitch (top_scan_far_trees_trial.patch), the scan run ECO on the routed design, and the sign-off run of 7955d12.
* bench_gather_stop.rst: a gather that stops after every word passed every run, the check of the rises of rx_ready in a stall window that catches it, and make bench-mutant-one-below.
* ldr_top_signoff_7955d12.txt and ldr_tile_signoff_7955d12.txt: the sign-off excerpts of the run of 7955d12.

The pictures are ldr_top_floorplan.png (floorplan of the layout of 5bdbc32, written by make ldr_top-floorplan-picture), ldr_tile_routed.png (routed tile), ldr_top_routed.png (routed top, M4 to M7 and outlines) and
ldr_top_placed.png (an earlier placed top). Sign-off excerpts are in ldr_tile_signoff.txt and ldr_top_signoff.txt.
