===================
Testability study
===================

Criccieth-LDR is tested by full scan with clock gating: every flop on ``clk`` and ``hclk`` is a scan flop, and only
the TAP (on ``tck``) and the two reset-synchronizer flops stay off the chains. This note measures how well the routed
logic between the chains can be set and seen in capture, finds where it is poor, and measures the two test points that
the RTL carries. It looks first at the clock-gate enables, the SRAM boundaries and the remap control.

Method
======

We use the measures of the reference on design automation (*Automation of design in radio electronics and computer
engineering*, the article on testability measures: controllability, observability and testability of a node, counted
in truth-table look-ups of the logic elements). With full scan the sequential measures of that article (the longest
chain of memory elements to an input and the number of memory elements in a node's cone) are zero on the chained
logic, so only the combinational measures remain. We compute them in the SCOAP form:

* CC0 and CC1 of a net: one plus the cheapest sum, over the prime cubes of the cell function that give 0 or 1, of the
  input controllabilities. Primary inputs and scan-flop outputs count 1.
* CO of a cell input: the CO of the output, plus one, plus the cheapest sum over the cubes of the Boolean difference
  with respect to that input. A net takes the smallest CO of its loads. Scan-flop inputs and output pins count 0.
* T of a stuck-at fault: the controllability of the opposite value plus the observability of the site.
* A net that the held inputs force (``test_mode``, ``scan_en`` and the nets behind them) costs 1 for its held value,
  like the held input itself, however many buffers lie between.

Faults are single stuck-at-0 and stuck-at-1 faults, as in the reference on the test of discrete combinational
circuits (section on the fault functions of a combinational circuit), placed on every net and on every load of a net
with more than one load. A random-pattern fault simulation gives the coverage, in the manner of the test-completeness
analysis of the Kaunas-3 system in the design-automation reference: a fault counts as detected when a scan flop or an
output pin differs from the good circuit, and unknown values never detect. Patterns are equiprobable, as in the
article of that reference on the choice of the test vector for probabilistic diagnosis.

The model of capture is as follows:

* ``test_mode`` = 1, ``scan_en`` = 0 and ``trst_n`` = 1 are held. The TAP keeps its set-up, so its flops are unknown
  except the SCANCFG bypass bit, which each case sets.
* A flop behind a clock gate captures D only while the gate is open (``ENA`` or ``SE``) and otherwise keeps its
  scan-loaded value. The enable is thus observed through every flop of the gate whose D differs from its state.
* SRAM outputs are unknown and SRAM inputs are unobserved, because a write followed by a read is not a single capture.
  Two cases are run on the top: ``macro`` (SCANCFG bit 0 clear) and ``bypass`` (set).
* In the top, the tile is a black box. Its inputs are observed, and its output pins take the controllability of the
  tile's own output ports from the tile run.

The routed netlists add cells that the synthesized ones did not have. They are modelled as follows:

* Fill, tap and decap cells (``FILLER*``, ``TAPCELL*``, ``DECAP*``) are left out. They have no connections.
* The scan flops (``SDFH*``) capture ``D`` because ``SE`` is 0. They have only a ``QN`` output, so each chain inverts
  from flop to flop. This does not matter in capture, where every flop holds an arbitrary loaded value.
* The lockup latches at the chain ends (``DLLx*``, open while their clock is low) are modelled as buffers. Outputs
  are measured while every clock rests low, before the capture pulse, so the latch passes the last flop of its chain
  to ``scan_out``. A latch that is open while its clock is high is refused.
* Clock-tree buffers and inverters belong to the clock. Hold cells, repair and port buffers (``hold*``,
  ``rebuffer*``, ``input*``, ``output*`` and others without hierarchy in their names) are data cells and take the unit
  of their loads. The hold cells are now mostly the kit's delay cells (``HB1xp67`` to ``HB3xp67``), which the model
  reads from the Liberty as buffers.
* Clock gates open on ``ENA | SE``, as before.

The faults that capture leaves are simulated once more with ``scan_en`` at 1 (four batches), where every scan flop
loads its ``SI``. This stands for the chain test, which catches the faults of the scan path. The scan path is every net
whose loads are only ``SI`` or ``SE`` pins, lockup latches, scan ports or other such nets: the chains' hold buffers and
the scan-enable tree. Its nets are not flagged, because capture is not meant to reach them.

Faults that are not detected are sorted as redundant (a pin tied by synthesis to the same net as another pin of its
cell, which masks it, shown by the cell's truth table), uncontrollable (the opposite value needs a held or unknown
net), unobservable (no path to a scan flop or output pin), and undetected.

Three coverages are given. *Capture coverage* is the share of the faults off the scan path that capture detects. It
compares with the fault coverage of the synthesized netlists, which had no scan path. *Fault coverage* is the
detected share of all faults, capture and chain test together. *Test coverage* is that count over the faults that are
not redundant, uncontrollable or unobservable.

What was run
============

``scripts/testability.py`` reads the flat netlist and the cell functions from the kit's slow-corner Liberty
(RVT, LVT and SLVT, and ``fakeram7_256x256``), and the tile's timing view for the tile's pins in the top. It runs 32
batches of 64 patterns (2,048) with seed 1, in bit-parallel three-valued simulation, then the chain test on what is
left. It only measures. It has no pass or fail, and its exit status is 0 once the reports are written.

The figures come from the routed netlists of commit d6dbf98, the layout that the flow now builds, in a clean-checkout
build of that commit: ``ldr_top/final.v`` (sha256 b47da68bd043) and ``ldr_tile/final.v`` (sha256 bb4a769e4078). The
tile's netlist is the one signed off at a1465d5. The tile netlists of the builds of 8556856, d630baf and d6dbf98 all
hash to bb4a769e4078, and the study gives the same tile report on each. We ran the study on d630baf as well, the layout
of b1890a0 (top ``ldr_top/final.v``, sha256 be4cbc80a655). Where a figure below is older, the commit is named with it.

The top of d6dbf98 differs from that of release 1.1 (commit 8556856, ``ldr_top/final.v``, sha256 839f623de182) in
these ways:

* Hold repair takes the kit's delay cells. The top holds 23,657 hold cells (21,725 delay cells and 1,932 buffers)
  against 27,634 buffers at release 1.1. The layout of b1890a0 (d630baf) holds 23,330, and the lane-input hold pad
  of d6dbf98 adds 327.
* The top routes signals from M2, where release 1.1 routed them from M1.
* The chains are stitched by the same rule, but from a new placement, so the chain list of d6dbf98 differs from that
  of release 1.1 at every position. Scan flops that repair moved into a hop over the limit go back to their placed
  spots after repair. The chain lists of d630baf and d6dbf98 are the same.

In all, the top has 112,884 cells against 117,653, and 628,642 faults against 638,474.

The runs on d630baf and d6dbf98 are ``make testability testability-points`` on the build of each commit, with
``TESTABILITY_CPUS`` as their only override (``-j3`` on CPUs 12 to 14 for d630baf, ``-j2`` on CPUs 13 and 14 for
d6dbf98). The four output folders were made by hand first in both builds. The rule that makes them came with a576757,
after d630baf. Their summaries name the commit of each build and no change to the RTL. We did not record their time or
memory. The run on 8556856 was the same make command without overrides, on the build of that commit. Its summaries name
commit a002f1c, which differs from 8556856 in run records only. Its outputs are gone, so its figures below are those of
the earlier version of this note. The runs on a1465d5 read the netlists in place, and the outputs went to our own build
folder:

.. code-block:: sh

   R=/var/cache/ldr/release
   make -j3 testability testability-points TESTABILITY_TILE=$R/ldr_tile/final.v \
       TESTABILITY_TOP=$R/ldr_top/final.v TESTABILITY_TILE_LIB=$R/ldr_tile/ldr_tile_SS.lib \
       TESTABILITY_CPUS=12-14

Without the overrides, ``make testability`` runs the study on ``$(BUILD)/ldr_tile/final.v`` and
``$(BUILD)/ldr_top/final.v`` with the output in ``$(BUILD)/testability``, and ``make testability-points`` adds the two
runs of the test points. The four runs on a1465d5 took 6 minutes, with at most 1.0 GB each. On d6dbf98 the first two
are:

.. code-block:: sh

   python3 scripts/testability.py --kit-liberty --batches 32 --constant test_mode=1 \
       --constant scan_en=0 --shift-enable scan_en --scan-clock clk --non-scan 'u_reset_sync*' \
       build/ldr_tile/final.v --top ldr_tile --clock clk --out build/testability/ldr_tile
   python3 scripts/testability.py --kit-liberty --batches 32 --constant test_mode=1 \
       --constant scan_en=0 --shift-enable scan_en --scan-clock clk --non-scan 'u_reset_sync*' \
       build/ldr_top/final.v --top ldr_top --liberty build/ldr_tile/ldr_tile_SS.lib \
       --boundary ldr_tile=build/testability/ldr_tile/base.ports.json --constant trst_n=1 \
       --clock clk --clock hclk --clock tck --scan-clock hclk \
       --case macro:u_tap.scancfg_sram_bypass=0 --case bypass:u_tap.scancfg_sram_bypass=1 \
       --out build/testability/ldr_top

``ldr_top_no_parity_observe`` is the top's run with ``--test-point
'unobserve:u_drain_buffer.parity_observe$_DFF_P_'``, and ``ldr_top_read_gate_bypass`` the top's ``bypass`` case with
``--test-point 'tie1:u_drain_buffer.gen_sram[N].u_sram.u_read_gate.u_icg/ENA'`` for N = 0, 1 and 2 (see Test points).
For the comparison with the synthesized netlists we ran the same script on ``ldr_tile/synth.v`` and
``ldr_top/synth.v`` of the a1465d5 build (sha256 4fc60a25bc23 and 4597d9ed5153), with the options of the earlier study,
the second run once more with ``--test-point 'unobserve:u_drain_buffer.parity_observe$_DFF_P_'``:

.. code-block:: sh

   python3 scripts/testability.py $R/ldr_tile/synth.v --top ldr_tile --kit-liberty \
       --constant test_mode=1 --constant scan_en=0 --clock clk --scan-clock clk \
       --non-scan 'u_reset_sync*' --out build/testability/synth/ldr_tile
   python3 scripts/testability.py $R/ldr_top/synth.v --top ldr_top --kit-liberty \
       --liberty $R/ldr_tile/ldr_tile_SS.lib \
       --boundary ldr_tile=build/testability/synth/ldr_tile/base.ports.json \
       --constant test_mode=1 --constant scan_en=0 --constant trst_n=1 \
       --clock clk --clock hclk --clock tck --scan-clock clk --scan-clock hclk \
       --non-scan 'u_reset_sync*' \
       --case macro:u_tap.scancfg_sram_bypass=0 --case bypass:u_tap.scancfg_sram_bypass=1 \
       --out build/testability/synth/ldr_top_base

The builds of d630baf and d6dbf98 have the same two synthesized netlists, byte for byte, so the synthesized figures
also stand for the present RTL. Those runs were not repeated.

Other test points can be tried with ``--test-point observe:...``, ``control1:...`` or ``control0:...``, which add an
observed scan flop or a forcing gate driven by a free scan input at a pin or net. ``tie0:`` and ``tie1:`` force one
pin, and ``unobserve:`` leaves a scan flop on its chain but unread.

The script stops with exit status 2 on a netlist it can't read (positional connections, an undeclared net, a cell
without a Liberty function, a skipped cell with connections, a latch that is open while its clock is high, two
drivers, a combinational loop or a clock that passes through logic other than buffers and clock gates).
``tests/cases/testability_positional_pins.v`` stops at its line 14, and ``tests/cases/testability_latch_open_high.v``
at its latch. Both were run on the script of this study.

