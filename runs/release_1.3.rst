Release 1.3
===========

Release 1.3 is commit 7363430. Its sign-off is the run of commit fc40471, which we checked out clean into a new work
tree with an empty build folder and ran, on this machine (15 cores, 47 GB), step by step as ``make signoff`` runs them,
with the tile's run under the release bar and the top's views beside the top's sign-off, as for release 1.2:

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

The layouts of fc40471 are those of d6dbf98 file for file (top GDS, DEF, netlist and extraction; tile GDS), which
adds the lane-input hold pad to the top's repair stages (top_signoff.rst, lane-input hold pad). The tile is that of
release 1.0.

The hand-off of fc40471 stopped: a subsection that the interface specification had gained between the TAP's two field
tables left the SCANCFG table outside the TAP section, and the map generator found none
(``scan_chains: TAP instruction SCANCFG has no field table``). Commit 9a219e0 moves the table back, and d314bf0 makes
CI generate both maps from the document in every run, with a bad input that must fail. In the same work tree we then
checked out d314bf0 and ran ``make signoff-layouts`` again, since the flow's scripts differ from those of fc40471 (the
``rx_ready`` gate step through an inverter and the scan repair's return of flops, both without effect on this
layout). The layouts came out as before: top GDS, DEF, netlist, extraction and chain record, tile GDS, DEF, netlist,
chain record and its three timing views all have the MD5 sums of the run of fc40471.

