===================
Testability study
===================

Criccieth-LDR is tested by full scan with clock gating: every flop on ``clk`` and ``hclk`` is a scan flop, and only
the TAP (on ``tck``) and the two reset-synchronizer flops stay off the chains. This note measures how well the
synthesized logic between the chains can be set and seen in capture, finds where it is poor, and proposes test points.
It looks first at the clock-gate enables, the SRAM boundaries and the remap control.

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

Faults that are not detected are sorted as redundant (a pin tied by synthesis to the same net as another pin of its
cell, which masks it, shown by the cell's truth table), uncontrollable (the opposite value needs a held or unknown
net), unobservable (no path to a scan flop or output pin), and undetected. Test coverage is the detected share of the
faults that are not in the first three classes.

What was run
============

``scripts/testability.py`` reads the flat netlist and the cell functions from the kit's slow-corner Liberty
(RVT, LVT and SLVT, and ``fakeram7_256x256``), and the tile's timing view for the tile's pins in the top. It runs 32
batches of 64 patterns (2,048) with seed 1, in bit-parallel three-valued simulation. The runs were:

.. code-block:: sh

   python3 scripts/testability.py build/ldr_tile/synth.v --top ldr_tile --kit-liberty \
       --constant test_mode=1 --constant scan_en=0 --clock clk --scan-clock clk \
       --non-scan 'u_reset_sync*' --out build/testability/ldr_tile
   python3 scripts/testability.py build/ldr_top/synth.v --top ldr_top --kit-liberty \
       --liberty build/ldr_tile/ldr_tile_SS.lib \
       --boundary ldr_tile=build/testability/ldr_tile/base.ports.json \
       --constant test_mode=1 --constant scan_en=0 --constant trst_n=1 \
       --clock clk --clock hclk --clock tck --scan-clock clk --scan-clock hclk \
       --non-scan 'u_reset_sync*' \
       --case macro:u_tap.scancfg_sram_bypass=0 --case bypass:u_tap.scancfg_sram_bypass=1 \
       --out build/testability/ldr_top

Test points were tried with ``--test-point observe:...``, ``control1:...`` or ``control0:...``, which add an
observed scan flop or a forcing gate driven by a free scan input at a pin or net.

The script stops with an error on a netlist it can't read (positional connections, an undeclared net, a cell without a
Liberty function, a latch, two drivers, a combinational loop or a clock that passes through logic other than buffers
and clock gates). ``tests/cases/testability_positional_pins.v`` is such a case: the script exits with status 2 at its
line 14.

The figures below come from the netlists that the flow wrote from commit b6aa723: ``build/ldr_tile/synth.v`` with
sha256 d69de7a59761, and ``build/ldr_top/synth.v`` with sha256 c09d59fbe963 (the latter with the register-port and MBIST
edits that were committed next in the work tree). Both were rewritten by the flow during the study, so a run on the
current netlists will differ in small figures.

Results
=======

Tile
----

22,674 cells, 9,982 scan flops, 107 clock gates and 220,922 faults.

.. list-table:: ``ldr_tile`` by unit, 2,048 random patterns
   :header-rows: 1

   * - Unit
     - Nets
     - CC p99 / max
     - CO p99 / max
     - Flagged nets
     - Faults
     - Fault coverage
     - Test coverage
     - Redundant
   * - ``gen_lane[*].u_fifo``
     - 12,273
     - 16 / 51
     - 21 / 42
     - 10
     - 120,010
     - 93.57%
     - 99.99%
     - 7,582
   * - ``u_window``
     - 1,932
     - 1 / 14
     - 7 / 16
     - 0
     - 14,154
     - 99.99%
     - 100.00%
     - 0
   * - ``u_xbar``
     - 6,580
     - 25 / 25
     - 40 / 44
     - 0
     - 68,960
     - 89.70%
     - 99.53%
     - 6,806
   * - ``u_calendar``
     - 1,655
     - 13 / 23
     - 28 / 29
     - 1
     - 13,292
     - 94.43%
     - 99.97%
     - 718
   * - ``u_ctrl``
     - 262
     - 66 / 108
     - 151 / 156
     - 99
     - 1,816
     - 64.98%
     - 67.89%
     - 78
   * - tile level (pin registers)
     - 682
     - 8 / 8
     - 8 / 8
     - 4
     - 2,690
     - 99.70%
     - 100.00%
     - 0
   * - total
     -
     -
     -
     - 114
     - 220,922
     - 92.67%
     - 99.58%
     - 15,184

