Top: scan hops
==============

The top's four chains (32 to 35, 4,623 flops each) must keep every hop within 15 um, since none of them leaves the
partition. The routed top of the earlier floorplan had 28 hops over 15 um, the worst 69.93 um. On the current
floorplan and grid the placed top has 34, the worst 108.43 um. The figures of the three attempts are at placement
(6_detail_place), from the floorplan check and from the chain definition that the flow writes. Their timing is on
estimated wires (estimate_parasitics -placement) at SS, before the clock tree and timing repair. The routed figures
are in the last two sections.

The pictures are drawn by ``make ldr_top-scan-picture`` (scripts/scan_picture.py), which also lists the long hops in
the numbering of the picture. Chains 32 to 35 are blue, green, purple and orange, hops over 15 um are red, lockup
latches are black squares.

.. image:: top_scan_hops_before.png

Where the long hops were
------------------------

The top's registers stand in bands: the ingress, gather and scatter registers along the port pins on the north edge
and along the tiles' north pins, the control registers (MBIST, drain-buffer pointers, reset relays) in a sparse band
between them over tiles 0 to 3, and the SRAM registers around the three macros. Global placement at density 0.40
leaves 40 to 70 um of empty strip between the north band and the rest over tiles 0 to 2 and 5 to 7. The old order
cut the flops into four equal strips by x and walked each strip's clusters in columns from west to east, so a chain
crossed a gap wherever its strip edge or column fell.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Class
     - Hops
     - Length (um)
     - Cause
   * - hclk to clk change in chain 32
     - 1
     - 81.9
     - The clk walk began at its westmost flop (a status register at the top of the west end), not next to the last
       hclk flop (an AHB mirror register at the bottom).
   * - North band to the tiles' band
     - 5
     - 22 to 86
     - A strip held flops of both bands and its column walk crossed the empty strip between them, over tiles 0 to 2
       and 5 to 7, with no flop in between.
   * - SRAM column
     - 6
     - 20 to 108
     - Read and write registers of SRAM0 to SRAM2 around the pin edges and up the 40 um channel, walked in columns
       across the macros' rows.
   * - Centre control band
     - 9
     - 17 to 35
     - Single MBIST, drain-buffer and reset registers placed 15 to 30 um apart between their far loads.
   * - Neighbouring port groups
     - 10
     - 16 to 44
     - Gaps of 15 to 40 um between the groups of adjacent ports, and the relay registers of ports 3 to 7 strung
       along the tiles' north edge over tiles 2 and 3.
   * - Order within a strip
     - 3
     - 17 to 59
     - The cluster walk jumped back over flops of its own strip.

The earlier grid's placement had the same classes (35 hops): one at the clock change (95.8 um), five band crossings
(61 to 102 um), nine in the SRAM column, eight in the control band, six between port groups, two from the strip order
and four at single stray registers such as the chip enable register of SRAM1.

What was tried
--------------

**Attempt 1, placement.** Global placement at density 0.20 instead of 0.40 spreads the logic over the strip. The
flops then form one group at a 13 um reach, apart from ten flops in two small groups, but the strip and column order
follows them badly: 57 hops over 15 um, the worst 163.03 um. On the earlier grid a sweep from 0.20 to 0.50 with the
order of attempt 2 left 10 to 23 hops in every case, because a lower density closes the bands' gaps but strews single
control registers 15 to 25 um apart. Density alone is not the fix, and 0.40 stays.

**Attempt 2, order.** The flops of each clock are joined into a spanning forest by the shortest hops up to 13 um, and
each tree is walked so that consecutive flops are at most three tree edges apart (a flop at even depth before its
subtrees, one at odd depth after them). The walk starts at the west end with hclk and goes on to clk from the flop
nearest the last hclk flop. Every other tree is put into the walk where it faces it, nearest gap first, and the one
walk is cut into the four chains at equal counts. A cut moves by up to 22 flops onto a long hop if there is one, which
keeps the chains within 2%. Hops still over the limit are taken out by turning round a stretch of the chain where both
new hops meet it. This removes the hops of the order itself (clock change, column crossings, strip order). Every
remaining hop crosses a real gap, twice for each separate group: 11 hops over 15 um, the worst 39.74 um.

