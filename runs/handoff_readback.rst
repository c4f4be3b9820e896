Hand-off: first build and read-back
===================================

We built the hand-off set from the layouts that the third full sign-off run of the top read: the top of commit e0c03b0
(after the port-path ECO) with the tile of commit bc22299, and the netlists and parasitics that this run and the tile's
last full run wrote. The build folder's own top views dated from an earlier layout, so the abstract, the three timing
views and the mode constraints were written again from the routed database. Make would have rebuilt the top from
synthesis, because the floorplan scripts have changed since that layout, so ``make handoff`` and ``make
handoff-readback`` ran with ``-o`` on both levels' ``10_finish.odb`` and ``final.gds``, on one core. The view,
constraint and hand-off steps ran as make runs them: the views in 2 min 15 s, the hand-off in 50 s, the read-back in 4
min.

Every figure below belongs to the layout of commit e0c03b0. The hand-off of release 1.0 and its read-back are in
release_1.0.rst.

What the first build lacked
---------------------------

* The abstract from ``write_abstract_lef -bloat_occupied_layers`` obstructed the whole block on M1 to M9 and gave
  ``VDD`` and ``VSS`` as pins on M9 only, so the chip's router could neither use M8 and M9 nor reach the M8 straps.
  The view sessions now also write the supply shapes above the signal layers, and ``flow/handoff_views.py`` makes them
  the supply pins and takes the M8 and M9 obstructions out (25 M8 and 42 M9 shapes).
* The timing views held no power and gave the cells' area (72,494 um2) as the block's. The view sessions now write the
  timer's power at each corner, with the port words toggling in half of the cycles, and the hand-off's Liberty adds
  the leakage and the energy of a ``clk`` cycle of the top and its eight tiles, and the outline's area (243,432 um2).
* Read flat under the tiles, the tile's SPEF left 32 loaded nets without parasitics: the nets from each chain's end
  lockup latch to the tile's ``scan_out`` buffer, named ``scan_out[3]_chain`` with bare brackets, which the reader
  takes for a bus bit. The hand-off escapes such names (4 in the tile's files, 36 in the top's). The project's own
  flat-timing check reads sign-off's files as they are, so these 32 nets have no parasitics there.
* The constraints source sign-off's SDC procedures for the mean clock arrival, which the chip does not have. Each
  mode's constraints are now also written by the timer from the routed block, with the reference register named.

.. list-table:: The read-back of the same layout before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Router's views and sign-off's SPEF
     - Hand-off
   * - Supply pin layers
     - M9
     - M8, M9
   * - Routing obstructions
     - M1 to M9
     - M1 to M7
   * - Power at SS (internal, leakage)
     - none
     - 350.3 mW, 4.515 mW
   * - Loaded drivers without parasitics, flat
     - 32
     - 0

What was read back
------------------

``make handoff-readback`` passed (``HANDOFF READBACK PASS``):

* Abstract in the router: BLOCK of 1058.4 x 230 um, 10,691 pins, 5,138 on the north edge on M5, 5,376 on the south
  edge on M5 and 175 on the west edge on M4, every pin on the edge that the floorplan names; supply pins on M8 and M9,
  obstructions over the whole block on M1 to M7. The Liberty's 10,689 pins at each corner are the abstract's signal
  pins.
* Liberty in the timer, against the wrapper: eight arcs at each corner, for example at SS::

    ARC SS rx_data[0] against clk: setup 174.72 ps, hold 310.62 ps
    ARC SS clk to lane_data[0]: 625.82 ps min, 680.26 ps max
    ARC SS ahb_hwdata[0] against hclk: setup -253.37 ps, hold 49.50 ps
    ARC SS tck to tap_tdo: 320.52 ps min, 339.94 ps max
    INSERTION SS clk: 379.76 ps early, 489.21 ps late (rising edge, ideal slew)
    POWER SS: 350.3 mW internal at 1.47 GHz, 4.515 mW leakage

  The insertion delay inside the block is present at ``clk``, ``hclk`` and ``tck`` at all three corners.
* Netlists flat (379,671 instances), with the SPEF of each corner in func and with the written constraints of every
  mode at SS: every object named in the constraints was found, and every driver with a load has parasitics. The
  worst slack over every endpoint, for reference: SS +1.7 ps setup, +27.5 ps hold; FF +126.9 ps setup, +6.7 ps hold.
* GDS in KLayout: one top cell within the outline, the eight tiles with 10,012,461 shapes on 36 layers, and the
  three ``fakeram7_256x256`` cells, which hold no shapes (SRAM0 at R0, SRAM1 and SRAM2 mirrored). No other cell is
  empty. The hand-off's GDS is the flow's ``final.gds`` byte for byte.
* Chain file against the netlists: 36 of 36 chains traced from ``scan_in`` to ``scan_out`` as listed, 98,348 flops and
  37 lockup latches with their cells, clocks, edges and polarities.

The bad inputs failed as required::

    chain 5: line 12521 lists cell 10 gen_port[1].u_tile/u_window.slot_0[338]$_DFF_P_ ..., traced flop 10 gen_port[1].u_tile/u_window.slot_0[498]$_DFF_P_ ...
    FIGURE scan_chains_read_back 35 of 36
    MISS supply pin VDD on 'M9', expected M8 and M9
    MISS routing obstructions on 'M1 M2 M3 M4 M5 M6 M7 M8 M9', expected the whole block on M1 to M7
    MISS SS: the block shows no internal or leakage power
    PARASITICS SS: 32 loaded drivers without parasitics, 0 in part, 487 open drivers left out

What was not read back
----------------------

* The abstract was read and checked, but not placed in a chip floorplan, so no chip wire was routed to its pins and
  no chip grid was joined to its straps.
* Eight arcs a corner were sampled. The Liberty was not compared with flat timing of the netlists, and sign-off does
  not judge it against the layout either.
* The power figures are the timer's estimate at a stated activity, not a workload. For one tile at TT it gives
  33.4 mW, where sign-off's power check of the tile's workload measured 22.1 mW.
* The three SPEF files of a level are equal, because the kit has one set of RC rules.
* The written constraints were read without a warning, but their timing was not compared with that of the source
  constraints.
* The GDS was not run through DRC or LVS here, and it holds no SRAM layout.
* The chain file's test set-up was not simulated. The own scan-shift check shifts every chain on the routed netlists
  with the TAP held in reset, so SCANCFG bypass 1 and capture are not simulated.
* The register and TAP maps come from the interface document, which was compared with ``ldr_tap.sv`` and
  ``ldr_ahb_regs.sv`` by reading. That reading added the side effects of each register, bit 0 of ``STATUS`` in core
  reset and a field table for SCANCFG. No script compares the maps with the RTL.
* A load takes 4,623 shift cycles (46.2 us at 100 MHz), set by the top's chains. The specification still gives about
  21.5 us from the plan's 2,150 flops a chain.
