Tile: lane output load
======================

Since the lane pins were joined straight to the tiles' own port buffers (design review, L5), each tile lane output
drives its die pin and the top's M5 wire from the tile's south edge to the die edge, with no cell of the top between.
The tile's constraints loaded every output with 4 fF, the load that the top's constraints put on the die pin, so the
top's wire was missing from the tile's timing, its port buffer sizing and its power (design review, L3).

Measured load
-------------

``make lane-output-load`` reads the routed top with the flow's extraction at SS and FF, as the finish stage reads it,
and the top's constraints. For each of the 5,248 tile lane outputs it adds the die pin's load from the constraints,
the wire capacitance of the net from the SPEF and the pin capacitance of any other cell on the net. The tile pin's own
capacitance in the tile's view is the tile's inner wire to the pin, which the tile's timing already holds, so it is
left out. A run on the tile gives the load that the tile's constraints put on each pin, as the timer reads them, and
the check fails where a measured load exceeds it, or where it finds no lane net or a net without parasitics. It also
lists the nets into the 128 lane inputs.

On the routed top of d6dbf98 (build of main, 6 threads) no lane output net carries another cell, so each load is 4 fF
and its wire, 0.251 to 0.316 fF (mean 0.291). The flow reads one extraction for both corners, so the output loads are
the same at SS and FF. The input loads are 0.07 fF higher at FF, from the pin capacitance in the fast views.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Tile
     - Lane outputs, min / mean / max (fF)
     - Lane inputs at SS, min / mean / max (fF)
   * - 0
     - 4.253 / 4.291 / 4.307
     - 1.232 / 4.651 / 7.575
   * - 1
     - 4.253 / 4.291 / 4.307
     - 1.359 / 4.768 / 8.287
   * - 2
     - 4.254 / 4.291 / 4.310
     - 1.332 / 4.661 / 8.332
   * - 3
     - 4.252 / 4.291 / 4.315
     - 1.237 / 5.125 / 11.693
   * - 4
     - 4.255 / 4.291 / 4.307
     - 1.266 / 4.894 / 8.245
   * - 5
     - 4.251 / 4.289 / 4.305
     - 0.878 / 4.117 / 8.013
   * - 6
     - 4.251 / 4.291 / 4.316
     - 0.868 / 4.738 / 10.233
   * - 7
     - 4.255 / 4.292 / 4.312
     - 0.868 / 4.648 / 8.638

With the constraints of main the check failed on all 5,248 outputs::

   FIGURE lane_output_load_max_fF 4.316
   FIGURE lane_output_assumed_min_fF 4.000
   FIGURE lane_nets_without_parasitics 0
   FIGURE lane_outputs_over_assumed 5248
   FAIL

Only 6 of the 128 lane inputs are driven by their die pin. The other 122 are driven by buffers and delay cells of the
top in the channels (62 BUFx2_R, 27 HB1xp67 among them), whose wires to the tile pins carry up to 11.0 fF, and the
slew at the tile pin reaches 85.5 ps at SS behind an HB1xp67. The top's timing reads these slews through the tile's
view. The tile's own timing still takes each input as driven by a BUFx2 with no wire of the top, which we have not
changed.

Effect on the routed tile
-------------------------

``make tile-lane-load`` times the routed tile one corner a session, as the views are written, with the lane outputs
at the constraints' load and at each given load. It reports the lane output slack against the tile's budgets
(360 ps for setup, -40 ps for hold), the largest slew at the lane pins and the power with the activity of the views.
Its reference register for the budgets is chosen at the one corner, so its worst slack reads 1 to 3 ps below the
finish stage's, which times both corners together. On the routed tile of d6dbf98:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 4.000 fF
     - 4.316 fF
     - Change
   * - Lane output setup at SS, worst / mean (ps)
     - 12.36 / 34.75
     - 11.62 / 34.07
     - -0.74 / -0.68
   * - Lane output hold at FF, worst / mean (ps)
     - 26.34 / 39.22
     - 26.72 / 39.58
     - +0.38 / +0.36
   * - Slew at the lane pins, SS / FF (ps)
     - 38.50 / 16.98
     - 40.87 / 18.00
     - +2.37 / +1.02
   * - Tile power, SS / TT / FF (mW)
     - 27.277 / 33.427 / 43.314
     - 27.339 / 33.504 / 43.407
     - +0.062 / +0.077 / +0.093

