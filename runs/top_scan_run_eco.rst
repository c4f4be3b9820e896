Top: scan runs across a gap
===========================

The routed top of 6d7fa2e (release 1.4) missed the scan hop limit of the floorplan targets: no hop over 15 um within
a partition. The own routed floorplan check read 35.34 um on chain 1 (``make ldr_top-check-final``: ``MISS
scan_worst_hop_um``); the layout of release 1.3 had 13.96 um. This record gives the cause, the trial that did not
serve, the change that does, and the sign-off run of the result. The runs were made on this machine at 8 threads for
the layouts.

Cause
-----

The chain walk of the top (flow/top_scan_walk.tcl) first draws register groups that global placement left apart
towards each other, and then walks the flops of each clock as a spanning forest. A tree of flops more than 30 um
(``scan_gap_reach``) from the rest of its clock stays where it is, and the walk enters and leaves it across the gap.
On the layout of the RTL mends four control flops of ports 5 and 6 stood so, about 35 um from any other flop of
``clk``: ``gen_port[6].u_ingress.hold_q``, ``u_scatter.node_flush[5]``, ``u_scatter.own_q[6][6]`` and
``u_scatter.node_full[5]``. The stitch log reads "scan tree of 4 flops joined across 46.6 um"; chain 1 visited them
between two of port 5's ingress data flops, with hops of 34.0 and 36.0 um at the stitch and 36.0 and 34.3 um after
legalization. The scan repair after legalization (flow/scan_repair.tcl) returns only flops that legalization or
placement improvement moved, so it kept both hops, and they reached the routed design (35.34 um).

Trial: moving far trees at the stitch
-------------------------------------

The patch ``top_scan_far_trees_trial.patch`` (on the flow of 9b0d812) lets a tree of at most 30 flops move as a whole
from up to 60 um, once no tree is left within 30 um, as the walk already moves small trees from up to 30 um. At the
stitch it moved the four flops (32.6 um) and one flop of ``u_scatter.gen_node[1]`` that chain 0 had entered and left
across 39 to 41 um; the stitch then found a single tree, and the placed chains' worst hop was 13.8 um.

The layout after it was a different layout from the legalization on: the clock tree stage read -86.1 ps of setup
(the adopted layout: -77.5), global routing -50.4 ps (-6.1) and the finish -30.5 ps (+2.2). The worst paths were a
lane-down relay from tile 7 to ``gen_port[7].relay_down_q[7]`` (551 um, 24 buffers, -30.5 ps), the write data of
SRAM 1 behind up to seven hold cells that the repair had put in before the SRAM's own clock leaf (-23.4 ps, 47
pins), an SRAM 0 read into the scatter (-21.5 ps) and ``rx_valid[5]`` (-6.7 ps). None of them passes through the
moved flops. The trial also showed a fault of the port ECO's threshold step: a path to an output port ends at the port,
whose cell is the top itself, and the step stopped with an error on ``rx_ready[6]``; commit 7c4522f makes the step
take only cells of the design. The trial was not adopted.

Scan runs across a gap, on the routed design
--------------------------------------------

Commit 5bdbc32 adds a step to the port ECO stage on the routed design (flow/eco.tcl). It reads the chains as the flow
recorded them and takes each run of at most 4 flops that the chain enters and leaves with hops over 14 um (the limit
less the repair margin), where the run's two chain neighbours stand within 14 um of each other and every path through
the run has at least 40 ps of setup slack at SS. Such a run is placed at the middle of its neighbours and legalized
with every other instance locked, and its nets are routed again with the stage's other nets. Everything before the
ECO stage ran from the same inputs as for 6d7fa2e, and the ECO read the same figures before its changes (1,898 hold
buffers to take out, -8.7 ps setup and +10.5 ps hold after detailed routing); the checkpoints before it were not
compared file for file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 6d7fa2e
     - Layout of 5bdbc32
   * - Flops moved by the scan step
     - \-
     - 4 (55.5 ps of slack before, worst after 26.8 ps, ``gen_port[6].u_ingress.hold_q``)
   * - Worst routed scan hop, every chain (own check)
     - 35.34 um (chain 1)
     - 13.93 um
   * - Chains, lengths, lockups (own check)
     - 4 of 4,623, none missing
     - 4 of 4,623, none missing
   * - Finish, setup / hold (both corners)
     - +2.2 / +8.3 ps
     - +2.2 / +8.3 ps
   * - Threshold steps of the port ECO
     - 1,296
     - 1,298
   * - Router violations
     - 0
     - 0
   * - Hold cells of the top
     - 28,637
     - 28,637
   * - Final DEF, MD5
     - 41a4b611...
     - ad7e300a...

