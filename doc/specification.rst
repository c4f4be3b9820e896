===========================
Criccieth-LDR specification
===========================

Design
======

Criccieth-LDR is the lane distributor and fault-remap block of an eight-port fabric-link group. The switch chip
(51.2 Tb/s, 512 lanes of 106.25 Gb/s in 64 ports) places it eight times. Each port arrives from its MAC and FEC as
640-bit words on valid and ready, and leaves as eight 80-bit lanes with valid and credit return towards the SerDes
adapters. When a lane goes down, its port runs on the remaining lanes, down to four, at k/8 of the word rate, and no word
is lost, duplicated or reordered.

The block is built in ASAP7 at 1.47 GHz (period 0.680 ns) as two levels:

* ``ldr_tile``, one per port, hardened once and placed eight times. It holds the window, the 64-slot calendar, the 8x8
  crossbar at 80 bits, the lane FIFOs, the credit counters and the lane output registers.
* ``ldr_top``, which holds the tiles, the ingress registers, the drain buffer (three ``fakeram7_256x256``) with its
  gather and scatter chains, the remap manager, the AHB-Lite register port, the TAP and the MBIST engine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Ports, lanes
     - 8 ports, 8 lanes each (lane n = 8p + l)
   * - Word, slice
     - 640 bits, eight slices of 80 bits (eight 10-bit FEC symbols); slice s is bits 80s+79 to 80s
   * - Core clock
     - ``clk``, 0.680 ns (1.47 GHz)
   * - Register port, TAP
     - AHB-Lite on ``hclk`` (2.0 ns), IEEE 1149.1 on ``tck`` (20 ns), both asynchronous to ``clk``
   * - Parameters
     - ``FIFO_DEPTH`` = 10 (range 4 to 10), ``LANE_CREDITS`` = 8
   * - Drain buffer
     - 256 entries of 768 bits, one port at a time, gather stops at 246 entries

Ports, registers and the receiver's rules are given in the interface specification. The faults found in the plan and
their fixes are listed in the design review.

Data path
=========

A word accepted at the ``rx`` pins passes five registers on its way to the lanes::

   rx pins -> ingress reg -> tile window -> crossbar reg -> lane FIFO -> lane out reg -> lane pins
                   \-> gather chain -> drain buffer -> scatter chain -> ingress (replay)

Window and calendar
-------------------

The window holds two words, A (older) and B, as sixteen 80-bit slices with valid bits. With k healthy lanes
(4 <= k <= 8), one calendar period of 8 phases carries exactly k words. The beat of phase c carries stream slices
ck to ck + k - 1 of the period, so it spans at most two words.

The calendar has 64 slots, 8 phases by 8 lanes. For mask bits m and rank(j) = number of set mask bits below j, slot
(c, j) holds:

* ``use`` = m[j]
* ``pos`` = (ck + rank(j)) mod 8, the slice position in the window
* ``from_b`` = 1 when floor((ck + rank(j)) / 8) > floor(ck / 8)

and phase c retires word A when floor((c + 1)k / 8) > floor(ck / 8), which is always true for c = 7. Active and shadow
calendars are flops. The shadow is built one phase a cycle (8 cycles) and a build restarts if ``build`` pulses again.

Each lane issues its slot as soon as its own slice is in the window and its FIFO has room. A k-bit sent mask records the
lanes already served. The phase advances, the selects load the next phase, and a finished A retires only when the mask
is full. Without this a beat that spans two words would hold the end of A until the next word arrived, and at
k = 5, 6 or 7 the tail of a burst and the end of every drain would stay in the window (design review, R1). The commit
clears the mask.

Lanes, FIFOs and credits
------------------------

Each lane has a FIFO of ``FIFO_DEPTH`` entries of 80 bits in flops, a credit counter and an output register. The counter
is loaded with ``LANE_CREDITS`` (8), counts down for each slice sent and up for each ``lane_credit`` pulse, and a lane
sends only with a credit. Eight credits cover the round trip of about 5 cycles with room to spare, so a lane runs at one
slice a cycle when its adapter keeps up. A full FIFO holds back only its own lane's slice of the beat, through the sent
mask. The FIFO's room flag reserves the crossbar register and the next slice without counting the pop of the next
cycle, so a FIFO of fewer than four entries holds its lane below one slice a cycle.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Stage
     - Cycles
     - Note
   * - Ingress register
     - 1
     -
   * - Window
     - 1
     - plus up to 3 at k < 8
   * - Crossbar register
     - 1
     -
   * - Lane FIFO
     - 1
     -
   * - Lane output register
     - 1
     -
   * - Accept to last ``lane_valid``, k = 8
     - 5
     - budget 8
   * - Accept to last ``lane_valid``, k = 4 to 7, saturated
     - up to 8
     - budget 8

At k = 8 every word is one beat, so the latency is the five registers. Below k = 8 a word that enters B waits for the
last beats of A and then spends two or three beats of its own, which adds up to three cycles in saturation and meets
the budget of 8 with no cycle to spare. ``rx_ready`` comes from a flop and is high only when the window will take the
word in the next cycle, so no word waits in the ingress register. A third word queued there took 9 cycles at k = 4
(design review, R2).

Throughput
----------

At one word a cycle a port carries 640 bits x 1.47 GHz = 940.8 Gb/s. Line rate is 8 x 106.25 = 850 Gb/s, so the margin
is 90.8 Gb/s (10.7%) and the line needs 0.904 words a cycle. With k lanes the port carries k/8 of 940.8 Gb/s, which is
below line rate from k = 7 (823.2 Gb/s), and the MAC then sees back-pressure on ``rx_ready``.

Remap
=====