Results
=======

Tile
----

31,920 cells (84,212 fill, tap and decap cells left out), 9,982 scan flops, 107 clock gates, four lockup latches, 718
clock-tree cells and 281,212 faults, of which 48,788 are on the scan path. Nets are counted off the scan path. Nets
behind a buffer are counted with the net that drives the buffer (five more in the tile). These figures come from the
run on d6dbf98, and the runs on a1465d5, 8556856 and d630baf gave the same.

.. list-table:: ``ldr_tile`` by unit, routed netlist of d6dbf98 (unchanged since a1465d5), 2,048 random patterns
   :header-rows: 1

   * - Unit
     - Nets
     - CC p99 / max
     - CO p99 / max
     - Flagged nets
     - Faults (scan path)
     - Capture coverage
     - Test coverage
     - Redundant
   * - ``gen_lane[*].u_fifo``
     - 12,849
     - 19 / 63
     - 25 / 107
     - 14
     - 158,470 (36,556)
     - 93.73%
     - 100.00%
     - 7,571
   * - ``u_window``
     - 3,857
     - 5 / 28
     - 17 / 24
     - 0
     - 23,626 (5,632)
     - 100.00%
     - 100.00%
     - 0
   * - ``u_xbar``
     - 7,229
     - 25 / 28
     - 44 / 52
     - 0
     - 74,258 (2,902)
     - 89.79%
     - 99.03%
     - 6,626
   * - ``u_calendar``
     - 1,887
     - 20 / 24
     - 32 / 38
     - 8
     - 17,388 (3,534)
     - 94.84%
     - 99.98%
     - 704
   * - ``u_ctrl``
     - 288
     - 101 / 122
     - 169 / 197
     - 127
     - 2,058 (96)
     - 67.79%
     - 71.81%
     - 54
   * - tile level (pin registers)
     - 2,003
     - 5 / 16
     - 8 / 17
     - 0
     - 5,412 (68)
     - 100.00%
     - 100.00%
     - 0
   * - total
     -
     -
     -
     - 149
     - 281,212 (48,788)
     - 93.00%
     - 99.54%
     - 14,955

