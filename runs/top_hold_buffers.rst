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

Why the count swings between layouts
------------------------------------

The trial of "Tile: lane output load" (the tile's lane outputs at 4.35 fF, one scan flop sent back at the scan
repair) came out with 27,696 hold cells against 23,657 on main's layout of d6dbf98, with the same flow slacks. We
compared the two routed tops that exist. The trial before its flop went back was overwritten, so the flop's share
cannot be told from that of the new tile view, which also changed the top's synthesis (53,351 cells against 53,261).
No layout was run for this section.

We ran the census on each checkpoint of both tops, so that the change of each class shows at the stage that made it.
Counts at the finish, and the trial's difference from main at each stage:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class
     - Main
     - Trial
     - At the tree
     - At global route
     - At detailed route
     - In the port ECO
   * - rx inputs, straight (lane inputs included)
     - 2,990
     - 4,667
     - -18
     - +1,964
     - +21
     - -290
   * - rx inputs, behind the ingress load mux
     - 7,986
     - 6,652
     - -921
     - +662
     - -249
     - -826
   * - chain hops and lockup latches
     - 8,772
     - 9,922
     - +1,104
     - +241
     - -195
     - 0
   * - gather, scatter and drain-buffer paths
     - 3,596
     - 5,929
     - +337
     - +2,203
     - -207
     - 0
   * - other internal paths
     - 313
     - 526
     - +121
     - +84
     - +11
     - -3
   * - total
     - 23,657
     - 27,696
     - +623
     - +5,154
     - -619
     - -1,119

The repair on global routes made the whole difference and more. The rx inputs together end only 343 cells apart,
because the routed repair and the port ECO took back most of what global route had added to them. The drain-buffer
paths (+2,333) and the chain hops (+1,150) keep their growth, since nothing after global route removes cells there.

**The rx inputs and the reference register.** The port budgets count from the register that the constraints pick
nearest the mean clock arrival. The clock tree and global route stages and the finish read the constraints before the
session holds any wire parasitics (the port ECO reads them in the same order), so the register is ranked on arrivals
without wires (a mean of 164 to 168 ps at FF, against 297 to 371 ps with wires). Where it then lands among the wired
arrivals depends on the tree. It is SRAM 0's ``wdata_q[10]`` in main and SRAM 2's ``rdata[139]`` in the trial, at
every stage that we looked at. Where the stage reports show an input path, they name the same registers at early
arrivals within 0.4 ps of ours. The offset below is the reference's midpoint at FF less the mean midpoint, positive
where the reference is later:

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 24 12

   * - Stage and wires
     - Main, FF early / late (ps)
     - Offset (ps)
     - Trial, FF early / late (ps)
     - Offset (ps)
   * - clock tree, placement estimate
     - 318.4 / 365.7
     - +0.2
     - 318.6 / 364.4
     - -4.8
   * - global route, its estimate
     - 355.1 / 407.0
     - +10.6
     - 317.5 / 363.1
     - -8.5
   * - finish, extracted
     - 296.6 / 340.4
     - +6.8
     - 272.9 / 312.1
     - -4.3

An rx input is launched at the reference's early arrival and captured at the ingress register's late arrival, with no
reconvergence credit across the reference. Both sit 13 to 16 cells down the tree, and most ingress registers of every
port share only the first two buffers of the tree with it. The gap between the two arrivals per port, with the cells
that global route added to the port's rx inputs (straight and behind the mux) and the port's cells at the finish:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Port
     - Main gap, tree / global route (ps)
     - Main cells added at global route
     - Main cells at the finish
     - Trial gap, tree / global route (ps)
     - Trial cells added at global route
     - Trial cells at the finish
   * - 0
     - 45.4 / 43.7
     - 787
     - 1,164
     - 56.4 / 61.8
     - 762
     - 993
   * - 1
     - 51.5 / 44.4
     - 466
     - 1,409
     - 56.6 / 56.6
     - 603
     - 1,446
   * - 2
     - 50.7 / 43.0
     - 496
     - 1,475
     - 52.5 / 59.8
     - 628
     - 1,254
   * - 3
     - 49.5 / 54.3
     - 729
     - 1,314
     - 62.0 / 77.9
     - 748
     - 1,501
   * - 4
     - 49.1 / 52.6
     - 567
     - 1,414
     - 55.7 / 64.2
     - 675
     - 1,378
   * - 5
     - 45.9 / 30.6
     - 95
     - 1,473
     - 52.1 / 40.0
     - 747
     - 1,645
   * - 6
     - 45.5 / 30.1
     - 172
     - 1,476
     - 44.6 / 47.1
     - 810
     - 1,562
   * - 7
     - 45.3 / 24.1
     - 80
     - 1,069
     - 42.4 / 44.9
     - 940
     - 1,363

