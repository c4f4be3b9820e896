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
* Clock-tree buffers and inverters belong to the clock. Hold, repair and port buffers (``hold*``, ``rebuffer*``,
  ``input*``, ``output*`` and others without hierarchy in their names) are data cells and take the unit of their
  loads.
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

The tile's figures come from the routed netlist of commit a1465d5, from the clean-checkout build that was signed off
for the tile: ``ldr_tile/final.v`` (sha256 bb4a769e4078). Commit 8556856 keeps that netlist unchanged, and the study
run again on it gives the same tile results. The top's figures come from the routed netlist of commit 8556856,
``ldr_top/final.v`` (sha256 839f623de182), which is the layout of release 1.1. Since a1465d5 the top's scan
chains have been ordered again, each SRAM clock pin has a leaf buffer of its own, and the top holds 27,634 hold
buffers against 28,516.

The run on 8556856 is ``make testability testability-points`` without overrides, on the build of that commit. Its
summaries name commit a002f1c, which differs from 8556856 in run records only. The runs on a1465d5 read the netlists
in place, and the outputs went to our own build folder:

.. code-block:: sh

   R=/var/cache/ldr/release
   make -j3 testability testability-points TESTABILITY_TILE=$R/ldr_tile/final.v \
       TESTABILITY_TOP=$R/ldr_top/final.v TESTABILITY_TILE_LIB=$R/ldr_tile/ldr_tile_SS.lib \
       TESTABILITY_CPUS=12-14

Without the overrides, ``make testability`` runs the study on ``$(BUILD)/ldr_tile/final.v`` and
``$(BUILD)/ldr_top/final.v`` with the output in ``$(BUILD)/testability``, and ``make testability-points`` adds the two
runs of the test points. The four runs on a1465d5 took 6 minutes, with at most 1.0 GB each. They are:

.. code-block:: sh

   python3 scripts/testability.py --kit-liberty --batches 32 --constant test_mode=1 \
       --constant scan_en=0 --shift-enable scan_en --scan-clock clk --non-scan 'u_reset_sync*' \
       $R/ldr_tile/final.v --top ldr_tile --clock clk --out build/testability/ldr_tile
   python3 scripts/testability.py --kit-liberty --batches 32 --constant test_mode=1 \
       --constant scan_en=0 --shift-enable scan_en --scan-clock clk --non-scan 'u_reset_sync*' \
       $R/ldr_top/final.v --top ldr_top --liberty $R/ldr_tile/ldr_tile_SS.lib \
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
behind a buffer are counted with the net that drives the buffer (five more in the tile).

.. list-table:: ``ldr_tile`` by unit, routed netlist, 2,048 random patterns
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

117,653 cells (593,448 fill, tap and decap cells left out), 18,492 scan flops, 75 flops off the chains (TAP and reset
synchronizer), 27 clock gates, five lockup latches, 1,062 clock-tree cells and 638,474 faults, of which 98,172 are on
the scan path. The measures are those of the ``bypass`` case.

.. list-table:: ``ldr_top`` by unit, routed netlist of 8556856, 2,048 random patterns
   :header-rows: 1

   * - Unit
     - Nets
     - CC p99 / max
     - CO p99 / max
     - Flagged (bypass)
     - Faults (scan path)
     - Capture coverage, macro
     - Capture coverage, bypass
     - Test coverage, bypass
   * - ``gen_port[*].u_ingress``
     - 48,961
     - 19 / 24
     - 34 / 54
     - 0
     - 221,098 (28,242)
     - 94.36%
     - 94.37%
     - 99.83%
   * - ``u_gather``
     - 23,990
     - 12 / 14
     - 20 / 24
     - 0
     - 150,560 (23,646)
     - 94.29%
     - 94.29%
     - 99.96%
   * - ``u_scatter``
     - 7,874
     - 9 / 24
     - 23 / 35
     - 0
     - 68,798 (21,750)
     - 99.96%
     - 99.96%
     - 99.99%
   * - ``u_drain_buffer``
     - 11,063
     - 29 / 1,520
     - 183 / 1,528
     - 1,438
     - 69,374 (8,984)
     - 54.45%
     - 70.38%
     - 96.72%
   * - ``u_remap_mgr``
     - 4,796
     - 34 / 66
     - 72 / 106
     - 289
     - 35,048 (4,804)
     - 86.69%
     - 86.69%
     - 90.14%
   * - ``u_ahb_regs``
     - 3,456
     - 23 / 62
     - 44 / 60
     - 23
     - 24,984 (3,932)
     - 92.72%
     - 92.72%
     - 98.31%
   * - ``u_mbist``
     - 1,095
     - 50 / 73
     - 77 / 77
     - 80
     - 8,172 (854)
     - 43.35%
     - 43.35%
     - 50.49%
   * - ``u_tap``
     - 353
     - 19 / 19
     - 26 / 27
     - 255
     - 2,330 (112)
     - 21.64%
     - 21.64%
     - 99.66%
   * - ``u_reset_sync``
     - 3
     - inf / inf
     - 30 / 30
     - 3
     - 12 (0)
     - 0.00%
     - 0.00%
     - 0.00%
   * - top level (pipeline and reset registers)
     - 15,670
     - 12 / 48
     - 28 / 45
     - 31
     - 58,098 (5,848)
     - 98.80%
     - 98.80%
     - 99.99%
   * - total
     -
     -
     -
     - 2,119
     - 638,474 (98,172)
     - 89.32%
     - 91.10%
     - 98.34%