The chain test finds 37,648 faults that capture leaves, and every scan-path fault is detected by one or the other. The
fault coverage is 80.84% by capture alone and 94.22% with the chain test. By pattern count it was 58.74% at 64, 72.65%
at 256, 79.53% at 1,024 and 80.84% at 2,048 (all faults, capture only). Most of the remaining faults are redundant.
Synthesis ties one net to two inputs of an OR group (``OA332x1`` with ``A2`` and ``A3`` on one net), which makes a
stuck-at-0 on either pin undetectable.

Top
---

112,884 cells (589,728 fill, tap and decap cells left out), 18,492 scan flops, 75 flops off the chains (TAP and reset
synchronizer), 27 clock gates, five lockup latches, 1,096 clock-tree cells and 628,642 faults, of which 98,088 are on
the scan path. The measures are those of the ``bypass`` case. At release 1.1 the top had 117,653 cells, 1,062
clock-tree cells and 638,474 faults, 98,172 of them on the scan path. The last coverage column is that of 8556856.

.. list-table:: ``ldr_top`` by unit, routed netlist of d6dbf98, 2,048 random patterns
   :header-rows: 1

   * - Unit
     - Nets
     - CC p99 / max
     - CO p99 / max
     - Flagged (bypass)
     - Faults (scan path)
     - Capture coverage, macro
     - Capture coverage, bypass
     - Capture coverage, bypass, 8556856
     - Test coverage, bypass
   * - ``gen_port[*].u_ingress``
     - 44,352
     - 17 / 25
     - 30 / 56
     - 0
     - 212,124 (28,622)
     - 94.13%
     - 94.13%
     - 94.37%
     - 99.87%
   * - ``u_gather``
     - 23,995
     - 12 / 16
     - 21 / 80
     - 0
     - 150,524 (23,542)
     - 94.29%
     - 94.29%
     - 94.29%
     - 99.96%
   * - ``u_scatter``
     - 7,983
     - 9 / 23
     - 21 / 29
     - 0
     - 69,216 (21,952)
     - 99.96%
     - 99.96%
     - 99.96%
     - 99.99%
   * - ``u_drain_buffer``
     - 10,807
     - 30 / 1,481
     - 181 / 1,489
     - 1,436
     - 68,338 (8,690)
     - 54.74%
     - 72.24%
     - 70.38%
     - 96.77%
   * - ``u_remap_mgr``
     - 4,767
     - 34 / 66
     - 71 / 105
     - 292
     - 34,904 (4,720)
     - 86.65%
     - 86.65%
     - 86.69%
     - 90.09%
   * - ``u_ahb_regs``
     - 3,580
     - 34 / 60
     - 44 / 57
     - 35
     - 26,204 (3,890)
     - 92.09%
     - 92.09%
     - 92.72%
     - 98.37%
   * - ``u_mbist``
     - 1,096
     - 48 / 75
     - 80 / 80
     - 73
     - 8,118 (834)
     - 43.31%
     - 43.31%
     - 43.35%
     - 50.09%
   * - ``u_tap``
     - 354
     - 17 / 17
     - 26 / 27
     - 255
     - 2,332 (108)
     - 21.94%
     - 21.94%
     - 21.64%
     - 99.67%
   * - ``u_reset_sync``
     - 3
     - inf / inf
     - 19 / 19
     - 3
     - 12 (0)
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
   * - top level (pipeline and reset registers)
     - 15,555
     - 10 / 33
     - 25 / 45
     - 9
     - 56,870 (5,730)
     - 99.10%
     - 99.10%
     - 98.80%
     - 100.00%
   * - total
     -
     -
     -
     - 2,103
     - 628,642 (98,088)
     - 89.22%
     - 91.19%
     - 91.10%
     - 98.34%

