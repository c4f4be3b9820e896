Release 1.2
===========

Release 1.2 is commit d630baf. We checked it out clean into a new work tree with an empty build folder and ran, on
this machine (15 cores, 47 GB), the steps of ``make signoff`` one by one, with the tile's run under the release bar and
the top's views beside the top's sign-off, as for release 1.1:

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

Both layouts came out file for file as in the sign-off run of b1890a0 (top DEF, GDS, netlist, extraction and chain
record; tile GDS, netlist and timing views). Against release 1.1 the top routes signals from M2, hold repair takes the
kit's delay cells, and the scan flops that repair moved into a long hop go back to their placed spots
(top_drc_v0.rst, top_hold_buffers.rst, top_scan_hops.rst). The tile is that of release 1.0.

Wall time
---------

The machine carried other work during this run: a second clean checkout laid out and began its own sign-off, which the
kernel stopped for memory three minutes in (top_signoff.rst, lane-input hold pad), and then partial sign-off runs, the
testability study and simulations on up to seven other cores.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Wall time
     - Start and end (UTC)
   * - Tile and top: synthesis, layout to GDS, tile views
     - 5 min 10 s
     - 04:44:32 to 04:49:42
   * - Tile sign-off
     - 15 min 33 s
     - 04:49:42 to 05:05:15
   * - Top sign-off under the release bar
     - 3 h 36 min
     - 05:05:15 to 08:41:24
   * - Tile sign-off under the release bar, beside the top's
     - 40 min
     - 05:05:15 to 05:45:35
   * - Top views at three corners and mode constraints, beside the top's sign-off
     - 16 min 29 s
     - 05:05:15 to 05:21:44
   * - Own checks and the routed floorplan checks
     - 3 min 5 s
     - 08:41:24 to 08:44:29
   * - Hand-off (the set, from views already built)
     - 22 s
     - 08:44:29 to 08:44:51
   * - Hand-off read-back with its three bad inputs
     - 1 min 20 s
     - 08:44:51 to 08:46:11

From checkout to read-back the release took 4 h 2 min, against 3 h 42 min for release 1.1 on a machine with less
beside it.

Verdicts
--------

The tile's run ends ``SIGNOFF PASS ldr_tile: 28 passed``, and its run under the release bar ends the same
(ldr_tile_signoff_release_1.2.txt).