The CI floorplan gate (scripts/floorplan_gate.py) with the pending row of the scan hop removed fails on the check's
log of the routed top of 6d7fa2e and passes on that of 5bdbc32:

.. code-block:: text

   == routed top of 6d7fa2e, pending row removed
   FAIL  floorplan_ldr_top_scan_worst_hop_um
   0 listed, 1 failed
   FAIL
   == routed top with the scan ECO, pending row removed
   0 listed, 0 failed
   PASS

The tile's routed check reads 13.01 um over its four chains, as before (its layout is unchanged since release 1.3;
GDS MD5 66a379d6...).

Sign-off run of 7955d12
-----------------------

Both levels ran in the order that ``make signoff`` gives, on commit 7955d12, in the main work tree on this machine
(15 cores, 47 GB), after ``make ldr_tile-gds ldr_tile-views`` and ``make ldr_top-gds`` had built the layouts there:

.. code-block:: sh

   make signoff-tile SIGNOFF_CORES=6     # 07:25 to 07:58 UTC
   make signoff-top SIGNOFF_CORES=11     # 08:04 to 13:02 UTC, started after the tile's report was written

The tile's run ends ``SIGNOFF PASS ldr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults`` (ldr_tile_signoff_7955d12.txt). The top's run ends ``SIGNOFF OPEN ldr_top (not signed off): 29 passed; open:
electrical; not applicable: frozen, antenna, rebuilt, faults`` (ldr_top_signoff_7955d12.txt): levels passed on the
tile's report, record passed against runs/signoff.csv (not renewed), and the one open item is the port-buffer item
of electrical, the tool row of signoff/pending, tried again here with the same 5,248 lane outputs. The top's run took
4 h 58 min, most of it in the four modes' exception audits at SS, of which it ran three at a time (capture last, from 10:45
to about 13:00).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run of b8ca0f2 (layout of 6d7fa2e)
     - Run of 7955d12 (layout of 5bdbc32)
   * - Setup, worst of all modes (SS)
     - +13.5 ps
     - +12.2 ps (``rx_data[1875]`` into port 2's ingress ``data_q[595]``)
   * - Hold, worst of all modes (FF)
     - +7.3 ps
     - +7.3 ps (SRAM 0's ``addr_in[6]`` from its address register)
   * - Clock slew at TT, worst clock pin
     - 29.4 ps
     - 29.5 ps, none over 60
   * - Port skew (``clk``), SS / FF
     - 20.7 / 21.4 ps
     - 20.7 / 21.4 ps
   * - Static drop VDD / VSS, every bump
     - 0.93% / 0.70%, without the tiles' current
     - 1.12% / 0.70%, with it
   * - Busiest bump, VDD / VSS (``make bump-current``)
     - not given
     - 10.56 / 17.02 mA, 381.7 mA a rail
   * - Power at TT on the workload
     - 267.1 mW (taken again alone)
     - 267.2 mW, the tiles counted at 21.98 mW each
   * - Placed cells, cell area
     - 118,840, 15,252 um2
     - 118,840, 15,253 um2
   * - Router violations, deck markers judged
     - 0, 0 (488 of 2,438 windows)
     - 0, 0 (488 of 2,438 windows, one draw)
   * - Levels
     - failed (tile run started beside it)
     - passed

Own checks in the same build
----------------------------

Four-state on the RTL and both routed netlists (0 unknown control outputs), scan shift through 36 of 36 chains, SLVT
tile 5.55% / top 7.94% / all 6.31%, insertion 579.0 ps (top) and 238.9 ps (tile), port buffers (5,415 at a buffer of
the top, 5,248 at a tile pin with the tile's buffer, none without), lane pins on their M5 tracks (5,376, none sharing
a track), routed floorplan checks of both levels (passed: tile 13.01 um, top 13.93 um), flat timing between registers
+15.4 ps setup at SS and +7.3 ps hold at FF (+5.4 / +7.3 ps with the port budgets). The drop on every other bump of
each rail (``make ir-checkerboard``, run after the tile's sign-off, 39 min) reads VDD 1.56% and VSS 0.94%, with the
busiest bump at 18.37 mA (VDD) and 30.27 mA (VSS). Not run on this layout: the testability study, a second deck draw.
``make check-faults`` after the run (6 min 5 s): all 16 bad inputs failed as they must, the sign-off guard's among them.

The test command of CI (``.ci/run``, empty HOME, niced beside the top's sign-off) passed on a clean clone of 7955d12
in 61 min 17 s and rebuilt both layouts with the same MD5 sums as the main build folder (top DEF ad7e300a..., tile
GDS 66a379d6...).