The bypass adds 1.97 points to the top's capture coverage. 1,588 more flagged nets sit behind buffers and are not
counted, and the ``macro`` case flags 3,648 nets (1,545 more in ``u_drain_buffer``, behind the unknown macro outputs).
In ``macro`` 19,051 faults are unobservable, in ``bypass`` 8,569. 20,688 faults are redundant, 17,330 of them on tied
``AO32`` inputs in the ingress and gather multiplexers. The fault coverage is 80.54% by capture alone and 92.58% with
the chain test in ``bypass`` (78.75% and 90.79% in ``macro``). By pattern count it was 78.40% at 64, 80.06% at 256,
80.40% at 1,024 and 80.54% at 2,048 in ``bypass`` (all faults, capture only). Of the scan path's faults, all are
detected in ``bypass``. In ``macro`` 1,583 stay out, 1,536 of them on the ``SE`` pins of the 768 read registers, whose
other input is the unknown macro output in capture and in shift alike. All three nets of ``u_reset_sync`` have an
infinite CC, because its flops are off the chains.

Against release 1.1 the top's capture coverage moves from 89.32% to 89.22% in ``macro`` and from 91.10% to 91.19% in
``bypass``, and its test coverage stays at 98.34%. The drain buffer gains most. It has 68,338 faults against 69,374,
and in ``bypass`` 7,764 of them are unobservable against 9,074. 2,336 hold cells (counted with the unit of their
loads) drive its nets, against 2,741 hold buffers at release 1.1. Its capture coverage rises from 70.38% to 72.24% in
``bypass`` and from 54.45% to 54.74% in ``macro``, and its test coverage from 96.72% to 96.77%. The register port
loses most, 0.63 points to 92.09%, and the ingress 0.24 points. The flagged count goes from 2,119 to 2,103.