**Attempt 3, placement of the top's flops at the gaps.** Before the walk, each group that stands 13 to 30 um from the
rest is drawn to it. A group of up to 30 flops moves whole to within 4 um of a flop that has close neighbours, so that
a chain can enter and leave it at two places. A larger group and the flops that it faces meet halfway, each flop
moving less the farther it stands from the facing pair, down to nothing at 60 um. The flops go to these places before
legalization. On the current placement six groups move: the north band over tile 5 (13.8 um gap), over tiles 0 to 3
(18.7 um) and over tiles 6 and 7 (21.2 um), the drain-buffer write pointers, three SRAM2 write registers and one
gather valid register. After legalization 6 hops are over 15 um, because the legalization stage (design repair,
legalization and placement improvement) moves some flops again: a run of reset relay and drain-buffer registers (``rst_mbist_q``,
``rst_centre_q``, ``check_addr[0]``) stood among the MBIST registers at the stitch and 40 to 55 um east of them after
legalization.

The scan repair after legalization therefore does two more things. A run of up to four flops that stands apart from
both of its chain neighbours, where those two meet the limit, moves into another chain between two flops that it
meets within the limit, in its own best order. Chain lengths then differ by a few flops. After that, a flop or a run
at a remaining long hop moves to between its chain neighbours and the design is legalized again, but only flops with
50 ps of setup slack at input and output. ``rst_centre_q`` has -60 ps at placement (into ``sequence_number``), and
moving it anyway took the setup TNS from -4,082 to -6,206 ps, so the chain goes to it instead. With both steps no hop
is over 15 um.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 16 10 10 10 10

   * - Current grid
     - Worst hop (um)
     - Hops over 15 um
     - Chain lengths
     - Missing lockups
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - before
     - 108.43
     - 34
     - 4,623 x 4
     - 0
     - -218.2
     - -3,958
     - +24.6
   * - 1: density 0.20
     - 163.03
     - 57
     - 4,623 x 4
     - 0
     - -120.2
     - -5,108
     - +25.0
   * - 2: forest order
     - 39.74
     - 11
     - 4,623 x 4
     - 0
     - -222.7
     - -4,249
     - +24.4
   * - 3: stitch only
     - 46.98
     - 6
     - 4,623 x 4
     - 0
     - -222.8
     - -4,005
     - +24.5
   * - 3: stitch, repair
     - 13.93
     - 0
     - 4,620 to 4,626
     - 0
     - -222.8
     - -4,005
     - +24.5

The same runs on the earlier grid, before the repair steps existed (with them the earlier grid's placement also has
no hop over 15 um, worst 13.99 um):

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 16 10 10 10 10

   * - Earlier grid
     - Worst hop (um)
     - Hops over 15 um
     - Chain lengths
     - Missing lockups
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - before
     - 102.22
     - 35
     - 4,623 x 4
     - 0
     - -242.9
     - -4,023
     - +24.5
   * - 1: density 0.20
     - 141.21
     - 56
     - 4,623 x 4
     - 0
     - -164.8
     - -6,425
     - +24.6
   * - 2: forest order
     - 40.88
     - 10
     - 4,623 x 4
     - 0
     - -241.8
     - -4,187
     - +24.6
   * - 3: stitch only
     - 14.42
     - 0
     - 4,623 x 4
     - 0
     - -246.3
     - -3,952
     - +24.6