Coverage against pattern count was 68.47% at 64, 83.62% at 256, 91.30% at 1,024 and 92.67% at 2,048. Most of the
remaining faults are redundant. Synthesis ties one net to two inputs of an OR group (``OA332x1`` with ``A2`` and
``A3`` on one net in 4,573 of the 4,575 such cells), which makes a stuck-at-0 on either pin undetectable.

Top
---

50,712 cells, 17,384 scan flops, 75 flops off the chains (TAP and reset synchronizer), 24 clock gates and 406,306
faults.

.. list-table:: ``ldr_top`` by unit, 2,048 random patterns
   :header-rows: 1

   * - Unit
     - Nets
     - CC p99 / max
     - CO p99 / max
     - Flagged (bypass)
     - Faults
     - Coverage, macro
     - Coverage, bypass
     - Test coverage, bypass
   * - ``gen_port[*].u_ingress``
     - 20,426
     - 8 / 27
     - 22 / 32
     - 1
     - 131,348
     - 92.11%
     - 92.11%
     - 99.94%
   * - ``u_gather``
     - 15,350
     - 5 / 5
     - 9 / 11
     - 0
     - 108,790
     - 93.01%
     - 93.01%
     - 100.00%
   * - ``u_scatter``
     - 3,971
     - 5 / 12
     - 9 / 22
     - 0
     - 39,178
     - 99.93%
     - 99.93%
     - 99.99%
   * - ``u_drain_buffer``
     - 5,335
     - 26 / 682
     - 1,347 / 1,347
     - 1,447
     - 38,940
     - 18.72%
     - 55.75%
     - 83.34%
   * - ``u_remap_mgr``
     - 4,190
     - 31 / 52
     - 54 / 60
     - 44
     - 27,062
     - 82.98%
     - 82.98%
     - 85.17%
   * - ``u_ahb_regs``
     - 3,059
     - 15 / 35
     - 35 / 40
     - 1
     - 17,332
     - 95.56%
     - 95.56%
     - 97.71%
   * - ``u_mbist``
     - 823
     - 41 / 41
     - 40 / 40
     - 48
     - 5,988
     - 30.96%
     - 31.00%
     - 31.12%
   * - ``u_tap``
     - 344
     - 19 / 19
     - 20 / 20
     - 266
     - 2,146
     - 19.57%
     - 19.57%
     - 99.29%
   * - ``u_reset_sync``
     - 3
     - 0 / 0
     - 6 / 6
     - 3
     - 12
     - 0.00%
     - 0.00%
     - 0.00%
   * - top level (pipeline and reset registers)
     - 8,648
     - 10 / 44
     - 27 / 43
     - 103
     - 35,510
     - 98.10%
     - 98.10%
     - 99.97%
   * - total
     -
     -
     -
     - 1,913
     - 406,306
     - 84.85%
     - 88.40%
     - 96.55%

The bypass adds 3.55 points to the top's fault coverage. In the ``macro`` case 19,427 faults are unobservable, in
``bypass`` 5,554. 21,856 faults are redundant, most of them on tied ``AO32x1`` inputs in the ingress and gather
multiplexers.

Threshold
---------

We flag a net whose CC0 or CC1 is over 30 or whose CO is over 60. The fault simulation shows where random patterns stop
finding faults, by testability T:

.. list-table:: Detected share of testable faults by T, 2,048 patterns
   :header-rows: 1

   * - T
     - Tile faults
     - Tile detected
     - Top faults (bypass)
     - Top detected
   * - 0 to 19
     - 109,249
     - 100.00%
     - 309,346
     - 99.88%
   * - 20 to 39
     - 46,589
     - 99.97%
     - 48,955
     - 94.70%
   * - 40 to 79
     - 49,088
     - 99.32%
     - 9,711
     - 38.62%
   * - 80 to 159
     - 624
     - 22.12%
     - 26
     - 3.85%
   * - 160 and over
     - 27
     - 7.41%
     - 3,884
     - 0.00%

A flagged net has one fault with T over 60, in the band where detection falls from over 94% to 39% or less, so the
flag marks the nets that need deterministic patterns or a test point. T measures the work of a deterministic search,
not the chance of a random hit. Wide AND and OR terms with CO of only 40 (the MBIST compare) escape random patterns
entirely, so the coverage is read next to the measures and not in place of them.

Poor spots
==========

Clock-gate enables
------------------

