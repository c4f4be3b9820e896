Top: hold buffers by path class
===============================

The routed top carries about 28,500 hold buffers (instances named ``hold*`` by the repair) against 53,261
synthesized cells. We counted them on two routed layouts by walking each buffer's chain back to its driver and forward
to the pins it feeds (scripts/hold_buffers.tcl, run in a router session on each 10_finish database):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Class
     - Layout of e0c03b0
     - Layout of f367de7
     - Area at f367de7 (um2)
   * - rx inputs, straight to an ingress register
     - 4,567
     - 4,234
     - 364.9
   * - rx inputs, behind the ingress load mux (AO32 into the ingress register)
     - 10,837
     - 9,838
     - 831.8
   * - chain hops and lockup latches (scan-in pins)
     - 8,253
     - 8,779
     - 736.2
   * - gather, scatter and drain-buffer paths
     - 5,219
     - 5,346
     - 437.1
   * - other internal paths
     - 229
     - 356
     - 29.3
   * - total
     - 29,105
     - 28,553
     - 2,399.3

About half of them stand on the rx inputs. The port budgets are counted from the clock arrival of one reference
register near the mean (sign-off's rule). At the fast corner an input path such as ``rx_data[2020]`` into
``gen_port[3].u_ingress.data_q[100]`` is launched at the reference's early arrival (276.7 ps, the 0.95 derate) and
captured at the ingress register's late arrival (319.6 ps, the 1.05 derate). No reconvergence credit is given across
the reference, so the 10% derate spread on about 300 ps of tree costs some 30 ps on every input path, on top of 8 ps
of uncertainty and 6 ps of hold time. The tree is that deep because the top's registers are balanced to the tiles'
flops, which sit 239 ps behind the tiles' clock pins. The chain hops have the same cause where neighbours hang on
different branches, and the write paths into the SRAM registers cross the macro tree.

What we tried on the layout of f367de7:

* The port-path ECO (flow/eco.tcl) takes out hold buffers that the routed tree no longer needs, up to a setup target
  of 25 ps at SS, keeping 8 ps of FF hold. It removed 2,828 buffers there (1,413 on the layout of e0c03b0).
* The same ECO with the setup target raised to 1000 ps, so that every port endpoint is a candidate, removed 5,884
  buffers but left the fast hold slack at -7.4 ps, because its per-buffer estimate of the lost hold does not hold
  when most buffers of a path come out. Rejected.

Not done: a tree that gives the port registers and chain neighbours more common path, or a shallower tree for the
top's own registers, which would remove the cause. Peak power was not measured with and without the buffers. The
buffers stay listed as a weakness in the README.

Delay cells in hold repair
--------------------------

The dont-use list bars every cell with ``xp`` in its name, and with it the kit's delay cells HB1xp67 to HB4xp67, so
hold repair could only pad with plain buffers (BUFx2 to BUFx5). We gave hold repair the delay cells and kept them from
every other step. The flow takes them off the dont-use list and has the router reserve them for hold repair
(flow/ldr_top.tcl, flow/session.tcl and the hooks in tools/). Each trial ran the top from the clock tree to GDS on the
placement of 8556856, with four threads on four cores. The placement stages do no hold repair and were not run again.
The unchanged flow, laid out the same way from the synthesized netlist of 8556856, gave a final DEF with the same
sha256 as the main layout, which is the baseline below. Trial 4 ran twice, the second time from its commit, and gave
the same final DEF both times.

We made four trials:

1. HB1xp67 to HB4xp67 in all three thresholds. Hold repair put no delay cell on some lane inputs under the tiles
   (``lane_credit[4]``, ``lane_credit[5]`` and ``lane_down[4]`` of each tile), which a BUFx2 in the row below the
   tile mends in a session of our own. The routed top missed hold by 6.2 ps on ``lane_credit[36]`` into port 4's
   tile and kept two M1 corner-spacing faults. Rejected.
2. As 1, with a second hold pass in each repair stage that bars the delay cells, so that plain buffers mend what they
   left. Hold met, but one M1 corner-spacing fault stayed. It and the two faults of this trial's first route sit at the
   same corner of an HB4xp67 input pin, whose lower bar leaves a 27 nm notch where the smaller delay cells leave
   45 nm. The faults of trial 1 lie at the same height in their rows, but that database was overwritten before we
   looked up their cells. Rejected.
3. As 2 without HB4xp67. The route was clean, but leakage at TT rose by 3.4%, because repair took mostly SLVT delay
   cells (7,648 of its 21,372 were HB1xp67 in SLVT). Rejected.
4. As 3 with the RVT cells alone. Kept.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Routed top
     - Baseline (8556856)
     - Trial 1
     - Trial 2
     - Trial 3
     - Trial 4 (kept)
   * - Hold cells
     - 27,634
     - 22,467
     - 21,564
     - 23,347
     - 21,029
   * - of these plain buffers
     - 27,634
     - 0
     - 1,821
     - 1,975
     - 1,556
   * - Hold cell area (um2)
     - 2,255.8
     - 1,498.3
     - 1,476.8
     - 1,570.2
     - 1,402.6
   * - Logic cells
     - 117,642
     - 112,393
     - 111,503
     - 113,228
     - 110,967
   * - Setup WNS (ps)
     - +2.3
     - +4.7
     - +6.1
     - +2.4
     - +4.0
   * - Hold WNS (ps)
     - +10.2
     - -6.2
     - +10.4
     - +9.2
     - +8.7
   * - Router violations
     - 0
     - 2
     - 1
     - 0
     - 0
   * - Leakage at TT (mW)
     - 0.585
     - \-
     - \-
     - 0.605
     - 0.568
   * - Total power at TT (mW)
     - 151.80
     - \-
     - \-
     - 144.10
     - 142.48
   * - Floorplan check
     - passed
     - passed
     - not run
     - passed
     - passed
   * - Lane inputs with a hold cell
     - 111
     - 51
     - \-
     - 110
     - 109

Hold cells are the instances named ``hold*`` in the final netlist, and logic cells leave out macros, taps, fillers and
decaps. Setup and hold are the finish's figures. Router violations are the finish's DRC count. No lane output net
carries a cell in any trial. Power was read in a session of our own at TT on the finish database, with the flow's
constraints and final.spef. As for the hand-off's power figures, the rx words toggle at 0.5 per cycle, resets stay
released, test pins stay still and the other inputs keep the timer's default activity. The tiles' timing views carry
no power, so the figures cover the top's cells, its clock tree and the SRAMs.

Trial 4 by class, counted through delay cells as well as buffers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Baseline
     - Trial 4
   * - rx inputs, straight to an ingress register
     - 5,227 (428.3 um2)
     - 3,468 (252.2 um2)
   * - rx inputs, behind the ingress load mux
     - 9,656 (775.8 um2)
     - 5,049 (351.2 um2)
   * - chain hops and lockup latches
     - 9,024 (752.9 um2)
     - 8,479 (539.1 um2)
   * - gather, scatter and drain-buffer paths
     - 3,553 (285.0 um2)
     - 3,680 (237.6 um2)
   * - other internal paths
     - 174 (13.8 um2)
     - 353 (22.4 um2)

The rx inputs, which need the most delay, gain most. The chain hops need little delay each, so the count there
hardly falls. Besides the new cells, hold repair resized 540 existing buffers into delay cells (133 port buffers and
407 of the repair's own). They keep their names, so the census above leaves them out. At the clock tree their number
equals the cells that hold repair reports as resized, and we did not trace them further. The worst hold path moved to
the gather stages (``gen_stage[4]`` into ``gen_stage[3]``, +8.7 ps), above the 8 ps routed margin but 1.5 ps under the
baseline.

Not checked:

* Sign-off was not run on the trial layout. In an earlier run it read hold at FF about 12 ps under the flow on port
  paths, so the 1.5 ps given up and the delay cells' own delays need a sign-off timing run before the change is used.
* The routed stage's second pass with the delay cells barred did not run in trials 2 to 4, because hold met the
  routed margin after the first pass. We ran it once, by hand, on the global route of trial 4 with the hold margin of
  the test and of the second pass raised to 12 ps. It ran to the end, took hold from +8.7 to +14.8 ps and added 1,667
  hold buffers. That layout was not finished.
* The tile names no hold cells. With the mechanism merged and no hold cells named at either level, both levels were
  laid out again with eight threads and came out bit for bit as in the release build of 8556856 (top DEF, GDS and
  netlist, tile GDS and its three timing views).
* No equivalence proof, scan-shift or gate-level simulation, IR drop or peak power on the trial layout.
* Why hold repair puts no delay cell on those lane inputs was not found.

The mechanism is in the flow (flow/session.tcl, the repair stages and the hooks in tools/). It acts only when
flow/ldr_top.tcl names the cells, and release 1.1 names none, so that its layout stays the signed one. Trial 4 is
this line in the top's settings, after the dont-use list:

.. code-block:: tcl

   set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

It goes in with a sign-off run of its own. HB4xp67 stays out because the 27 nm notch in its input pin left M1
corner-spacing faults that the router could not clear, and SLVT and LVT stay out because repair took mostly SLVT.

In the flow, with signals from M2
---------------------------------

The delay cells went into the flow at commit 61225f9, and the top routes signals from M2 since 6cfb930
(``runs/top_drc_v0.rst``). How the scan flops are kept near their chain neighbours changed the hold cells more than
anything else here (``runs/top_scan_hops.rst``). Census of each routed top with scripts/hold_buffers.tcl:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class (cells, um2)
     - Flops free (79e6480)
     - All flops held (cc032dd)
     - Held at the tree only
     - Flops sent back (b1890a0)
   * - rx inputs, straight to an ingress register
     - 3,070 (212.0)
     - 3,382 (235.9)
     - 3,274 (230.2)
     - 2,954 (205.7)
   * - rx inputs, behind the ingress load mux
     - 7,516 (501.9)
     - 8,707 (579.1)
     - 7,885 (541.5)
     - 7,907 (529.1)
   * - chain hops and lockup latches
     - 8,869 (560.1)
     - 9,602 (622.9)
     - 9,113 (606.2)
     - 8,589 (542.1)
   * - gather, scatter and drain-buffer paths
     - 3,678 (250.2)
     - 6,354 (416.0)
     - 5,831 (389.0)
     - 3,552 (240.3)
   * - other internal paths
     - 375 (26.3)
     - 537 (36.1)
     - 624 (43.0)
     - 328 (23.3)
   * - total
     - 23,508 (1,550.5)
     - 28,582 (1,890.0)
     - 26,727 (1,809.9)
     - 23,330 (1,540.5)
   * - hold buffers inserted at tree, global route, detailed route; removed by the port ECO
     - 12,627, 9,811, 2,531; 1,464
     - 13,539, 13,375, 4,500; 2,823
     - 13,539, 12,490, 6,840; 2,233
     - 12,627, 8,664, 2,934; 901
   * - setup / hold at the finish (ps)
     - +3.5 / +8.9
     - +3.9 / +10.5
     - +6.0 / +9.2
     - +5.8 / +9.6

The trial with the flops free misses the scan-hop limit (24.54 um). Holding every flop in place costs about 5,000
hold cells, most at global route and on the drain-buffer paths: repair's moves of flops along late paths also spare
hold padding there. Sending back only the five flops that repair moved into a long hop keeps the count of the free
trial. The first and third columns were laid out with four threads, the second and fourth with eight; the fourth gave
the same GDS with four and eight threads. The release 1.1 layout (signals from M1, no delay cells) had 27,634 hold
cells and 2,255.8 um2, trial 4 above (signals from M1, delay cells) 21,029 and 1,402.6 um2. Against release 1.1, the
layout of b1890a0 has 4,304 fewer hold cells and 715.3 um2 (32%) less hold-cell area. The cause of the rx-input
class, the derate spread on a tree as deep as the tiles' insertion, is not removed.