At global route the trial's gaps are 9 to 24 ps wider (mean 56.5 against 40.4 ps), and it added 5,913 cells to the rx
inputs against 3,392. Over the 16 ports, the cells added at global route follow the change of the gap from the tree
to global route (correlation 0.76). The counts at the finish do not follow the gaps at the finish (correlation -0.05),
because they were set by the gaps at the stage that padded. Ranked on the wired arrivals, the reference would have
been ``gen_stage[5].data_q[543]`` in main (early 345.6 ps) and ``gen_stage[4].data_q[505]`` in the trial (324.5 ps),
and the mean rx gap at global route would have been 49.9 ps in main and 49.5 ps in the trial. The two layouts would
agree within 1.2 ps at every stage, against 4.9, 16.1 and 8.8 ps apart as the flow picks it.

**The drain-buffer paths and the chain hops.** These paths get a reconvergence credit for the clock path that launch
and capture share, so their gap depends on where the tree builder parts the two. A credit of 30 ps at FF means that
they share the tree down to their clock gates, and one of 7 ps that they part below the root. The groups whose count
moved most, with the launching group of the capture's most paths, at global route and with the finish's hold-cell
delay on the worst path:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Launch to capture
     - Credit, main / trial (ps)
     - Gap, main / trial (ps)
     - Hold-cell delay, main / trial (ps)
     - Cells at the capture, main / trial
     - Endpoints
   * - gather stage 4 to write register
     - 35.8 / 7.7
     - 14.6 / 52.5
     - 0.9 / 36.4
     - 185 / 794
     - 157 / 430
   * - ingress port 5 to gather stage 5
     - 26.7 / 19.2
     - 27.4 / 45.3
     - 5.4 / 24.5
     - 273 / 1,187
     - 636 / 632
   * - write register to SRAM 1 ``wdata_q``
     - 35.8 / 7.7
     - 11.4 / 24.1
     - 0.0 / 10.2
     - 0 / 191
     - 256
   * - ingress port 1 to gather stage 1
     - 33.2 / 16.8
     - 10.1 / 29.7
     - 0.0 / 4.2
     - 3 / 199
     - 461 / 629
   * - SRAM 2 ``wdata_q`` to ``rdata``
     - 37.6 / 7.7
     - 12.9 / 33.5
     - 20.5 / 23.6
     - 0 / 123
     - 256
   * - ingress port 7 to gather stage 6
     - 14.6 / 27.2
     - 39.3 / 19.3
     - 9.2 / 0.0
     - 203 / 0
     - 410 / 148

Where a layout gives a pair less common tree it gets the cells, in both directions. The scatter node 6 (597 against
961 cells) is the exception, with the same credit in both (14.6 and 16.6 ps) and a gap at global route of 23.7 against
38.2 ps. The chain hops follow the same rule at the clock tree stage, where the trial added 1,104 more cells. There
1,181 hops of main and 1,592 of the trial had less than 20 ps of credit, each padded with 31 to 43 ps of hold cells,
while the other hops carried 2 to 3 ps on average. The trial's tree has 976 clock buffers (647 at the leaves) against
main's 1,052 (743).