The results on the top of d630baf differ from these by at most 0.06 points of capture coverage in any unit and 0.02
in the total (91.17% in ``bypass``, 89.20% in ``macro``), with the same flagged counts and 900 fewer faults.

On the routed top of a1465d5 the capture coverage was 88.89% in ``macro`` and 90.83% in ``bypass``, over 639,096
faults. From there to release 1.1 the drain buffer's hold buffers fell from 4,247 to 2,741 and its capture coverage
in ``bypass`` rose from 68.93% to 70.38%.

Comparison with the synthesized netlists
----------------------------------------

The earlier figures of this note came from the synthesized netlists of commit b6aa723 (the top's with the
register-port and MBIST edits committed next), before the drain buffer was
reworked (SRAM inputs registered at the macro, parity check over two cycles, decoded parity inject, one more MBIST
compare stage, the two test points) and before the remap manager, ingress, register port and top relay changes that
followed. They are kept here for the comparison only.

.. list-table:: Capture coverage, 2,048 random patterns
   :header-rows: 1

   * - Netlist
     - Tile
     - Top, macro
     - Top, bypass
     - ``u_drain_buffer``, bypass
     - Flagged nets, tile / top bypass
   * - synthesized, b6aa723 (earlier study)
     - 92.67%
     - 84.85%
     - 88.40%
     - 55.75%
     - 114 / 1,913
   * - synthesized, a1465d5 (the same files in d6dbf98)
     - 92.80%
     - 88.01%
     - 89.71%
     - 73.84%
     - 121 / 1,848
   * - routed, a1465d5
     - 93.00%
     - 88.89%
     - 90.83%
     - 68.93%
     - 149 / 2,122
   * - routed, 8556856 (release 1.1)
     - 93.00%
     - 89.32%
     - 91.10%
     - 70.38%
     - 149 / 2,119
   * - routed, d630baf
     - 93.00%
     - 89.20%
     - 91.17%
     - 72.18%
     - 149 / 2,103
   * - routed, d6dbf98
     - 93.00%
     - 89.22%
     - 91.19%
     - 72.24%
     - 149 / 2,103

