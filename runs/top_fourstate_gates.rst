Top: four-state gate-level run of the mbist test
================================================

The bench's twelve runs were repeated in the simulator on the routed top netlist (without fill and tap cells,
tiles as RTL), in four states and from unknown register contents. Eleven passed. The mbist run reported tap_tdo
unknown while shifting the MBIST status and read 00000000 after a good run.

Cause
-----

The unknown came from the two flops of the synchronizer that takes the status request into the tck domain
(u_tap.u_status_req_sync), which had no reset. The core reset in that test is shorter than two tck periods, so the
request reached status_ack as x. Synthesis had reduced the handshake to a ring of
inverting registers (the acknowledge takes the request, the request is the inverted synchronized acknowledge), which
keeps an x going round. The load enable of each status bit is the handshake's XOR, and its AO32 load mux gives x when
the enable is unknown and both data inputs are 1. Status bits that should be 1 therefore stayed unknown, while bits
at 0 on both sides stayed known.

Forcing the synchronizer's output to 0 or to 1 until the first tck edge, the run passed with either value, so the x
was pessimism of four-state gate simulation and not a fault of the handshake. The RTL run hid it because its
comparison in the handshake treats x as false.

RTL change
----------

Both tck-side synchronizers of the TAP (u_tap.u_start_ack_sync and u_tap.u_status_req_sync) are now cleared
asynchronously by the raw core reset rst_n, like the rest of the TAP's tck half, through a new synchronizer with an
asynchronous clear (commit "RTL: the TAP's tck-side synchronizers (start acknowledge, status request) are cleared
asynchronously by the core reset with the rest of the tck half"). The crossings entry of the tck half in the top's
sign-off configuration names their four flops. In the routed netlist each of them is a DFFASRHQNx1 with its RESETN on
the core reset.

Gate-level check
----------------

``make fourstate-gates`` runs a short four-state simulation of each routed netlist from unknown register contents:
the tile alone, and the top with its tiles as the routed tile netlist. Fill, tap and decap cells are left out and the
kit's cell models run without timing. Each reset is applied at the minimum length of the specification's Resets
section: ``trst_n`` one tck period, ``hresetn`` four hclk cycles and ``rst_n`` 16 clk cycles, one after another, and
the tile's rst_n for 16 clk cycles. No internal value is forced.

Every output port is listed in the script as a control output or a data bus. Each bit of a control output is judged
from the first edge after its domain's reset has acted until the end of the run. The figure is the number of
control output bits that were unknown at least once.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Level
     - Control outputs
     - Not judged
   * - tile
     - in_ready, lane_valid, lane_active, lane_down_q, drained, built (27 bits)
     - lane_data, scan_out
   * - top
     - rx_ready, lane_valid, lane_active, ahb_hreadyout, ahb_hresp, ahb_irq, tap_tdo (140 bits)
     - lane_data, ahb_hrdata, scan_out

scan_out carries the last flop of each chain and has no reset value, so it is taken with the data buses. After
the resets the tile gets a build and commit of all eight lanes, 40 cycles of words with credits returned and a stall
until drained. The top idles through its first commits, takes a write to IRQ_ENABLE and a core write to PORT_LANES,
then starts an MBIST run of all three SRAMs from the TAP and shifts the MBIST status and IDCODE out. The MBIST start
is needed because an idle run leaves every status bit at 0, and the top before the fix passed that idle run with the
handshake's x still going round. The run fails when no output was unknown before the reset, when no commit, wait
state or tdo one was seen, when a step times out or when the simulator does not finish.

Results
-------

All runs used one thread on one core. Wall time is for the whole make target, netlist copy included.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - Netlist
     - Unknown bits
     - Result
     - Wall time
     - Note
   * - routed tile (layout of 24 Dec, 22:56)
     - 0 of 27
     - pass
     - 1.3 s
     - 304 slices, built and drained seen
   * - routed top before the fix (layout of 24 Dec, 22:55)
     - 1 of 140
     - fail
     - 9.4 s
     - tap_tdo, first at 1,650 ns
   * - routed top after the fix (layout of 25 Dec, 05:33)
     - 0 of 140
     - pass
     - 7.2 s
     - busy bit read as 1
   * - the same top with the bad input below
     - 1 of 140
     - fail
     - 9.0 s
     - tap_tdo, first at 1,650 ns

An earlier layout of the fixed RTL (25 Dec, 05:10) gave the same two results. ``make fourstate-gates`` with both
levels on the 05:33 top took 9.5 s.

Lines from the run on the netlist before the fix::

    UNKNOWN tap_tdo[0] first at 1650000 ps
    OUTPUT tap_tdo width 1 unknown 1
    ACTIVITY tdo_ones 9
    FIGURE fourstate_gates_unknown_ldr_top 1

The first unknown falls in the shift of the MBIST status while the run is busy. A probe of an idle run on the same
netlist showed u_status_req_sync, status_ack and its clk-side copy unknown for one tck cycle in every three after the
reset. After
the fix the same shift reads the busy bit as 1 (ten tdo ones against nine).

Bad input
---------

``make fourstate-gates-fault`` applies ``tests/cases/fourstate_gates_status_sync_unreset.sed`` to the routed top. It
swaps the two DFFASRHQNx1 flops of u_tap.u_status_req_sync for DFFHQNx1 and drops their RESETN and SETN pins, which
is the netlist before the fix for that synchronizer. The target fails by itself when the edit changes no flop or
other than two. On the 05:33 top the check fails with the same figure and line as on the netlist before the fix, and
``make check-faults`` run with this bad input alone reports it as failed as expected::

    UNKNOWN tap_tdo[0] first at 1650000 ps
    FIGURE fourstate_gates_unknown_ldr_top 1
    fourstate-gates-fault: failed as expected

Not checked
-----------

* The u_start_ack_sync flops have no bad input of their own. The MBIST start in the run passes through them.
* The resets run one after another at their minimum lengths, not together, longer or in mid-traffic.
* The cell models run without timing, so the check says nothing about glitches or races after a reset.
* No layout of the top later than the one of 25 Dec, 05:33 has been checked. The full ``make check-faults`` and
  ``make signoff`` were not run with the new target in them.
