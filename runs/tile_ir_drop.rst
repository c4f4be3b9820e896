Tile: static IR drop
====================

The first full sign-off run of the tile passed slack, clocks, LVS, DRC, equivalence, routing and power, and failed the
drop analysis:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.87671 % (at most 0.8), 6.14 mV at clkbuf_leaf_13__10080_ (68.58, 81.27)
            fail drop/VSS: 0.83629 % (at most 0.8), 5.85 mV at input3075 (47.223, 81)

The tile's share of the drop budget is 0.8% (the top takes 1.6%). The worst points lie at the north edge, between the
M7 supply pins that feed the tile. The M7 strap pitch went from 10.8 um to 5.4 um, which halves the distance from any
M6 strap to a feed.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - M7 straps at 10.8 um
     - 0.88%
     - 0.84%
   * - M7 straps at 5.4 um
     - 0.78%
     - below 0.8% (passed)

The same run left gatesim (assertions evaluated before reset from a random start), sdc (no port budgets in the tile's
configuration) and record open.
