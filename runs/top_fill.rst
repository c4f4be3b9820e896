Top fill and the sign-off's run time
====================================

The top's sign-off took over six hours on this machine (runs/signoff_wall_time.rst), which no session could hold. The
cause was the fill. The flow filled the top's open rows with the one- and two-site fillers only, so the routed top
carried 4,892,669 fill cells against 117,914 others, and its DEF and GDS were about 590 MB each. Every reader of the
layout paid for them: sign-off's layout database, each of its timing sessions (14 GB each, so that they ran one at a
time) and its geometry checks.

The fix puts the kit's decoupling cells in front of the fillers, widest first (DECAPx10 down to DECAPx1, then the
fillers for what is left), in every threshold voltage (flow/ldr_top.tcl, commit df0caa7). They carry the rails as the
fillers do and add supply capacitance. Placement, routing and repair are unchanged: the detailed-route log differs from
the earlier one only in the count of fill cells. The router's check_drc on the final database finds no violation. The
tile keeps its fill (82,000 cells), so its layout and sign-off are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (a1465d5)
     - After (df0caa7)
   * - Fill cells in the top
     - 4,892,669
     - 574,361
   * - final.def / final.gds
     - 594 MB / 592 MB
     - 220 MB / 287 MB
   * - Flow, final setup / hold (SS / FF, extracted)
     - +7.3 / +10.0 ps
     - +3.0 / +10.0 ps
   * - Hold buffers taken out by the port ECO
     - 2,828
     - 2,865
   * - Sign-off, timing sessions done (slack, corners, electrical)
     - 8,788 s
     - 1,922 s
   * - Sign-off, grid / macros / lvs
     - 4,348 / 5,568 / 3,060 s
     - 471 / 1,252 / 2,273 s
   * - Sign-off timing session, memory
     - about 14 GB, one at a time
     - about 2.5 GB, three audits side by side
   * - Sign-off exceptions audit
     - one mode at a time, shift alone over 68 min
     - func, capture and shift side by side

The decoupling cells cost setup. Their M1 shapes are part of the extracted wiring, so the worst path at the finish
(``u_drain_buffer.gen_sram[0].u_sram.rdata[101]`` into ``u_scatter.gen_node[4].data_q[101]``) went from +7.26 to
+3.02 ps at the finish; it was the worst path before the change too. Sign-off's own figure for the release run is in runs/release_1.0.rst. The cells have no Liberty
view in the kit, so their leakage is not in any power figure of this project; the kit models them only as layout.

Sign-off's times above are from the fourth full run (clean checkout of a1465d5) and the release run (clean checkout of
df0caa7), both with ``-j 8`` on this machine.
