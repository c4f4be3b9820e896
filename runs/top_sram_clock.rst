Top: SRAM clock leaves
======================

The release 1.0 run of the top failed sign-off's clock slew item at TT: 79.9 ps against 60 ps on the nine clock pins
of leaf net ``clknet_leaf_154_clk``. The clock step takes the three SRAM clock pins off the clock net before the tree
is built, and hangs each on the leaf of its read-issue register afterwards (flow/top_clock.tcl), so that the SRAMs are
not clocked from a macro branch far ahead of their registers. The tree builder had sized that leaf's buffer for eight
registers. The SRAM pin adds 25 fF, as much as forty registers, and nothing resized the buffer after it joined.

We read the slews in our own session (10_finish with the flow's extraction, TT alone). On the release layout it agrees
with sign-off on this leaf to 0.04 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - SRAM
     - Leaf buffer
     - Load (fF)
     - Worst slew at TT
     - Note
   * - 0
     - BUFx4f, about 11 um from the pin
     - 36.7
     - 81.0 ps (``we_q``)
     - the sign-off miss
   * - 1
     - BUFx8, about 15 um from the pin
     - 35.6
     - 48.5 ps
     -
   * - 2
     - BUFx8, 57 um west of the pin
     - 43.8
     - 66.6 ps (``sequence_number[11]``)
     - sign-off read this leaf under 60 ps

Attempts
--------

We tried three ways, each on the flow of release 1.0 with the same synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Change
     - Worst clock slew at TT
     - Setup (ps)
     - Hold (ps)
     - Outcome
   * - Release 1.0 layout (df0caa7)
     - 81.0 ps, 9 pins over 60
     - +3.0
     - +10.0
     -
   * - Clock step: each SRAM leaf's buffer made BUFx12f
     - 63.1 ps at SRAM 2's pin
     - +8.8
     - +10.6
     - rejected: SRAM 2's pin stays at the end of a 57 um wire
   * - Clock step: a BUFx12f of its own beside each SRAM pin, fed from the net that feeds the old leaf
     - 31.4 ps, none over 60
     - -2.6
     - +9.6
     - rejected: the new tree moved the port budgets' reference, and ``rx_valid[6]`` into port 6's ingress missed
   * - ECO on the routed database: the same leaf buffers, only the changed nets routed again
     - 32.0 ps, none over 60
     - +3.0
     - +1.8
     - kept (flow/eco.tcl)

Setup and hold are the flow's finish figures (SS and FF, extracted). The ECO keeps the routed tree. Only the old leaf
nets, the nets that feed them and the three new leaves are routed again, and the router ends clean. The old leaves
lose the SRAM load and clock a few ps earlier, which costs hold on the shift hops that leave their registers. Two
endpoints fell under the flow's 8 ps routed margin: ``gen_sram[1].we_q`` into ``gen_sram[2].we_q`` (SI) at +1.8 ps and
``u_gather.write_data[347]`` into ``inject_mask[51]`` (SI) at +5.7 ps. Both keep the constraints' 8 ps hold
uncertainty.

Mending those two in the ECO did not work:

* The tool's hold repair on the routed design found the two endpoints and then resized 2,048 cells and inserted
  2,312 hold buffers. Rejected.
* A stage of our own that puts one buffer right before each such pin, made with odb and legalized alone, left one to
  four opens on M1 at the new cells' pins or at the scan-in pins, beside SRAM 1's north-east corner and in the channel
  between SRAMs 1 and 2, with the cell beside the pin, padded by a site, or 3 um away. The resizer's own insert_buffer
  was worse: the incremental global route did not see its nets. The stage was dropped.

The scan-hop work went into the flow after this (top_scan_hops.rst), which changed the chain order. On that layout
(commit 8556856) the flow's finish reads setup +2.3 ps and hold +10.2 ps, and the worst clock slew at TT is 31.0 ps.
The ECO stage's own report after its route reads setup -10.3 ps and hold +6.0 ps there. It reads the constraints in a
session that still holds the parasitics of before the ECO, so it may take another reference register (below); we did
not confirm this. Sign-off's reading of the release run of 8556856 is in release_1.1.rst.

Port budgets in our own sessions
--------------------------------

The flow's figures for the port paths depend on where the session reads the constraints. The budgets count from the
clock arrival of one reference register near the mean, which the constraints pick when they are read. The finish
reads them before the extracted parasitics. A session with one corner that reads the parasitics first, as the views
do, gave on the layout of 8556856:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Session
     - Layout of df0caa7
     - Layout of 8556856
   * - flow finish (SS and FF together)
     - setup +3.0, hold +10.0
     - setup +2.3, hold +10.2
   * - one corner, parasitics first (SS / FF)
     - setup +3.0, hold +10.0
     - setup +6.8 (``rx_ready[7]``), hold +5.7 (port 5 ingress)
   * - sign-off
     - setup +6.9, hold +9.9
     - release_1.1.rst

So a few ps of the flow's port-path slack rest on the choice of reference. We did not change the flow's order.
