Release 1.1
===========

Release 1.1 is commit 8556856. We checked it out clean into a new work tree with an empty build folder and ran, on
this machine (15 cores, 47 GB), the steps of ``make signoff`` one by one, so that the tile's run under the release bar
and the top's views for the hand-off could run beside the top's sign-off:

.. code-block:: sh

   make signoff-layouts FLOW_THREADS=8 FLOW_CPUS=0-7
   make signoff-tile SIGNOFF_CORES=8
   make signoff-top SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release
   #   beside it: signoff run signoff/ldr_tile.toml -j 4 --release --out build/signoff/ldr_tile_release
   #   and:       make ldr_top-views build/ldr_top/sdc/ldr_top.{func,shift,capture,mbist}.sdc FLOW_THREADS=8 FLOW_CPUS=0-7
   make checks FLOW_THREADS=8 FLOW_CPUS=0-7
   make ldr_tile-check-final ldr_top-check-final FLOW_THREADS=8 FLOW_CPUS=0-7
   make handoff FLOW_THREADS=8 FLOW_CPUS=0-7
   make handoff-readback FLOW_THREADS=8 FLOW_CPUS=0-7

Both layouts came out bit for bit as in the working build (top DEF, GDS, netlist, extraction and chain record; tile
GDS and timing views). The tile's layout is that of release 1.0. The top's differs from release 1.0 in its scan
order (runs/top_scan_hops.rst), its SRAM clock leaves (runs/top_sram_clock.rst) and what follows from them in repair.

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Wall time
     - Start and end (UTC)
   * - Tile and top: synthesis, layout to GDS, tile views
     - 7 min
     - 17:56:02 to 18:03:06
   * - Tile sign-off
     - 15 min
     - 18:03:06 to 18:18:17
   * - Top sign-off under the release bar
     - 3 h 15 min
     - 18:18:17 to 21:32:52
   * - Tile sign-off under the release bar, beside the top's
     - 29 min
     - 18:18:17 to 18:46:50
   * - Top views at three corners and mode constraints, beside the top's sign-off
     - 12 min
     - 18:18:17 to 18:30:42
   * - Own checks and the routed floorplan checks
     - 3 min 25 s
     - 21:32:52 to 21:36:17
   * - Hand-off (the set, from views already built)
     - 23 s
     - 21:36:17 to 21:36:40
   * - Hand-off read-back with its three bad inputs
     - 1 min 16 s
     - 21:36:40 to 21:37:56

From checkout to read-back the release took 3 h 42 min, against 4 h 31 min for release 1.0 with its hand-off.

Verdicts
--------

The tile's run ends ``SIGNOFF PASS ldr_tile: 28 passed``, with record passing against runs/signoff.csv, and its run
under the release bar ends ``SIGNOFF PASS ldr_tile: 28 passed`` too (ldr_tile_signoff.txt).

The top ran under the release bar, where a listed item fails like any other. It ends ``SIGNOFF FAIL ldr_top (not
signed off): 28 passed; failed: drc, electrical`` (ldr_top_signoff.txt):

* drc: one V0.M1.AUX.3 marker at (69.27, 130.81), in the 488 of 2,438 windows that the deck ran on. It was not listed
  when the run started. Its cause and a trial are in top_drc_v0.rst, and it is listed now.
* electrical: port_buffers names 5,265 lane ports that join a tile pin straight (5,248 lane outputs and 17 lane inputs
  without a hold buffer of the top). This is the listed tool row, and the own check stands in.

