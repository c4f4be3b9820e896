Top: sign-off runs
==================

The first full run of the routed top (layout of commit 9d3fb9d) passed lock, size, design, bench, equivalence, the RTL
comparison, gate-level simulation, coverage and mutants, and failed three checks before it was stopped:

* structure: 23 AHB-Lite inputs that the register port ignores (the low address bits, burst, protection, htrans[0]
  and write-data bits above 18) and five read-data bits that are 0 in every register. They are listed under
  [[allow]] with their reasons.
* placement and lvs: nine cells and three n-wells without a tap, in the row pieces that the band above and below each
  tile had left in the channels, whose end taps fell into the tiles' keep-outs. The band is now cut over the tile's
  keep-out as well, so the pieces in the channels keep their taps.
* crossings: the top had no [[crossing]] entries. The handshakes are listed as synchronizers, their held data as
  qualified, the reset pins as reset, and six crossings as other or static with their reasons. These six are not
  verified by the check: the test-mode reset mux (whose mapped form keeps a consensus term of the pin and the
  synchronizer), the asynchronous clears of the TAP and of the MBIST handshake's tck half, scan_in into the tiles and
  the SRAM bypass.

A session of our own in shift mode then showed hold misses of up to 152 ps at FF on the functional crossings between
clk and hclk. In shift the two clocks are one tester clock, so these paths are timed, but they end on the D pins of
scan flops, which capture nothing while scan_en is 1. The shift constraints now set them false for hold; the chain
crossings through the lockup latches onto SI keep their checks. The run was stopped and started again on the layout
of commit 5da72b2.

The second run had not ended when this record was written.