The enables are not a poor spot. Apart from the three SRAM read gates (below), each of the 131 clock gates has an
enable with CC0 and CC1 of at most 13 and an observability of at most 14, and both stuck-at faults of its ``ENA`` pin
are detected. The lane crossbar enables (``u_xbar.gen_lane[*].u_gate``, from ``issue``) have CC1 of 11
to 13. Forcing them open with a control point raised the tile's coverage from 92.67% to 92.79% only, because the faults
left in the crossbar are the redundant tied pins.

SRAM boundary
-------------

Without the bypass the read registers capture unknown data, so 19,121 faults of ``u_drain_buffer`` are unobservable
and its coverage is 18.72%. With the bypass it is 55.75%. What stays out in both cases:

* the macro inputs (``addr_in``, ``ce_in``, ``we_in``, and ``wd_in`` without the bypass) are never observed in one
  capture. MBIST covers them with the macro.
* the read clock gate (``gen_sram[*].u_sram.u_read_gate``) has ``read_q | bypass`` as enable. Without the bypass a
  fault on it only changes unknown data, and with the bypass the enable is held at 1, so ``read_q`` and the gate's
  stuck-at-1 are untested in both cases.
* the parity check. ``mismatch`` is the OR of 64 symbol parities over the read word, so a single symbol is seen only
  when the other 63 are clean. Its nets have CO up to 1,347, the worst in the design, and 4,339 of its faults stay
  undetected.

Remap control
-------------

In the tile the beat issue and drain detection (``u_ctrl``) is the poorest unit: 99 of the tile's 114 flagged nets
and a test coverage of 67.89%. ``done`` and ``retire`` need every used lane of a beat ready (CC1 55 and 59),
``drained`` needs ``stall_q``, an empty window and all eight ``lane_idle`` (CC1 95), and the ``in_ready`` prediction
behind ``ready_q`` sees its ``beat_complete`` terms only through those (CO 146 to 156). The calendar is well
testable.

In the top the remap manager reaches 85.17% with 44 flagged nets, most of them in the logic that sets the ``stall``
registers (CC1 up to 52, CO up to 60) and the per-port ``mask_q`` updates.

Others
------

* ``u_mbist`` (31%): the pipelined compare of the 768-bit word (``group_any_zero``) is easy for a deterministic search
  (CO at most 41) but random patterns almost never make a group equal. MBIST runs exercise it.
* ``u_tap`` and ``u_reset_sync`` are off the chains by design. The TAP is tested through its own pins.

Test points
===========

Each gain below was measured by rerunning the study with the point added to the same netlist.

.. list-table::
   :header-rows: 1

   * - Where
     - Kind
     - Measured effect
   * - ``ldr_drain_buffer``: the 64 symbol parities ``read_parity_error``, XOR-compacted into one scan flop that is
       captured in test mode
     - observe
     - ``u_drain_buffer`` from 55.75% to 65.79% (test coverage 83.34% to 98.04%), top from 88.40% to 89.34%, flagged
       nets 1,913 to 1,298. Measured with all 64 parities observed, which equals the compaction for single faults.
       Cost: 63 XOR2 and one flop.
   * - ``ldr_sram``: enable of ``u_read_gate`` to ``read_q`` alone, without ``| bypass``
     - control (removes a forced value)
     - ``u_drain_buffer`` from 55.75% to 62.33% in the bypass case, top from 88.40% to 89.03%, and both faults of
       each read-gate enable detected. The bypassed read register then loads when ``read_q`` is 1, and the shift is
       unaffected because ``SE`` opens the gate. Measured on the netlist with the enable tied to ``read_q``. Cost:
       one gate less.
   * - ``ldr_tile_ctrl``: ``window_clear``, ``&lane_idle`` and the other inputs of the ``drained`` term
     - observe
     - ``u_ctrl`` from 64.98% to 74.29% with five observed nets, tile from 92.67% to 92.74%. Cost: five flops.
   * - ``ldr_xbar``: lane enables ``issue[j]``
     - control 1
     - tile from 92.67% to 92.79%. Not recommended.

The first two are cheap and recommended. The third is worth having if random or compressed patterns are used for the
tile, since a deterministic search reaches those nets at their measured cost.

The first two are now in the RTL. ``ldr_drain_buffer`` captures the XOR of ``read_parity_error`` into
``parity_observe`` while ``test_mode`` is 1 (0 otherwise), a scan flop that only the chain reads and that is kept by
attribute. ``ldr_sram`` enables its read gate with ``read_q`` alone. The parity check has since been split over two
cycles, with eight registered group flags between the symbol parities and the count, so the study's figures for
``u_drain_buffer`` will move when it is rerun on the new netlist.