Every run has five lockup latches (the hclk to clk change in chain 32 and one at each chain's end). The hop at the
clock change is now 3.3 um. The chains are 4,626, 4,623, 4,623 and 4,620 flops, 0.13% apart. The scan wiring, summed
over the hops, grows from 30,200 um to 34,100 um. The worst setup
path is the same in every run but attempt 1, through the gather-open register of port 6 (from ``rx_valid[6]`` on
the current grid, to ``rx_ready[6]`` on the earlier one). On the current grid, 421 flops end more than 5 um from where attempt 2 leaves them (19 more than 10 um). 56 of
them lose more than 10 ps of setup slack, the drain-buffer write pointers about 60 ps each while keeping +85 ps or
more, and 56 gain as much. Three of the 421 have negative slack, both before and after.

.. image:: top_scan_hops_density.png

.. image:: top_scan_hops_walk.png

.. image:: top_scan_hops_gaps.png

Margin
------

The result depends on where global placement and legalization put a few single registers. As a check on other
placements of the same netlist we ran the final scripts after global placement at density 0.35, 0.45 and 0.50 on the
earlier grid: 0, 4 and 0 hops over 15 um remained (worst 13.8, 32.9 and 13.7 um), against 18, 22 and 13 with
attempt 2 alone, at setup WNS within 15 ps of it. The four left at 0.45 belong to groups more than 30 um from the
rest, which are left where they are (a reach of 40 um did worse elsewhere). The floorplan check has to be read again
on every new placement.

Routed trial
------------

The trial ran the flow change of attempt 3 from runs/top_scan_hops_trial.patch (against the flow of commit a1465d5),
once from synthesis with eight threads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Signed-off layout (a1465d5)
     - Routed trial
   * - worst hop, hops over 15 um
     - 108.57 um, 34
     - 21.65 um
   * - chain lengths
     - 4,623 x 4
     - 4,626, 4,623, 4,623, 4,620
   * - setup / hold in the flow (SS / FF, extracted)
     - +7.3 / +10.0 ps
     - +10.1 / +10.6 ps
   * - router violations
     - 0
     - 0
   * - lane output nets with a cell
     - 0
     - 189

The clock tree and the repairs after placement moved flops again, and one hop or more grew past 15 um. The trial also
put hold buffers on 189 lane output nets, which the floorplan check fails, since they can only stand in the channels.
Sign-off and the scan-shift simulation were not run on the trial.

Routed layout
-------------

We merged the three attempts into the current flow (commit 646ebb9, with its new fill) and laid out the top from its
synthesized netlist with four threads, with the tile's views from the main build. The first run gave the trial's
figures again (worst hop 21.65 um, 189 lane outputs with a cell). We then read the floorplan check and the flops'
places at every checkpoint from 6_detail_place to 10_finish.

**What moved the flops.** Timing repair behind the clock tree (7_cts) moves cells along late paths, flops included.
It moved nine registers of port 7's lane-down relay and ingress by 5.7 to 18.7 um, where that stage's worst setup
paths end (``relay_down_q[6]``, ``gather_open_q``), and 180 scan flops by more than 1 um. Two of them,
``gen_port[7].relay_down_q[2]`` and ``relay_down_q[5]``, made four of the five long hops, between the gather's write
data registers in chain 35. The repair on global routes moved one flop by 1.4 um, and detailed routing with its repair
moved none by more than 0.16 um. The ECO and the finish move no flop.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Checkpoint
     - Hops over 15 um
     - Worst hop (um)
     - Flops moved over 1 um since 6_detail_place
   * - 6_detail_place
     - 0
     - 13.93
     - 0
   * - 7_cts
     - 5
     - 21.49
     - 180
   * - 8_global_route
     - 5
     - 21.65
     - 182
   * - 9_detail_route to 10_finish
     - 5
     - 21.65
     - 183

The repair's moves serve the worst setup paths, so we kept them. The chains are ordered again after the last stage
that moves flops before routing instead: after the repair on global routes, each of the top's runs with a hop over 14 um
(the limit less the repair margin) goes through the scan repair's routine again, now in flow/scan_rechain.tcl, and the
chain record follows. The placed order stays in scan_chains_place.tsv. On this layout 17 scan inputs were rewired and
no flop changed chain. The new hops get no hold buffer before the repair on extracted wires, so the global route stage
reports -6.8 ps of hold on them (into the scan input of ``gen_port[7].u_ingress.replay_done``), which that repair
closes.

**Why the lane outputs got buffers.** A lane output is timed against the port budgets' reference register, the top
register nearest the mean clock arrival (``set_output_delay -min 0``, 8 ps hold uncertainty), and the flow repairs
hold to 10 ps on global routes. With the new flop places the tree is different. The global route stage took
``u_drain_buffer.gen_sram[0].u_sram.rdata[101]`` as its reference, which arrives 11.7 ps later at FF on global routes
than main's (``gen_sram[2].u_sram.wdata_q[11]``), and tile 5's clock pin came 5.3 ps earlier. The worst lane output
at FF, before the stage's repair:

::

   main's layout:  lane_data[3223] arrival 393.17, required 368.02 + 8.00 - 13.28 = 362.74, slack +30.43 ps
   merged flow:    lane_data[3223] arrival 387.89, required 379.67 + 8.00 - 12.53 = 375.14, slack +12.75 ps

Every lane output still met the 10 ps margin, but 232 of them stood under 20 ps, and hold repair, which keeps more
in hand than the margin, put one buffer on 189 of them, whose slack lay between +12.8 and +25.8 ps (tiles 0, 1, 2, 5,
6 and 7). On main's layout the least is +30.4 ps, so the repair leaves them alone. None is needed. A lane output meets
its hold inside the tile, and on extracted wires the routed lane outputs of the merged flow keep +29.8 ps at FF
without a buffer (+42.6 ps on main's layout).

The detailed placement stage now marks each lane output net do-not-touch where the lane port buffers come out
(flow/top_lane_ports.tcl), so that no repair changes it. Lane inputs stay open to hold repair. The floorplan check's
bad input releases ``lane_data[0]`` before it puts its buffer back, and the target that runs it wants the lane miss
itself.

The routed figures, against main's routed layout of the same commit (final_summary.txt and the floorplan check on the
final checkpoint):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Main's layout (646ebb9)
     - Merged flow, before the fixes
     - Merged flow, with the fixes
   * - floorplan check, routed
     - 1 miss (scan hop)
     - 2 misses
     - passed
   * - worst hop, hops over 15 um
     - 108.35 um, 36
     - 21.65 um, 5
     - 13.93 um, 0
   * - chain lengths
     - 4,623 x 4
     - 4,626, 4,623, 4,623, 4,620
     - 4,626, 4,623, 4,623, 4,620
   * - lockup latches, missing
     - 5, 0
     - 5, 0
     - 5, 0
   * - setup / hold in the flow (SS / FF, extracted)
     - -2.6 / +9.6 ps
     - +6.4 / +10.6 ps
     - +2.3 / +10.2 ps
   * - router violations (detailed route, ECO route, check_drc)
     - 0
     - 0
     - 0
   * - hold buffers (cells named hold*)
     - 27,313
     - 26,814
     - 27,634
   * - lane output nets with a cell
     - 0
     - 189
     - 0
   * - lane inputs with a hold buffer
     - 126
     - 112
     - 111
   * - standard cells, without fill and taps
     - 116,733
     - not counted
     - 117,639
   * - scan-shift simulation, routed netlists
     - not run on this layout
     - not run
     - PASS, 36 chains, 9,268 cycles

Main's layout misses setup by 2.6 ps in the flow's own report. With the fixes the worst setup path is
``rx_data[5081]`` into port 7's ingress register at +2.3 ps, where the run before the fixes had an SRAM 2 read into
the scatter at +6.4 ps.

Not run
-------

We did not run sign-off on the routed layout. Its netlist is proved equal to the RTL with ``scan_en`` at 0
(``make equiv-ldr_top``), and the chain record that the global route stage writes follows the routed netlist cell for
cell. The scan-shift simulation ran on the routed netlists of both levels (``make scan-shift-ldr_top``), with the tile's
netlist from the main build, and the floorplan check still fails on both bad inputs of ``make floorplan-check-bad``. The
tile was not laid out again. Its scan repair with the routine in its new file, run on the main tile's legalized design,
gave the same chains and the same placed DEF, and the tile's global route stage does not order its chains again. The
pictures above are of placement, and the routed chains were read with the floorplan check and from the flops' places in
each checkpoint, not drawn. For the three attempts, the flow was run with three threads from 1_floorplan on the scripts
and synthesized netlist of that time. Its placement matched the main build's, and attempts 2 and 3 were run from
5_scan_stitch on it.

Signals from M2: scan flops held through repair
-----------------------------------------------

The top now routes signals from M2 (``runs/top_drc_v0.rst``). In the trial of that change, laid out with the delay
cells in hold repair (commit 79e6480 of the trial branch), the floorplan check missed again: 24.54 um on chain 32 and
20.90 um on chain 35 after global route, with 13.93 um at placement. We compared each flop's place in the chain
record of placement (``scan_chains_place.tsv``) with the record that global route writes: 85 flops had moved by more
than 2 um, all in the repair behind the clock tree. The longest moves:

* ``u_gather.write_valid`` by 26.1 um, from (356.16, 134.06) to (334.96, 138.92), into a spot with no other scan flop
  within 16 um, so that no order of its run could take it in;
* ``u_drain_buffer.gen_sram[1].u_sram.ce_q`` by 13.8 um, from (370.85, 187.79) to (369.23, 175.64), again with no
  scan flop within 16 um;
* port 6's relay registers (``relay_down_q``, ``relay_built_q``, ``relay_drained_q``) as a group, 10 to 15.5 um east.

The repair moves cells along late paths and off the supply rails that sag most, and legalizes around the buffers it
adds. The chain order at global route (``flow/scan_rechain.tcl``) re-orders runs and moves short runs into other
chains, but it cannot place a flop that stands alone.

1. Nudge at global route: the rechain's rounds that move a flop back to between its chain neighbours, which
   placement already uses, turned on at global route as well (a flop moves only with 50 ps of setup slack at its
   input and output). Chain 35 came to 12.96 um; chain 32 stayed at 24.54 um, since ``write_valid`` was not moved,
   and the global route stage ended at -2.7 ps setup and -4.0 ps hold. Stopped after global route, not kept.
2. Scan flops held in place: the clock-tree and global-route stages set every flop of the placement's chain record
   LOCKED before the tree and the repair, and PLACED again after the repair's legalization (``scan_flops_stay`` in
   ``flow/ldr_top.tcl``, procedures in ``flow/session.tcl``). All 18,492 flops stayed, but hold repair then needed
   28,582 cells against 23,508 with the flops free (``runs/top_hold_buffers.rst``): the flops that repair moves along
   late paths are those whose moves also spare hold cells. A first sign-off run of this layout was started and then
   stopped for attempt 3. Holding the flops at the clock tree only, and not at global route, gave 13.93 um and 26,727
   hold cells (four threads). Not kept; the setting stays, off.
