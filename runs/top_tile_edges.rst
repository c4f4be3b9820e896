Top: hold at the lane pins and the wires into the tiles' edge pins
==================================================================

Hold at the lane pins
---------------------

At the 230 um die the top's first global route passed, but the repair that follows it stopped on congestion (GRT-0232)
in the 2 um strip between the tiles and the south edge. Hold repair after the clock tree had added 21,417 buffers, most
of them on the lane outputs, which missed hold at FF by about 22 ps plus the 10 ps margin.

The lane outputs are timed against the mean clock arrival of the top's registers. At FF the top's tree is wire-heavy
and the tile's is cell-heavy, so the tile's flops come about 30 ps before the top's reference register, while at SS
the two are balanced (548 ps mean against the tile flops). A lane output leaves its tile flop through a port buffer
and about 2 um of wire, which is not enough delay, and the strip under a tile has room only for the 672 port buffers.

We moved the padding into the tile. The tile's constraints hold the lane outputs 40 ps past the tile's own clock
(set_output_delay -min -40), and the tile flow puts one HB4xp67 (about 35 ps at FF, 75 ps at SS) ahead of each lane
port buffer, kept from repair. The tile's share of a lane output grows from 200 to 300 ps, which the top can give,
since its share is only its port buffer. Hold repair with four or five BUFx2 per output had made the tile miss both
checks. With the delay cells the tile closes at +14.9 ps setup and +8.7 ps hold, and the top's hold repair puts 214
buffers under the tiles. The rest of the top's 32,700 hold buffers sit on the rx inputs and on shift paths.

Tile edge pins
--------------

The first detailed route of the 230 um top left 1,575 violations, about 780 along the tiles' south edges and 760
along their north edges, and 10 at the SRAMs. The tiles' pins are M5 shapes two tracks apart on the tile edge, and the
tile's abstract obstructs M1 to M7 everywhere else. Along the north edge the top's first row began 0.16 um above the
tile, so its M1 and M2 rails and the via stacks at the ends of the M5 straps stood right beside the pins. Along the
south edge the wires into the pins dropped onto the tile's obstructions on M3 to M7.

The rows, and with them the rails and straps, are now cut over each tile's width for 1.08 um above and below it, and
cells are kept out of that band. Below a tile this leaves the three rows of the lane port buffers. The rows in each
SRAM's 2 um keep-out are cut too, since a rail on the row line at an SRAM's lower edge overlapped it by 9 nm, and
SRAM0 and SRAM1 now stand one 0.432 um grid step apart instead of 14 nm. The next route ended with no violation,
and the finished top reads +10.0 ps setup and +9.6 ps hold on extracted wires, with no router or
check_drc violation and no antenna violation.