The remap manager in the top runs the remaps of all ports at once. Only the drain buffer serves one port at a time. For
port p it takes four steps:

1. Stall. The tile stops accepting. If the buffer is free (not held, empty, no MBIST) the port takes it, lowest port
   first on a tie, and the ingress steers accepted words into the gather chain. Otherwise ``rx_ready[p]`` falls at once.
2. Drain. The tile empties its window, crossbar and FIFOs on the old calendar, the retiring lane included. The drain
   ends only when every active lane's FIFO and output register are empty and its credit counter is back at
   ``LANE_CREDITS``, so the adapters have consumed the whole old epoch before ``lane_active`` can change (design review,
   S1). With the buffer, ``rx_ready[p]`` falls when the drain ends, so the gather chain empties during step 3.
3. Build and commit. The tile builds the shadow calendar from the new mask and the manager sends the registered commit.
   In one cycle the commit copies shadow to active, resets the phase pointer, clears the sent mask, loads every crossbar
   select and changes ``lane_active``. A lane that joins is loaded with ``LANE_CREDITS`` at the commit. When the new
   mask equals the active one, no commit is sent and the port resumes in place on the old calendar, because a commit
   without a change of ``lane_active`` would start an epoch that the receiver cannot see (design review, S2).
4. Replay, with the buffer only. The stall is released, ``rx_ready[p]`` stays low, the buffered words pass through the
   scatter chain into the tile in order, and the buffer is released.

The manager sits at the centre of the strip, up to about 450 um from a tile, so its commands and the tile's status pass
one relay register next to the tile in each direction. ``stall``, ``build``, ``build_mask`` and ``commit`` reach the tile
one cycle after the manager sets them, and ``drained``, ``built`` and ``lane_down_q`` reach the manager one cycle after
the tile sets them. The manager trusts ``drained`` and ``built`` only from the seventh cycle after it raises ``stall`` or
pulses ``build``, which covers the five registers of the round trip (relay, tile input, tile flag, relay, manager input)
with two to spare. ``stall`` and ``commit`` pass equal stages, so the tile still sees the stall fall one cycle after the
commit.

A second lane-down on a port under remap joins that remap. Before the commit the build restarts with the new mask.
During replay the replay pauses, and the tile drains, rebuilds and commits again before the replay goes on (design
review, R5). A lane rejoins only by a register write, which takes the same four steps.

After a core reset every port is in INIT with ``lane_active`` and ``rx_ready`` low. The manager samples the registered
``lane_down`` inputs, builds the first calendar from the requested lanes (0xFF after reset) less the lanes that are
down, and commits it. Only then does the port accept words. A register request never re-enables a lane whose
``lane_down`` is high (design review, S4).

A target with fewer than four lanes is never committed. If the port holds the buffer, it first replays the buffered
words on the active calendar (``lane_active`` is still high), releases the buffer when the replay is done, and drains.
It then builds and commits an empty mask, which drops ``lane_active``, holds ``rx_ready`` low, reports port-failed and
raises ``ahb_irq`` (design review, S3). The target is looked at again when the drain ends and during the empty build,
so a register request that arrives on the way, and leaves four or more healthy lanes, is built and committed instead
and the port does not fail. A request during the failure replay waits for the replay to end. A port whose first target
after a core reset, or a request that joins INIT, leaves fewer than four healthy lanes goes to FAILED without a commit
and reports port-failed. A failed port returns only by a register request that leaves four or more healthy lanes.

Resume budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cycles after the ``lane_down`` edge
     - Cycles
   * - Pin register, relay, report to the manager, stall through the relay to tile and ingress
     - 7
   * - Drain of the FIFOs (8 deep at 0.9 credit a cycle), window and crossbar
     - 15
   * - Credit wait for the last slices (design review, S1)
     - about 5
   * - Shadow build (8 phases) and commit, with the relays of ``build``, ``built`` and ``commit``, while the gather
       chain empties
     - 12
   * - SRAM input register, read, read register, scatter (4), tile pipeline (4)
     - 11
   * - Total with the buffer, against 64
     - about 50
   * - Total without the buffer (the commit, then a new word through the five registers)
     - about 44

The 64 cycles hold for adapters that consume at least 0.904 slices a cycle and return each credit within 6 cycles of
its slice.

A port that remaps without the buffer accepts nothing from the stall to the commit. With the buffer about 21 words are
accepted during one drain, against 256 entries. The ingress drops ``rx_ready[p]`` at 246 entries, because up to ten
words can still be in the ingress and the gather chain when the buffer fills (design review, R10).

Drain buffer
============

The buffer holds 256 words of 768 bits in three ``fakeram7_256x256`` macros, used as a ring. The ring starts at address
0 after a core reset, and an MBIST run leaves its position unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Bits
   * - SRAM0
     - data 255:0
   * - SRAM1
     - data 511:256
   * - SRAM2
     - data 639:512 in 127:0, parity in 191:128, tag in 255:192

Parity bit i is the even parity of symbol i (data bits 10i+9 to 10i). The tag is {40'b0, port[2:0], epoch[4:0],
sequence[15:0]}, where epoch is the port's commit count modulo 32 when the word was accepted and sequence counts the
port's buffered words. Parity is checked when a word is read for replay. A mismatch is counted, its address recorded and
the word still delivered, since the buffer reports errors and does not correct them.

The gather is a registered chain with one stage per tile pitch (124 um), from ports 0 to 3 eastward and from ports 7 to 4
westward into the SRAM write register at the centre, four cycles at most. The scatter is its mirror image. The macro is
single-port, so each cycle is one read or one write, and the controller finishes every gathered write before the first
replay read (design review, R14). The kit's simulation model of the macro ORs each write into the old word and returns X
on idle cycles, so the testbenches use the project's own model of the macro, and sign-off is given that model (design
review, R11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path at SS, 0.63 V, 100 C
     - Delay
     - Slack after 20 ps uncertainty
   * - SRAM clock to read register (240 ps clock to output, typical view plus 10%)
     - about 330 ps (estimate)
     - about 330 ps (estimate)
   * - Gather or scatter hop, 124 um on M7 with repeaters
     - about 370 ps
     - about 290 ps

