Top: sign-off runs
==================

The first full run of the routed top (layout of commit 9d3fb9d) passed lock, size, design, bench, equivalence, the RTL
comparison, gate-level simulation, coverage and mutants, and failed three checks before it was stopped:

* structure: 23 AHB-Lite inputs that the register port ignores (the low address bits, burst, protection, htrans[0]
  and write-data bits above 18) and five read-data bits that are 0 in every register. They are listed under
  [[allow]] with their reasons.
* placement and lvs: nine cells and three n-wells without a tap, in the row pieces that the band above and below each
  tile had left in the channels, whose end taps fell into the tiles' keep-outs. The band is now cut over the tile's
  keep-out as well, so the pieces in the channels keep their taps.
* crossings: the top had no [[crossing]] entries. The handshakes are listed as synchronizers, their held data as
  qualified, the reset pins as reset, and six crossings as other or static with their reasons. These six are not
  verified by the check: the test-mode reset mux (whose mapped form keeps a consensus term of the pin and the
  synchronizer), the asynchronous clears of the TAP and of the MBIST handshake's tck half, scan_in into the tiles and
  the SRAM bypass.

A session of our own in shift mode then showed hold misses of up to 152 ps at FF on the functional crossings between
clk and hclk. In shift the two clocks are one tester clock, so these paths are timed, but they end on the D pins of
scan flops, which capture nothing while scan_en is 1. The shift constraints now set them false for hold; the chain
crossings through the lockup latches onto SI keep their checks. The run was stopped and started again on the layout
of commit 5da72b2.

The second run was stopped by the end of a working session after 2 h 4 min. By then lock, size, structure,
design, bench, equivalence, the RTL comparison, coverage, gate-level simulation, placement, mutants, power, DRC, LVS,
grid, macros and crossings had passed, and ten of the twelve timing sessions had ended. Hold was met (+9.3 ps at FF,
on lane_down and lane_credit into the tiles), but setup at SS missed by up to 4.2 ps in func and mbist, on rx_data
inputs into the ingress registers of ports 3 and 4. 1,165 port endpoints had less than 15 ps.

The flow had read +10.3 ps on the worst of these paths. The data path delays agreed within 0.1 ps; the difference
was the reference register of the port budgets. The flow times SS and FF in one session, so one register serves
both corners, while sign-off picks the register nearest the mean arrival at each corner on its own extraction; its
SS reference arrived 12 ps later. On these paths the fast reference was about 12 ps later too, which gives hold the
same margin. Each of the failing paths ran through three to six hold buffers (BUFx2 and BUFx4) that the repair
after the clock tree had put in. On the routed tree the same registers had 30 to 50 ps of hold slack at FF.

ECO on the routed top
---------------------

A scripted stage (``flow/eco.tcl``, stage 9_eco) now runs between detailed routing and the finish. For every port
endpoint under 25 ps of SS setup slack, it walks the worst path from the register back to the port and takes out
hold buffers until the register reaches 25 ps, as long as every endpoint that a buffer feeds keeps 8 ps of FF hold
slack on the flow's extraction. The touched nets are routed again in detail. On the layout of commit e0c03b0 it took
out 1,413 buffers at 1,413 endpoints. 19 port endpoints stay under 25 ps, the worst at +12.1 ps; 18 of them are
port 0 rx_data inputs with long wires and no hold buffers, and one is port 5's rx_valid. The second run had timed
those five that were checked at +10.6 to +17.0 ps. The router ended with no violation, and the finish
reads +9.8 ps setup and +8.0 ps hold. Port 0's paths showed no reference offset in the second run, so they were
left as they are.

The third run
-------------

The third full run started on the layout of commit e0c03b0 (the repository at commit 14c0f8c), after the tile had
passed a full run again (see ldr_tile_signoff.txt). Timing is met in all twelve mode-corner sessions: setup +11.4 ps
at SS and hold +9.7 ps at FF, so the ECO answered the miss with the margin that the flow had aimed for. Every other
check that ended passed, except the static IR drop (excerpt in ldr_top_signoff.txt):