The bypass adds 1.78 points to the top's capture coverage. 2,246 more flagged nets sit behind buffers and are not
counted, and the ``macro`` case flags 3,664 nets (1,545 more in ``u_drain_buffer``, behind the unknown macro outputs).
In ``macro`` 19,081 faults are unobservable, in ``bypass`` 9,811. 20,688 faults are redundant, most of them on tied
``AO32x1`` inputs in the ingress and gather multiplexers. The fault coverage is 80.61% by capture alone and 92.49% with
the chain test in ``bypass`` (78.98% and 90.89% in ``macro``). By pattern count it was 78.49% at 64, 80.14% at 256,
80.47% at 1,024 and 80.61% at 2,048 in ``bypass`` (all faults, capture only). Of the scan path's faults, all are
detected in ``bypass``. In ``macro`` 1,551 stay out, nearly all on the ``SE`` pins of the 768 read registers, whose
other input is the unknown macro output in capture and in shift alike. All three nets of ``u_reset_sync`` have an
infinite CC, because its flops are off the chains.

On the routed top of a1465d5 the capture coverage was 88.89% in ``macro`` and 90.83% in ``bypass``, over 639,096
faults. Most of the change is in the drain buffer, where the hold buffers (counted with the unit of their loads) fell
from 4,247 to 2,741. It has 69,374 faults against 72,486, and in ``bypass`` 9,074 of them are unobservable against
10,908. Capture there misses 1,856 fewer faults in ``bypass`` (1,576 fewer in the whole top), and its capture coverage
rose from 68.93% to 70.38% at an unchanged test coverage of 96.72%.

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
   * - synthesized, a1465d5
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
   * - routed, 8556856
     - 93.00%
     - 89.32%
     - 91.10%
     - 70.38%
     - 149 / 2,119

From the synthesized to the routed netlist of one commit the capture coverage moves by less than 1.2 points, except in
the drain buffer. There the hold buffers at the macro pins add faults that no capture can see (10,908 unobservable
against 4,844), so its capture coverage falls by 4.91 points while its test coverage rises from 95.91% to 96.72%. The
flagged count rises because every buffer adds one level to CC and CO. The remap manager, with the repair buffers on its
long wires, goes from 79 to 290 flagged nets at an unchanged coverage (86.22% and 86.68%). The routed top of 8556856
differs from that of a1465d5 mainly in the drain buffer's hold buffers (see Top).

Threshold
---------

We flag a net whose CC0 or CC1 is over 30 or whose CO is over 60. The fault simulation shows where random patterns stop
finding faults, by testability T:

.. list-table:: Detected share of capture-testable faults by T, routed netlists of 8556856, 2,048 patterns
   :header-rows: 1

   * - T
     - Tile faults
     - Tile detected
     - Top faults (bypass)
     - Top detected
   * - 0 to 19
     - 119,942
     - 100.00%
     - 287,948
     - 99.49%
   * - 20 to 39
     - 54,039
     - 99.98%
     - 218,005
     - 99.24%
   * - 40 to 79
     - 53,610
     - 98.77%
     - 12,930
     - 50.47%
   * - 80 to 159
     - 717
     - 49.09%
     - 1,072
     - 63.62%
   * - 160 and over
     - 245
     - 20.41%
     - 3,997
     - 99.52%

