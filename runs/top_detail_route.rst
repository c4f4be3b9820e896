Top: detailed routing at 200 um die height
==========================================

The top's detailed route stopped after three rounds with 2,624 violations. About 600 lie in front of SRAM1's pin edge
and under the SRAMs over tiles 3 and 4, and about 70 under each tile, where 656 lane pins and their port buffers share
the 2 um strip between the tile and the south edge.

The cause is the horizontal track supply in the middle of the strip. The SRAMs are 84 um tall and block M1 to M4, the
tiles block M1 to M6 below them, and the strip is 115 um tall, so at SRAM2's east edge 2,489 nets need 2,359 tracks.
The first plan sized the die for 29,000 top cells. The top synthesizes to about 53,000 cells, with 768-bit gather and
scatter buses from both halves of the strip.

The die height goes from 200 um to 230 um (about 4.6:1), which doubles the free horizontal height beside the SRAM
columns, and the lane pins are lined up with their tile pins. This changes the floorplan of the plan, and it has a row
in the design review table.