From the synthesized to the routed netlist of a1465d5 the capture coverage moves by less than 1.2 points, except in
the drain buffer. There the hold buffers at the macro pins add faults that no capture can see (10,908 unobservable
against 4,844), so its capture coverage falls by 4.91 points while its test coverage rises from 95.91% to 96.72%. The
flagged count rises because every buffer adds one level to CC and CO. The remap manager, with the repair buffers on its
long wires, goes from 79 to 290 flagged nets at an unchanged coverage (86.22% and 86.68%).

The synthesized netlists have not changed since, so the routed netlist of d6dbf98 compares with the same row. Its top
is 1.21 points higher in ``macro`` and 1.48 in ``bypass``. Its drain buffer is 1.60 points lower (7,764 unobservable
faults against 4,844), where that of a1465d5 was 4.91 lower, and its remap manager has 292 flagged nets at 86.65%.
Since release 1.1 the routed top has moved mainly in the drain buffer, with fewer hold cells on its nets (see Top).

Threshold
---------

We flag a net whose CC0 or CC1 is over 30 or whose CO is over 60. The fault simulation shows where random patterns stop
finding faults, by testability T:

.. list-table:: Detected share of capture-testable faults by T, routed netlists of d6dbf98, 2,048 patterns
   :header-rows: 1

   * - T
     - Tile faults
     - Tile detected
     - Top faults (bypass)
     - Top detected
   * - 0 to 19
     - 119,942
     - 100.00%
     - 282,805
     - 99.55%
   * - 20 to 39
     - 54,039
     - 99.98%
     - 214,286
     - 99.19%
   * - 40 to 79
     - 53,610
     - 98.77%
     - 13,305
     - 51.88%
   * - 80 to 159
     - 717
     - 49.09%
     - 1,132
     - 63.69%
   * - 160 and over
     - 245
     - 20.41%
     - 3,937
     - 99.52%

The tile's columns are unchanged since a1465d5. At release 1.1 the top's bands held 287,948, 218,005, 12,930, 1,072
and 3,997 faults, detected at 99.49%, 99.24%, 50.47%, 63.62% and 99.52%.

A flagged net has one fault with T over 60, where detection falls to about half, so the flag still marks the nets that
need deterministic patterns or a test point. In the top, the band of 40 to 79 is mostly the MBIST compare (3,812
undetected faults) and the remap manager (2,059), wide AND and OR terms that random patterns rarely complete. The band
of 160 and over is the parity check, all in the drain buffer: the symbol parities, their path to the group flags and the
XOR tree of the parity observe flop. SCOAP adds the controllability of every input of an XOR tree, while random patterns
set an XOR with probability one half, so these faults are detected (76.55% of the band from 160 to 319 without the
observe flop) although they are flagged. The lowest band stays under 100% mostly because of the read-data multiplexers
beside the unknown macro outputs (986 of its 1,285 undetected faults), where the unknown value masks the fault in
simulation. In the band of 20 to 39 they hold 294 of 1,733, and most of the rest lie in the remap manager. T measures
the work of a deterministic search, not the chance of a random hit, so the coverage is read next to the measures and not
in place of them.

Poor spots
==========

Clock-gate enables
------------------