A flagged net has one fault with T over 60, where detection falls to about half, so the flag still marks the nets that
need deterministic patterns or a test point. In the top, the band of 40 to 79 is mostly the MBIST compare (3,808
undetected faults) and the remap manager (2,064), wide AND and OR terms that random patterns rarely complete. The band
of 160 and over is the parity check: the symbol parities, their path to the group flags and the XOR tree of the
parity observe flop. SCOAP adds the controllability of every input of an XOR tree, while random patterns set an XOR
with probability one half, so these faults are detected (76.85% of the band from 160 to 319 without the observe flop)
although they are flagged. The lowest bands stay under 100% because of the read-data multiplexers beside the unknown
macro outputs, where the unknown value masks the fault in simulation. T measures the work of a deterministic search,
not the chance of a random hit, so the coverage is read next to the measures and not in place of them.

Poor spots
==========

Clock-gate enables
------------------

The enables are not a poor spot. Each of the 134 clock gates (107 in the tile, 27 in the top) has an enable with CC0
and CC1 of at most 21 and an observability of at most 16, and both stuck-at faults of its ``ENA`` pin are detected, but
for the three SRAM read gates in the ``macro`` case (below). The lane crossbar enables
(``u_xbar.gen_lane[*].u_gate``, from ``issue``) have CC1 of 11 to 14. On the synthesized netlist of b6aa723, forcing
them open with a control point raised the tile's coverage from 92.67% to 92.79% only, because the faults left in the
crossbar are the redundant tied pins. That trial was not repeated on the routed netlist.

SRAM boundary
-------------

In the ``macro`` case the read registers capture unknown data, so 18,342 faults of ``u_drain_buffer`` are
unobservable and its capture coverage is 54.45%. With the bypass it is 70.38%. Since the SRAM inputs are registered at
the macro, the logic in front of the macro is observed by those registers in both cases. What stays out:

* the macro inputs and the hold buffers in front of them. MBIST covers them with the macro.
* in the ``macro`` case, the read gates' enables, because the registers behind them only capture unknown data. With
  the bypass both faults of each read-gate ``ENA`` are detected.
* most of the 1,750 undetected faults of the drain buffer in ``bypass``. 1,280 of them lie on inputs of 640
  ``OA222`` cells, 524 of which drive a read register: the read-data multiplexers, where the unknown macro output
  meets the bypass data.

The parity check is now split: the 64 symbol parities go into eight registered group flags (an OR of eight each), and
the parity observe flop takes their XOR. The symbol parities reach the group flags with CO up to 184, against 1,347
through the 64-input OR before the split, and 524 nets of the drain buffer are flagged for that path. With the observe
flop nearly all their faults are detected (see Threshold and Test points).

Remap control
-------------

In the tile the beat issue and drain detection (``u_ctrl``) is the poorest unit: 127 of the tile's 149 flagged nets
and a test coverage of 71.81%. ``done`` and ``retire`` need every used lane of a beat ready, ``drained`` needs
``stall_q``, an empty window and all eight ``lane_idle``, and the ``in_ready`` prediction behind ``ready_q`` sees its
``beat_complete`` terms only through those. Of the flagged nets 46 are seen at ``done``, 43 at ``ready_q`` and 37 at
``drained``, with CC up to 122 and CO up to 197. The calendar is well testable.

In the top the remap manager reaches 90.14% test coverage with 289 flagged nets. 159 of them are seen at the per-port
``enough_lanes_q`` (the lane count of the target) and 86 at ``target_changed_q``. The same paths gave 79 flagged nets on
the synthesized netlist of a1465d5, and the repair buffers lift their CO just over 60.

Others
------

* ``u_mbist`` (43.35%): the pipelined compare of the 768-bit word (``group_any_zero``) is easy for a deterministic
  search (CC at most 73, CO at most 77) but random patterns almost never make a group equal. MBIST runs exercise it.
* ``u_tap`` and ``u_reset_sync`` are off the chains by design. The TAP is tested through its own pins.

Test points
===========