Lines from the gap report at global route (main, then the trial)::

   UNWIRED FF midpoint mean 168.3, reference 168.6
   REFERENCE u_drain_buffer.gen_sram[0].u_sram.wdata_q[10]$_DFF_P_/CLK group sram_0_write FF 355.1/407.0 SS 546.489/628.730 depth 15
   MEAN FF midpoint 370.5 (from 343.7 to 407.0), reference 381.1
   PAIR rx_3 ingress_3 640 54.3 47.0 61.5 23.0 -0.0 45.2 443
   PAIR gather_4 gather_write 157 14.6 4.0 31.5 41.9 35.8 0.9 10

   UNWIRED FF midpoint mean 163.8, reference 163.5
   REFERENCE u_drain_buffer.gen_sram[2].u_sram.rdata[139]$_DFF_P_/CLK group sram_2_read FF 317.5/363.1 SS 493.696/565.992 depth 14
   MEAN FF midpoint 348.8 (from 327.7 to 379.0), reference 340.3
   PAIR rx_3 ingress_3 640 77.9 72.5 85.1 9.2 -0.0 54.4 42
   PAIR gather_4 gather_write 430 52.5 41.9 63.0 49.7 7.7 32.2 358

**Mechanism.** A small change upstream, here a new tile view and one flop sent back, gives the tree builder other
clusters, and so another tree of the same depth whose branches part elsewhere. Two things then move the hold cells by
thousands. First, the port budgets' reference is one register picked on arrivals without wires, and on the wired tree
it sat 10.6 ps late in main and 8.5 ps early in the trial at global route. That one register moves the launch of all
5,120 rx inputs, so the trial's rx inputs looked 16 ps worse there and took 2,521 more cells. Second, pairs of
register groups that the new tree parts near the root lose 7 to 30 ps of reconvergence credit and take the cells, as
the gather stages, the write register, the SRAM registers and about 400 more chain hops did in the trial. The chain
hops took theirs at the clock tree stage, the rx inputs and the drain-buffer paths at global route, whose estimate put
main's whole tree 29 ps later than placement did and the trial's only 3 ps later, while the routed trees came out 59
and 52 ps earlier than those estimates. Hold repair there pads against arrivals that neither the placed nor the routed
tree has, with the full 10 ps margin.

What leaves the count so sensitive:

* the reference register, ranked on arrivals without wires, which moves every rx input at once by up to 10 ps either
  way;
* the tree builder's clustering, which decides which register groups share their clock down to the gate and which
  part at the root, worth up to 30 ps of credit for a pair;
* the derate spread on a tree 13 to 16 cells deep, 42 to 51 ps at FF between the early and late arrival of a register,
  which the rx inputs pay in full and every other pair pays below its parting point;
* hold repair on global routes at the 10 ps margin, on clock arrivals that move by up to 29 ps between the estimates.

**Proposal.** The data support a fix at the reference first. The repair stages and the finish should read the
constraints once more after the stage's wires are in the session (after the placement or global-route estimate,
after the SPEF is read), so that the port budgets count from the register nearest the mean of the arrivals that the
stage actually times. The flow's own comments ask for this, and sign-off picks its own reference per corner, which
earlier runs put 2 to 12 ps away from the flow's. The change would make the rx gaps of both layouts agree
within about 1 ps at every stage. It may cost main some rx cells, since main's reference happened to sit late. It
would be judged by this report's reference offset, within 1 ps of the mean at every stage, by the census of the
rx classes on main and on the trial laid out again, and by sign-off's port hold against the flow's.

The second cause is the tree's clustering of register groups that talk to each other. The flow already hangs each
SRAM clock pin on the leaf of its read-issue register. The same kind of step could hang the clock gate of each gather
and scatter stage, and of the write and SRAM registers, on the branch of the gate that launches into it. It would be
judged by a credit of at least 20 ps on every pair in the table above in both layouts, the drain-buffer class of the
census, and the insertion and clock slew checks. A lower hold margin at global route would act on every path alike
and was not examined here, so we do not propose it first.

What ran, and what did not:

* The census on the 7_cts, 8_global_route, 9_detail_route, 9_eco and 10_finish checkpoints of both tops, and the gap
  report (scripts/hold_clock_gaps.tcl) on 7_cts with the placement estimate, 8_global_route with its estimate and
  10_finish with final.spef, in router sessions on two cores. A session that reads the finish in the same order gave
  the flow's +4.6 / +10.3 ps for main.