Every other check passed, record included (17 figures within 2% of the rows of release 1.0 in runs/signoff.csv, which
this run did not rewrite). Figures of the top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (df0caa7)
     - Release 1.1 (8556856)
   * - Setup, worst of all modes (SS)
     - +6.9 ps
     - +19.5 ps (``gen_sram[2].rdata[141]`` into ``parity_observe``, capture)
   * - Hold, worst of all modes (FF)
     - +9.9 ps
     - +5.2 ps (``lane_credit[43]`` into tile 5's pin)
   * - Clock slew at TT, worst clock pin
     - 79.9 ps, 9 pins over 60
     - 30.2 ps, none over
   * - Port skew at SS (``clk``)
     - 25.3 ps
     - 21.7 ps
   * - Static drop VDD / VSS
     - 1.12% / 1.00%
     - 1.15% / 0.80%
   * - Power at TT on the workload
     - 270.4 mW
     - 273.4 mW
   * - Placed cells, cell area
     - 117,877, 15,714 um2
     - 117,642, 15,899 um2
   * - DRC markers judged (same windows)
     - 0
     - 1
   * - Worst scan hop (own floorplan check)
     - 108.57 um
     - 13.93 um

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Check
     - Result
     - State
   * - Four-state reset, RTL
     - 0 unknown core, bus and TAP outputs (628 samples)
     - pass
   * - Four-state reset, routed netlists
     - 0 unknown control bits in the tile and in the top
     - pass
   * - Scan shift, routed netlists
     - 4 of 4 tile chains, 36 of 36 top chains (9,268 cycles)
     - pass
   * - SLVT share
     - tile 5.55%, top 10.31%, all 7.05%
     - pass
   * - Insertion delay (SS, derated)
     - tile 238.9 ps, top 565.0 ps
     - pass
   * - Flat timing across the hierarchy
     - +19.4 ps setup at SS, +8.9 ps hold at FF
     - pass
   * - Port buffers
     - top: 5,398 in the top, 5,265 at the tile's buffer, none without
     - pass
   * - Routed floorplan check, tile
     - every item met (worst scan hop 13.01 um)
     - pass
   * - Routed floorplan check, top
     - every item met (worst scan hop 13.93 um, chains 4,626, 4,623, 4,623 and 4,620)
     - pass

The top's SLVT share rose from 4.48% to 10.31%; the limit is 32%.

Hand-off
--------

``make handoff`` wrote these files. SHA256SUMS in the folder lists the same sums. The three SPEF files of each level
are the same file, because ASAP7 has one set of RC rules, which sign-off uses at every corner; the func and mbist
constraints come out the same once written flat, because both modes hold ``test_mode`` and ``scan_en`` at 0. The
copy of doc/integration.rst in the set is that of the release commit, written before this run, so its figures are
those of release 1.0 and its open items name the release 1.1 changes; the repository's copy now has this run's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``doc/integration.rst``
     - 26,885
     - ``db7ed2622308d2a114844f55823116f069debd6f093cb94b2bde4618a8f011b4``
   * - ``doc/interface.rst``
     - 23,423
     - ``678696fc06b24007783eee5e70ccdc197d398f2ee6141e39f7ffedaa32d11b2b``
   * - ``ldr_tile.pg.v``
     - 5,315,198
     - ``fa1af06a16932972eba2089b0bf6ae5bf71d0398b9dac181b496abd87c5519cb``
   * - ``ldr_tile.v``
     - 4,357,556
     - ``f5f3b3d3d96a45ad77ff2a0545b7d24f741f69b2e1e6bc616055d120950198b6``
   * - ``ldr_top.gds``
     - 286,435,356
     - ``8b83a4aa0858980a855119ae37981ba54637bd7b83fcdbe70d85311097280d4e``
   * - ``ldr_top.lef``
     - 1,680,148
     - ``54e5a5b7296620a24a526fc29c9964346faed52f2561221c90eaf79d727ac061``
   * - ``ldr_top.pg.v``
     - 16,420,158
     - ``0477cd305d0bade7f9eecec686fc693b6bf6ee99d975fc8002384f1ce7b1791b``
   * - ``ldr_top.v``
     - 12,890,526
     - ``10123f73133fb94e472b1d1aecd96c79ce833954f5ce2aa352082bb562e14920``
   * - ``ldr_top_FF.lib``
     - 27,105,732
     - ``615b10b7ef024b6de72ebc159fa26c3eb9c48d973133ae7ab50fccfef2f343b7``
   * - ``ldr_top_SS.lib``
     - 27,255,399
     - ``64b4a2748a71ac5cb5ae0ba458c1eeddb4caf6437351db554cfa1cdb3092eeb7``
   * - ``ldr_top_TT.lib``
     - 27,475,319
     - ``9befe69e2285cd550fd17f8b265046ea14ccbf1d562325d8d9f7d7c6195deedb``
   * - ``ldr_top_registers.csv``
     - 9,080
     - ``72778fd13c92bf166966fdbfdf18baa7bf18d68866572c654a1305da19db64fb``
   * - ``ldr_top_scan_chains.txt``
     - 9,952,005
     - ``9433b01a385153c1b72a4f0df6b6a7baf95f01d343fc0a17f2e6fcb8c78cfa43``
   * - ``ldr_top_tap.csv``
     - 791
     - ``04574d5ef1e13e45694908906254311fe668e409732208a2dbb7056552624822``
   * - ``sdc/ldr_top.capture.sdc``
     - 4,679,086
     - ``70476156b55c96b01bb1e32b4d8e08b1f745fa498451dd32bcf9543a9d31cd37``
   * - ``sdc/ldr_top.func.sdc``
     - 4,679,086
     - ``5f29749938cd1b84ab094a472ec4de3d1d335197c8515602ec90ad541238a342``
   * - ``sdc/ldr_top.mbist.sdc``
     - 4,679,086
     - ``5f29749938cd1b84ab094a472ec4de3d1d335197c8515602ec90ad541238a342``
   * - ``sdc/ldr_top.shift.sdc``
     - 5,942,335
     - ``2bbb72134e1c52ea1aa784bad1ea03a50c30e26d69cfb86811161e2e86e70c72``
   * - ``sdc/source/ldr_top.capture.sdc``
     - 921
     - ``fad264217607cb8f51a2000e42d313d98ba06ff9002d055f36cc553b5dcad62c``
   * - ``sdc/source/ldr_top.func.sdc``
     - 889
     - ``f5465d47e126ea2e6dfab5cfea96946a243edae4c1de366f87ef572a1b4cef84``
   * - ``sdc/source/ldr_top.mbist.sdc``
     - 929
     - ``3604022280df8cf02ac2be61ef043690b7879d1588575935cb57e22e59baafb1``
   * - ``sdc/source/ldr_top.sdc``
     - 8,306
     - ``4f15e906f9f86abd53c0ddbce45835438f40287f4d325e0e24d359d8fba43249``
   * - ``sdc/source/ldr_top.shift.sdc``
     - 486
     - ``5e7c78f85c9e268d64e5ff604bd4e1718cee3258f174420d7b5f868bee9f9715``
   * - ``spef/ldr_tile_{SS,TT,FF}.spef``
     - 69,933,522
     - ``c5f56bbaa95d0158102993ffb1f1f459a84982ebbc9ff9460008d01a8ca0e097``
   * - ``spef/ldr_top_{SS,TT,FF}.spef``
     - 234,623,466
     - ``f18ed3e4ad8dfb8e8605b026421618b669a57102a8adbb88370923f81947fba0``

``make handoff-readback`` ended ``HANDOFF READBACK PASS``, and its three bad inputs failed as they must. As in
release 1.0, its Liberty reading notes that the block shows no internal or leakage power at SS (handoff_readback.rst).

Not run
-------

* The deck ran on 488 of the top's 2,438 windows, as sign-off draws them. The other windows were not checked.
* The run ran the steps of ``make signoff`` by hand, so no single make status exists for it. Each step's status is
  above: the top's sign-off ended with status 2 (make's), every other step with 0.
* ``--record`` was not given, so runs/signoff.csv keeps the rows of release 1.0, which this run's figures meet within
  2%.