3. Flops sent back: after the repair of the clock-tree and the global-route stages, and before their legalization,
   each hop over the limit is looked at, and of its two flops the one that moved farther since placement, if by over
   a micron, goes back to its placed spot (``scan_flops_return``, ``return_scan_flops`` in ``flow/session.tcl``).
   Four flops went back at the clock tree (``write_valid`` 25.92 um, the SRAM 1 ``ce_q`` 13.80 um, port 6's
   ``relay_down_q[4]`` 15.44 um and ``relay_down_q[0]`` 9.94 um) and one at global route (port 6's
   ``relay_built_q``, 12.20 um). Kept, from commit b1890a0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top from M2, delay cells in hold repair
     - Trial (79e6480)
     - All flops held (cc032dd)
     - Flops sent back (b1890a0)
   * - worst hop at global route, chains 32 to 35
     - 24.54, 13.64, 13.09, 20.90 um
     - 13.93, 13.18, 13.07, 12.47 um
     - 13.96, 13.61, 13.09, 12.82 um
   * - floorplan check on the routed top
     - miss (24.54 um)
     - passed (13.93 um)
     - passed (13.96 um)
   * - chain lengths
     - 4,623, 4,623, 4,622, 4,624
     - 4,623, 4,623, 4,622, 4,624
     - 4,623, 4,623, 4,622, 4,624
   * - setup / hold at the finish (SS / FF, extracted)
     - +3.5 / +8.9 ps
     - +3.9 / +10.5 ps
     - +5.8 / +9.6 ps
   * - hold cells (instances named ``hold*``)
     - 23,508
     - 28,582
     - 23,330
   * - router violations (finish)
     - 0
     - 0
     - 0

