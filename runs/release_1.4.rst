Release 1.4
===========

Release 1.4 is commit 0075a10. It carries the two RTL mends of 09c752a (a failing port's empty commit no longer sets
its commit interrupt; the TAP updates on the falling ``tck`` edge), their testbench cases, and the top laid out again
with the port ECO's three changes of 5c25710, 4963455 and 6d7fa2e (top_rtl_mends.rst). The tile is that of release
1.3 file for file.

Its sign-off is the run of commit b8ca0f2, made in the main work tree on this machine (15 cores, 47 GB) after the
layouts had been built there by ``make ldr_tile-gds ldr_tile-views`` and ``make ldr_top-gds``:

.. code-block:: sh

   signoff run signoff/ldr_top.toml --record -j 10 --out build/signoff/ldr_top
   signoff run signoff/ldr_tile.toml -j 4 --out build/signoff/ldr_tile      # beside it
   make ldr_top-views build/ldr_top/sdc/ldr_top.{func,shift,capture,mbist}.sdc
   make fourstate fourstate-gates scan-shift slvt insertion port-buffers lane-pin-tracks flat-timing
   make ci-floorplan ci-gate bump-current lane-output-load
   make handoff handoff-readback
   # after the tile's run had ended, each with its own output folder
   signoff run signoff/ldr_top.toml --only levels --out build/signoff/ldr_top_levels
   signoff run signoff/ldr_top.toml --only power --record -j 8 --out build/signoff/ldr_top_power
   make ir-checkerboard
   signoff run signoff/ldr_top.toml --only drc --seed 2 -j 3 --out build/signoff/ldr_top_drc_seed2

These are the steps of ``make signoff`` and the hand-off, run one by one, not from a clean checkout. A clean clone of
4963288 (the same flow and constraints) rebuilt both layouts with the same MD5 sums (top DEF, tile GDS) in the CI run
below. The top ran with ``--record``, because its cell area had moved by 2.9% against the record, and not under the
release bar, where the tool row of the pending list fails as it did for release 1.3.

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Wall time
     - Start and end (UTC)
   * - Top layout from the routed database of 4963455 (ECO and finish)
     - 2 min 18 s
     - 01:31 to 01:34
   * - Top sign-off with ``--record``
     - 4 h 11 min
     - 01:34:47 to 05:46
   * - Tile sign-off, beside the top's
     - 48 min 59 s
     - 01:34:47 to 02:23:46
   * - The test command of CI on a clean clone of 4963288, beside the top's sign-off
     - 47 min 48 s
     - 02:08:40 to 02:56:28

Verdicts
--------