The hand-off stopped a second time, on its own guard, which took sign-off's netlists as stale because they were older
than the layout made again. Commit 7363430 replaces that date test by a test of content: each level's sign-off report
lists the digest of every built file that it read, and the hand-off now starts only while all of them match (``make
signoff-current``; its bad input, a report with the top DEF's digest changed, failed as it must). At 7363430 it read 3
files of the tile's run and 8 of the top's as sign-off judged them, and ``make handoff`` and ``make handoff-readback``
passed. The sign-off outputs that the hand-off copies are those of the run of fc40471. Between fc40471 and 7363430 the
RTL, the constraints, the sign-off configurations and the tools' settings did not change. The pending list gained one
row, for the own lane output load measurement, which names no sign-off item.

Wall time
---------

The machine carried other work during this run: two more draws of the deck on the same GDS with two jobs each from
11:51, two more with three jobs each from 13:56, and layout trials and analyses on up to three other cores.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Wall time
     - Start and end (UTC)
   * - Tile and top: synthesis, layout to GDS, tile views
     - 5 min 59 s
     - 10:48:53 to 10:54:52
   * - Tile sign-off
     - 16 min 36 s
     - 10:54:52 to 11:11:28
   * - Top sign-off under the release bar
     - 3 h 27 min 41 s
     - 11:11:28 to 14:39:09
   * - Tile sign-off under the release bar, beside the top's
     - 32 min 1 s
     - 11:11:28 to 11:43:29
   * - Top views at three corners and mode constraints, beside the top's sign-off
     - 12 min 53 s
     - 11:11:28 to 11:24:21
   * - Own checks and the routed floorplan checks
     - 3 min 17 s
     - 14:39:09 to 14:42:26
   * - Hand-off of fc40471 (stopped, see above)
     - 15 s
     - 14:42:26 to 14:42:41
   * - Layouts again at d314bf0, compared by MD5
     - 7 min 31 s
     - 14:47:46 to 14:55:17
   * - Hand-off at d314bf0: views built again after the layouts, then stopped by the date test
     - 12 min 32 s
     - 14:55:17 to 15:07:49
   * - Hand-off at 7363430
     - 31 s
     - 15:10:38 to 15:11:09
   * - Hand-off read-back with its three bad inputs
     - 1 min 38 s
     - 15:11:09 to 15:12:47

From checkout to the end of the checks the run took 3 h 54 min, against 4 h 0 min for release 1.2.

Verdicts
--------

The tile's run ends ``SIGNOFF PASS ldr_tile: 28 passed``, and its run under the release bar ends the same
(ldr_tile_signoff_release_1.3.txt).

The top ran under the release bar, where a listed item fails like any other. It ends ``SIGNOFF FAIL ldr_top (not
signed off): 29 passed; failed: electrical`` (ldr_top_signoff_release_1.3.txt). The one failed item is the
port-buffer item of electrical, which names 5,254 ports (5,248 lane outputs and six lane inputs that join a tile pin
straight) and is the listed tool row. We tried it again in this run, with signoff 1.6d, and it reads the tile's pins
as before; the own port-buffer check stands in and passes. Every other check passed: the deck found no judged marker
in its 488 windows, and record passed with all 19 figures within their bands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (d630baf)
     - Release 1.3 (run of fc40471)
   * - Setup, worst of all modes (SS)
     - +11.0 ps
     - +11.0 ps (port 7's ingress ``hold_q`` to ``data_q[166]``)
   * - Hold, worst of all modes (FF)
     - +2.0 ps (``lane_credit[33]`` into tile 4's pin)
     - +6.0 ps (``rx_data[3184]`` into port 4's ingress ``data_q[624]``)
   * - Clock slew at TT, worst clock pin
     - 30.6 ps
     - 30.3 ps, none over 60
   * - Port skew (``clk``), SS / FF
     - 20.0 / 20.7 ps
     - 21.5 / 21.4 ps
   * - Static drop VDD / VSS
     - 1.12% / 0.69%
     - 1.12% / 0.71%
   * - Power at TT on the workload
     - 267.4 mW
     - 268.7 mW
   * - Placed cells, cell area
     - 112,421, 14,819 um2
     - 112,873, 15,094 um2
   * - Router violations, deck markers judged
     - 0, 0
     - 0, 0
   * - Worst scan hop (own floorplan check)
     - 13.96 um
     - 13.96 um

The deck ran on 488 of the die's 2,438 windows, as in every run. On the same GDS four more draws passed (``signoff run
--only drc --seed 2`` to ``--seed 5``, each with its own output folder; seeds 2 and 3 with two jobs each in 1 h 58 min,
seeds 4 and 5 with three jobs each in 80 and 81 min). Placed by the bounding box of each window file's active layer,
rounded to 1 um, the five draws cover about 1,033 distinct windows of 2,438. The rest was not checked.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Check
     - Result
     - State
   * - Four-state reset, RTL (with ``rst_n`` at its minimum length and ``tck`` stopped or with one edge)
     - 0 unknown core, bus, TAP and TAP handshake outputs (4,354 core samples in each of the two runs)
     - pass
   * - Four-state reset, routed netlists
     - 0 unknown control bits in the tile and in the top
     - pass
   * - Scan shift, routed netlists
     - 4 of 4 tile chains, 36 of 36 top chains (9,264 cycles)
     - pass
   * - SLVT share
     - tile 5.55%, top 7.58%, all 6.17%
     - pass
   * - Insertion delay (SS, derated)
     - tile 238.9 ps, top 577.4 ps
     - pass
   * - Flat timing across the hierarchy
     - +11.0 ps setup at SS, +8.9 ps hold at FF
     - pass
   * - Port buffers
     - top: 5,409 in the top, 5,254 at the tile's buffer, none without
     - pass
   * - Lane pins on M5 tracks of their own
     - 5,376 pins, none sharing a track
     - pass
   * - Routed floorplan check, tile
     - every item met (worst scan hop 13.01 um)
     - pass
   * - Routed floorplan check, top
     - every item met (worst scan hop 13.96 um, chains 4,623, 4,623, 4,622 and 4,624)
     - pass

The lane output load (``make lane-output-load``) is not among the checks of ``make signoff``. On this layout it fails,
as listed in the pending list (tile_lane_load.rst).

After the release we ran ``make check-faults`` in the same build at 7363430, every bad input of the own checks in one
run (238 s). Fifteen of the sixteen failed as they must. The SLVT check's bad input failed for another reason: it swaps
every tile cell to its SLVT twin, and the router refused the swap on the tile's lane delay cells, which the flow keeps
from repair (ODB-0368). Commit 58e9ebc frees them first, and at 58e9ebc that bad input fails with 100% SLVT in the tile,
as it must. This does not touch the release's checks, which passed.

Hand-off
--------

``make handoff`` wrote these files at 7363430, and ``make handoff-readback`` passed (``HANDOFF READBACK PASS``, every
bad input failing as it must). SHA256SUMS in the folder lists the same sums, and ``sha256sum -c`` on it passed. The
three SPEF files of each level are one file, since ASAP7 has one set of RC rules. The copy of doc/integration.rst in
the set is that of the release commit, so its figures are still release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``doc/integration.rst``
     - 29,768
     - ``90e1ca9274220f59b228bb041667c0f680366ceb78a1b46ec228fe6c95d9a1c5``
   * - ``doc/interface.rst``
     - 24,993
     - ``ac92814665f4f99234d8446aba9c3975f73f44063507e67edab905fdbbbe21dc``
   * - ``ldr_tile.pg.v``
     - 5,315,198
     - ``fa1af06a16932972eba2089b0bf6ae5bf71d0398b9dac181b496abd87c5519cb``
   * - ``ldr_tile.v``
     - 4,357,556
     - ``f5f3b3d3d96a45ad77ff2a0545b7d24f741f69b2e1e6bc616055d120950198b6``
   * - ``ldr_top.gds``
     - 280,009,242
     - ``79c93888994bd33541900583184fc3e2f427c286f862e8392b7de12a535b5975``
   * - ``ldr_top.lef``
     - 1,680,148
     - ``54e5a5b7296620a24a526fc29c9964346faed52f2561221c90eaf79d727ac061``
   * - ``ldr_top.pg.v``
     - 15,967,404
     - ``c514e937f1b91538586325cc55d06ef29b5d20377a8286cb4b08465fcbf3f639``
   * - ``ldr_top.v``
     - 12,580,842
     - ``7e1716f707e5b77bfec2d959096cbca65d1ec822f2155e75d2e1f958c2e13ef4``
   * - ``ldr_top_FF.lib``
     - 27,171,417
     - ``7f68212cacd36663210faf3b37f3b3ae610a29018ee55289fc3b246db7d48b01``
   * - ``ldr_top_SS.lib``
     - 27,419,382
     - ``805b144e765fd24579a6c082b1fe648ca05c11ab738752018dcd95f259790322``
   * - ``ldr_top_TT.lib``
     - 27,646,194
     - ``de90ba5ef4fc84222177aaa90fc715fc434dbae379c53afac23b3763a8b8d1ef``
   * - ``ldr_top_registers.csv``
     - 9,080
     - ``72778fd13c92bf166966fdbfdf18baa7bf18d68866572c654a1305da19db64fb``
   * - ``ldr_top_scan_chains.txt``
     - 9,952,031
     - ``290b4c447254936e3aba8b045001aa2da95d664c0ab6b468fe712bcc183a658a``
   * - ``ldr_top_tap.csv``
     - 791
     - ``04574d5ef1e13e45694908906254311fe668e409732208a2dbb7056552624822``
   * - ``sdc/ldr_top.capture.sdc``
     - 4,487,983
     - ``da736c5f3648d61134368dae965169355e504a1e2ef38b8704f7aee7b62a10b3``
   * - ``sdc/ldr_top.func.sdc``
     - 4,487,983
     - ``c282b87c809ab8c475a3717453254b00dbb0c31e3f09d320821781943eb62ce0``
   * - ``sdc/ldr_top.mbist.sdc``
     - 4,487,983
     - ``c282b87c809ab8c475a3717453254b00dbb0c31e3f09d320821781943eb62ce0``
   * - ``sdc/ldr_top.shift.sdc``
     - 5,751,232
     - ``60bf329db13b17984dbea052c29a36f76a7f5ab16843aa054ccee31a11975334``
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
     - 69,933,524
     - ``924ee2de3fe2fda7379fdef2aa6df44338457553533b0e1ff9efad393f948d35``
   * - ``spef/ldr_tile_SS.spef``
     - 69,933,524
     - ``924ee2de3fe2fda7379fdef2aa6df44338457553533b0e1ff9efad393f948d35``
   * - ``spef/ldr_tile_TT.spef``
     - 69,933,524
     - ``924ee2de3fe2fda7379fdef2aa6df44338457553533b0e1ff9efad393f948d35``
   * - ``spef/ldr_top_FF.spef``
     - 228,020,393
     - ``28413be77c22fcb23afaa08ab39625a6792765531183bec2c721d32cfd428032``
   * - ``spef/ldr_top_SS.spef``
     - 228,020,393
     - ``28413be77c22fcb23afaa08ab39625a6792765531183bec2c721d32cfd428032``
   * - ``spef/ldr_top_TT.spef``
     - 228,020,393
     - ``28413be77c22fcb23afaa08ab39625a6792765531183bec2c721d32cfd428032``