All three were laid out from the synthesized netlist on, with the tile of release 1.1. The trial was laid out again
with four threads for the hold-cell count and gave its recorded slacks and hops. The layouts of cc032dd and b1890a0
were each made twice, in a trial build (four threads for b1890a0) and from a clean checkout with eight threads, and
gave the same GDS (same MD5) both times; the tile repeats release 1.1 bit for bit.

Lane output load: a flop taken off its chain by placement improvement
---------------------------------------------------------------------

With the tile's lane outputs loaded with 4.35 fF (runs, tile lane output load) the top's synthesis changed, and the
routed top missed the floorplan check on one hop: chain 32, 26.92 um from ``u_mbist.issue_expect`` to SRAM 0's
``ce_q`` in the control band west of SRAM 0. We read the flops' places in each checkpoint and ran the legalization
stage again step by step on its input.

**Where the flops stood.** The stitch did not cross a gap. It chained ``head_flush``, SRAM 2's ``ce_q``, SRAM 0's
``ce_q`` and ``u_mbist.sram_ce[0]`` in a row, at hops of 8.75, 1.60 and 6.07 um, with ``issue_expect`` two places
further on. Design repair and legalization moved these flops by under 0.2 um. Placement improvement, the wire length
pass after legalization, then moved three of them east toward the cells that they drive:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flop
     - At the stitch (um)
     - After improvement (um)
     - Moved (um)
   * - ``u_mbist.issue_expect``
     - 389.80, 126.90
     - 392.99, 127.04
     - 3.32
   * - SRAM 0 ``ce_q``
     - 395.22, 125.56
     - 418.58, 125.69
     - 23.49
   * - SRAM 2 ``ce_q``
     - 395.23, 123.97
     - 417.99, 118.67
     - 28.06
   * - ``u_drain_buffer.head_flush``
     - 399.12, 119.11
     - 407.51, 118.67
     - 8.84

