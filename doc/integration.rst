=================
Integration notes
=================

Criccieth-LDR is delivered as one hard block, ``ldr_top``, which contains its eight ``ldr_tile`` instances and the three
drain-buffer SRAMs. The chip places it eight times, once for each group of eight ports. The ports, the register map,
the TAP and the receiver's rules are specified in the interface document, which is handed over with these notes. The
block is released as 1.4 without sign-off of the top (see Open items). The hand-off of release 1.4 holds the layout
of 6d7fa2e. The present layout (commit 5bdbc32) differs from it only in four scan flops of the top, moved beside their
chain neighbours so that no scan hop exceeds 15 um, and its sign-off is the run of commit 7955d12; the hand-off has not
been made again from it. The views and read-back figures below are release 1.4's; the figures under Figures and the
drop and bump figures under Supply come from the run of 7955d12.

Outline and pins
================

The block is 1058.4 x 230 um, with its origin at the lower left. The tiles stand in a row along the south edge, each
under its port's pins, and the strip above them holds the ingress, the drain buffer and the control. The outline is
derived in the specification (Floorplan, Outline). The east end of the strip (x above 988.9 um) holds no logic, only
taps, fill, 17 hold cells of tile 7's lane inputs beside its keep-out, and the power grid.

.. list-table::
   :header-rows: 1
   :widths: 9 7 42 42

   * - Edge
     - Layer
     - Pins
     - Place
   * - North
     - M5
     - ``rx_valid[p]``, ``rx_ready[p]``, ``rx_data[640p+639:640p]``
     - over tile p, from x = 73.6 + 115.776p um to 175.5 + 115.776p um, ports in order west to east
   * - North
     - M5
     - ``clk``, ``rst_n``
     - x = 529.74 and 531.756 um, between ports 3 and 4
   * - South
     - M5
     - ``lane_valid``, ``lane_active``, ``lane_data``, ``lane_credit``, ``lane_down`` of lanes 8p to 8p+7
     - under tile p, lanes in order west to east, 672 pins a tile, each under the tile pin that it joins
   * - West
     - M4
     - ``hclk``, ``hresetn``, ``ahb_*``, ``tck``, ``trst_n``, ``tap_*``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (175 pins)
     - from y = 225 um down to 5 um, 1.25 um apart, in the order of the interface document's port table, bit 0 first
   * - East
     -
     - none
     -

Signals use M1 to M7. The tiles route on M1 to M6 and the top on M2 to M7. M8 and M9 carry the supply straps. The
abstract obstructs M1 to M7 over the whole block and gives the M8 and M9 straps as supply pins.

Clocks
======

``clk`` (0.680 ns) drives a balanced tree from its pin to the top's registers and to each tile's clock pin, and each
tile's own tree drives its flops. The insertion delay from the pin to any flop is at most 645 ps at SS with the 5%
late derate, of which at most 380 ps lies inside a tile. The plan is 600 ps nominal (630 ps derated), with the top's
registers balanced to the tiles' flops, so the ingress registers behind ``rx_*`` and the lane registers behind
``lane_*`` are clocked at about the same time.

The MAC and SerDes neighbours see the block through its port budgets, which are counted from the mean clock arrival at
the block's port registers. A MAC register that launches ``rx_data`` and an adapter register that captures
``lane_data`` must therefore be clocked at that arrival, which is the chip's own delay to the ``clk`` pin plus the
block's insertion delay. A neighbour clocked earlier or later moves its share of the cycle by the difference. The
timing views give the block's insertion delay at each corner as the min and max clock-tree-path arcs of ``clk``. With
the neighbours balanced to it, both sides close within their budgets without a retiming stage.

``hclk`` (2.0 ns) and ``tck`` (20 ns) enter at the west edge and have small trees of their own at the west end. The
three clocks are asynchronous to each other, and the block synchronizes every crossing between them.