The two test points that the earlier study recommended are in the RTL. ``ldr_drain_buffer`` captures the XOR of ``read_parity_error`` into
``parity_observe`` while ``test_mode`` is 1, a scan flop that only the chain reads and that is kept by attribute.
``ldr_sram`` enables its read gate with ``read_q`` alone. We measured each on the routed top of 8556856 by taking it
out in the model and comparing with the run above:

* Parity observe: the flop is left on its chain but unread (``unobserve:``), as if its ``D`` were never captured. The
  model keeps the XOR cells, whose 278 faults then count as unobservable in ``bypass``. A netlist without the point
  would not have them, so the drain buffer's figure without it is low by 0.32 points.
* Read-gate enable: the enable used to be ``read_q | bypass``. In the ``bypass`` case that is 1, so each read gate's
  ``ENA`` is forced to 1 by an OR with a constant (``tie1:``), which keeps ``read_q`` as a load, as the old OR did. In
  the ``macro`` case the two enables are the same, so there is nothing to measure.

.. list-table:: Test points on the routed top, 2,048 random patterns, capture coverage
   :header-rows: 1

   * - Test point
     - Case
     - ``u_drain_buffer`` without / with
     - Top without / with
     - Faults detected more
     - Flagged nets without / with
   * - parity observe flop
     - bypass
     - 68.51% / 70.38%
     - 90.89% / 91.10%
     - 1,144
     - 2,119 / 2,119
   * - parity observe flop
     - macro
     - 52.59% / 54.45%
     - 89.11% / 89.32%
     - 1,144
     - 3,664 / 3,664
   * - read-gate enable on ``read_q``
     - bypass
     - 66.31% / 70.38%
     - 90.64% / 91.10%
     - 2,455
     - 2,195 / 2,119

With the parity observe flop the drain buffer detects 1,126 more of its 60,390 faults off the scan path in ``bypass``
(1.86 points), its test coverage goes from 95.11% to 96.72% and its undetected faults from 2,593 to 1,750. The flagged
count does not move, because SCOAP flags the XOR tree with or without a reader (CO 1,528 with the flop, infinite
without). With the read-gate enable on ``read_q`` both faults of every
read-gate ``ENA`` are detected in ``bypass``, where they were unobservable, and the bypassed read register loads only
when ``read_q`` is 1. The shift is unaffected because ``SE`` opens the gate.

Earlier, on the synthesized netlists of b6aa723 and before the parity split, the same two points measured as follows
(kept for comparison): parity observe, ``u_drain_buffer`` from 55.75% to 65.79% and the top from 88.40% to 89.34%,
flagged nets 1,913 to 1,298, measured with all 64 parities observed; read-gate enable, ``u_drain_buffer`` from 55.75%
to 62.33% and the top from 88.40% to 89.03%, measured with the enable tied to ``read_q``.

The parity observe point is now worth far less, because the two-cycle split of the parity check already observes each
symbol parity through its group flag. On the synthesized netlists with the point unread, the drain buffer's bypass
coverage went from 55.75% (b6aa723) to 72.16% (a1465d5) and the top's from 88.40% to 89.51%, the drain buffer's worst
CO from 1,347 to 157, and its flagged nets from 1,447 to 1,425. The same commit also registered the SRAM inputs,
decoded the parity inject and added an MBIST compare stage, so the 16.41 points are not the split's alone. The split
was not measured by itself: that needs a netlist of the present RTL without it, which we did not make. Adding the observe point to
the synthesized netlist of a1465d5 gives 1.68 points in the drain buffer (72.16% to 73.84%), against 1.86 on the
routed netlist of 8556856 (1.79 on that of a1465d5) and 10.04 before the split.

What the study does not show:

* that the read-gate enable is safe in shift and in the functional mode. That is a property of the RTL and of the
  scan shift check, not of a capture measure.
* the effect of either point on deterministic patterns or on a tester. No ATPG was run, and the coverages are those of
  random patterns in a model of one capture.
* a netlist of 8556856 with the old read-gate enable. The ``tie1:`` model is exact for the ``bypass`` case's logic
  but carries no layout of the old gate.

The third test point of the earlier study (five observe flops on the ``drained`` term of ``ldr_tile_ctrl``, which
raised ``u_ctrl`` from 64.98% to 74.29% on the synthesized netlist) is not in the RTL and was not measured again. It
stays worth having if random or compressed patterns are used for the tile.