The SRAM figures rest on the macro's typical-only model and are estimates. The read data is registered next to the
macro pins so that only the clock-to-output delay and a short wire fall in that cycle. The macro's inputs (``ce``,
``we``, address and write data) are registered next to its pins too, so the controller's decisions and the gather's
long wires end at ordinary flops. A read issued in cycle t is therefore in the read register in cycle t+3, for replay and
for MBIST alike. A replay read is issued only when no other read is on its way and the read register is free or being
emptied, which gives one word every three cycles at most. The parity check takes two more cycles: the symbol parities
of the read register are folded into eight registered group flags, and the count, address and event follow from them.

Size
====

The tile's flops, at ``FIFO_DEPTH`` = 8:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flops
   * - Window A and B with valid bits
     - 1,282
   * - Crossbar registers (8 x 81)
     - 648
   * - Lane FIFOs (8 x 8 x 80) and pointers
     - 5,184
   * - Lane output registers (8 x 81)
     - 648
   * - Active and shadow calendars (2 x (64 x 5 + 8))
     - 656
   * - Selects, sent mask, phase, credits, control
     - about 180
   * - Total
     - about 8,600

With the muxes of the window, crossbar and FIFO reads this comes to about 38,000 cells, or about 6,500 um2 placed. At 66%
utilization the tile needs 9,850 um2, which is 112 x 88 um. The top holds about 29,000 cells. Eight tiles and the top give
about 330,000 placed cells. The FIFOs hold 60% of the tile's flops, so ``FIFO_DEPTH`` moves the size most. At 2 entries
the total drops by about a third.

``FIFO_DEPTH`` is planned at 8. It is set from the first synthesis count, within 4 to 10, to the value whose tile comes
nearest 38,000 cells. The tile limit allows 76,000 cells and the top 58,000.

The first synthesis gave 21,813 cells per tile at ``FIFO_DEPTH`` = 8, far under the plan's 38,000, because the
synthesis maps the FIFO reads and the crossbar into fewer and larger cells than the estimate assumed. Even the deepest
FIFO of the range cannot reach 38,000, so ``FIFO_DEPTH`` is set to 10, the nearest value. Nothing was added to the
design to reach the count. The frozen RTL synthesizes to 22,685 cells per tile and 53,409 cells in the top, with the
tiles as black boxes (plan 29,000). The top is larger than planned because the 768-bit gather and scatter buses, the
relay registers between the manager and the tiles and the registered SRAM inputs are all flops with their muxes.

Floorplan
=========

The data flows from north to south, so the ports enter along the north edge, the tiles sit in a row along the south
edge under their own lanes, and the top's spine, SRAMs and control fill the strip between. The architecture gives the
outline as about 1000 x 200 um (5:1). The die is 1058.4 x 230 um (4.6:1), derived under Outline below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Placement
   * - Die
     - 1058.4 x 230 um (4.6:1). The first cut of 200 um left the strip beside the SRAM columns 31 um of its 115 um for
       horizontal wires, because the SRAMs block M1 to M4 over 84 um and the tiles block M1 to M6 below it. The 230 um
       die leaves 61 um (design review, L1).
   * - Tiles
     - 103.896 x 82.08 um (planned 112 x 88 um for 38,000 cells; sized at 66% utilization for the cells that the
       synthesis gives), all R0, in a row 2 um above the south core edge, 11.88 um channels, pitch 115.776 um. The row
       runs from x = 72.576 to 986.9 um, between the west and east ends. Within 1.08 um above a tile and in the strip
       between a tile and the south core edge there are no rows or cells, and no rail or strap on M1 to M5, so that the
       wires reach the tile's edge pins on M5 (see Power grid and IR drop for the layers that pass over the strip).
   * - Top strip
     - y from about 86 to 229 um, the full width. The north band holds the ingress registers of port p under its pins,
       above tile p. The strip is sized by pins and buses, not by cells.
   * - SRAMs
     - 33.25 x 84 um, in a row centred over tiles 3 and 4, 26 um above the tiles. The pins lie on one long edge on M4,
       on the west edge at R0 and the east edge at MY. From west to east: SRAM0 (R0, pins west to the logic over
       tile 3), SRAM1 (MY) 0.45 um from it back to back, a 40 um channel that SRAM1's pins face, SRAM2 (MY, pins east
       to the logic over tile 4). Each pin edge faces logic of its own, which holds that macro's write and read
       registers.
   * - Centre
     - drain-buffer controller, MBIST engine, remap manager, around the SRAMs
   * - West end
     - AHB slave, TAP, scan pin buffering
   * - Tile inside
     - window along the north edge in slice order, crossbar band across the middle, one lane column (FIFO and output
       register) per lane along the south edge in lane order

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Pins
     - Average pitch
   * - North
     - ``rx_*`` in port order west to east (642 per port), ``clk`` and ``rst_n`` between port 3 and port 4
     - 0.16 um (three or four M5 tracks)
   * - South
     - ``lane_*`` in lane order west to east, each exactly under the tile pin that it joins (672 per tile) and joined
       to it by a straight M5 wire. The tile's own port buffer drives or receives the pin, so the top places no cell
       under the tiles (design review, L5). This replaced the top's buffers of L2, whose rows under the tiles dropped
       24.7% (runs, top static IR drop)
     - 0.152 um under a tile (3 or 4 M5 tracks)
   * - West
     - ``ahb_*``, ``hclk``, ``hresetn``, TAP, ``test_mode``, ``scan_*`` (175 pins)
     - 1.25 um
   * - East
     - none
     -