The top ran under the release bar, where a listed item fails like any other. It ends ``SIGNOFF FAIL ldr_top (not
signed off): 29 passed; failed: electrical`` (ldr_top_signoff_release_1.2.txt). The one failed item is the port-buffer
item of electrical, which names 5,270 ports (5,248 lane outputs and 22 lane inputs that join a tile pin straight) and
is the listed tool row; the own port-buffer check stands in and passes. Every other check passed: the deck found no
judged marker in its 488 windows, and record passed with all 19 figures within their bands, the cell area renewed
after b1890a0 among them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (8556856)
     - Release 1.2 (d630baf)
   * - Setup, worst of all modes (SS)
     - +19.5 ps
     - +11.0 ps (port 7's ingress ``hold_q`` to ``data_q[343]``)
   * - Hold, worst of all modes (FF)
     - +5.2 ps
     - +2.0 ps (``lane_credit[33]`` into tile 4's pin)
   * - Clock slew at TT, worst clock pin
     - 30.2 ps
     - 30.6 ps, none over 60
   * - Port skew (``clk``), SS / FF
     - 21.7 ps (SS)
     - 20.0 / 20.7 ps
   * - Static drop VDD / VSS
     - 1.15% / 0.80%
     - 1.12% / 0.69%
   * - Power at TT on the workload
     - 273.4 mW
     - 267.4 mW
   * - Placed cells, cell area
     - 117,642, 15,899 um2
     - 112,421, 14,819 um2
   * - Router violations, deck markers judged
     - 0, 1
     - 0, 0
   * - Worst scan hop (own floorplan check)
     - 13.93 um
     - 13.96 um

The deck ran on 488 of the die's 2,438 windows, as in every run. On the same GDS (the layout of b1890a0) four more
draws passed: seeds 2 and 3 on the build of b1890a0 (top_signoff.rst), and seeds 4 and 5 on this build after the
release run (``signoff run --only drc --seed 4`` and ``--seed 5``, each with its own output folder, 84 minutes each
with three jobs). Placed by the bounding box of each window file's active layer, rounded to 1 um, the five draws cover
about 1,026 distinct windows of 2,438 (42%). The rest was not checked.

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
     - 4 of 4 tile chains, 36 of 36 top chains (9,264 cycles)
     - pass
   * - SLVT share
     - tile 5.55%, top 7.37%, all 6.11%
     - pass
   * - Insertion delay (SS, derated)
     - tile 238.9 ps, top 577.4 ps
     - pass
   * - Flat timing across the hierarchy
     - +10.7 ps setup at SS, +8.9 ps hold at FF
     - pass
   * - Port buffers
     - top: 5,393 in the top, 5,270 at the tile's buffer, none without
     - pass
   * - Routed floorplan check, tile
     - every item met (worst scan hop 13.01 um)
     - pass
   * - Routed floorplan check, top
     - every item met (worst scan hop 13.96 um, chains 4,623, 4,623, 4,622 and 4,624)
     - pass

The own checks are those of d630baf. The four-state check of later commits also pulses ``rst_n`` at its minimum
length with ``tck`` stopped and with one edge (design review, S9); it was not run on this build.

Hand-off
--------

``make handoff`` wrote these files, and ``make handoff-readback`` passed (``HANDOFF READBACK PASS``, every bad input
failing as it must). SHA256SUMS in the folder lists the same sums, and ``sha256sum -c`` on it passed. The three SPEF
files of each level are one file, since ASAP7 has one set of RC rules. The copy of doc/integration.rst in the set is
that of the release commit, so its figures are still release 1.1's; the repository's copy now has this run's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``doc/integration.rst``
     - 27,037
     - ``b00b8bdc457ebb5ed07c900d8716ed9624fe205a938d59bcbd7b82f38b8eb6ce``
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
     - 281,860,364
     - ``a4c915c058ca0cfab8d5becd828405d003205aefce28321aa4a49cf8ca350c54``
   * - ``ldr_top.lef``
     - 1,680,148
     - ``54e5a5b7296620a24a526fc29c9964346faed52f2561221c90eaf79d727ac061``
   * - ``ldr_top.pg.v``
     - 15,912,869
     - ``8490a24f4f511af2e0e8e231daf08d85681f256f7486024c5aafeb844535ff7f``
   * - ``ldr_top.v``
     - 12,539,867
     - ``203113fe602a222112da8274af859de28898522c2feae0abd3dfe5bb9033279e``
   * - ``ldr_top_FF.lib``
     - 27,085,860
     - ``987a6bbdb8d9c44527dc49a4b218067b5168b3299d7ef854815d69fc9ec150fd``
   * - ``ldr_top_SS.lib``
     - 27,308,037
     - ``18d8424c082827aaf3998af49a64eba1aeff0294160f5deaec39902bfe9c36d6``
   * - ``ldr_top_TT.lib``
     - 27,516,426
     - ``ee411278c772df888730b39123f4ccee1a5f4966ba6d0f6503b32bba459c8697``
   * - ``ldr_top_registers.csv``
     - 9,080
     - ``72778fd13c92bf166966fdbfdf18baa7bf18d68866572c654a1305da19db64fb``
   * - ``ldr_top_scan_chains.txt``
     - 9,952,012
     - ``17534bea446697c45c55fbcc0559b33d1a7b952cd4f6448afedfbb4bfa447778``
   * - ``ldr_top_tap.csv``
     - 791
     - ``04574d5ef1e13e45694908906254311fe668e409732208a2dbb7056552624822``
   * - ``sdc/ldr_top.capture.sdc``
     - 4,953,745
     - ``cac08e112e56afc271540b206bfd53124b34c437293fc163cfed000a735e38e6``
   * - ``sdc/ldr_top.func.sdc``
     - 4,953,745
     - ``165d0cfb5b8bdc75f5bc446af50eb447d3646330e434af0263a9db853b595766``
   * - ``sdc/ldr_top.mbist.sdc``
     - 4,953,745
     - ``165d0cfb5b8bdc75f5bc446af50eb447d3646330e434af0263a9db853b595766``
   * - ``sdc/ldr_top.shift.sdc``
     - 6,216,994
     - ``7e180b4d941d0666cfcdb8febf9ef6b4e17fc93112c41df674811ad4f947a98d``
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
     - ``3c4c4864541fa068b64019829ccba5a5c48aec13f68763aac6b8ee7c0490488e``
   * - ``spef/ldr_tile_SS.spef``
     - 69,933,524
     - ``3c4c4864541fa068b64019829ccba5a5c48aec13f68763aac6b8ee7c0490488e``
   * - ``spef/ldr_tile_TT.spef``
     - 69,933,524
     - ``3c4c4864541fa068b64019829ccba5a5c48aec13f68763aac6b8ee7c0490488e``
   * - ``spef/ldr_top_FF.spef``
     - 230,592,273
     - ``f62c28394689b45e1d11b38eaa0b9aa8eb4c207e30c6cad9b5db90f9e6be1e09``
   * - ``spef/ldr_top_SS.spef``
     - 230,592,273
     - ``f62c28394689b45e1d11b38eaa0b9aa8eb4c207e30c6cad9b5db90f9e6be1e09``
   * - ``spef/ldr_top_TT.spef``
     - 230,592,273
     - ``f62c28394689b45e1d11b38eaa0b9aa8eb4c207e30c6cad9b5db90f9e6be1e09``

