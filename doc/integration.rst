Integration notes
=================

Criccieth-LDR is delivered as one hardened block, ``ldr_top``, that holds its eight ``ldr_tile`` instances and the three
drain-buffer SRAMs. The chip places it eight times, once for each group of eight ports. These notes list what the chip
team needs beyond the ports and registers, which are specified in the interface document.

Views
-----

``make handoff`` runs after ``make signoff`` in the same build folder and writes the views of the routed block into
``build/handoff``. The netlists and parasitics are the ones that sign-off timed, so a hand-off stops if they are
missing or older than the layout. ``SHA256SUMS`` lists every file.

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

The insertion delay inside the block at each clock pin, rising edge, with an ideal slew at the pin:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 379.8 to 489.2
     - 294.3 to 372.6
     - 246.2 to 307.4
   * - ``hclk``
     - 119.8 to 132.8
     - 92.2 to 102.9
     - 76.9 to 86.3
   * - ``tck``
     - 107.3 to 113.1
     - 81.1 to 85.8
     - 67.1 to 71.0

The power figures come from the timer at each corner on the routed layout, the top and one tile each, with the tiles'
figures counted eight times. The port words toggle on half of the ``clk`` cycles (random data at full rate), the test
pins are still, the resets are released and other inputs keep the timer's default activity. The whole dynamic energy
is put on ``clk``, half on each edge, and ``hclk`` and ``tck`` carry none. These are estimates, not a measured workload.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Leakage (mW)
     - Energy of a ``clk`` cycle (pJ)
     - At 1.47 GHz (mW)
   * - SS
     - 4.515
     - 238.2
     - 350.3
   * - TT
     - 0.938
     - 293.7
     - 431.9
   * - FF
     - 0.730
     - 376.8
     - 554.1

Netlists, parasitics and constraints
------------------------------------

For flat timing, read both netlists, link ``ldr_top``, read a mode's constraints, then the top's SPEF and the tile's
SPEF once for each instance (``read_spef -path gen_port[p].u_tile``). The router's SPEF writer leaves bare the brackets
of names such as ``scan_out[3]_chain``, and a timer that reads the tile's file under an instance then finds no such net.
``make handoff`` escapes them (4 names in the tile's files, 36 in the top's). Every driver with a load then has
parasitics. The 487 drivers without them have no load: outputs that synthesis left open and the unread AHB-Lite inputs.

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

A load takes as many shift cycles as the longest chain, 4,623 (the top's chains), which is 46.2 us at 100 MHz. The
tiles' chains hold 2,495 or 2,496 flops.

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

Clocks and resets
-----------------

* ``clk`` (0.680 ns) enters at the middle of the north edge. The insertion delay from the pin to any flop is at most
  645 ps at SS with the 5% late derate, so the MAC and SerDes neighbours can close their port paths against the
  block's mean clock arrival without retiming.
* ``hclk`` (2.0 ns) and ``tck`` (20 ns) enter at the west edge and are asynchronous to ``clk``.
* ``rst_n`` may be asserted and released asynchronously; both edges are synchronized inside. It must stay low for at
  least 16 ``clk`` cycles with ``clk`` and ``hclk`` running. ``hresetn`` is synchronous to ``hclk`` and must stay low
  for at least 4 cycles. ``trst_n`` is asynchronous and must stay low for at least one ``tck`` period.

Port timing
-----------

Budgets are counted from the mean clock arrival at the block's port registers: 300 ps on ``rx_*``, 270 ps on
``lane_*``, 1.0 ns on ``ahb_*`` and ``hresetn`` against ``hclk``, 10 ns on ``tap_*`` against ``tck`` (``tap_tdo``
against the falling edge). The scan pins are timed at the 10 ns shift period only.

Power
-----

The block's grid ends in M8 and M9 straps. The drop analysis assumes a VDD and a VSS bump every 50 um along each M9
strap, fed over a 16 um pad. The block takes 1.6% of the static drop budget and each tile 0.8%, so the chip must keep
its own share within the remainder of 3% at 1.25 times peak load.

Test
----

* 36 scan chains: ``scan_in[4p+i]`` to ``scan_out[4p+i]`` run through tile p, chains 32 to 35 through the top. The
  chain file gives each chain in full.
* Memory BIST (March C-) is started and read through the TAP (instruction MBIST) or the register port.
* The IDCODE's manufacturer field is 0 in the hardened block, and the chip cannot change it.