The differences are small and within the budgets. The review's estimate of about 0.4 mW was for the whole 5 fF of
switched load. The load is still over the constraint on every output, so the constraint is wrong by 0.25 to 0.32 fF,
even if the figures that follow from it barely move.

Trial: the tile's constraint at 4.35 fF
---------------------------------------

On a trial branch (``l3load``, commits 7fe3985 to 6a0fc01, not merged) the tile's constraints load the lane outputs
with ``lane_output_load``, 4.35 fF: the die pin's 4 fF and the largest measured wire, 0.316 fF, rounded up to 0.35 fF.
The other outputs keep 4 fF. The check passes with it on the layout of d6dbf98 (smallest assumed load 4.350 fF), so it
has been seen both to fail and to pass on the same layout.

We built the tile and the top again with the new constraint (3 threads on 3 cores). The flow's results do not depend
on the thread count here: main built again at 3 threads gave the tile's final netlist and the top's synthesis and
placed DEF of the 6-thread build of d6dbf98, byte for byte (that run was stopped at the top's clock tree). The first top
build with the new load stopped at legalization, in the step that places the ``rx_ready`` gates::

   rx_ready[0] gate _054502_ does not take in_ready of its tile

With the new tile view, synthesis drove ``rx_ready[0]`` from an OAI21 behind an inverter on ``in_ready`` instead of an
AO21. The step that places each ``rx_ready`` gate above its tile's ``in_ready`` pin only walked through buffers. It now
also walks through inverters and places each one a row below its gate, and the second build finished. On a netlist
with no such inverter, as at d6dbf98, the step does what it did before.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - d6dbf98 (4 fF)
     - New load (4.35 fF)
   * - Tile synthesis, cells
     - 22,685
     - 22,685
   * - Tile routed, logic cells (SLVT)
     - 31,920 (1,773)
     - 32,398 (1,704)
   * - Tile cell area with taps (um2)
     - 6,019
     - 6,054
   * - Lane port buffers
     - 645 BUFx2, 11 BUFx3
     - 640 BUFx2, 12 BUFx3, 4 BUFx4
   * - Tile flow, setup / hold (ps)
     - +14.9 / +8.7
     - +7.7 / +10.1
   * - Lane outputs at the tile's own load, SS setup worst / mean (ps)
     - 12.36 / 34.75
     - 6.40 / 30.90
   * - Lane outputs at the tile's own load, FF hold worst / mean (ps)
     - 26.34 / 39.22
     - 20.86 / 36.06
   * - Slew at the lane pins at SS (ps)
     - 38.50
     - 38.29
   * - Tile power at TT (mW)
     - 33.427
     - 33.646
   * - Tile insertion delay, own check (ps)
     - 238.9
     - 232.4
   * - Top synthesis, cells
     - 53,261
     - 53,351
   * - Top routed, logic cells (hold cells)
     - 112,873 (23,657)
     - 117,466 (24,806)
   * - Top flow, setup / hold (ps)
     - +4.6 / +10.3
     - +10.1 / +10.5
   * - Lane output load, max (fF) and check
     - 4.316, FAIL against 4.000
     - 4.319, PASS against 4.350
   * - Top scan worst hop (um), floorplan check
     - 13.96, passed
     - 26.92, failed

The port buffers stay BUFx2 but for four outputs that became BUFx4. The worst lane output of the new tile,
``lane_data[0]`` at 6.40 ps, has a BUFx2 of hold repair between its delay cell and its port buffer; the next is at
14.01 ps. The mean setup and hold slack of the lane outputs both fell by 3 to 4 ps, five times what the load alone
moved them on the old tile, so most of the change is the new layout rather than the load. Every change to the tile's
view also changes the top's synthesis and the layout that follows, here 3,354 more rebuffering cells and 1,149 more
hold cells. Both flow gates pass, the port buffer check passes (no top port without a buffer), the own insertion and
SLVT checks pass (SLVT 10.1% in the top, 6.8% over all), and the routed top has no lane output net with a cell.

With the scan repair's new step (runs, top scan hops, lane output load) the trial top passes the floorplan check,
with a worst hop of 13.85 um, but its hold repair came out with 27,696 hold cells and +4.7 ps of setup in the flow:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Top
     - d6dbf98 (tile at 4 fF)
     - Trial (tile at 4.35 fF, flop sent back)
   * - Hold cells
     - 23,657
     - 27,696
   * - Flow setup / hold (ps)
     - +4.6 / +10.3
     - +4.7 / +10.4
   * - Worst scan hop (um)
     - 13.96
     - 13.85

Decision
--------

Main keeps the tile's constraint at 4 fF for now, and L3 stays open. The tile's own figures at the measured load stay
within its budgets (0.74 ps less setup on the lane outputs, 2.4 ps more slew, under 0.1 mW), and the top already
times the lane pins through the tile's view at the load that it really puts on them. The trial layout, on the other
hand, added 4,039 hold cells (17%) that the load does not explain: one scan flop sent back moved the top from 24,806
to 27,696 hold cells through a different clock tree. Its mechanism is analysed in runs, top hold buffers (why the count swings between layouts),
no sign-off has run on it, and it works against the top's hold-cell recovery. The constraint change goes into the next layout that is followed by a
full sign-off run, together with the cause of that swing.

Main takes from the trial the two flow changes that its layout does not notice: the ``rx_ready`` gate step walks
through an inverter, and the scan repair sends back a flop that placement improvement moved into a long hop. Main
built with both gives both levels' final GDS and DEF of its own build, byte for byte.

``make lane-output-load`` is a measurement outside ``make checks`` on main. On main's layout it fails, as it should
while the constraint is 4 fF, and the miss is listed in the pending list under ``lane_output_load``.

What ran
--------

* ``make lane-output-load`` on the layouts of d6dbf98 (``LANE_LOAD_BUILD``) with the old constraint (fails) and with
  the new one (passes), and on the trial layouts (passes). On the trial branch its bad input, the tile's constraints
  with the die pin's load alone (``make lane-output-load-fault``), failed as expected in ``make check-faults``. Main
  has no such target, since its own constraint is that bad input.
* ``make tile-lane-load`` on the routed tile of d6dbf98 and on the new one, at 4.0 and 4.316 fF beside the
  constraints' load.
* ``make ldr_tile-gds ldr_tile-views ldr_top-gds`` with the new constraint, then on the new layouts
  ``make ldr_tile-check-final ldr_top-check-final ci-gate-ldr_tile ci-gate-ldr_top port-buffers insertion slvt``.

Not fixed and not run
---------------------

* L3 stays open on main: the tile's constraints load the lane outputs with 4 fF against 4.25 to 4.32 fF measured.
* No sign-off has run on the trial layout, neither full nor partial. The slew and capacitance at the pins, the port
  budgets and the top's hold at the lane pins were seen only in the flow.
* Flat timing, the four-state simulation, the equivalence proofs and the testbench were not run on the trial's
  netlists. The scan shift passed on its routed top (36 chains).
* The rise of 4,039 hold cells in the trial top is analysed in runs, top hold buffers (why the count swings between
  layouts): the port reference register chosen on arrivals without wires and register pairs that the new tree splits
  near its root. Neither fix proposed there has been laid out.
* The tile's inputs are still taken as driven by a BUFx2 with no wire of the top (see above).
