Top: layout of the RTL mends
============================

Commit 09c752a mends two defects of the top's RTL: the empty commit of a failing port no longer sets the port's
commit event (``IRQ_STATUS`` bit 8+p), and the TAP loads the instruction, the SCANCFG bypass and the MBIST start on
the falling ``tck`` edge in its update state. The tile is unchanged; its layout is that of release 1.3 file for file
(tile flow +14.9 / +8.7 ps). The top was laid out again from synthesis with the flow as it stood at release 1.3
(layout of d6dbf98). The layout runs took 6 to 10 minutes at 8 threads; each figure below names the commit of the
flow that made it.

First layout (09c752a)
----------------------

Synthesis gave 53,257 cells (53,250 at release 1.3). The thirteen TAP flops on the falling edge map to the same
DFFASRHQNx1 cells behind the clock's inverter as ``tap_tdo`` already did; the TAP stays off the scan chains.

The finish read -53.2 ps of setup at SS (both corners loaded), against -8.7 ps after detailed routing. The port
ECO had made it worse: it credits each hold buffer that it takes out with that buffer's delay, but on four lane
inputs of tiles 0 to 4 it took out the BUFx2 that drove a 30 to 55 um wire to the tile pin, and the HB1xp67 ahead
of it then drove that wire (106 ps on ``lane_down[25]``). Three runs from the same routed database told the causes
apart (finish setup, both corners / slow corner alone):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Routed database of 09c752a, then
     - Both corners
     - SS alone
   * - finish straight after detailed routing
     - -8.7 ps
     - -6.3 ps
   * - ECO with the SRAM clock leaves only
     - -26.1 ps
     - -6.8 ps
   * - ECO as at release 1.3
     - -53.2 ps
     - -33.9 ps
   * - ECO that keeps a buffer whose driver is a delay cell and whose wire is over 10 um (5c25710)
     - -22.0 ps
     - -5.2 ps

The two columns differ because each session picks its own port reference register (the one nearest the mean
arrival), and the registers differ in their early-late spread: the two-corner pick launches the port paths 19 ps
later at SS. Commit 5c25710 keeps those buffers in.

The own port-buffer check then failed on ``rx_data[2377]``, whose two buffers the repair after the clock tree had
taken out (present at 6_detail_place, gone at 7_cts). Commit 4963455 has the ECO put a BUFx2 back on any signal
port left without a buffer: one port here, 3.2 ps of setup and 55.4 ps of hold left on its path.

The tile's run on these commits failed gatesim in five runs from random and all-ones start states: a TAP MBIST start
that nobody requested. The testbench held ``rst_n`` low from time zero, and a simulator applies an asynchronous clear
only at an edge; the first falling ``tck`` edge of the bench came after the first reset's release, so the TAP's
falling-edge start flops kept their start state. Commit 2a23767 starts ``rst_n`` high in the bench. With that, the
twelve runs pass from the all-ones state as well (``make bench-assert BENCH_START=1``).

Sign-off run of 4963455 (stopped)
---------------------------------

The top's run (``--record``, -j 8) was stopped after 49 minutes, once slack had ended:

.. code-block:: text

   OPEN  electrical   24 of 25 items passed, 2324 s
           fail port_buffers: 5248 ports meet logic with no buffer or pad between: lane_active[0], ... [open: tool: ...]
   FAIL  slack        81 of 84 items passed, 2336 s
           fail setup/func/SS: -0.00882 ns (at least 0), rx_data[2425] to gen_port[3].u_ingress.data_q[505]$_DFF_P_/D; 78 of 43273 endpoints miss, by 0.1812 ns in all

Setup missed by 8.8 ps in func, capture and mbist, on 78 rx_data inputs into the ingress registers. Hold was +7.3 ps
at FF (an SRAM address pin). Lock, size, design, structure, bench, placement, coverage, crossings, rtl, equiv,
gatesim, power, grid, macros, mutants, parasitics, corners, lvs and ir had passed; drc, exceptions, clocks, sdc,
constrained, levels, goals and record had not run.

The worst path ran through two HB3xp67 and one HB2xp67 (230 ps at SS) that hold repair had put in before the tree was
routed. With the fast corner alone its hold slack was 41 ps, but the ECO's buffer step could take none out, since one
HB3xp67 costs about as much hold as stood above the 8 ps floor. Sign-off read this path 13 ps above the flow's
two-corner session and 6 ps below its slow-corner session.

Commit 6d7fa2e ends the ECO with a threshold step: each port path still under 15 ps at SS moves its cells one
threshold step at a time (R to L to SL), undone when an endpoint that the cell feeds falls under the hold floor. The
footprints stay, so nothing is routed again. On the same routed database: 1,296 steps on 900 port paths, none left
under 15 ps; the finish reads +2.2 / +8.3 ps with both corners, and +8.3 ps hold at FF alone.

Sign-off run of b8ca0f2
-----------------------