The scan hops held them back little. Both hops of SRAM 0's ``ce_q`` lie on nets that also run east to functional
loads: its output reaches a buffer at x = 423.9 um, and its scan input comes from SRAM 2's ``ce_q``, whose output
runs to x = 493.2 um. Anywhere between x = 395 and 424 um the hops add no wire length.

**Why the scan repair left it.** The repair ordered the run again (``issue_expect``, SRAM 0's ``ce_q``, SRAM 2's
``ce_q``, ``head_flush``), but SRAM 0's ``ce_q`` now stood 7.6 um from SRAM 2's ``ce_q`` and at least 13.4 um from
every other scan flop, and the order found no place for the pair within 14 um. Neither the move into another chain
(which wants a run apart from both of its chain neighbours) nor the move to between the chain neighbours (which wants
them within 26 um of each other, here 33.4 um) applied. The placed chain kept 26.95 um, and the flops sent back after
the tree and the repair on global routes are judged against that placed record, so nothing moved it later.

On main's layout of d6dbf98 the legalization stage moves flops into 16 hops over 14 um of the stitched order (SRAM 1's
``ce_q`` by 20.75 um among them), and the repair's new order closes every one. On the new top it closes all but this
one.

**Fix.** The scan repair now ends with the step that the clock-tree and global-route stages already use. Where a hop
is still over 14 um after the order, the move into another chain and the nudge, the flop of it that moved farther
since the stitch, if by over 1 um, goes back to its stitched spot. The design is legalized and the runs are ordered
again, for up to three rounds. The procedure (``return_scan_flops`` in ``flow/session.tcl``) now takes the record of
the order and the record of the spots. The step acts only where the earlier steps leave a long hop. Run on the
legalized design of main's d6dbf98 build, the new scan repair wrote the same placed DEF, byte for byte.

