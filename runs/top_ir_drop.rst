Top: static IR drop
===================

The top's third full sign-off run (layout of e0c03b0) failed the static drop check with VDD at 24.7% (173 mV) and
VSS at 2.49%, against the top's share of 1.6% at peak load. Both worst points were lane output buffers in the three
rows between the tiles and the south core edge. Those rows ran on under the tiles, where the straps were cut so that
the router could reach the tiles' edge pins on M5, so they were fed only along their M1 and M2 rails from the channels,
116 um apart. They held the 5,376 port buffers of the lane pins, BUFx3 in SLVT, one per pin.

Cause and fix:

* The tile already buffers every lane pin, and each lane pin stands right under its tile pin, so the top's buffer only
  repeated the tile's over a wire of about 2.5 um. The top's lane buffers are taken out after buffer_ports
  (flow/top_lane_ports.tcl), and the rows under the tiles are cut over each tile's width and keep-out down to the core
  edge, with a placement blockage there (flow/top_floorplan.tcl). Lane outputs now join one tile pin each. The 127
  lane inputs that need hold delay get it from buffers that repair places in the channels.
* With the rows gone, the next worst point was the tiles' own supply pins at 1.9%, fed through single 1.6 um M8 and
  M9 straps. The rules allow 2 um at most, so each rail now has two M8 straps every 20 um and three M9 straps every
  50 um, 3 um apart (the grid generator silently drops a strap within 2 um of another on its layer, which we found on
  the first try and checked in the database). The sign-off sources are five points on each M9 strap under each 16 um
  bump pad (flow/bump_sources.py).
* Port 7's rx_ready gate had been placed 130 um west of both its pins, which cost 15 ps of setup once the placement
  changed. The rx_ready gates now go right above the tiles' in_ready pins (flow/top_ready_gates.tcl).

Figures from sign-off's ir check (signoff 1.6d, workload power from its own activity run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - VDD
     - VSS
   * - Third full run, layout of e0c03b0
     - 24.73% (173 mV)
     - 2.49% (17.4 mV, sources then written for a lower die)
   * - ir only, same layout, sources from the bump list
     - 24.73% (173 mV)
     - 2.06% (14.4 mV)
   * - ir only, layout of f367de7 (``--only ir -j 4``)
     - 1.12% (7.9 mV), at tile 4's supply pins
     - 1.00% (7.0 mV), beside SRAM2

::

   Percentage drop  : 1.12 %      (ir/VDD.log, total power 0.270 W)
   Percentage drop  : 1.00 %      (ir/VSS.log)

Worst drop by region on the layout of f367de7 (from ir/NET.voltage.csv):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - VDD
     - VSS
   * - channels and tiles' supply pins
     - 7.87 mV (1.12%)
     - 1.78 mV (0.25%)
   * - around the SRAMs
     - 7.10 mV (1.01%)
     - 6.98 mV (1.00%)
   * - strip
     - 6.86 mV (0.98%)
     - 5.63 mV (0.80%)
   * - west end
     - 1.64 mV (0.23%)
     - 1.63 mV (0.23%)
   * - east end
     - 0.62 mV (0.09%)
     - 0.43 mV (0.06%)

No row is now fed only by its rails: every remaining row lies under the M5 to M7 straps of the strip or of a channel.

Drop maps (scripts/drop_map.py, one um a pixel, blue for no drop, red at 1.6% of the supply, white above it):

.. image:: top_drop_vdd_before.png
.. image:: top_drop_vdd_after.png
.. image:: top_drop_vss_before.png
.. image:: top_drop_vss_after.png

The VSS map before is the third full run's, with the sources written for the lower die. The drop rests on sign-off's
power of the workload, in which each active SRAM counts as 5 mW, so it is an estimate. At 1.25 times peak load the
levels add to 1.25 x (0.74% + 1.12%) = 2.3% on VDD, within the 3% of the requirements.

Not checked: current density in the straps and vias (sign-off does not judge it, and ASAP7's LEF has no limits).

Half the bumps (b1890a0)
------------------------

The requirements feed the grid from M9 bumps at a 50 um pitch. The grid has a bump of each rail every 50 um, so
neighbouring VDD and VSS bumps are 35.4 um apart. Read as 50 um between neighbouring bumps of either rail, the pitch
gives each rail half as many bumps (design review, L9). We ran sign-off's drop analysis once more on the layout of
b1890a0 (the release layout of d630baf, file for file), with every other bump of each rail kept as on a checkerboard,
42 a rail, so that each rail's bumps stand 70.7 um apart on the diagonals (``make ir-checkerboard``, which writes the
configuration with scripts/bump_checkerboard.py and runs ``signoff run --only ir``). The power is the same workload's
267 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top, 267 mW
     - 84 bumps a rail (as built)
     - 42 bumps a rail
     - Limit
   * - VDD drop, worst place
     - 1.12% (tile 4's pins)
     - 1.56%, 10.9 mV (tile 2's pins)
     - 1.6%
   * - VSS drop, worst place
     - 0.69%
     - 0.94%, 6.58 mV (SRAM 0)
     - 1.6%
   * - Busiest bump, VDD / VSS
     - 10.59 / 17.09 mA
     - 18.44 / 30.38 mA
     - none stated
   * - Mean current a bump
     - 4.55 mA
     - 9.09 mA
     - none stated

Both rails stay within the top's 1.6% on half the bumps, VDD with 0.04 points to spare. At 1.25 times peak load the
levels then add to 1.25 x (0.74% + 1.56%) = 2.9% on VDD, inside the 3% of the requirements by 0.1 point. The figures
rest on the 5 mW SRAM figure like the others. This run judged the drop only: the bumps are sources of the analysis,
no pad is drawn, and the grid is unchanged. The currents come from our bump current measurement on the run's current
files (make bump-current with that run's folder and configuration).