* VDD: 24.7% (173 mV) at the lane output buffers under tile 0. 18,681 supply pins are over the limit, all but a few
  dozen of them in the rows from y = 0.54 to 5.1 um, along the whole width. The three rows under the tiles run across
  every tile, but the straps are cut for 1.08 um below each tile over its width and keep-out, so that the router
  reaches the tiles' edge pins on M5; these rows reach the grid only along their M1 and M2 rails, from channel to
  channel, 116 um apart. The lane output buffers there switch with the lane data.
* VSS: 2.5% (17.4 mV) near the north edge. The sign-off configuration's VSS sources stopped at the bump at
  y = 150 um and its VDD sources at 175 um: they had been written from the bump list of an earlier, lower die and
  not again after the die grew to 230 um. They are now written from the current list (525 VDD and 420 VSS points).

A run of the ir check alone on the same layout, with the sources written again from the whole bump list, stopped
on a VDD source 4 um past the top of its strap (a bump at y = 225 um, whose pad would leave the die) and put the
worst VSS drop at 2.06% in the rows under the tiles too. The bump list now gives each strap's extent and leaves out
a pad that does not fit; the sources have 420 points on each net. With them, the ir check alone (output in
build/so_ir, a run of its own) gives VDD 24.7% (173 mV) and VSS 2.06% (14.4 mV), both in the rows under the
tiles, so the north edge is fed and the open item is the supply of those rows.

When this record was written, the run's checks of routing, clocks, SDC, constraints, exceptions, levels and the
record were still running (the exceptions audit of the top had run for over an hour); ldr_top_signoff.txt holds the
lines printed until then.

Neither needs a change to the timing. The VDD fix needs a supply path for the rows under the tiles that keeps the
tiles' edge pins reachable, for example an M4 strap over each of their rails with vias down to M2 at the channels and
between the pin columns, and then a new layout and a full run.

The fourth run
--------------

