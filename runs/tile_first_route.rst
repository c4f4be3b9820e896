Tile: first routed run
======================

The tile went through clock tree, global route and detailed route at its first attempt, with no overflow at global
route. The run stopped at fill, because the filler list named only RVT fillers while the rows hold LVT and SLVT cells
too. Fillers of every threshold were named.

The next run finished with hold at -10.9 ps at FF, from ``in_data`` into the window flops. The routed tree was faster
than its estimate, which moved the mean clock arrival that the input budgets count from. Repair on extracted wires was
added, with the constraints read again after extraction, and the reports were made to read the parasitics again after
the constraints at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router DRC
   * - before (estimated tree in the budgets)
     - +34.4
     - -10.9
     - 0
   * - after (repair on extracted wires)
     - +23.3
     - +8.4
     - 0

Not checked in this run: the project's own insertion and flat-timing checks, which came later.