The tile has its data, clock, control and scan pins on its north edge and its lane pins on its south edge, in the same
order as the die pins above and below it. Tiles route on M1 to M6 and the top on M2 to M7, since wires of the router on
M1 broke the kit's V0.M1.AUX.3 rule at the top (the cells keep their own M1). M8 and M9 carry power only.

The lane pins must be counted under a tile, not over the row. The 5,376 lane pins over the 914 um of the row with its
channels average 0.17 um, but the 672 pins of one tile lie within its 103.896 um, at most 0.155 um or 3.2 M5 tracks
(0.048 um) on average, and each needs a track of its own for its straight wire (design review, L6). In the routed top
of b1890a0 every lane pin stands on an M5 track and no two share one. A tile's 672 pins span 101.856 um from 1.02 um
inside its west edge, at an average pitch of 0.152 um, with neighbours 3 or 4 tracks (0.144 or 0.192 um) apart. Our own
lane pin check measures this on the routed top, and fails when a pin leaves its track or two pins share one.

Outline
-------

The outline was frozen with the RTL. The locked limits hold it as a goal on the die area: at most 8,700 um2 for the
tile and 248,000 um2 for the top. Every figure below comes from the floorplan scripts and their logs, and the counts in
the layout were made in the final DEF of the routed top (layout of commit e0c03b0).

The tile's floorplan stage sizes the tile from its own netlist:

* After the scan swap the cells cover 5,113.7 um2, each DFFHQN counted as the SDFH that replaces it. Placement adds
  about 6% in buffers and sizing, which makes 5,420.5 um2.
* The core is solved for 66% utilization with its tap cells (about 2,090, or 61 um2), which gives 8,305 um2.
* The height over the width is 88 / 112 (0.786). This is the aspect of the first cut's tile, whose row of eight, 980 um
  with its channels, nearly filled the architecture's 1000 um die. The tile flow has kept it since its first
  version.
* The core width is rounded up to an even number of sites and the height to an even number of rows, which gives
  102.816 x 81.0 um. Two rows (0.54 um) on each side make the tile 103.896 x 82.08 um.

The tile is 8,527.8 um2, 172 um2 (2.0%) under its goal. The plan's 112 x 88 um was sized for 38,000 cells, and the
synthesis gives 22,685 (see Size).

The row and the die width follow from the tile:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Rule
     - Value
   * - Tile pitch
     - tile width plus a channel of at most 12 um, rounded down to the 0.432 um grid (site and M5 track pitch)
     - 115.776 um
   * - Channel
     - pitch less tile width
     - 11.88 um
   * - Row of eight
     - 7 pitches and one tile
     - 914.328 um
   * - West end
     - AHB slave, TAP, scan pin buffering
     - 72 um
   * - East end
     - nothing (see East end)
     - 72 um
   * - Die width
     - both ends and the row, rounded up to the grid
     - 1058.4 um
   * - Tile row
     - from x = 72.576 um (the west end and the core margin, rounded up to the grid)
     - to x = 986.904 um

The west end holds much less than its width. West of tile 0's keep-out there are 2,689 cells (414 um2), and all but two
of them lie between x = 60 and 70.6 um. They are the 553 registers on ``hclk`` and ``tck`` in their region, their
logic, the buffers of the west pins (the scan pins among them) and the trees of ``hclk`` and ``tck``. At 66%
utilization they need about 630 um2, a band about 3 um wide over the core height. The 175 west pins, at 1.25 um pitch,
need the height of the edge and not its width. The 72 um was set in the first top floorplan, before the top's cells
were placed, and was frozen with the outline.

The die height is built up from the south edge:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Height
     - y at its top
   * - Core margin and tile lift
     - 0.54 + 2.0 um
     - 2.54 um
   * - Tiles
     - 82.08 um
     - 84.62 um
   * - Band above the tiles (their north pins, gather and scatter), 26 um with the SRAM row's y rounded up to the
       2.16 um grid
     - 27.7 um
     - 112.32 um
   * - SRAM row
     - 84 um
     - 196.32 um
   * - Strip above the SRAMs, to the core edge
     - 33.14 um
     - 229.46 um

The strip above the tiles is 144.84 um tall. The SRAM columns block M1 to M4 over 84 um of it, and the tiles below
block M1 to M6, so 61 um is left to the horizontal wires beside the SRAMs. At the first cut's 200 um this was 31 um,
and 2,489 nets needed 2,359 tracks at SRAM2's east edge (design review, L1). The 230 um die doubles that height. No
height between 200 and 230 um was tried.

The die is 1058.4 x 230 um, 243,432 um2, which is 4,568 um2 (1.8%) under the goal of 248,000 um2.

East end
--------

The east end has no use in the layout. East of tile 7's keep-out (x > 988.904 um) the routed top holds 2,282 tap
cells, fill and a few hold cells (17 in the routed top of 6d7fa2e). The buffers belong to tile 7's lane inputs and stand in the two bottom rows within
1.4 um of the keep-out (x up to 990.3 um), so no signal wire goes further east, and the east edge has no pins. Only
the M8 and M9 straps cross it, and one VDD and one VSS strap group with their bumps lie in it (about x = 1038 and 1013
um).

It does not centre the clock either. The flow places ``clk`` at the middle of the tile row (x = 529.74 um), between
the pins of ports 3 and 4, whatever the ends. The root buffer stands under the pin and the first branch point at
x = 529.9 um above the row, so the tree is balanced about the row. Equal ends only put that point within 0.54 um of
the middle of the die's north edge as well.