The layout of 6d7fa2e, rebuilt in the main build folder (the DEF's MD5 equal to the trial's), went to sign-off at
commit b8ca0f2, which adds the testbench cases of the mends and the RTL freeze rows of the specification. Both levels
ran from 01:34 UTC on this machine, the top with ``--record -j 10``, since its cell area, 15,252 um2 against 14,819 in
the record, had moved by more than 2%, and the tile with ``-j 4``, beside it:

.. code-block:: sh

   signoff run signoff/ldr_top.toml --record -j 10 --out build/signoff/ldr_top
   signoff run signoff/ldr_tile.toml -j 4 --out build/signoff/ldr_tile

The tile's run ends ``SIGNOFF PASS ldr_tile: 28 passed`` in 49 minutes (ldr_tile_signoff_b8ca0f2.txt); its layout is
that of release 1.3, and the bench's workload now takes 1,727 cycles.

The top's run ended at 05:46 UTC with ``SIGNOFF FAIL ldr_top (not signed off): 27 passed; failed: levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record`` (ldr_top_signoff_b8ca0f2.txt). Levels failed: the tile's run had been
started beside the top's and had not written its report when the top's run began, so the top found no tile run for
the tile's GDS, and its power figure left the tiles out for the same reason. Run alone afterwards with their own
output folders, ``--only levels`` passed and ``--only power --record`` renewed the power figure with the tiles
counted. The other item outside PASS is the port-buffer item of electrical, the listed tool row, which names the
5,248 lane outputs; every lane input now has a hold cell of the top. The record was renewed in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run of fc40471)
     - Run of b8ca0f2
   * - Setup, worst of all modes (SS)
     - +11.0 ps
     - +13.5 ps (``rx_data[1875]`` into port 2's ingress ``data_q[595]``)
   * - Hold, worst of all modes (FF)
     - +6.0 ps (``rx_data[3184]``)
     - +7.3 ps (SRAM0's ``addr_in[6]`` from its address register)
   * - Static drop VDD / VSS
     - 1.12% / 0.71%
     - 0.93% / 0.70%, without the tiles' current
   * - Placed cells, cell area
     - 112,873, 15,094 um2
     - 118,840, 15,252 um2
   * - Router violations, deck markers judged
     - 0, 0
     - 0, 0 (488 of 2,438 windows)
   * - Clock slew at TT, worst clock pin
     - 30.3 ps
     - 29.4 ps, none over 60
   * - Port skew (``clk``), SS / FF
     - 21.5 / 21.4 ps
     - 20.7 / 21.4 ps
   * - Power at TT on the workload
     - 268.7 mW
     - 267.1 mW

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Four-state, RTL and both routed netlists
     - 0 unknown control outputs
   * - Scan shift through every chain (routed netlists)
     - 36 of 36 chains
   * - SLVT share
     - tile 5.55%, top 7.94%, all 6.31% (limit 32%)
   * - Insertion delay, top and tile (SS, derated)
     - 579.0 ps (cap 645), 238.9 ps (cap 380)
   * - Port buffers across the tile boundary
     - 5,415 ports at a buffer of the top, 5,248 at a tile pin with the tile's buffer, none without
   * - Lane pins on their M5 tracks
     - 5,376 pins, none sharing a track
   * - Routed floorplan checks, tile and top
     - tile passes; the top misses the scan hop limit (35.34 um against 15 um, chain 1), listed in signoff/pending
   * - Flat timing across the hierarchy, between registers
     - +15.3 ps setup at SS, +7.3 ps hold at FF (with the port budgets +5.4 / +7.3 ps)

The top carries 28,637 hold cells (1,895.2 um2) against 23,657 (1,559.7 um2) in release 1.3, and 118,840 cells in all
against 112,873.

The drop analysis on every other bump of each rail (``make ir-checkerboard``) reads VDD 1.56% and VSS 0.94%, as on the
layout of b1890a0. Not run on this layout: the testability study. A second draw of the deck (``signoff run --only drc --seed 2 -j 3``, own output folder, 100 min) passed in its 488 windows.

``make check-faults`` in the same build (5 min 37 s): 15 of its 16 bad inputs failed as they must. The sign-off
guard's bad input (``signoff-current-fault``) failed for another reason, because the top's run had written no report
yet; it was not run again. ``make lane-output-load`` fails as listed (4.250 to 4.323 fF against 4 fF), and ``make
bump-current`` on the run's drop analysis gives the busiest bump 9.66 mA on VDD and 9.62 mA on VSS, against 10.59 and
17.09 mA in the run of fc40471: that analysis, like the power figure, left the tiles' current out (see above), so its
drop and bump currents are low. The drop on every other bump, from a run made after the tile's, counts the tiles and
reads VDD 1.56% and VSS 0.94%. A run of ir alone after the tile's had not ended when this was written.

The test command of CI (``.ci/run`` with an empty HOME) passed on a clean clone of 4963288 in 47 min 48 s, beside the
top's sign-off run, and rebuilt both layouts with the same MD5 sums as the main build folder (top DEF, tile GDS).
