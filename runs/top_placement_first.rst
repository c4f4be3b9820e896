Top: first placement
====================

The first placed top missed setup by 1,253 ps. The worst paths fell in three groups:

* Scan pins: ``scan_in``, ``scan_en`` and ``scan_out`` between the west edge and tiles 5 to 7 in one 680 ps cycle. These
  are not functional paths. The flow now leaves the static test inputs without setup checks (hold kept), and the
  sign-off modes bound the scan data ports by the 10 ns shift period.
* ``in_ready`` of tile 7 to ``rx_ready[7]``: -520 ps over 117 um of distance but 652 um of route through 13 buffers,
  because the gating logic sat away from both ends. ``rx_ready`` became one gate between flops, and the tile's budget
  for ``in_ready`` was tightened so that its flop sits at the tile edge.
* RTL long paths: the SRAM2 read register into the parity counter (-187 ps), the ingress word count (-177 ps), the
  manager's mask and stall into tiles 6 and 7 over 566 um (-130 ps), SRAM address and enable from the scatter and
  gather (-94 ps). The RTL added relay registers next to each tile, registered SRAM inputs at the macro, a two-cycle
  parity check and counted from registered events.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - first placement
     - -1,253.5
     - -1,902,506
   * - after the constraint and RTL changes
     - -434.8
     - -23,591
