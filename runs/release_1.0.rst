Release 1.0
===========

Release 1.0 is commit df0caa7. We checked it out clean into a new work tree with an empty build folder and ran, on
this machine (15 cores, 47 GB):

.. code-block:: sh

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record FLOW_THREADS=8 FLOW_CPUS=0-7
   make handoff FLOW_THREADS=8 FLOW_CPUS=0-7
   make handoff-readback FLOW_THREADS=8 FLOW_CPUS=0-7

Both layouts came out bit for bit as in the working build (same top DEF and GDS, same tile GDS and timing views). The
tile's layout is that of commit a1465d5; the top's differs from a1465d5 in its fill only (runs/top_fill.rst).

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Wall time
     - Start and end (UTC)
   * - Tile and top: synthesis, layout to GDS, tile views
     - 10 min
     - 11:25:42 to 11:35:53
   * - Tile sign-off
     - 22 min
     - 11:35:53 to 11:58:11
   * - Top sign-off
     - 3 h 40 min
     - 11:58:11 to 15:38:13
   * - Own checks and the routed floorplan checks
     - 4 min
     - 15:38:13 to 15:41:52
   * - Hand-off (top views at three corners, mode constraints, the set)
     - 13 min
     - 15:41:52 to 15:55:23
   * - Hand-off read-back with its three bad inputs
     - 1 min 26 s
     - after the hand-off

Verdicts
--------

The tile's run ends ``SIGNOFF PASS ldr_tile: 27 passed`` (record N/A, since ``--record`` rewrote its rows in
runs/signoff.csv with the same values). A second run of the tile with sign-off's release bar (``--release``, its own
output folder) ran beside the top's and ended ``SIGNOFF PASS ldr_tile: 28 passed``, with record passing against the
committed rows.

The top's run ends ``SIGNOFF FAIL ldr_top (not signed off): 27 passed; failed: clocks; open: electrical`` (the lines
are in ldr_top_signoff.txt). Its figures: setup +6.9 ps at SS (the tile's ``lane_down_q[0]`` into port 4's relay
register), hold +9.9 ps at FF (a chain hop into port 0's ingress), drop VDD 1.12% and VSS 1.00%, power 270.4 mW at TT
on the workload. The clocks check failed its slew item at TT in all four modes, 79.9 ps against 60 ps on the nine
pins of the leaf that carries SRAM 0's clock pin (top_signoff.rst). Electrical is open on the port-buffer tool row.
Both are in signoff/pending now. The clock row was added after this run.

The top's run with the release bar was started beside the release run once the top's timing sessions had ended. At
the peak of both runs the machine ran out of memory, and the kernel stopped that run's main process (we had marked it
as the first to stop). It was not repeated, because the release run's exceptions audit then held the machine until
late in the session. The top therefore has no result under the release bar.

Own checks
----------

``make signoff`` ran the own checks after the sign-off, on the release layouts and on the sign-off's netlists and
parasitics:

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
     - 4 of 4 tile chains, 36 of 36 top chains
     - pass
   * - SLVT share
     - tile 5.55%, top 4.48%, all 5.21%
     - pass
   * - Insertion delay (SS, derated)
     - tile 238.9 ps, top 578.0 ps
     - pass
   * - Flat timing across the hierarchy
     - +14.1 ps setup at SS, +8.9 ps hold at FF
     - pass
   * - Port buffers
     - top: 5,414 in the top, 5,249 at the tile's buffer, none without
     - pass
   * - Routed floorplan check, tile
     - every item met (worst scan hop 13.01 um)
     - pass
   * - Routed floorplan check, top
     - worst scan hop 108.57 um against 15 um, every other item met
     - miss (listed)

``make signoff`` therefore ended with status 2, from the top's sign-off verdict and the top's floorplan check.

Hand-off
--------