* The gap report times the checkpoint that each stage saved, after its own repair. The arrivals of the tree are those
  that the repair saw, but the state before the repair on global routes was not rebuilt, since that needs a global
  route. The gaps are at FF. At global route the median hold slack of the write register, gather stage 5, port 3's
  ingress and scatter node 6 was 58 to 102 ps higher at SS than at FF in both tops, so FF binds.
* The detailed-route stage's reference was not looked up. It reads the constraints after its extraction, which we
  did not check.
* The flop's share of the swing against the new tile view's is not separated, and neither proposal was laid out.

Trial: the reference chosen on the stage's wires
------------------------------------------------

We laid out main's top with the first proposal above (commit 798920f on the trial branch refwires, not merged). With ``reference_on_wires`` in the top's
settings, the clock tree and global route stages read the constraints again after their estimate, and the
detailed-route stage, the port ECO and the finish read them again once the extraction is in the timer. The
detailed-route stage writes its extraction to a SPEF and reads it back first, because the timer sees an extraction
only through a SPEF. The hold margins, the lane-input hold pad and the uncertainties are as before, and the tile's
stages do not change. Before the run we checked on main's checkpoints that a second read keeps the wires in the timer
(the reference's arrivals stay wired), that it takes about 3 s, and that reading the SPEF once more after it changes no
slack.

The top's netlist and the tile's views came from main's build. The top's placement came out with the same DEF as
main's (sha256 4360733...) with three threads against main's six, and the tree is main's (1,052 buffers, 743 at the
leaves), because it is built before the first changed line. The two layouts therefore part at the repair behind the
tree.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top
     - Main
     - Trial
   * - Reference at the clock tree, offset at FF
     - SRAM 0 ``wdata_q[10]``, +0.2 ps
     - SRAM 2 ``wdata_q[140]``, 0.0 ps
   * - Reference at global route, offset at FF
     - SRAM 0 ``wdata_q[10]``, +10.6 ps
     - scatter node 1 ``data_q[383]``, -0.2 ps
   * - Reference at detailed route (before its repair), offset at FF
     - SRAM 0 ``wdata_q[10]``, +6.9 ps
     - gather stage 2 ``data_q[111]``, +0.1 ps
   * - Mean rx gap at global route (FF)
     - 40.4 ps
     - 49.4 ps
   * - Hold cells at the clock tree (rx straight and behind the mux)
     - 12,662 (6,970)
     - 12,668 (6,929)
   * - Hold cells at global route
     - 21,472 (1,440.9 um2)
     - 23,543 (1,571.8 um2)
   * - of these rx inputs, straight
     - 3,085
     - 5,105
   * - rx inputs, behind the ingress load mux
     - 7,287
     - 6,565
   * - chain hops and lockup latches
     - 7,658
     - 7,731
   * - gather, scatter and drain-buffer paths
     - 3,137
     - 3,790
   * - other internal paths
     - 305
     - 352
   * - Setup / hold, clock tree stage report
     - -47.5 / +4.8 ps
     - -56.9 / +4.9 ps
   * - Setup / hold, global route stage report
     - -6.0 / -2.9 ps
     - -19.2 / +4.7 ps
   * - Global route checkpoint with the reference ranked again on it: setup / worst rx hold
     - -6.4 / -3.6 ps
     - -10.9 / +4.6 ps

The offsets are the reference's midpoint at FF less the mean midpoint of the clk registers, as in the section above.
The trial's global-route reference is the one that the stage's hold report launches ``rx_data[2479]`` from, timed on
the saved checkpoint. Its clock-tree reference was ranked on the saved checkpoint, after the stage's repair, because
that stage's reports show no port path. Both detailed-route figures were ranked on the unrepaired route's extraction,
main's in a session of our own, since main's stage ranked it without wires.

The reference now lands at the mean at every stage that ran. Hold cells came out the same at the tree, where main's
reference also sat near the mean, and 2,071 higher at global route. Of these, 1,298 are on the rx inputs, most on
ports 5 to 7 (+393, +416 and +358 added there), where main's late reference had narrowed the gap. Timed with a
reference on wires, main's global route misses hold on the rx inputs by 3.6 ps, so its lower count rests on the late
reference, as the proposal expected. The drain-buffer paths took 653 more, 452 of them on port 7's ingress into
gather stage 6. The tree is the same there, but after a different repair at the tree the global-route estimate put
port 7's ingress launch 5 ps earlier and gather stage 6's capture 4 ps later (gap 49.3 against 39.3 ps).