Port timing
===========

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and an uncertainty of 20 ps for setup and
8 ps for hold. External delays are counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 38 14 16 32

   * - Ports
     - Clock
     - External, max
     - Left inside after the uncertainty
   * - ``rx_valid``, ``rx_data`` in, ``rx_ready`` out
     - ``clk``
     - 300 ps
     - 360 ps
   * - ``lane_credit``, ``lane_down`` in, ``lane_valid``, ``lane_active``, ``lane_data`` out
     - ``clk``
     - 270 ps
     - 390 ps
   * - ``hresetn``, ``ahb_*`` in and out
     - ``hclk``
     - 1.0 ns
     - 0.98 ns
   * - ``tap_tms``, ``tap_tdi`` in
     - ``tck``, rising
     - 10 ns
     - about 10 ns
   * - ``tap_tdo`` out
     - ``tck``, falling
     - 10 ns
     - about 10 ns
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - ``clk``, shift at 10 ns
     - 100 ps
     - about 9.9 ns

The minimum external delay is 0 on every port. The block's outputs change no earlier than its mean clock arrival, and
its inputs may change at that arrival, so a neighbour covers its own hold time with its own delay. Every input is
timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF. A weaker driver or a heavier load
takes its cost from the budgets above.

``tap_tdo`` is launched on the falling edge of ``tck``, as IEEE 1149.1 requires, and its output delay is counted
against that edge. ``test_mode`` is static for a whole test session and is not timed for setup. ``rst_n`` and
``trst_n`` are asynchronous at their pins. ``rst_n`` reaches its synchronizers within two ``clk`` periods, and
``tap_tms`` must be high while ``trst_n`` rises.

Supply
======

The block's supply pins are its M9 straps, and the chip feeds them from bumps. Each rail runs on M9 as a group of
1.6 um straps every 50 um, with the VSS groups 25 um from the VDD groups, and on M8 as 1.6 um straps every 20 um. In
the specification's grid each M9 group has three straps and each M8 strap is a pair (see Open items).

A bump with a 16 um pad sits on each M9 group every 50 um along it. VDD bumps are at y = 25, 75, 125 and 175 um, and
VSS bumps half a pitch off in both directions, at y = 50, 100, 150 and 200 um. The VDD groups stand at about
x = 38 + 50n um and the VSS groups at about x = 13 + 50n um. The grid stage writes each bump's position to
``bumps.tsv`` in the level's build folder.