On the new top one round sent SRAM 0's ``ce_q`` back by 23.49 um and the new order rewired 24 scan inputs. The flop
now enters its run from an ingress register of port 2 at 13.10 um and leaves to ``issue_expect`` at 3.59 um, and SRAM
2's ``ce_q`` stays east, chained at 7.53 um. No flop went back at the clock tree or at global route (14 and 1 before),
and the order at global route rewired nothing.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top with the 4.35 fF tile (3 threads)
     - Before (0cc75a2)
     - Flops sent back at placement
   * - worst hop at placement (scan repair)
     - 26.95 um
     - 13.72 um
   * - worst hop on the routed top, chains 32 to 35
     - 26.92, 13.04, 12.91, 13.72 um
     - 13.85, 13.04, 12.91, 13.72 um
   * - floorplan check on the routed top
     - miss (26.92 um)
     - passed
   * - chain lengths
     - 4,623 x 4
     - 4,623 x 4
   * - lockup latches, missing
     - 5, 0
     - 5, 0
   * - setup / hold at the finish (SS / FF, extracted)
     - +10.1 / +10.5 ps
     - +4.7 / +10.4 ps
   * - hold cells (instances named ``hold*``)
     - 24,806
     - 27,696
   * - logic cells, SLVT share
     - 117,466, 10.1%
     - 118,398, 4.9%
   * - lane inputs with a hold buffer
     - 109
     - 104
   * - router violations (finish)
     - 0
     - 0

The one flop's move gave a different clock tree and different repairs after it. The clk pair of largest skew at the
clock tree stage is now a register at 564.7 ps and tile 5's clock pin at 281.5 ps (590.6 and 308.2 ps before). The
hold repair on global routes found 3,804 endpoints under the margin against 2,219, and its stage ended at -6.4 ps hold
on ``rx_data`` inputs of port 3, which the repair on extracted wires closed. The routed top has 2,890 more hold cells
and 5.4 ps less setup slack in the flow. We did not separate the returned flop's share of this from the tree's, and no
second layout of the fix was made. The new worst hop, 13.85 um, is between ``u_scatter.own_q[3][4]``, which placement
improvement moved about 17 um west, and an ingress register of port 2, so the margin to 15 um rests on where that pass
puts single flops.

Main's layout with the fix
--------------------------

We built main (fc40471, whose flow is that of d6dbf98) with this flow change alone in a build folder of its own, from
synthesis on, with six threads on three cores, as main's build of d6dbf98 was made with six threads. The new step
sent no flop back there, and both levels' final GDS and DEF have the MD5 sums of main's build:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Main's build of d6dbf98
     - Main with the fix
   * - top final GDS
     - 22544044df87ed90d2ae9ab929c1ffec
     - 22544044df87ed90d2ae9ab929c1ffec
   * - top final DEF
     - 26aeee03303bfae494fed8f95adb6760
     - 26aeee03303bfae494fed8f95adb6760
   * - tile final GDS
     - 66a379d6c662d5d3985a7848162698ab
     - 66a379d6c662d5d3985a7848162698ab
   * - tile final DEF
     - 9264111c96f063917e9ecf0f26123314
     - 9264111c96f063917e9ecf0f26123314

Main's layout therefore keeps its worst hop of 13.96 um and its flow slack of +4.6 / +10.3 ps.

Main took this change together with the ``rx_ready`` gate step that walks through an inverter (runs, tile lane output
load). Main with both, built again from synthesis (six threads on three cores), gave the same top GDS and DEF and
tile GDS as above.

What ran and what did not
-------------------------

* The legalization stage step by step on the stitched top, and the scan repair with the fix on the legalized designs
  of the new top and of main's d6dbf98 build, outside the build folders.
* ``make ldr_top-gds`` with the fix (3 threads), which reran both levels from their floorplan because the session
  script changed. The tile's final GDS and DEF are the same as before the fix.
* On the new layouts ``make ldr_top-check-final ldr_tile-check-final ci-gate-ldr_top port-buffers lane-output-load
  insertion slvt``: all passed (top insertion 572.0 ps, tile 232.4 ps, lane output load at most 4.332 fF against
  4.350 fF, top ports without a buffer 0).
* Main's flow with the fix from synthesis to GDS in a separate build folder, compared by MD5 only.
* ``make scan-shift-ldr_top`` on the new routed netlists: PASS, 36 chains with no mismatch, 9,262 cycles.
* Not run on the new layout: sign-off, the four-state simulation, flat timing and the equivalence proofs.