Setup at global route is worse, at ``rx_ready[7]`` (-19.2 ps in the stage's report). The reference also sets the
setup of the ``rx_ready`` outputs, through the reconvergence credit for the clock path that it shares with each port's
ready register. Ranked again on the saved checkpoint, the trial's reference is gather stage 5's ``data_q[389]``, whose
midpoint is 0.2 ps from the stage's register, and the worst output is then ``rx_ready[3]`` at -10.9 ps. We timed
main's finished layout both ways:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Main's finish, extracted
     - Reference ranked without wires (the flow)
     - Reference ranked on the wires
   * - Reference
     - SRAM 0 ``wdata_q[10]``
     - port 0's ingress ``data_q[271]``
   * - Setup, worst
     - +4.6 ps
     - -25.1 ps (``rx_ready[4]``)
   * - Credit on ``rx_ready[4]``
     - 51.8 ps
     - 13.4 ps
   * - Hold, worst (``rx_data[3184]``)
     - +10.3 ps
     - +3.7 ps
   * - Worst lane-input hold
     - +21.5 ps
     - +14.9 ps

Sign-off read +11.0 ps of setup and +6.0 ps of hold on ``rx_data[3184]`` on that layout (section "Lane-input hold pad
(d6dbf98)" of the top's sign-off record). So the ranking on wires brings the flow's rx hold nearer sign-off's, while
the ready outputs fall far below sign-off's setup figure. We did not look up which register sign-off took at SS there.

We stopped the trial at global route, because it came out there with 2,071 more hold cells and 13 ps less setup slack
than main. The detailed-route stage had started and was stopped during its repair.

What ran, and what did not:

* The flow from floorplan to global route, and detailed routing up to the unrepaired route and its SPEF, with three
  threads on three cores. The census and the gap report on the trial's 7_cts and 8_global_route checkpoints, and the
  gap report on the unrepaired routes of both layouts. The census on main's checkpoints gave the counts of the
  section above again (23,657 at the finish), and the gap report on main's global route gave its recorded lines.
* Not run: the detailed-route repair, the port ECO, the finish and the GDS, and with them the census at the finish,
  the cell count and area, the finish's setup and hold, ``make lane-input-slack``, ``make ldr_top-check-final`` and
  ``make ci-gate-ldr_top``. Sign-off was not run.
* The lane-load trial was not laid out again, so whether the ranking on wires narrows the swing between the two
  layouts is not shown. The tile's stages were not laid out again either, since the trial stopped before make reached
  them.
* ``make lane-input-slack`` and the flow gate still read the constraints before the wires.

Clock arrivals at global route
------------------------------

Hold repair on global routes pads against the clock arrivals of the global-route estimate. On main's layout of
09197d2 that estimate put the clk tree 28.6 ps at FF behind the placement estimate of the tree stage and 58.8 ps behind
the routed tree, taking the mean of each register's early and late arrival over the 18,018 clk registers. We timed
the tree under each estimate on main's checkpoints, found the cause in the layers on which the estimate prices the
tree's trunks, and laid out main's top with the trunks kept to M6 and M7 in global routing (commit e4f4b8d on the trial branch grclock, not merged).

**Where the estimate goes wrong.** The tree has 1,080 nets. The 370 trunk nets, from the clk pin down to the nets that
feed the leaf buffers and the tile clock pins, carry the tree's non-default rule, which keeps each layer's own width at
twice its spacing. The 710 leaf nets have no rule and add about 2 ps of wire delay under every estimate. Along the
trunks the mean register saw 150.8 ps of wire delay at SS under the global-route estimate against 101.8 ps routed, and
426.7 ps in the tree's buffers against 398.1 ps, because heavier trunks also slow their drivers' edges.

The global-route estimate prices each trunk on the layers of its global route, and global routing put 59% of the trunk
wire on M3 and M4 (36 and 20 ohm/um in the flow's layer values). The router draws 85% of it on M6 and M7 (12 and
13 ohm/um). The estimate therefore gave the trunks 43% more resistance than the extraction. Their capacitance came out
21% higher too, since the layer values know nothing of the rule's double spacing, which holds the extracted coupling to
18% of the trunks' capacitance. We ruled out the other suspects:

* the rule's width, which is each layer's own;
* the clock wire RC (``set_wire_rc -clock``), which the router does not use for trunks at the tree stage or at global
  route, so setting it to M5 or M6 in the session moved no arrival;
* via resistance, since the drawn trunks have more vias than their global routes (7,721 against 6,477);
* the layer values that the flow reads from the platform, since with the trunks globally routed on M6 and M7 the
  estimate's trunk resistance comes within 1% of the extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Per net, mean
     - Placement estimate, tree stage
     - Global-route estimate, main
     - Global-route estimate, trial
     - Extracted, main
   * - Trunk wire on M6 and M7
     - \-
     - 25.2%
     - 96.2%
     - 85.0%
   * - Trunk resistance (ohm)
     - 1,345
     - 1,475
     - 1,038
     - 1,033
   * - Trunk capacitance (fF)
     - 7.99
     - 8.95
     - 8.55
     - 7.41
   * - Leaf resistance (ohm)
     - 1,578
     - 2,560
     - 2,559
     - 2,177
   * - Leaf capacitance (fF)
     - 6.59
     - 7.32
     - 7.32
     - 6.56

Resistance is the sum over a net's wire pieces and vias. The trial's extracted trunks read 1,003 ohm and 7.39 fF a
net, with 96.6% of their wire on M6 and M7.

**The change.** The top's settings name M6 to M7 as the clock layer range, which the global-route stage and the port
ECO pass to ``set_routing_layers -clock``. The range covers the nets that reach no register or macro clock pin, so the
leaf nets and the tile clock pin nets keep the signal layers. Before the layout we routed main's tree-stage checkpoint
again in a session of our own. The mean register then sat at 371.3 ps at FF with M3 to M7, 341.3 ps with M5 to M7 and
328.9 ps with M6 to M7, against 311.7 ps on the routed tree.

We ran ``make ldr_top-gds FLOW_THREADS=3 FLOW_CPUS=12-14`` from e4f4b8d in 513 s, with the tile copied from main's
build. make kept the tile and only streamed its GDS again, with the same sha256. The top's placement came out with
main's DEF and the tree stage with main's tree and report (-47.5 / +4.8 ps), so the two layouts part at global route.
Clock arrivals by group, mean late arrival at SS and mean midpoint at FF (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Sinks (count)
     - Placement estimate, tree stage
     - Global-route estimate, main
     - Global-route estimate, trial
     - Routed, main
     - Routed, trial
   * - Tile clock pins (8)
     - 351.2 / 216.6
     - 388.3 / 243.3
     - 348.8 / 207.7
     - 324.2 / 194.7
     - 322.4 / 193.0
   * - Ingress registers, port 0 (657)
     - 574.3 / 339.8
     - 620.4 / 373.1
     - 575.0 / 332.6
     - 538.3 / 312.8
     - 538.2 / 312.4
   * - Ingress registers, port 1 (657)
     - 574.4 / 346.1
     - 612.3 / 374.2
     - 565.9 / 331.9
     - 535.7 / 315.4
     - 537.5 / 316.1
   * - Ingress registers, port 2 (657)
     - 573.8 / 345.7
     - 612.2 / 373.3
     - 568.2 / 333.3
     - 535.3 / 315.3
     - 538.2 / 316.8
   * - Ingress registers, port 3 (657)
     - 574.4 / 344.1
     - 631.7 / 383.3
     - 577.7 / 336.5
     - 544.5 / 318.3
     - 540.3 / 314.8
   * - Ingress registers, port 4 (657)
     - 573.2 / 343.8
     - 629.6 / 381.9
     - 576.0 / 335.7
     - 544.9 / 319.7
     - 539.4 / 315.4
   * - Ingress registers, port 5 (657)
     - 573.4 / 340.9
     - 604.6 / 361.7
     - 560.7 / 322.4
     - 530.9 / 307.0
     - 529.1 / 305.1
   * - Ingress registers, port 6 (657)
     - 573.5 / 340.6
     - 603.0 / 361.3
     - 556.4 / 320.1
     - 527.9 / 305.3
     - 527.1 / 304.2
   * - Ingress registers, port 7 (657)
     - 572.4 / 340.3
     - 595.5 / 355.6
     - 557.8 / 320.8
     - 532.4 / 308.5
     - 529.9 / 305.7
   * - Gather stages (3,840)
     - 573.8 / 343.6
     - 617.8 / 374.8
     - 567.4 / 330.0
     - 534.6 / 312.2
     - 532.6 / 310.5
   * - Gather write register (642)
     - 574.1 / 343.5
     - 626.5 / 379.9
     - 576.0 / 335.3
     - 542.3 / 317.2
     - 539.3 / 314.7
   * - Scatter nodes (3,840)
     - 573.2 / 344.3
     - 605.7 / 367.5
     - 560.2 / 326.2
     - 529.3 / 309.8
     - 529.3 / 309.2
   * - SRAM write and read registers (1,536)
     - 574.1 / 341.4
     - 627.5 / 378.5
     - 577.0 / 334.7
     - 545.5 / 317.7
     - 542.9 / 315.5
   * - SRAM clock pins (3)
     - 612.5 / 366.4
     - 655.1 / 393.0
     - 607.6 / 351.7
     - 554.1 / 320.8
     - 554.0 / 319.7
   * - All clk registers (18,018)
     - 573.6 / 341.9
     - 614.3 / 370.5
     - 567.7 / 328.9
     - 535.3 / 311.7
     - 534.3 / 310.5

The routed tree stays within 5.5 ps of main's at SS and 4.3 ps at FF in every group, and within 1.2 ps over all
registers. At global route the estimate now sits 18.4 ps at FF behind its routed tree, against 58.8 ps in main, and
what is left is the trunks' capacitance (8.55 against 7.39 fF a net). The tile clock pins are the insertion of the top alone, and the insertion cap is read at the tiles' flops.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top
     - Main (09197d2)
     - Trial (e4f4b8d)
   * - Reference at global route, offset at FF
     - +10.6 ps
     - +6.8 ps
   * - Mean rx gap at global route (FF, mean of the ports)
     - 40.4 ps
     - 38.0 ps
   * - Setup / hold, global route stage report
     - -6.0 / -2.9 ps
     - +5.4 / +3.4 ps
   * - Hold cells at the tree, added at global route, added at detailed route, removed by the port ECO
     - 12,662, 8,810, 3,297, 1,112
     - 12,662, 6,311, 1, 427
   * - Hold cells at the finish (um2)
     - 23,657 (1,559.7)
     - 18,547 (1,235.7)
   * - of these rx inputs, straight
     - 2,990
     - 2,571
   * - rx inputs, behind the ingress load mux
     - 7,986
     - 7,374
   * - chain hops and lockup latches
     - 8,772
     - 5,940
   * - gather, scatter and drain-buffer paths
     - 3,596
     - 2,385
   * - other internal paths
     - 313
     - 277
   * - Logic cells, area (um2)
     - 112,873, 15,093.7
     - 107,876, 14,797.1
   * - Setup / hold at the finish
     - +4.6 / +10.3 ps
     - +4.8 / +1.5 ps
   * - Fast hold endpoints under the routed margin of 8 ps
     - 0
     - 29
   * - Router violations at the finish
     - 0
     - 0
   * - Floorplan check on the routed top, lane inputs with a hold cell
     - passed, 122
     - passed, 117
   * - Flow gate (``make ci-gate-ldr_top``)
     - not run
     - 9 passed, 0 failed

At global route the trial added 2,499 fewer hold cells, and both its slacks improved. The chain hops (-1,719) and the
drain-buffer paths (-752) gained most. The rx inputs took the same number in all (10,371 against 10,372), since the
smaller derate spread and the reference's smaller offset cancel on most ports. Main's chain hops and drain-buffer
paths had been padded against the derate spread of a tree that the estimate put 59 ps later than the routed one.

**The finish is worse on hold.** Main's routed repair kept its first round, and the stage added 3,297 hold cells. In
the trial every round that padded hold was undone. The three rounds with the delay cells each lost setup once routed
(-72, -60 and -56 ps). The first round of the pass with plain buffers had reached 11.3 ps of hold at +4.6 ps setup,
but it left seven pins over their slew or load limit against one before. The later rounds of that pass changed few
cells and added one hold cell, so 29 endpoints kept 1.5 to 7.9 ps of fast hold. Of these, 26 are scan inputs with over
400 ps of setup slack (14 fed from scatter node 4 into port 5's ingress registers, 7 from the gather stages), one is
SRAM 0's write enable, and two are rx inputs (``rx_data[4966]`` at 2.9 ps and ``rx_data[4510]`` at 7.9 ps) with 127 to
131 ps of setup slack. Padding them would not cost their setup, and we did not find which paths broke setup in the
undone rounds. Hold is met in the flow and the gate passes, but the finish stands 8.8 ps below main's and under the
routed margin. We do not propose the change for main on this layout alone.

Lines from the gap report at global route (main, then the trial)::

   MEAN FF midpoint 370.5 (from 343.7 to 407.0), reference 381.1
   PAIR rx_3 ingress_3 640 54.3 47.0 61.5 23.0 -0.0 45.2 443
   CHAIN credit_10_to_20 574 45.7 53.4 574

   MEAN FF midpoint 328.9 (from 305.3 to 364.5), reference 335.7
   PAIR rx_3 ingress_3 640 46.0 42.5 50.2 25.8 -0.0 40.7 526
   CHAIN credit_10_to_20 1054 35.3 37.9 1046

and from the stage summaries and the flow gate of the trial::

   global_route_summary.txt  setup_wns_ps 5.4   hold_wns_ps 3.4
   final_summary.txt         setup_wns_ps 4.8   hold_wns_ps 1.5
   FIGURE flow_ldr_top_hold_wns_ps 1.5

**Left open.**

* The tree stage has the same cause. Its placement estimate puts the tree 30.2 ps at FF behind the routed one, and its
  repair adds 12,662 hold cells against that. The stage names no clock layer range, and with M6 to M7 named in a
  session on main's 7_cts the estimate came to 305.3 ps, 6.4 ps ahead of the routed tree. The tree builder may read the
  range as well, so this needs a layout of its own.
* The trunks' capacitance stays 15% over the extraction, since no OpenROAD command sets it for the rule's spacing
  alone. The router's own estimate from the extraction rules, which OpenROAD's commands do not reach, put the tree at
  305.6 ps (6.1 ps early) with the trunks within 3% in resistance and capacitance. It would need a hook in tools/ and
  changes every net's estimate, and it was not laid out.
* Why the routed repair's rounds broke setup on this layout, and whether a hold pass on the scan inputs alone would
  take the 29 endpoints above 8 ps.

What ran, and what did not:

* Router sessions of our own on main's 7_cts (placement estimate), 8_global_route (its estimate) and 10_finish
  (final.spef): the arrival of every pin of the clk tree at FF and SS, each clock net's resistance and capacitance in
  the estimate's SPEF against final.spef, and wire length by layer of the global and drawn routes. In the
  global-route session we also changed the clock wire RC and the router's estimate modes, and routed 7_cts again with
  the clock range at M3 to M7, M5 to M7 and M6 to M7. These sessions and their parsers are not in the repository.
* The trial's layout from floorplan to GDS with three threads on three cores, the census (scripts/hold_buffers.tcl)
  on the 7_cts, 8_global_route, 9_detail_route, 9_eco and 10_finish checkpoints of both tops, the gap report on both
  global routes, ``make ldr_top-check-final`` on the trial and the same check in a session on main's finish, and
  ``make ci-gate-ldr_top`` on the trial.
* Not run: sign-off, ``make lane-input-slack``, the equivalence proof, scan-shift simulation, IR drop and power on the
  trial. The tile was not laid out again, and neither change of the first two open items was laid out.
