Integration notes
=================

Criccieth-LDR is delivered as one hardened block, ``ldr_top``, that holds its eight ``ldr_tile`` instances and the three
drain-buffer SRAMs. The chip places it eight times, once for each group of eight ports. These notes list what the chip
team needs beyond the ports and registers, which are specified in the interface document.

Views
-----

``make handoff`` collects the views of the routed block in ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``ldr_top.gds``
     - Layout, with the tile layouts merged in. The fakeram SRAMs have no layout and stay black boxes to be replaced
       by the chip's memories.
   * - ``ldr_top.lef``
     - Abstract of the routed block, with its signal pins on the edges given in the interface document.
   * - ``ldr_top_SS.lib``, ``_TT``, ``_FF``
     - Timing views, each written in a session with one corner and without input drivers.
   * - ``ldr_top.v``, ``ldr_tile.v``
     - Routed netlists. The tile netlist is instantiated eight times by the top netlist.
   * - ``ldr_top.spef``, ``ldr_tile.spef``
     - Parasitics of the routed layouts; the tile's applies to each instance.
   * - ``sdc/``
     - Constraints by mode (func, shift, capture, mbist) and their common file.
   * - ``ldr_top_scan_chains.tsv``, ``ldr_tile_scan_chains.tsv``
     - Scan-chain definition in placement order, as the stitch wrote it.
   * - ``doc/``
     - The interface document (ports, register map, TAP) and these notes.

Figures that rest on the SRAM's typical-only model (read path, SRAM power) are estimates.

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

* 36 scan chains: ``scan_in[4p+i]`` to ``scan_out[4p+i]`` run through tile p, chains 32 to 35 through the top. SDFH
  flops have only an inverting output, so data leaves a chain of odd length inverted.
* ``test_mode`` must be 1 in shift and capture and 0 in functional use. ``scan_en`` is 1 during shift.
* Memory BIST (March C-) is started and read through the TAP (instruction MBIST) or the register port. The TAP's
  SCANCFG register selects the SRAM bypass used in capture.