The tile's run ends ``SIGNOFF PASS ldr_tile: 28 passed`` (ldr_tile_signoff_b8ca0f2.txt). The top's run ends
``SIGNOFF FAIL ldr_top (not signed off): 27 passed; failed: levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record`` (ldr_top_signoff_b8ca0f2.txt). Levels failed because the tile's run, started beside the top's, had not written its report when the top's run began; the top then found no tile run for the tile's GDS and left the tiles out of its power. Run alone afterwards with their own output folders, ``--only levels`` passed and ``--only power --record`` renewed the power figure with the tiles counted. The other item outside PASS is the port-buffer item of electrical, which names the 5,248 lane outputs that join a tile pin straight; it is the listed tool row, tried again in this run, and the own port-buffer check stands in and passes. The record was renewed in runs/signoff.csv. Next time the tile's run goes first, as ``make signoff`` orders it. A second draw of the deck on the same GDS (``--seed 2``) passed too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run of fc40471)
     - Release 1.4 (run of b8ca0f2)
   * - Setup, worst of all modes (SS)
     - +11.0 ps
     - +13.5 ps (``rx_data[1875]`` into port 2's ingress ``data_q[595]``)
   * - Hold, worst of all modes (FF)
     - +6.0 ps (``rx_data[3184]``)
     - +7.3 ps (SRAM0's ``addr_in[6]``)
   * - Clock slew at TT, worst clock pin
     - 30.3 ps
     - 29.4 ps, none over 60
   * - Port skew (``clk``), SS / FF
     - 21.5 / 21.4 ps
     - 20.7 / 21.4 ps
   * - Static drop VDD / VSS
     - 1.12% / 0.71%
     - 0.93% / 0.70% without the tiles' current; 1.56% / 0.94% with it on half the bumps
   * - Power at TT on the workload
     - 268.7 mW
     - 267.1 mW (taken again with the tiles counted)
   * - Placed cells, cell area
     - 112,873, 15,094 um2
     - 118,840, 15,253 um2
   * - Router violations, deck markers judged
     - 0, 0
     - 0, 0
   * - Worst scan hop (own floorplan check)
     - 13.96 um
     - 35.34 um (listed miss)

Own checks, made in the same build: four-state on the RTL and both routed netlists (0 unknown), scan shift through
36 of 36 chains, SLVT 6.31%, insertion 579.0 ps (top) and 238.9 ps (tile), flat timing +15.3 / +7.3 ps, port buffers
(none without), lane pins on their tracks, and the routed floorplan checks, which pass but for the listed scan hop.
``make check-faults``: see top_rtl_mends.rst.

Hand-off
--------

``make handoff`` wrote these files at 0075a10, and ``make handoff-readback`` passed (``HANDOFF READBACK PASS``, every
bad input failing as it must). It also printed ``MISS SS: the block shows no internal or leakage power`` and
``PARASITICS SS: 32 loaded drivers without parasitics, 0 in part, 494 open drivers left out``; neither was traced
here. The copy of doc/integration.rst in the set is that of the release commit, whose
read-back figures are release 1.3's; the notes were brought to this read-back after it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``doc/integration.rst``
     - 30,760
     - ``cf846541c516ad2ce36112a64ac88d8bd74e9e8c515780c0a88183fbd5d46d22``
   * - ``doc/interface.rst``
     - 26,070
     - ``fb3ff4c49daa847477c8afbf849424d974908808eaf775a36feff3845181a03a``
   * - ``ldr_tile.pg.v``
     - 5,315,198
     - ``fa1af06a16932972eba2089b0bf6ae5bf71d0398b9dac181b496abd87c5519cb``
   * - ``ldr_tile.v``
     - 4,357,556
     - ``f5f3b3d3d96a45ad77ff2a0545b7d24f741f69b2e1e6bc616055d120950198b6``
   * - ``ldr_top.gds``
     - 284,534,418
     - ``ce579ef788170c0c9ea506023b5ca4ebad7e9a99029cd678028304c14788d79c``
   * - ``ldr_top.lef``
     - 1,680,148
     - ``54e5a5b7296620a24a526fc29c9964346faed52f2561221c90eaf79d727ac061``
   * - ``ldr_top.pg.v``
     - 16,637,388
     - ``452469b75da1fe5add4400139c9e2341ebb94dad6c03e3d54c401316c70fb63e``
   * - ``ldr_top.v``
     - 13,071,816
     - ``58852e3d26760007a909b7dc50bee21c3512aa9f10c5292f6c0292bf2e6c97c1``
   * - ``ldr_top_FF.lib``
     - 27,133,271
     - ``5046d3e5ff2e2067781abd81b9d342eeb3eb370cdc37188d092185065cbc8835``
   * - ``ldr_top_SS.lib``
     - 27,320,653
     - ``7d021f244eef90aa45ec79f0d7247c51869d1f9d5845e2783aeadb630679c92c``
   * - ``ldr_top_TT.lib``
     - 27,548,123
     - ``11c5cb957de1d974f092ed6363d5cf8a5c014e52ba4b4d87edeb2131f05a53a5``
   * - ``ldr_top_registers.csv``
     - 9,128
     - ``8c1885972cb1117df8b6858bcc307f248630a1f198b39bcb47bf76592eeefdec``
   * - ``ldr_top_scan_chains.txt``
     - 9,952,028
     - ``a4b7a4a81aa3c0ab586c66b108246e9d40c90184b42a2441e275747739059c18``
   * - ``ldr_top_tap.csv``
     - 828
     - ``45466a41b75e98e0cffb0666efc59f5bfa5ec629cbeb1e493135575d2c9d7ec7``
   * - ``sdc/ldr_top.capture.sdc``
     - 4,678,142
     - ``2705e0d461d0edea22a01c308662d486e7705a1ddbdf35c14691945bbb54f956``
   * - ``sdc/ldr_top.func.sdc``
     - 4,678,142
     - ``58a31a7454ed7996b4ed9ae8a91d0a2512d89683674679b7fb3f7bc1167dbd9b``
   * - ``sdc/ldr_top.mbist.sdc``
     - 4,678,142
     - ``58a31a7454ed7996b4ed9ae8a91d0a2512d89683674679b7fb3f7bc1167dbd9b``
   * - ``sdc/ldr_top.shift.sdc``
     - 5,941,391
     - ``7c30ae13bd5b0e278257f6be90a16877993514d710e77e6ed25b37a07e000d6d``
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
     - 8,361
     - ``7253c4239730a6cbc59582eae7b9b70c1300ba3c2358b861352dd1379d9d7829``
   * - ``sdc/source/ldr_top.shift.sdc``
     - 486
     - ``5e7c78f85c9e268d64e5ff604bd4e1718cee3258f174420d7b5f868bee9f9715``
   * - ``spef/ldr_tile_FF.spef``
     - 69,933,522
     - ``da0afa93e9224bf241cbc1fa71c6e0fac442dcd6238583c76449a5bfbee510db``
   * - ``spef/ldr_tile_SS.spef``
     - 69,933,522
     - ``da0afa93e9224bf241cbc1fa71c6e0fac442dcd6238583c76449a5bfbee510db``
   * - ``spef/ldr_tile_TT.spef``
     - 69,933,522
     - ``da0afa93e9224bf241cbc1fa71c6e0fac442dcd6238583c76449a5bfbee510db``
   * - ``spef/ldr_top_FF.spef``
     - 235,888,077
     - ``6416fce61275100d3265cc3aa62ead1e398409d6e1d71d84b42eb9bb1cac4ed2``
   * - ``spef/ldr_top_SS.spef``
     - 235,888,077
     - ``6416fce61275100d3265cc3aa62ead1e398409d6e1d71d84b42eb9bb1cac4ed2``
   * - ``spef/ldr_top_TT.spef``
     - 235,888,077
     - ``6416fce61275100d3265cc3aa62ead1e398409d6e1d71d84b42eb9bb1cac4ed2``