``make handoff`` wrote these files in 15:42 to 15:55 (views of the top at three corners, one a session, then the
set). SHA256SUMS in the folder lists the same sums. The three SPEF files of each level are the same file, because
ASAP7 has one set of RC rules, which sign-off uses at every corner; the func and mbist constraints come out the same
once written flat, because both modes hold ``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``doc/integration.rst``
     - 26,862
     - ``29ac3d05832ddf7ed85266e00470c4221a74c7e717cb005b8d1b7a877724243d``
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
     - 286,809,720
     - ``c6fa89bba7389e0c7a4bba91d8777119d4f6bdd251c5c11ee2704b979b3b846a``
   * - ``ldr_top.lef``
     - 1,680,148
     - ``54e5a5b7296620a24a526fc29c9964346faed52f2561221c90eaf79d727ac061``
   * - ``ldr_top.pg.v``
     - 16,455,510
     - ``7915d81bbd312cc76f2662bb4b5d19e1369b504f131f84f88bddec7a4b9e0cf1``
   * - ``ldr_top.v``
     - 12,918,828
     - ``602277fefd6e0ccfdb5466a9054abe166a5c0c7a261575c2415b66de99125d2c``
   * - ``ldr_top_FF.lib``
     - 27,075,237
     - ``08b93d9960e4986fce2980090e87a7634b7cc915cb2bf641e6608b8e9fd79ddc``
   * - ``ldr_top_SS.lib``
     - 27,237,505
     - ``2f7789e636ed09fc36ced446e27f41c672446b684826fc70ab0528c5b7ee4483``
   * - ``ldr_top_TT.lib``
     - 27,470,974
     - ``a4caaf05788757f7b354cdad274e63fc74132b82a678c37df07d21b2367c29fd``
   * - ``ldr_top_registers.csv``
     - 9,080
     - ``72778fd13c92bf166966fdbfdf18baa7bf18d68866572c654a1305da19db64fb``
   * - ``ldr_top_scan_chains.txt``
     - 9,952,048
     - ``3c6c1a0f6424df7583313e51254e871f82b062fd0984f256223b3470407687dd``
   * - ``ldr_top_tap.csv``
     - 791
     - ``04574d5ef1e13e45694908906254311fe668e409732208a2dbb7056552624822``
   * - ``sdc/ldr_top.capture.sdc``
     - 4,678,516
     - ``9539ea3f9ddcd53e6cd2eb9d09a5548993f786524966f25a3ad38d6da2566820``
   * - ``sdc/ldr_top.func.sdc``
     - 4,678,516
     - ``38da1b2e32f49dd6104948d0294131be5daf68ae9cdd7ab3b31effd2e278db04``
   * - ``sdc/ldr_top.mbist.sdc``
     - 4,678,516
     - ``38da1b2e32f49dd6104948d0294131be5daf68ae9cdd7ab3b31effd2e278db04``
   * - ``sdc/ldr_top.shift.sdc``
     - 5,941,765
     - ``f1875bdef3031612ef994cd02940d712e745fd7e956d21ac31285da0cf906d40``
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
   * - ``spef/ldr_tile_FF.spef``
     - 69,933,522
     - ``b53b990a02173978a1aeadf2b7ff7253d9cb677b70f956f0c7ef1403838bcb65``
   * - ``spef/ldr_tile_SS.spef``
     - 69,933,522
     - ``b53b990a02173978a1aeadf2b7ff7253d9cb677b70f956f0c7ef1403838bcb65``
   * - ``spef/ldr_tile_TT.spef``
     - 69,933,522
     - ``b53b990a02173978a1aeadf2b7ff7253d9cb677b70f956f0c7ef1403838bcb65``
   * - ``spef/ldr_top_FF.spef``
     - 234,938,684
     - ``78e7221549cd9ef56055cd874484e2b81cf33802b615f8408921b169bad8232c``
   * - ``spef/ldr_top_SS.spef``
     - 234,938,684
     - ``78e7221549cd9ef56055cd874484e2b81cf33802b615f8408921b169bad8232c``
   * - ``spef/ldr_top_TT.spef``
     - 234,938,684
     - ``78e7221549cd9ef56055cd874484e2b81cf33802b615f8408921b169bad8232c``

The integration notes and interface document in the set are those of df0caa7. The release figures went into
doc/integration.rst after the run (commit cbb7678), so a hand-off built from that or a later commit carries them.

Read-back
---------

``make handoff-readback`` read the set as the chip would (the abstract and Liberty against a wrapper in the router and
timer, the netlists with each corner's parasitics and each mode's constraints, the GDS in KLayout, the chain file
against the netlists) and ended ``HANDOFF READBACK PASS``: no view misses, 36 of 36 chains read back, and its three
bad inputs failed as they must. The read-back of the earlier layout is described in handoff_readback.rst; this run
read the release files and was not compared item by item with that one.