This pattern puts a bump of each rail every 50 um, and neighbouring bumps 35.4 um apart. Where the chip's bump array
has 50 um between neighbouring bumps of either rail, each rail has half as many. With every other bump of each rail,
sign-off's drop analysis of the block's present layout (``make ir-checkerboard``, with the tiles' current) gives VDD 1.56% and VSS 0.94% at
peak load, within the top's 1.6%, and the busiest bump carries 18.37 mA on VDD and 30.27 mA on VSS. The 16 um pad is
a model of the drop analysis only and is not drawn.

With every bump in place, the drop analysis of the block's sign-off run of 7955d12 gives VDD 1.12% and VSS 0.70%, and the
busiest bump carries 10.56 mA on VDD and 17.02 mA on VSS at peak load, of 381.7 mA a rail. Electromigration is not checked, since the
kit gives no current limit (specification, power grid and IR drop).

The static drop is limited to 3% of the 0.7 V supply per rail at 1.25 times peak load, which is 2.4% at peak load.
The drops of the two levels add, because the tiles draw their current through the top's grid. The 2.4% is shared as
0.8% in each tile and 1.6% in the top, counted from the bumps. The bumps are taken as ideal sources, so the drop in
the package and the bumps is the chip's own and is not part of these shares.

Peak load is all eight ports at line rate (0.904 words a cycle) with random data, while one port remaps through the
drain buffer. The power at that load is an estimate, for four reasons:

* The SRAMs have no power data. Each active SRAM is counted at 5 mW, and the drop rests on that figure too.
* The switching activity comes from a simulation without cell delays, so glitch power is left out.
* Each tile is counted at the power of a tile that is not remapping.
* The top's decoupling cells have no Liberty view in the kit, so their leakage is not counted.

The release figures for power and drop are under Figures.

Resets
======

Each domain has its own active-low reset. The clock of a domain must run during its reset, and each reset can be
asserted and released alone, at any time and in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 36

   * - Reset
     - Clock
     - Minimum length
     - Clocks running
     - Effect
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (10.9 ns)
     - ``clk`` and ``hclk``
     - Clears the core and every word held in it. ``rx_ready``, ``lane_valid`` and ``lane_active`` stay low until each
       port's first commit. ``PORT_LANES`` returns to 0xFF.
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles (8 ns)
     - ``hclk`` and ``clk``
     - Clears the register port. Traffic, remaps, MBIST and the TAP go on.
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` period (20 ns)
     - none
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and clears SCANCFG. A running MBIST test goes on.

``rst_n`` is synchronized on both edges inside, so the core runs for two or three ``clk`` cycles after the pin falls.
``hresetn`` acts directly on ``hclk`` and must be released on ``hclk``. The minimum lengths are derived in the
specification (Resets), and the testbench applies every reset at its minimum length, alone and together.

A power-up sequence that meets these rules:

#. Hold ``rst_n``, ``hresetn`` and ``trst_n`` low, with ``tap_tms`` high, while ``clk`` and ``hclk`` run for at least
   16 ``clk`` cycles and 4 ``hclk`` cycles, and for at least 20 ns.
#. Release the three resets, in any order.
#. Before writing ``PORT_LANES``, ``PARITY_INJECT`` or ``MBIST_CTRL``, wait until ``STATUS`` bit 0 reads 0. Until the
   register port has seen the core leave reset, these writes end with ERROR.
#. Each port accepts words once its first commit has been made, which sets its bit in ``IRQ_STATUS`` bits 15:8.

After a core reset the SerDes adapters must drop, or finish crediting, the slices that they still hold from before it
before ``lane_active`` rises again.

Test
====

Every flop on ``clk`` and ``hclk`` is a scan flop, in 36 chains. Chain 4p+i runs from ``scan_in[4p+i]`` to
``scan_out[4p+i]`` through tile p, and chains 32 to 35 run through the top. The chain definition files list each
chain's flops in shift order. The TAP's flops and the two reset-synchronizer flops are not on the chains. Scan shift
and capture are entered from the pins, and the TAP only holds the SRAM bypass for capture. MBIST runs in functional
mode and is started and read through the TAP or the register port.

Scan shift
----------

#. Set ``test_mode`` to 1 and ``scan_en`` to 1, with ``rst_n`` high. In test mode the core reset comes straight from
   the pin.
#. Drive ``clk`` and ``hclk`` from one shift clock of at most 100 MHz. The chains pass between the two domains through
   lockup latches, which only works with both clocks in phase.
#. Change ``scan_in`` after the falling edge. ``scan_out`` changes after the falling edge too, when the lockup latch at
   the end of the chain opens, and is strobed before the next rising edge.
#. A load takes as many cycles as the longest chain. The SDFH flops have only an inverting output, so a chain of odd
   length returns its data inverted.

Capture
-------

#. With the clocks stopped, set ``scan_en`` to 0 and keep ``test_mode`` at 1.
#. Give the launch and capture pulses at speed: ``clk`` at 0.680 ns and ``hclk`` at 2.0 ns. The crossings between the
   two clocks are only bounded in this mode, not timed, so a pattern must pulse one clock at a time or leave the
   crossing flops unobserved.
#. Set ``scan_en`` back to 1, with the clocks stopped, and unload.

To test the logic behind the SRAMs, set SCANCFG bit 0 through the TAP before the first load. Each SRAM read register
then captures the SRAM's registered write data instead of the macro's output. With ``trst_n`` high, shift 1001 into
the instruction register, shift 8 bits with bit 0 set into the data register, and pass Update-DR. Keep ``trst_n`` high
after that. ``tck`` may then stop, and SCANCFG holds through shift and capture because the TAP's flops are off the
chains. The SRAMs themselves are tested by MBIST.

Memory BIST
-----------

MBIST runs March C- on the selected SRAMs at 1.47 GHz, about 2,560 ``clk`` cycles (1.74 us). It runs in functional
mode (``test_mode`` and ``scan_en`` at 0) with the core out of reset. A start is taken only while no port holds or asks
for the drain buffer and the buffer is empty, which is the case after a core reset when no lane goes down.

Through the TAP:

#. Shift 1000 (MBIST) into the instruction register.
#. Shift 32 bits into the data register, with bit 0 set and bits 3:1 selecting the SRAMs (bit i for SRAM i, 0 for all
   three), and pass Update-DR. The start crosses to ``clk`` and is taken or refused there.
#. Read the status by Capture-DR and all 32 bits of Shift-DR, the first bit shifted in at 0, so that Update-DR starts
   nothing. Bit 4 is busy, bit 5 done, bit 6 fail, bits 8:7 the first failing SRAM, bits 16:9 the first failing address
   and bit 17 a refused start.

Through the register port, a write to ``MBIST_CTRL`` (0x020) with bit 0 set and bits 3:1 as above starts a run. The
write ends with ERROR if the start is refused or the core is in reset. ``MBIST_STATUS`` (0x024) shows busy, done and
fail in bits 2:0, the first failing SRAM in bits 5:4, the first failing address in bits 15:8, a refused start in
bit 16, and in bit 17 whether the last run was started from the TAP. Done and fail also set ``IRQ_STATUS`` bits 17
and 18, which drive ``ahb_irq`` when enabled. A run started from either side can be read from both.

A start is refused while a run is busy or the buffer is in use, and when a remap asks for the buffer in the same
cycle. A TAP start given while ``rst_n`` is low is dropped without a flag.

Views
=====

``make handoff`` runs after ``make signoff`` in the same build folder and writes the views of the routed block into
``build/handoff``. The netlists and parasitics are the ones that sign-off timed, so a hand-off stops if they are
missing or if any built file that a level's sign-off run read no longer has the digest in its report. ``SHA256SUMS``
lists every file.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``ldr_top.gds``
     - Layout of the routed block with the eight tile layouts merged in. The three ``fakeram7_256x256`` cells are
       empty (no shapes) and are placed at the SRAM positions, so the chip's own memory layout must be merged under
       that cell name.
   * - ``ldr_top.lef``
     - Abstract: outline 1058.4 x 230 um, class BLOCK, signal pins on the edges given below, obstructions over the
       whole block on M1 to M7, and ``VDD`` and ``VSS`` as pins on their M8 and M9 straps.
   * - ``ldr_top_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the routed block at each corner, with pin loads, port arcs against ``clk``, ``hclk`` and
       ``tck``, the insertion delay inside the block at each clock pin, leakage and an estimate of the dynamic
       energy of a ``clk`` cycle.
   * - ``ldr_top.v``, ``ldr_tile.v``
     - Routed netlists without fill, tap or other cells that have no signal pin. The top instantiates ``ldr_tile``
       eight times. The ``.pg.v`` copies add the supply connections.
   * - ``spef/LEVEL_CORNER.spef``
     - Parasitics of each level at SS, TT and FF as sign-off extracted them. The kit gives one set of RC rules, so
       the three files of a level hold the same values. The tile's file applies to each tile instance.
   * - ``sdc/ldr_top.MODE.sdc``
     - Constraints of the modes func, shift, capture and mbist, written by the timer from the routed block, so that
       each port budget names its reference register and the file reads without sign-off's SDC procedures.
       ``sdc/source/`` holds the constraints as the project writes them.
   * - ``ldr_top_scan_chains.txt``
     - The 36 scan chains and the test set-up (see Scan-chain file).
   * - ``ldr_top_registers.csv``, ``ldr_top_tap.csv``
     - Register map (one row per field, the per-port registers for each port) and TAP map, generated from the tables
       of the interface document.
   * - ``doc/``
     - The interface document and these notes.

Abstract
--------

The signal pins are 0.024 um wide and reach 0.084 um in from the die edge: the port words (``rx_*``), ``clk`` and
``rst_n`` on the north edge on M5 (5,138 pins), the lanes (``lane_*``) on the south edge on M5 (5,376) and the register
port, TAP, test and scan pins on the west edge on M4 (175). The east edge has no pin. M8 and M9 carry power only, so the
abstract has no obstruction there. The chip's M9 grid must land on the block's M9 straps, which run north to south, 1.6
um wide, a VDD and a VSS strap every 50 um with the VSS straps 25 um from the VDD straps. The M8 straps run east to west
under them, 1.6 um wide, one of each rail every 20 um.

The router writes the abstract with every layer in use obstructed and the supply pins on M9 only. ``make handoff``
rewrites both with ``flow/handoff_views.py``: the supply pins take every M8 and M9 shape of ``VDD`` and ``VSS`` from
the routed database, and the obstructions of M8 and M9 go.

Timing and power views
----------------------

Each corner's model is written in a session with that corner alone, from the routed database with its extracted
parasitics and the flow's constraints without input drivers. In those constraints ``scan_en``, ``test_mode`` and the
scan data pins have no setup arc, so scan timing must be taken from the shift mode's constraints with the netlists.
Paths through the SRAMs rest on the typical-only model of ``fakeram7_256x256``, derated by 10%, so they are estimates
at SS and FF. Five bits of ``ahb_hrdata`` (24, 25, 28, 29 and 31) are 0 in every register and have no arc.

The insertion delay inside the block at each clock pin is given by the min and max clock-tree-path arcs of the pin.
The table reads them from the views of release 1.4 for a rising edge at the pin with an ideal (0 ps) slew:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 441.58 to 522.83
     - 329.26 to 393.93
     - 265.95 to 321.00
   * - ``hclk``
     - 127.08 to 142.93
     - 97.44 to 111.14
     - 80.66 to 93.18
   * - ``tck``
     - 131.12 to 136.58
     - 100.40 to 104.51
     - 82.67 to 85.97

``tck`` has a second pair of arcs, for the flops clocked on its falling edge. From a falling edge at the pin they give
135.29 to 142.84 ps at SS, 99.61 to 105.29 ps at TT and 80.39 to 85.04 ps at FF. A timer that reads the view may
merge the two pairs, and the read-back's timer reports ``tck`` at SS as 135.29 ps early and 142.84 ps late. For
``clk`` and ``hclk`` it reports the figures of the table.

The power figures of release 1.4's Liberty come from the timer at each corner on the routed layout, the top and one
tile each, with the tiles' figures counted eight times. The SRAMs add nothing to these figures. The port words toggle
on half of the ``clk`` cycles (random data at full rate), the test pins are still, the resets are released and other
inputs keep the timer's default activity. The whole dynamic energy is put on ``clk``, half on each edge, and ``hclk``
and ``tck`` carry none. These are estimates, not a measured workload.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Leakage (mW)
     - Energy of a ``clk`` cycle (pJ)
     - At 1.47 GHz (mW)
   * - SS
     - 3.909
     - 234.9
     - 345.4
   * - TT
     - 0.856
     - 289.0
     - 424.9
   * - FF
     - 0.681
     - 370.2
     - 544.4

Netlists, parasitics and constraints
------------------------------------

For flat timing, read both netlists, link ``ldr_top``, read a mode's constraints, then the top's SPEF and the tile's
SPEF once for each instance (``read_spef -path gen_port[p].u_tile``). The router's SPEF writer leaves bare the brackets
of names such as ``scan_out[3]_chain``, and a timer that reads the tile's file under an instance then finds no such net.
``make handoff`` escapes them (4 names in the tile's files, 36 in the top's). Every driver with a load then has
parasitics, but for 32 drivers with a load that the read-back of release 1.4 found without parasitics at SS, which
were not traced. The 494 other drivers without them have no load: outputs that synthesis left open and
the unread AHB-Lite inputs.

The written constraints hold the derates, uncertainties, port budgets and exceptions of each mode. Note that the
budgets count from the reference register that the block's own run found nearest the mean clock arrival.

Scan-chain file
---------------

``ldr_top_scan_chains.txt`` is written by ``scripts/scan_chains.py`` from both levels' chain records and the routed
netlists. It is plain text, one record a line, with fields separated by spaces. Lines that start with ``#`` are
comments. Instance names are written as in the netlists without the Verilog escape, and a tile's cells are named
through their tile instance with ``/`` (``gen_port[3].u_tile/u_window.slot_0[498]$_DFF_P_``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Record
     - Fields
   * - ``format``
     - ``ldr_scan_chains 1``
   * - ``design``, ``chains``, ``longest``
     - the block, the number of chains (36) and the most flops on one chain, which sets the shift cycles of a load
   * - ``tap``
     - a step of the TAP set-up, in order (see below)
   * - ``hold``
     - a pin held for the whole test: ``test_mode 1``
   * - ``mode``
     - ``shift`` or ``capture``, with the value of ``scan_en``, the ``clk`` and ``hclk`` periods in ns and the active
       edge. In shift, ``shift_clock clk,hclk`` means that both pins take one tester clock.
   * - ``chain``
     - index, ``scan_in`` and ``scan_out`` ports, ``length`` (flops), ``clocks`` in chain order, ``lockups``, the
       ``partition`` (a tile instance or ``ldr_top``) and ``out_inversion``, 1 where ``scan_out`` gives the
       complement of the bit shifted in ``length`` cycles before
   * - ``cell``
     - chain, position from 0 at ``scan_in``, instance, cell, clock, capturing edge, and 1 where the bit that the
       flop captures is the complement of the bit shifted in at ``scan_in``
   * - ``lockup``
     - chain, the number of flops ahead of it, instance, cell, clock and ``low``: the latch is transparent while its
       clock is low

The records of a chain follow its ``chain`` record in shift order. Position 0 is next to ``scan_in``, so after a load
it holds the last bit shifted in. Every scan flop is an SDFH, which has only an inverting output, so the polarity
alternates along a chain. Every chain ends in a lockup latch, so ``scan_out`` changes after the falling edge and is
strobed before the next rising edge, while ``scan_in`` may change after the falling edge. Chain 32 also passes from
``hclk`` to ``clk`` through a lockup latch after its 480th flop.

The test set-up is:

#. ``trst_n`` low with ``tap_tms`` high, then ``trst_n`` high, which leaves the TAP in Test-Logic-Reset.
#. Instruction SCANCFG (1001), then its 8-bit data register with bit 0 set to 1 where capture must see the logic
   behind the SRAMs (the SRAM read registers then load the SRAMs' registered write data) and 0 otherwise.
#. The TAP stays in Run-Test/Idle with ``trst_n`` high. The TAP flops are on no chain, so shifting keeps the set-up.
#. ``test_mode`` at 1 for the whole test. ``scan_en`` at 1 for shift at 100 MHz on ``clk`` and ``hclk`` together,
   and at 0 for at-speed capture on ``clk`` at 1.47 GHz. ``rst_n`` and ``hresetn`` are pattern inputs in test mode.

A load takes as many shift cycles as the longest chain, 4,624 (one of the top's chains), which is 46.2 us at 100 MHz.
The tiles' chains hold 2,495 or 2,496 flops.

Read-back
---------

``make handoff-readback`` reads the hand-off as the chip would and fails on any miss:

* the abstract and the three timing views in the router and timer, against ``tests/cases/handoff_wrapper.v``, which
  places the block: outline, pins by edge and layer, supply pins, obstructions, Liberty pins against LEF pins, setup,
  hold and output arcs on ``clk``, ``hclk`` and ``tck`` at each corner, the insertion delay at each clock pin and the
  power (``scripts/handoff_readback.tcl``)
* both netlists flat with each corner's parasitics in func, and at SS with the constraints of every mode: every
  object that the constraints name is found and every loaded driver has parasitics (``scripts/handoff_flat_read.tcl``)
* the GDS in KLayout: one top cell within the outline, eight tiles with layout, three SRAM cells, and no other empty
  cell (``scripts/handoff_gds_check.py``)
* the chain file against the netlists, following each chain from ``scan_in`` to ``scan_out`` through buffers,
  inverters, lockup latches and the tile instances, and each cell's clock back to its pin
  (``scripts/scan_chain_check.py``)

It then runs ``handoff-readback-fault``, in which three bad inputs must fail: the chain file with cells 10 and 11 of
chain 5 swapped, the router's own abstract and timing views before ``make handoff`` completes them, and the tile's
parasitics with their bare brackets.

Figures
=======

These figures come from the sign-off run of commit 7955d12 on the present layout, made in the order that ``make
signoff`` gives: the tile's run first, then one full run of the top at every mode and corner. The tile's run ends
``SIGNOFF PASS ldr_tile``. The top's run ends ``SIGNOFF OPEN ldr_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults``; its levels, power and drop count the tiles, and its one open item is the port-buffer tool row (see Open items).

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Figure
     - Value
     - Run
   * - Setup and hold of the top, every mode and corner
     - +12.2 ps (SS), +7.3 ps (FF, SRAM0's ``addr_in[6]``)
     - top sign-off (slack)
   * - Setup and hold of the tile, every mode and corner
     - +33.1 ps, +8.9 ps
     - tile sign-off (slack)
   * - Setup and hold between registers across the hierarchy (flat)
     - +15.4 ps (SS), +7.3 ps (FF)
     - own flat-timing check on the sign-off's netlists and parasitics
   * - Insertion delay, ``clk`` pin to any flop (SS, derated, cap 645 ps)
     - 579.0 ps
     - own insertion check, routed top
   * - Insertion delay inside a tile (SS, derated, cap 380 ps)
     - 238.9 ps
     - own insertion check, routed tile
   * - Static drop in the tile (share 0.8%)
     - VDD 0.74%, VSS 0.74%
     - tile sign-off (ir)
   * - Static drop in the top (share 1.6%)
     - VDD 1.12%, VSS 0.70% with every bump; VDD 1.56%, VSS 0.94% on every other bump of each rail
     - top sign-off (ir); ``make ir-checkerboard`` (sign-off's ir)
   * - Power at peak load (estimate)
     - 267.2 mW at TT, the eight tiles included (21.98 mW each) and the SRAMs counted at 5 mW each
     - top sign-off (power), tile power from the tile sign-off (21.98 mW a tile)
   * - Chain lengths
     - 2,495 and 2,496 in each tile, 4,623 in each of the top's four
     - own floorplan check, routed
   * - Scan shift through every chain
     - 36 of 36 chains
     - own scan-shift check, routed netlists
   * - MBIST of the three SRAMs
     - passes
     - testbench mbist run in the sign-off's gate-level simulation of the routed top

At 100 MHz a load of 4,624 shift cycles, the top's longest chain, takes 46.2 us.

The flat check leaves the port paths to each level's own sign-off, whose slack items all pass (84 in the top, 45 in
the tile). Read flat with the top's port budgets, the worst setup is +5.4 ps at SS and the worst hold +7.3 ps at FF.

Open items
==========

* The top is not signed off. Its run leaves only the port-buffer item of electrical open, which names the 5,248 lane
  outputs that join a tile pin straight. This is the tool row listed in signoff/pending, since the check takes each
  pin of the hardened tile as logic and does not see the tile's own buffer behind it. The project's own port-buffer
  check stands in and passes (5,415 ports meet a buffer of the top and 5,248 a tile pin with the tile's buffer, none
  without). The tile is signed off.
* The SRAMs are ``fakeram7_256x256`` black boxes with a typical-only timing view and no power data. The SRAM read
  path (about 330 ps of 680), the power and the drop rest on them and are estimates until the chip's memories are in.
* The kit's DRC deck ran on 488 of the top's 2,438 windows, as sign-off draws them for each run, and on 36 of the
  tile's 99, one draw on the present GDS. The other windows were not checked.
* Each of the 5,248 tile lane outputs drives 4.25 to 4.32 fF, the die pin's 4 fF and 0.25 to 0.32 fF of the top's
  wire, against the 4 fF that the tile's constraints put on every output (design review, L3). The miss is listed in
  signoff/pending. Timed at 4.32 fF, the routed tile loses 0.75 ps of lane output setup (11.61 ps left at SS), and its
  pin slew and power rise by 2.4 ps and 0.08 mW, all within its budgets.
* The IDCODE manufacturer field is 0. It is a constant in the TAP's RTL, so another value needs an RTL change and a
  new layout.
* No ATPG patterns are delivered. The testability study gives random-pattern coverage as an estimate.
* ``scan_en`` and ``test_mode`` are not timed for setup in any mode, so no settling time after a change is stated.
  The procedures above change them only while the clocks are stopped.
* The common constraint file takes the mean clock arrivals from a procedure of the sign-off command
  (``at_mean_arrival``). A chip timing run without that procedure needs the arrivals written in its place.
* The bump list is not among the hand-off views. The M9 straps in the abstract and the pattern under Supply give the
  positions.