The drop fix and the rx_ready gate placement (runs/top_ir_drop.rst) gave a new layout at commit a1465d5. We ran
``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` once from a clean checkout of that commit with an empty build
folder. Both layouts came out bit for bit as in the working build (same top DEF and tile GDS hashes). The tile passed
its whole run (SIGNOFF PASS). On the top, every check that had ended when this was written passed but one:

* ir: VDD and VSS within 1.6% (the figures of the ir-only run, VDD 1.12% and VSS 1.00%).
* slack and corners: all twelve mode-corner sessions met, +6.9 ps setup at SS (the tile's ``lane_down_q`` into the
  relay register of port 4) and +9.9 ps hold at FF (a chain hop).
* electrical failed one item, port_buffers: 5,249 ports meet logic with no buffer or pad between. These are the
  5,248 lane outputs and one lane input that the floorplan joins straight to their tile pins, where the tile's own
  port buffer drives or receives them (its own sign-off passes the same item at each of those pins). The check takes
  the hardened block's pin as logic. The item is listed in signoff/pending as a tool row, and the own check
  ``make port-buffers`` stands in for it. If a buffer of the top's own is wanted at each lane pin, the rows under the
  tiles need a supply path of their own first.

The exceptions audit runs one mode at a time after the timing sessions. At this stop the audit of shift had run for
68 minutes and not ended, and those of func and capture waited behind it, so the checks exceptions, clocks, sdc,
constrained, routing, levels, goals and record have no result for this run. The run was ended by the stop.

The release run
---------------

Release 1.0 (commit df0caa7) changed only the top's fill (runs/top_fill.rst), and its run from a clean checkout was
the first to end with every check reported, after 3 h 40 min. Twenty-seven checks passed, among them slack (+6.9 ps
setup at SS on the same path as before, +9.9 ps hold at FF on a chain hop), ir (VDD 1.12%, VSS 1.00%), exceptions,
constrained, sdc, routing, levels and goals. Two did not:

* clocks failed its slew item at TT in every mode: 79.9 ps against 60 ps on the nine pins of leaf net
  ``clknet_leaf_154_clk``, a BUFx4f that drives SRAM 0's clock pin and eight registers. The flow hangs each SRAM's
  clock pin on the leaf of its read-issue register after the tree, and no step resizes that leaf's buffer for the
  SRAM pin's load. A session of our own at TT reads the same on the layout of a1465d5 (80.9 ps at ``we_q``), so the
  miss predates the fill change; the fourth run never reached this check. It is listed in signoff/pending and is not
  fixed: a stronger buffer on the leaf, or a leaf of its own for each SRAM clock pin, needs a new layout and run.
* electrical stays open on the port-buffer tool row, as in the fourth run, with the same 5,249 ports.

The verdict is ``SIGNOFF FAIL ldr_top (not signed off): 27 passed; failed: clocks; open: electrical``
(the release 1.0 excerpt, now replaced by release 1.1's in ldr_top_signoff.txt).

Release 1.1
-----------

The release run of commit 8556856 ran the top under the release bar (release_1.1.rst). The clock slew of release 1.0
is gone (30.2 ps at TT, no pin over 60) since each SRAM clock pin has a leaf of its own (top_sram_clock.rst), and the
scan order of top_scan_hops.rst is in. Setup is +19.5 ps at SS and hold +5.2 ps at FF, the drop 1.15% and 0.80%, and
power 273.4 mW at TT. The verdict is ``SIGNOFF FAIL ldr_top (not signed off): 28 passed; failed: drc, electrical``
(ldr_top_signoff.txt): one V0.M1.AUX.3 marker of the deck, which was not listed when the run began
(top_drc_v0.rst), and the port-buffer tool row, now naming 5,265 ports.

Signals from M2 (b1890a0)
-------------------------

Commit b1890a0 routes the top's signals from M2 (top_drc_v0.rst), gives hold repair the kit's delay cells
(top_hold_buffers.rst), and sends back to its placed spot each scan flop that repair moved into a long hop
(top_scan_hops.rst). It was laid out from a clean checkout with an empty build folder and eight threads (8 min 30 s
for both levels from synthesis), and the tile came out file for file as in release 1.1. The top ran without the
release bar, with eight jobs, in 3 h 18 min; the tile's sign-off ran beside it at the same commit.

The verdict is ``SIGNOFF FAIL ldr_top (not signed off): 28 passed; failed: record; open: electrical``
(ldr_top_signoff_b1890a0.txt). The tile's is ``SIGNOFF PASS`` (ldr_tile_signoff_b1890a0.txt).

* drc passed: no judged marker in the 488 windows of the run. We ran the deck twice more on the same GDS with other
  seeds (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own output folder), and both passed.
  The three draws overlap: placed by the bounding box of each window file's active layer (rounded to 1 um), they
  cover about 820 distinct windows of the die's 2,438 (483, 484 and 482 distinct places per draw; a few windows of a
  draw share a rounded place, so the count is approximate). The other windows were not checked.
* record failed on one figure: the cell area, 14,819 um2 against 15,714 recorded at release 1.0 (within 314), because
  the delay cells are smaller than the buffers that they replace. The file was renewed for that figure with
  ``signoff run --only placement --record`` on the same layout; the other figures stayed within their bands (setup
  +11.0 against +6.9 ps, hold +2.0 against +9.9 ps, power 267.4 against 270.4 mW).
* electrical is open on the port-buffer tool row, now naming 5,270 ports (5,248 lane outputs and 22 lane inputs that
  meet their tile pin with no cell of the top).

Figures: setup +11.0 ps at SS (every mode but shift), hold +2.0 ps at FF on ``lane_credit[33]`` into tile 4's pin,
clock slew 30.6 ps at TT (none over 60), port skew 20.7 ps (at most 34), drop VDD 1.12% and VSS 0.69%, power 267.4 mW,
placed cells 112,421, router violations 0.

Hold at sign-off fell from +5.2 ps (release 1.1) to +2.0 ps, on the same kind of path: a lane input into a tile pin,
timed against the tile's FF view. The flow's own hold on extracted wires was +9.6 ps. Sign-off read hold 5 ps under
the flow at release 1.1 (+5.2 against +10.2) and 7.6 ps under it here, so the flow's 8 ps routed margin does not carry
over to these port paths in full; this is not mended.

The own checks ran after it in the same build (make checks, the routed floorplan checks): all passed but the
port-buffer check, which counted only BUF cells as buffers and so failed on 635 lane ports whose only cell is a delay
cell. With delay cells counted (a later commit) it passes on the same databases: 5,393 ports buffered in the top, 5,270
at the tile's own buffer, none without. Flat timing: +10.7 ps setup at SS, +8.9 ps hold at FF between registers.
Scan shift passed through all 36 chains; the worst routed scan hop is 13.96 um. make handoff was not run on this
build: the tile's sign-off folder that the top's levels check read had been copied from the identical tile of the
run of cc032dd (stopped in favour of this one), and its file dates failed the hand-off's freshness test. The hand-off
of release 1.1 stands.

Lane-input hold pad (d6dbf98)
-----------------------------

In the run of b1890a0 sign-off read hold at FF as +2.0 ps on ``lane_credit[33]`` into tile 4's pin, where the flow's
finish read +9.6 ps on the same path. We set the two reports side by side:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``lane_credit[33]`` into ``gen_port[4].u_tile``, FF
     - Flow finish
     - Sign-off
     - Difference
   * - Reference register's clock arrival (launch)
     - 294.9 ps (``wdata_q[10]`` of SRAM 0's write register)
     - 292.8 ps (``u_gather`` stage 5, ``data_q[333]``)
     - 2.1 ps
   * - Tile clock pin, late
     - 213.8 ps
     - 219.2 ps
     - 5.4 ps
   * - Tile's hold time at the pin (FF view)
     - 65.1 ps
     - 65.1 ps
     - 0
   * - Slack
     - +9.6 ps
     - +2.0 ps
     - 7.6 ps

Two causes add up. The constraints take as reference the register nearest the mean clock arrival at every corner
loaded; the flow's repair sessions load SS and FF together and so pick one register for both, while sign-off picks
one per corner. And the clock reaches the tile's pin 5.4 ps later in sign-off, spread over the nine buffers of the
path (2.7 ps at one of them). The flow extracts and times with the router's own engines, sign-off with OpenROAD's on a
database read from the DEF. Over the die sign-off's net capacitance is 8% lower than the flow's, yet its clock arrives
later here, so the gap lies in delay calculation and the split of the wires into segments rather than in one setting
that we could align. Release 1.1 showed the same gap (5.0 ps) on the same kind of path.

Setup on these paths is not tight: every lane input has 78 ps or more at SS in the flow. Commit d6dbf98 therefore
makes the top's repair stages (tree, global route, detailed route and the port ECO) time the hold of
``lane_credit`` and ``lane_down`` against an input that arrives 8 ps earlier than the constraints say
(``lane_input_hold_pad`` in flow/ldr_top.tcl). Reports, views and the flow gate keep the constraints as they are. The
tile is untouched.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top
     - b1890a0 (release run of d630baf)
     - d6dbf98
   * - Worst lane-input hold, flow finish (``make lane-input-slack``)
     - +9.6 ps
     - +21.5 ps (``lane_credit[40]``)
   * - Lane inputs with a cell of the top
     - 106 of 128
     - 122 of 128
   * - Hold cells (all classes), area
     - 23,330, 1,540.5 um2
     - 23,657, 1,559.7 um2
   * - Finish setup / hold
     - +5.8 / +9.6 ps
     - +4.6 / +10.3 ps
   * - Worst scan hop, chains
     - 13.96 um, 4623/4623/4622/4624
     - 13.96 um, 4623/4623/4622/4624
   * - Sign-off setup, SS, every mode but shift
     - +11.0 ps
     - +11.0 ps
   * - Sign-off hold, FF, worst path
     - +2.0 ps (``lane_credit[33]``)
     - +6.0 ps (``rx_data[3184]`` into port 4's ingress)

The d6dbf98 layout came out the same with four threads (a trial build) and six (a clean checkout). Its sign-off
figures come from ``signoff run --only slack,clocks,electrical`` on that clean checkout's build
(ldr_top_signoff_d6dbf98_partial.txt). Slack passed in all 84 items, clocks in all 44 (clock slew 30.3 ps at TT, port
skew 21.5 ps at SS), and electrical is open on the port-buffer tool row alone (5,254 ports, six of them lane inputs
without a cell of the top). The deck ran on it alone (``signoff run --only drc``, the default draw of 488 windows) and found no
judged marker. The full sign-off of this layout was started beside the release run of d630baf and was stopped by the
kernel for memory within three minutes, with the release run kept, so its LVS, drop, routing and the rest have not run
on it. The worst hold path is now an rx input, the class that holds most hold cells. The flow's finish reads no path
below +10.3 ps, so sign-off reads this one at least 4.3 ps lower, and no pad is set for the rx inputs.
