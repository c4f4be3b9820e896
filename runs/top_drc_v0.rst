Top: a V0 on a widened M1 strip
===============================

The release run of commit 8556856 failed the top's deck on one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3374 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (69.27, 130.81) in ldr_top; stock blocks have none
           note: the deck ran on 488 of the die's 2438 windows; --seed draws others

The layout of release 1.0 had no marker in the same 488 windows. The rule wants the M1 over a V0 flush with the V0 on
two opposite sides. The marker lies in an OR2x4 (``_054548_``) at the west end. We read the window's GDS: the cell's
M1 strip (69.264 to 69.282 um) carries the V0, and the routing's M1 at two VIA12s at y = 130.761 um merges with the
strip into one polygon from x = 69.259 to 69.318 um over y = 130.707 to 130.880 um, so that the strip is no longer
18 nm wide at the V0. The top routes signals from M1 (``signal_layers M1-M7``), while the kit's stock blocks start at M2. The
placement of release 1.1 differs from that of release 1.0 after the scan-hop work, so the cells and wires around this
spot are new, and the deck looked at about a fifth of the die in both runs.

Trial: signals from M2
----------------------

We laid out the top again with ``signal_layers M2-M7`` and nothing else changed, from synthesis to GDS with four
threads, and ran sign-off's deck on it alone (``signoff run --only drc``, its own output folder):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (M1 to M7)
     - Trial (M2 to M7)
   * - V0.M1.AUX.3 markers, same 488 windows
     - 1
     - 0
   * - Deck verdict
     - fail
     - pass
   * - Router violations (finish)
     - 0
     - 0
   * - Setup / hold at the finish (ps)
     - +2.3 / +10.2
     - +14.5 / +1.5
   * - Hold buffers removed by the port ECO
     - 1,567
     - 207
   * - Worst scan hop, routed (floorplan check)
     - 13.93 um
     - 24.41 um (miss)

The deck passes, but the trial misses two other targets. Its worst scan hop grows in the clock-tree stage (13.93 um
at placement, 27.86 um after the tree's repair), and the chain order at global route leaves chain 32 at 24.41 um and
chain 35 at 20.90 um. Its hold at the finish is +1.5 ps, under the flow's 8 ps routed margin, on a scan-in pin of port
1's ingress. The trial with the delay cells of top_hold_buffers.rst as well gave +3.5 / +8.9 ps, no router violation
and a worst hop of 24.54 um, and its deck run (drc alone) passed in the same windows too.

Open: the marker stands in the release layout, and the deck has not been run on the other 1,950 windows of it. The
change to M2 goes in once its scan hops and hold are mended, with a full sign-off run.

In the flow
-----------

The change went in at commit 6cfb930, after the delay cells of ``runs/top_hold_buffers.rst`` (61225f9). The scan hops
were then mended by holding every scan flop in place through repair (5ecae79), and at b1890a0 by sending back only the
flops that repair moved into a long hop (``runs/top_scan_hops.rst``): worst hop 13.96 um, setup +5.8 ps and hold
+9.6 ps at the finish, no router violations. The pending row of the marker was taken out at cc032dd; the full
sign-off run of b1890a0 decides it (``runs/top_signoff.rst``).