Nor is it needed for the aspect. Trimmed to tile 7's keep-out and the core margin, the die would be 989.712 x 230 um,
227,634 um2, which saves 15,798 um2 (6.5%). Its width would come nearer the architecture's 1000 um, and its aspect
would fall from 4.6:1 to 4.3:1. The aspect left 5:1 when the die grew to 230 um for L1, not through the ends.

The east end is therefore unused area. What its bumps give to the drop at tile 7 has not been measured. The outline
stays as frozen, and a smaller one would be a change of the floorplan, reviewed like L1.

Power grid and IR drop
======================

The tile grid has M1 and M2 rails with straps up to M7, and its M7 straps are its supply pins. The top adds M8 and M9.
Each rail runs on M8 as a pair of 1.6 um straps every 20 um (VSS at y = 2.54 and 7.14 um, VDD at 12.54 and 17.14 um,
and so on up the core) and on M9 as a group of three 1.6 um straps every 50 um, each VDD group 25 um from the VSS
groups beside it. As drawn, the straps of a pair or a group stand 4.6 um apart centre to centre, which leaves 3.0 um
between their edges, because the grid generator drops a strap that comes within 2 um of another on its layer. M8 to M9
cut arrays stand at every crossing of an M8 strap with an M9 strap of its rail. The kit allows M8 and M9 2 um wide at
most (ASAP7 design rule manual, PDK release 1p7, section 3.18, M8-M9 design rules, rule M8.W.5, which the section
applies to M9 as well), so a rail takes several straps in place of one wide one. The 3.0 um between the straps of a
group meets the 1 um that the same section asks beside an edge of 1 um or more (rule M8.S.8). With one strap a rail
the top's grid alone dropped 1.9% at the tiles' supply pins.

Every row of the top reaches the straps within its own span. The rows under the tiles would reach them only along
their M1 and M2 rails from the channels, 116 um apart. The first layout put the 5,376 lane port buffers there and
dropped 24.7% at them, so those rows are gone and the lane pins are driven by the tiles' own port buffers.

Under the tiles the grid keeps M1 to M5 clear, so that the lane wires run straight on M5 from the die pins to the tile
pins. What lies between the tiles and the south core edge is on M6 and above:

* the first VSS strap of the core grid on M6 (y = 0.91 to 1.20 um), which runs under the whole row, with short M7
  pieces and cuts up to M8 where the M7 straps stand,
* two 40 nm wires on M8 along the row (VDD at y = 0.58 to 0.62 um, VSS at y = 0.66 to 0.70 um),
* the M9 straps, which run across the core from y = 0.53 um to its north edge, with cut arrays onto those M8 wires.

Within 1.08 um above a tile only the M9 straps pass.

Bumps
-----

The requirements feed the grid from M9 bumps at a 50 um pitch. The floorplan's drop budget reads this as a bump of
each rail every 50 um, and the grid is built that way. VDD bumps stand on a 50 um square grid, at y = 25, 75, 125 and
175 um on the VDD groups, and VSS bumps half a pitch off in both directions, at y = 50, 100, 150 and 200 um on the VSS
groups, 84 of each. Neighbouring bumps of the two rails are then 35.4 um apart.

A bump pitch is also commonly the distance between neighbouring bumps of an array, whatever their rail. Read so, the
requirements give a 50 um array in which VDD and VSS alternate, and each rail has half these bumps, one every 70.7 um
along the diagonals. Sign-off's drop analysis with every other bump of each rail kept, 42 a rail, gave VDD 1.56% and
VSS 0.94% on the layout of b1890a0 (runs, top static IR drop, half the bumps), within the top's 1.6%, and 2.9% on VDD
at 1.25 times peak load with the tile's share. The grid therefore meets its share under either reading, with
0.04 points to spare under the second (design review, L9).

The 16 um bump pad is a model of the drop analysis only. No pad is drawn. The layout holds the 1.6 um M9 straps and
no shape on the pad layer, since a 16 um shape on M9 would break the 2 um rule. The analysis feeds each bump at five
points 4 um apart on each of the three straps of its group, which assumes a pad that joins the three straps.

Current per bump
----------------

In the drop analysis of the sign-off run of b1890a0 (runs, top sign-off runs, signals from M2), at the workload's peak
of 267.4 mW, each rail carries 382.0 mA through its 84 bumps, 4.55 mA a bump on average. The figures come from the
analysis's current files, through our own bump current measurement, which adds the current that leaves each bump's
source points and fails unless the bumps of a rail add up to the analysed power over the supply.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off run of b1890a0
     - VDD
     - VSS
   * - Busiest bump, at the workload's peak
     - 10.59 mA
     - 17.09 mA
   * - Its place (x, y)
     - 239.84, 25 um (over tile 1)
     - 564.84, 50 um (over tile 4)
   * - Busiest bump at 1.25 times peak load
     - 13.2 mA
     - 21.4 mA
   * - Mean over 84 bumps
     - 4.55 mA
     - 4.55 mA
   * - Largest current in one element of the grid
     - 1.94 mA
     - 3.39 mA

With every other bump of each rail, the busiest bump carries 18.44 mA on VDD and 30.38 mA on VSS, and the mean is 9.09 mA.

Electromigration is not checked, because the kit states no current-density limit. Its technology LEF gives no DC
current density for any layer, and its design rule manual holds geometry rules only (section 2, layer information, and
section 3, design rules). The bumps, the straps and the cut arrays are therefore held to no limit here, and a limit of
the chip's own process must be applied at integration.

Drop limit
----------

