Top: scan hops
==============

The top's four chains (32 to 35, 4,623 flops each) must keep every hop within 15 um, since none of them leaves the
partition. The routed top of the earlier floorplan had 28 hops over 15 um, the worst 69.93 um. On the current
floorplan and grid the placed top has 34, the worst 108.43 um. All figures below are at placement (6_detail_place),
from the floorplan check and from the chain definition that the flow writes. Timing is on estimated wires
(estimate_parasitics -placement) at SS, before the clock tree and timing repair.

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

Not run
-------

We did not build the clock tree, route, run the scan-shift simulation on the new chains, or run sign-off. The tile's
chains were stitched again from the main tile's global placement with these scripts and came out identical. The flow
was run with three threads from 1_floorplan on the current scripts and synthesized netlist. Its placement matched the
main build's, and attempts 2 and 3 were run from 5_scan_stitch on it.