The enables are not a poor spot. Each of the 134 clock gates (107 in the tile, 27 in the top) has an enable with CC0
and CC1 of at most 18 and an observability of at most 16, and both stuck-at faults of its ``ENA`` pin are detected, but
for the three SRAM read gates in the ``macro`` case (below). The lane crossbar enables
(``u_xbar.gen_lane[*].u_gate``, from ``issue``) have CC1 of 11 to 14. On the synthesized netlist of b6aa723, forcing
them open with a control point raised the tile's coverage from 92.67% to 92.79% only, because the faults left in the
crossbar are the redundant tied pins. That trial was not repeated on the routed netlist.

SRAM boundary
-------------

In the ``macro`` case the read registers capture unknown data, so 18,246 faults of ``u_drain_buffer`` are
unobservable and its capture coverage is 54.74%. With the bypass it is 72.24%. Since the SRAM inputs are registered at
the macro, the logic in front of the macro is observed by those registers in both cases. What stays out:

* the macro inputs and the buffers and hold cells in front of them. MBIST covers them with the macro.
* in the ``macro`` case, the read gates' enables, because the registers behind them only capture unknown data. With
  the bypass both faults of each read-gate ``ENA`` are detected.
* most of the 1,728 undetected faults of the drain buffer in ``bypass``. 1,280 of them lie on inputs of 640
  ``OA222`` cells, the read-data multiplexers, where the unknown macro output meets the bypass data. 639 of them
  drive a read register directly and one through a delay cell. At release 1.1, 524 of the 640 drove one directly.

The parity check is now split: the 64 symbol parities go into eight registered group flags (an OR of eight each), and
the parity observe flop takes their XOR. The symbol parities reach the group flags with CO up to 184, against 1,347
through the 64-input OR before the split, and 546 of the drain buffer's flagged nets are seen at the group flags. With
the observe flop nearly all their faults are detected (see Threshold and Test points).

Remap control
-------------

In the tile the beat issue and drain detection (``u_ctrl``) is the poorest unit: 127 of the tile's 149 flagged nets
and a test coverage of 71.81%. ``done`` and ``retire`` need every used lane of a beat ready, ``drained`` needs
``stall_q``, an empty window and all eight ``lane_idle``, and the ``in_ready`` prediction behind ``ready_q`` sees its
``beat_complete`` terms only through those. Of the flagged nets 46 are seen at ``done``, 43 at ``ready_q`` and 37 at
``drained``, with CC up to 122 and CO up to 197. The calendar is well testable.

In the top the remap manager reaches 90.09% test coverage with 292 flagged nets (90.14% and 289 at release 1.1). 162 of
them are seen at the per-port ``enough_lanes_q`` (the lane count of the target) and 85 at ``target_changed_q``. The same
paths gave 79 flagged nets on the synthesized netlist of a1465d5, and the repair buffers lift their CO just over 60.

Others
------

* ``u_mbist`` (43.31%): the pipelined compare of the 768-bit word (``group_any_zero``) is easy for a deterministic
  search (CC at most 75, CO at most 80) but random patterns almost never make a group equal. MBIST runs exercise it.
* ``u_tap`` and ``u_reset_sync`` are off the chains by design. The TAP is tested through its own pins.

Test points
===========

The two test points that the earlier study recommended are in the RTL. ``ldr_drain_buffer`` captures the XOR of
``read_parity_error`` into ``parity_observe`` while ``test_mode`` is 1, a scan flop that only the chain reads and that
is kept by attribute. ``ldr_sram`` enables its read gate with ``read_q`` alone. We measured each on the routed top of
d6dbf98 by taking it out in the model and comparing with the run above:

* Parity observe: the flop is left on its chain but unread (``unobserve:``), as if its ``D`` were never captured. The
  model keeps the XOR cells, whose 276 faults then count as unobservable in ``bypass``. A netlist without the point
  would not have them, so the drain buffer's figure without it is low by 0.33 points.
* Read-gate enable: the enable used to be ``read_q | bypass``. In the ``bypass`` case that is 1, so each read gate's
  ``ENA`` is forced to 1 by an OR with a constant (``tie1:``), which keeps ``read_q`` as a load, as the old OR did. In
  the ``macro`` case the two enables are the same, so there is nothing to measure.