The drop limit is 3% per rail at 1.25 times peak load. Drop scales with current, so the limit is 3 / 1.25 = 2.4% at the
workload's peak. The drops of the levels add, because the tile's current passes through the top's grid first. We share
the 2.4% as 0.8% in the tile and 1.6% in the top, which carries the current of all eight tiles and the SRAMs from the
bumps. Peak load is all eight ports at line rate (0.904 words and 0.904 credits a cycle) with random data, while one port
remaps through the drain buffer, and each active SRAM counts as 5 mW. The tile's power is taken from a tile that is not
remapping.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 14 10 28

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``hclk``
     - ``tck``
     - Purpose
   * - func
     - 0
     - 0
     - 0.680 ns
     - 2.0 ns
     - 20 ns
     - traffic, remaps, registers, TAP
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 20 ns
     - scan shift through the 36 chains
   * - capture
     - 1
     - 0
     - 0.680 ns
     - 2.0 ns
     - 20 ns
     - at-speed capture
   * - mbist
     - 0
     - 0
     - 0.680 ns
     - 2.0 ns
     - 20 ns
     - March C- on the three SRAMs (top only)

The three clocks are asynchronous to each other in every mode. The tile is timed in func, shift and capture.

Clock tree
----------

``clk`` enters at the middle of the north edge and drives a balanced spine along the strip to each tile's clock pin at
the middle of its north edge and to the top's register groups. The caps of 645 ps from the block pin and 380 ps within
a tile are met on late-derated arrivals at SS (5% OCV).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - Nominal
     - Derated
     - Cap
   * - Block pin to tile clock pin
     - 260 ps
     - 273 ps
     -
   * - Tile clock pin to flop
     - 340 ps
     - 357 ps
     - 380 ps
   * - Block pin to flop
     - 600 ps
     - 630 ps
     - 645 ps

The farthest tile clock pin is about 540 um from the block pin, which is about 245 ps of repeated M7 wire. An earlier
split of 260 + 360 ps came to 651 ps derated (design review, R12). The top's own registers are balanced to the tiles'
flops at 600 ps, so the paths across the tile boundary need little hold repair. ``hclk`` and ``tck`` have their own small
trees at the west end.

Port budgets
------------

External delays are counted from the mean clock arrival at the port registers, so the insertion delay cancels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - External
     - Left inside, after 20 ps
   * - ``rx_*`` in and out
     - ``clk``
     - 300 ps
     - 360 ps
   * - ``lane_*`` in and out
     - ``clk``
     - 270 ps
     - 390 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns
     - 0.98 ns
   * - ``tap_*``
     - ``tck``
     - 10 ns
     - about 10 ns

``tap_tdo`` is launched on the falling edge of ``tck``, as IEEE 1149.1 requires, and its output delay is counted against
the falling edge, which leaves 10 ns inside. Counted against the rising edge it left none (design review, R13).

Resets
======