.. list-table:: Test points on the routed top of d6dbf98, 2,048 random patterns, capture coverage
   :header-rows: 1

   * - Test point
     - Case
     - ``u_drain_buffer`` without / with
     - Top without / with
     - Faults detected more
     - Flagged nets without / with
   * - parity observe flop
     - bypass
     - 70.36% / 72.24%
     - 90.98% / 91.19%
     - 1,136
     - 2,103 / 2,103
   * - parity observe flop
     - macro
     - 52.86% / 54.74%
     - 89.01% / 89.22%
     - 1,136
     - 3,648 / 3,648
   * - read-gate enable on ``read_q``
     - bypass
     - 68.12% / 72.24%
     - 90.73% / 91.19%
     - 2,455
     - 2,179 / 2,103

On the routed top of 8556856 (release 1.1) the three rows read 68.51% / 70.38%, 52.59% / 54.45% and 66.31% / 70.38%
in the drain buffer, with 1,144, 1,144 and 2,455 faults detected more. The runs on d630baf detect the same number
more as those on d6dbf98 in each row, and their coverages lie within 0.06 points of them.

With the parity observe flop the drain buffer detects 1,117 more of its 59,648 faults off the scan path in ``bypass``
(1.87 points), its test coverage goes from 95.18% to 96.77% and its undetected faults from 2,570 to 1,728. At release
1.1 it was 1,126 of 60,390 (1.86 points), 95.11% to 96.72% and 2,593 to 1,750. The flagged count does not move, because
SCOAP flags the XOR tree with or without a reader (CO 1,489 with the flop, infinite without). The read-gate enable on
``read_q`` is worth 4.11 points in the drain buffer (2,452 of its faults), against 4.07 at release 1.1. With it both
faults of every read-gate ``ENA`` are detected in ``bypass``, where they were unobservable, and the bypassed read
register loads only when ``read_q`` is 1. The shift is unaffected because ``SE`` opens the gate.

Earlier, on the synthesized netlists of b6aa723 and before the parity split, the same two points measured as follows
(kept for comparison): parity observe, ``u_drain_buffer`` from 55.75% to 65.79% and the top from 88.40% to 89.34%,
flagged nets 1,913 to 1,298, measured with all 64 parities observed; read-gate enable, ``u_drain_buffer`` from 55.75%
to 62.33% and the top from 88.40% to 89.03%, measured with the enable tied to ``read_q``.

The parity observe point is now worth far less, because the two-cycle split of the parity check already observes each
symbol parity through its group flag. On the synthesized netlists with the point unread, the drain buffer's bypass
coverage went from 55.75% (b6aa723) to 72.16% (a1465d5) and the top's from 88.40% to 89.51%, the drain buffer's worst CO
from 1,347 to 157, and its flagged nets from 1,447 to 1,425. The same commit also registered the SRAM inputs, decoded
the parity inject and added an MBIST compare stage, so the 16.41 points are not the split's alone. The split was not
measured by itself: that needs a netlist of the present RTL without it, which we did not make. Adding the observe point
to the synthesized netlist of a1465d5 gives 1.68 points in the drain buffer (72.16% to 73.84%), against 1.87 on the
routed netlist of d6dbf98 (1.86 on that of 8556856, 1.79 on that of a1465d5) and 10.04 before the split.

What the study does not show:

* that the read-gate enable is safe in shift and in the functional mode. That is a property of the RTL and of the
  scan shift check, not of a capture measure.
* the effect of either point on deterministic patterns or on a tester. No ATPG was run, and the coverages are those of
  random patterns in a model of one capture.
* a netlist of d6dbf98 with the old read-gate enable. The ``tie1:`` model is exact for the ``bypass`` case's logic
  but carries no layout of the old gate.

The third test point of the earlier study (five observe flops on the ``drained`` term of ``ldr_tile_ctrl``, which
raised ``u_ctrl`` from 64.98% to 74.29% on the synthesized netlist) is not in the RTL and was not measured again. It
stays worth having if random or compressed patterns are used for the tile.