Every domain has its own active-low reset, and the clock of a domain must run during its reset. ASAP7 has no scan flop
with an asynchronous reset, so every flop on a chain is reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Reset
     - Clock
     - Minimum length
     - Why it is long enough
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (10.9 ns)
     - The core is in reset within four ``clk`` edges (two synchronizer stages, the registered copy, the edge that resets
       each flop), and one edge clears every pipeline. The rest covers the ``hclk`` side, which must see the pulse
       through its own two-flop synchronizer and clear its halves of the handshakes. 10.9 ns is five ``hclk`` periods,
       one to catch the edge, two for the synchronizer, one to set the flag and clear, and one to spare. The ``tck``
       half of the TAP's MBIST handshakes needs at least five ``clk`` edges, so that the ``clk`` half holds
       ``start_ack`` and ``status_req`` at 0 before the release (see Core reset).
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles (8 ns)
     - One edge resets every ``hclk`` flop. The ``clk`` halves of the handshakes see ``hresetn`` through a two-flop
       synchronizer on ``clk`` and clear one edge later, about 3 ``clk`` cycles (2 ns). 8 ns is more than eleven
       ``clk`` cycles.
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` cycle (20 ns)
     - It clears the TAP asynchronously and clears no handshake, so it needs no edge of any clock. One period covers
       the clear and the recovery time before the next ``tck`` edge of either direction.

Core reset
----------

``rst_n`` passes through ``ldr_reset_sync``, two flops on ``clk`` that synchronize both edges. The first plan asserted
the reset at once through flops with an asynchronous clear, which changed ``rx_ready``, ``lane_valid`` and the ``hclk``
flag at any time, inside the neighbours' setup window (design review, S5). The core therefore runs for two or three
cycles after the pin falls. In test mode a mux gives the
pin to the core. Each tile registers the synchronized reset once and resets every flop from that copy. ``rx_ready`` and
``lane_valid`` are gated by a registered copy of the synchronized reset, so they change only after a ``clk`` edge and are
low in the cycle before every edge at which the logic behind them is reset.

A reset of ``rst_n`` alone:

* resets every ``clk`` flop. Every word held in the block (ingress, window, FIFOs, gather and scatter chains, drain
  buffer) is discarded, a running MBIST test is abandoned, and the counters return to 0. The SRAM contents are not
  cleared, but the buffer is empty.
* holds ``rx_ready``, ``lane_valid`` and ``lane_active`` low. After the release each port passes through INIT and
  accepts words only after its first commit.
* clears both halves of every ``hclk``-``clk`` handshake, the ``clk`` half through the core's synchronizer and the
  ``hclk`` half through the synchronizer of the core-in-reset flag.
* clears both halves of the TAP's MBIST start and status handshakes (design review, S6). The ``tck`` half, with
  ``start_req``, ``status_ack`` and the synchronizers of ``start_ack`` and ``status_req``, is cleared asynchronously
  from the pin as it falls, because ``tck`` may be stopped. The ``clk`` half is reset through the core's synchronizer
  and its registered copy, and holds ``start_ack`` and ``status_req`` at 0 from the fourth ``clk`` edge after the fall
  to the fourth after the rise (the fifth when the first synchronizer stage resolves late). A reset of at least five
  ``clk`` edges, which the minimum of 16 covers, therefore has all four toggles at 0 before the release, and both
  synchronizers on ``tck`` see a steady 0 across it. Every flop of the ``tck`` half then keeps its reset value at the
  release, unless a TAP start is updated at the falling ``tck`` edge in Update-DR in that ``tck`` cycle, which the
  interface specification forbids (TAP).
* sets the core-in-reset flag on ``hclk`` through two flops, and clears it the same way. While the flag is set, every
  register write that needs the core ends with ERROR, including one pending when it sets. Reads go on, and the status
  mirror holds its last values.
* returns ``PORT_LANES`` to 0xFF, the core's own request after reset, and leaves the other registers of the register
  port and the TAP as they are.

``rst_n`` must carry no low pulse shorter than its minimum length. The chip's reset source must filter such pulses,
as it must for any reset pin of the chip. A shorter pulse can clear the ``tck`` half, which takes the pin
asynchronously, while the core's synchronizer misses it, and after a completed TAP start the ``clk`` half then sees a
new request and starts an MBIST run that nobody asked for (design review, S11). The ``hclk`` flag and the ``clk`` half of
the register port's handshakes can part in the same way. Clearing the ``tck`` half from the synchronized reset instead
was read against the requirements and left as it is: it moves the split to the ``hclk`` side, races the release of
the ``tck`` half against the ``start_ack`` reset on a pulse caught by one ``clk`` edge, and would need a pulse
stretcher and a reset synchronizer on ``tck`` as well. Noise on the ``rst_n`` net, which runs about 450 um from the
north edge to the TAP, is not analysed, because the flow has no crosstalk analysis.

Recovery and removal from ``rst_n`` to the 27 flops of the ``tck`` half are left untimed against ``tck``. The pin has
no relation to ``tck``, which may be stopped or run at any phase, so no timing check could hold the release away from
a ``tck`` edge. The release is safe for the reasons above instead. The next state of each of those flops equals its
reset value at the release, and the start update that would change one is excluded by the interface specification.

In the top's constraints, the core reset's ``set_max_delay`` from ``rst_n`` (two ``clk`` periods, 1.36 ns, clock
latency ignored) takes the place of the recovery check, so sign-off reports the 27 clear pins as recovery endpoints
bounded by 1.36 ns from the pin, with 0.96 ns of slack at SS in func, capture and mbist in the sign-off run of
b1890a0. The ``set_false_path -hold`` from ``rst_n`` removes their removal check, and no removal endpoint appears in
that run's reports.

Register-port reset
-------------------

``hresetn`` is used directly as a synchronous reset of every ``hclk`` flop, because AHB releases it on ``hclk``. A
slave released two edges later would miss a transfer in the first cycle (design review, R9). During the reset
``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and ``ahb_irq`` 0, and transfers are ignored. A reset of ``hresetn`` alone:

* returns the registers of the register port to their reset values and clears the ``hclk`` halves of the handshakes and
  of the status mirror.
* clears the ``clk`` halves through ``hresetn`` synchronized on ``clk``, so that request and acknowledge return to 0
  together and no command is invented or repeated (design review, R7). A core write in flight when the reset asserts
  may or may not take effect.
* leaves traffic, remaps, MBIST and the TAP running. The status mirror shows the core's state again a few cycles after
  the release.

TAP reset
---------

``trst_n`` clears the TAP asynchronously to Test-Logic-Reset with IDCODE in the instruction register and SCANCFG at 0.
It clears neither half of the MBIST start handshake, so a start already sent completes, and a running test goes on.
Only ``rst_n`` clears that handshake (design review, S6).

No transfer during reset
------------------------

No port accepts a transfer while the logic behind it is in reset. ``rx_ready`` and ``lane_valid`` are 0, ``lane_credit``
is ignored on lanes that are not active, register writes that need the core end with ERROR, transfers during
``hresetn`` are ignored, and the TAP stays in Test-Logic-Reset while ``trst_n`` is low.

Test
====

Every flop on ``clk`` and ``hclk`` is a scan flop (SDFH, which has only QN, so the chains invert). There are 36 chains,
four in each tile (tile p owns chains 4p to 4p+3) and four in the top (32 to 35). Each tile has about 2,150 flops per
chain, balanced within 2% and ordered by placement, with no hop over 15 um except where a chain leaves its partition.
At 100 MHz one load of the tiles' chains takes about 21.5 us; the top's four chains hold 4,620 to 4,626 flops, so a
load of all 36 chains takes 4,626 cycles, 46.3 us. A lockup latch (DLLx1) goes where a chain changes clock or partition clock
root.

Three groups of flops stay off the chains:

* The TAP's flops hold the test set-up (SCANCFG and the instruction), which shifting would destroy. They are reset
  asynchronously from ``trst_n``, which no ASAP7 scan flop offers.
* The two reset-synchronizer flops are not used in test mode, where the mux takes the reset from the pin. A scan mux on a
  synchronizer stage would also shorten the time it has to settle.
* The 27 flops of the ``tck`` half of the MBIST handshakes (``start_pending``, ``pending_select`` (3), ``start_req``,
  ``start_select`` (3), ``status_ack``, ``mbist_status`` (14) and the two flops of each of the ``start_ack`` and
  ``status_req`` synchronizers) are cleared asynchronously from ``rst_n``, which no ASAP7 scan flop offers, and they
  run on ``tck``, which has no scan clock. Scan does not test them. They are exercised by the TAP runs of MBIST,
  which start a run through the TAP and read its status back on ``tap_tdo``, on the RTL and on the final netlist
  (``+test=mbist`` and ``+test=resets``), and on the tester by an MBIST start from the TAP. No fault coverage is
  measured for them. ``start_req`` and ``start_select`` feed scan flops on ``clk`` (the first stage of the request
  synchronizer and ``mbist_req_select``), where scan sees them only as sources that it cannot set.

Clock gates are ``ldr_clock_gate`` instances of ICGx1 with SE driven by ``scan_en``. In test mode, with SCANCFG bit 0
set, each SRAM read register loads the SRAM's registered write data instead of the macro output, so that the logic
behind the SRAMs is controllable. The testability study follows the controllability and observability measures of the
reference on design automation. It looks first at clock-gate enables, SRAM boundaries and remap control, and adds test
points where the measures are poor.

MBIST runs March C- on the selected SRAMs in parallel at 1.47 GHz over the 768-bit word: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). That is 10 operations an address, about 2,560 cycles (1.74 us). The compare is
pipelined, and the first failing SRAM and address are recorded. It is started from the TAP or the register port through
one start arbiter, and only while no remap holds the buffer and the buffer is empty. During the test the buffer counts as
busy, so a lane-down then remaps without it (design review, R6). The buffer grant and the MBIST start are decided in
one place, the buffer arbiter of the remap manager, in the same cycle. A remap that asks in the cycle of a start gets
the buffer, and the start is refused.

Verification
============

The testbench reports three figures. Targets:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Figure
     - Measured as
     - Target
   * - ``port_gbps``
     - lowest port, one word offered each cycle, adapters consuming a slice a cycle, in steady state after the pipeline
       has filled (the margin over 940 is under 0.1%)
     - 940 Gb/s or more
   * - ``latency_cycles``
     - worst uncontended accept at the ``rx`` pins to the last slice's ``lane_valid`` (uncontended: no remap or replay
       of the port while the word is in the block, and every credit returned within 5 cycles of its slice)
     - 8 or fewer
   * - ``resume_cycles``
     - worst ``lane_down`` edge to the first ``lane_valid`` of the new epoch
     - 64 or fewer

The adapter model holds at most ``LANE_CREDITS`` slices and returns one credit for each slice it consumes. The runs are
selected with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - workload
     - all eight ports at line rate with random data while one port remaps through the buffer, words offered every cycle
       up to the end of the drain; measures ``port_gbps`` and gives the activity for power
   * - rates
     - saturation at k = 4 to 8; measures ``latency_cycles``
   * - sparse
     - sparse traffic with an end-of-run flush at k = 5, 6 and 7, and a second remap on one port
   * - multiport
     - lane-down on two ports and on all eight ports in one cycle
   * - join
     - a second lane-down or a register request before the stall, during the drain, the build, at the commit and during
       replay, including a request that restores the active mask
   * - mbist
     - MBIST on every SRAM, start during replay, lane-down during MBIST, TAP and register starts in one cycle and a few
       cycles apart, a model with a stuck bit
   * - resets
     - each reset alone and all together, at minimum length, from a random start state, mid-traffic, mid-remap, in each
       cycle of a transfer between clocks, and an access in the first cycle after each reset
   * - credits_fill
     - withheld credits, an adapter paused with full credit use that raises ``lane_down``, and a long drain that fills the
       buffer to its stop threshold
   * - failure
     - lane-downs that leave fewer than four lanes, with and without the buffer, and recovery by a register request

Assertions in every run check that no lane sends at zero credit, that no counter exceeds ``LANE_CREDITS``, that no SRAM
cycle both reads and writes, and that no word arrives at a full window. Each RTL assertion is disabled while its
domain's reset is asserted and until that reset has been seen on two clock edges in a row, so a run from a random or
all-ones start judges no state that the reset has not yet set. ``make bench-assert`` builds the testbench with the
assertions on and runs the twelve runs of the sign-off list.

RTL freeze
==========

The RTL is frozen at commit 5ca00cf. From there on, an RTL change needs a reason from a report, a review or a failing
test, and its commit names it. The freeze records the design as it was then built and signed off at the tile:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Synthesized cells
     - 22,685 per tile, 53,409 in the top with the tiles as black boxes
   * - Routed cells (fill aside)
     - 31,920 per tile, 126,173 in the top
   * - Tile outline
     - 103.896 x 82.08 um, 72% of the core filled by cells once routed
   * - Die
     - 1058.4 x 230 um, eight tiles and three SRAMs
   * - ``FIFO_DEPTH``, ``LANE_CREDITS``
     - 10, 8

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Change
     - Reason
   * - 31141a3
     - The TAP's ``tck``-side synchronizers of the MBIST start acknowledge and status request are cleared
       asynchronously by ``rst_n`` (``ldr_sync_aclr``), with the rest of the ``tck`` half.
     - A four-state gate-level run of the mbist test on the routed top started the status handshake from an unknown
       toggle, because these two synchronizers had no reset.
   * - 09c752a
     - The remap manager sets a port's commit event (``IRQ_STATUS`` bit 8+p) only for a commit of a mask that is not
       empty.
     - The empty commit of a failure also set the bit, so software read a new calendar for a port that had just
       failed (``IRQ_STATUS`` 0x808 where 0x008 is right).
   * - 09c752a
     - The TAP loads the instruction, the SCANCFG bypass and the MBIST start on the falling ``tck`` edge in its update
       state, and a start goes out at that edge when no earlier start is unanswered.
     - They were loaded on the rising edge that leaves the update state, so a start updated with ``tck`` then stopped
       low never ran, against IEEE 1149.1.
