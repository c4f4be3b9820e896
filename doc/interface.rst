=======================
Criccieth-LDR interface
=======================

This is what is seen at the ports and registers of ``ldr_top`` and ``ldr_tile``. Every input on ``clk``, ``hclk`` or
``tck`` is sampled on the rising edge of its clock, and every output changes after a rising edge, except ``tap_tdo``.
Sizes, budgets and the reset lengths are given in the specification.

Top ports
=========

Lane n of port p is n = 8p + l. Widths are in bits. Reset values hold while the logic behind the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 7 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     - N
     -
     - core clock, 0.680 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - N
     -
     - core reset, active low, asynchronous at the pin, synchronized on both edges inside; no low pulse shorter than
       16 ``clk`` cycles
   * - ``rx_valid``
     - in
     - 8
     - ``clk``
     - N
     -
     - bit p: port p offers a word
   * - ``rx_ready``
     - out
     - 8
     - ``clk``
     - N
     - 0
     - bit p: port p takes the word offered in this cycle; from a flop
   * - ``rx_data``
     - in
     - 5120
     - ``clk``
     - N
     -
     - word of port p in bits 640p+639 to 640p
   * - ``lane_valid``
     - out
     - 64
     - ``clk``
     - S
     - 0
     - bit n: lane n carries a slice in this cycle
   * - ``lane_active``
     - out
     - 64
     - ``clk``
     - S
     - 0
     - bit n: lane n is in its port's active calendar
   * - ``lane_data``
     - out
     - 5120
     - ``clk``
     - S
     -
     - slice of lane n in bits 80n+79 to 80n, valid only while ``lane_valid[n]`` is high
   * - ``lane_credit``
     - in
     - 64
     - ``clk``
     - S
     -
     - bit n: one credit returned for lane n in each cycle it is high
   * - ``lane_down``
     - in
     - 64
     - ``clk``
     - S
     -
     - bit n, level: the adapter asks for lane n to be retired
   * - ``hclk``
     - in
     - 1
     -
     - W
     -
     - register port clock, 2.0 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - W
     -
     - register port reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - W
     -
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - W
     - 0
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - W
     - 1
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - W
     - 0
     - 1 = ERROR
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - W
     - 0
     - interrupt, level, from a flop
   * - ``tck``
     - in
     - 1
     -
     - W
     -
     - TAP clock, 20 ns
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - W
     -
     - TAP reset, active low, asynchronous
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck``
     - W
     -
     - sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - W
     - 0
     - changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - W
     -
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - W
     -
     - 1 in shift
   * - ``scan_in``
     - in
     - 36
     -
     - W
     -
     - chains 0 to 31 in the tiles (tile p: 4p to 4p+3), 32 to 35 in the top
   * - ``scan_out``
     - out
     - 36
     -
     - W
     -
     - tied low in the RTL, stitched by the flow

Tile ports
==========

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low, registered once inside and used synchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four chains; ``scan_out`` tied low in the RTL
   * - ``in_valid``
     - in
     - 1
     - a word is offered in this cycle and is always taken
   * - ``in_data``
     - in
     - 640
     - the word
   * - ``in_ready``
     - out
     - 1
     - flop; high in cycle t allows a word in cycle t+1
   * - ``lane_valid``, ``lane_data``
     - out
     - 8, 640
     - lane slices; ``lane_valid`` gated by the local reset copy
   * - ``lane_credit``
     - in
     - 8
     - credit pulses, from the pins
   * - ``lane_active``
     - out
     - 8
     - lanes of the active calendar
   * - ``lane_down``
     - in
     - 8
     - from the pins
   * - ``lane_down_q``
     - out
     - 8
     - ``lane_down`` registered once, to the remap manager
   * - ``stall``
     - in
     - 1
     - level; stop accepting and drain
   * - ``build``
     - in
     - 1
     - one-cycle pulse; build the shadow calendar from ``build_mask``
   * - ``build_mask``
     - in
     - 8
     - stable while ``build`` is high
   * - ``commit``
     - in
     - 1
     - one-cycle pulse; copy shadow to active
   * - ``drained``
     - out
     - 1
     - flop; the tile is empty under ``stall``
   * - ``built``
     - out
     - 1
     - flop; the shadow is complete for the last build, cleared by ``build`` and ``commit``

Parameters are ``FIFO_DEPTH`` (default 10, range 4 to 10) and ``LANE_CREDITS`` (8). ``in_ready`` takes ``stall`` and
``commit`` as they arrive, and the rest of the tile registers them first. Every other input except ``lane_down`` and
``lane_credit`` comes from a register in the top.

Tile control
------------

* ``in_ready`` high in cycle t means that a word offered with ``in_valid`` in cycle t+1 is taken at the end of t+1 with
  room in the window. It is 0 while ``stall`` is high, before the first commit and in reset. A word never arrives when
  the window has no room (assertion).
* ``stall`` drops ``in_ready`` at the next edge. Words already allowed still arrive and are taken.
* ``drained`` is high while ``stall`` is high and no word may still arrive, the window holds no unsent slice, the
  crossbar registers, FIFOs and output registers are empty, and every active lane's credit counter is at
  ``LANE_CREDITS``.
* ``build`` starts a build of 8 cycles, one phase a cycle. A ``build`` during a build restarts it. ``built`` rises when
  phase 7 is written (``built`` is high from the ninth cycle after the cycle in which ``build`` is high).
* ``commit`` is sent only after ``built``, when the tile is empty. In one cycle it copies shadow to active, resets
  the phase to 0, clears the sent mask and the window, loads every crossbar select, sets ``lane_active`` to the last
  ``build_mask`` and loads ``LANE_CREDITS`` into the counter of every lane that joins. A commit of an empty mask stops
  the port.

Ingress
=======

A word is transferred on port p at a rising edge of ``clk`` when ``rx_valid[p]`` and ``rx_ready[p]`` are both high.
``rx_ready[p]`` comes from a flop and never depends on ``rx_valid`` in the same cycle. The source may change
``rx_valid`` and ``rx_data`` in any cycle, and nothing is taken while ``rx_ready[p]`` is low. ``rx_ready[p]`` is low:

* in reset, and after reset until the port's first commit,
* when the window will have no room in the next cycle, which paces the port to k words every 8 cycles,
* during a remap without the buffer, from the stall to the commit,
* during a remap with the buffer, from the end of the drain, or from 246 entries, until the replay has ended,
* while the port is failed.

Each port delivers its accepted words in order, without loss or duplication, across remaps and replays. A port that
fails first delivers every word it has accepted.

Lanes, credits and epochs
=========================

Credits
-------

Each lane has a counter loaded with ``LANE_CREDITS`` (8) at reset and at the commit at which the lane joins its port's
calendar. A lane sends a slice (``lane_valid`` high for one cycle) only when its counter is above 0, and each slice takes
one credit. Each cycle in which ``lane_credit[n]`` is high returns one credit. The adapter holds at most
``LANE_CREDITS`` slices and returns one credit for each slice it consumes, so the counter never exceeds
``LANE_CREDITS`` (assertion). Eight credits keep a lane at one slice a cycle for a credit round trip of up to about 8
cycles. The plan's round trip is about 5. Credits on a lane whose ``lane_active`` is 0 are ignored.

Lane activity and epochs
------------------------

``lane_active[n]`` is 1 while lane n is in its port's active calendar. It changes only at a commit and only when every
lane of the port is empty and every active lane's credits have returned, so the adapters have consumed the whole old
epoch when it changes. ``lane_active`` is the acknowledge of ``lane_down``. An adapter that raises ``lane_down[n]`` keeps
carrying and crediting lane n until ``lane_active[n]`` falls. The remap time depends on it.

An epoch of port p is a run of cycles in which ``lane_active[8p+7:8p]`` does not change. The receiver reassembles it as
follows:

* The rank of an active lane is the number of active lanes of the port below it, and k is the number of active lanes.
* Within an epoch the port's slices form one stream. Stream slice s travels on the lane of rank s mod k, and the slices
  of each lane arrive in stream order.
* Word w of the epoch is stream slices 8w to 8w+7, slice i of the word being data bits 80i+79 to 80i.
* The stream restarts at s = 0 on the lane of rank 0 whenever ``lane_active`` of the port changes.
* Every epoch ends on a word boundary. The lanes of a last, partial round carry nothing.

A remap whose new mask equals the active one sends no commit, so ``lane_active`` and the stream continue unchanged.

``lane_down[n]`` is a level. One cycle high on an active lane starts a remap of its port. It does nothing on a lane that
is neither active nor in the port's target, and it takes a joining lane out of the target. Its fall does not bring the
lane back, which only a register write does, and a lane is never taken into a calendar while its ``lane_down`` is high,
except that a lane whose ``lane_down`` rises within seven rising ``clk`` edges before the ``lane_active`` change of a
commit can still be taken into that calendar, and the port then remaps it out.

After a core reset ``lane_active`` is 0 until the port's first commit, which takes only lanes whose ``lane_down`` is
low. ``lane_down`` is sampled for it from the eighth rising ``clk`` edge after ``rst_n`` rises (the ninth when the
synchronizer resolves late). Slices that the adapters still hold from before the reset belong to no epoch. The adapters
must drop them or finish crediting them before ``lane_active`` rises again.

Register port
=============

The register port is an AHB-Lite slave on ``hclk`` with a 4 KB map, 32-bit little-endian word registers.

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY get OKAY with no
  wait state.
* Only 32-bit accesses are decoded. Any other ``ahb_hsize`` gets ERROR and has no effect. ``ahb_haddr[1:0]``,
  ``ahb_hburst`` and ``ahb_hprot`` are ignored.
* Reads take no wait state. Unmapped addresses and write-only registers read 0.
* Writes to registers marked OKAY below take no wait state. Writes to unmapped addresses and read-only registers are
  ignored with OKAY.
* A write to a register marked core takes one wait state while it is decoded. If it needs the core it passes to ``clk``
  through a handshake, and the wait states go on until the ``clk`` side has taken it. ``ahb_hreadyout`` stays low for at
  most 10 ``hclk`` cycles. The answer is then OKAY, or ERROR if the write is refused or if the core-in-reset flag is
  set. A write pending when the flag sets also ends with ERROR.
* ERROR is the two-cycle AHB-Lite response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 13 15 8 18 24 22

   * - Offset
     - Name
     - Access
     - Reset
     - Write response
     - Side effects
   * - 0x000
     - ``ID``
     - RO
     - 0x4C445231
     - OKAY
     - none
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000000, bit 0 is 1 in core reset
     - OKAY
     - none
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - OKAY
     - a 1 clears its bit, unless an event of that bit arrives in the same cycle
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - OKAY
     - none beyond ``ahb_irq``
   * - 0x010
     - ``PARITY_INJECT``
     - WO
     - reads 0
     - core when bit 8 is 1; ERROR only in core reset
     - bit 8 at 1 arms one parity injection (see Parity injection)
   * - 0x014
     - ``PARITY_COUNT``
     - RO
     - 0x00000000
     - OKAY
     - none
   * - 0x020
     - ``MBIST_CTRL``
     - WO
     - reads 0
     - core when bit 0 is 1; ERROR when refused or in core reset
     - bit 0 at 1 asks for an MBIST run (see MBIST start)
   * - 0x024
     - ``MBIST_STATUS``
     - RO
     - 0x00000000
     - OKAY
     - none
   * - 0x100 + 0x10p
     - ``PORT_STATUS``
     - RO
     - 0, bits 15:8 follow ``lane_down``
     - OKAY
     - none
   * - 0x104 + 0x10p
     - ``PORT_LANES``
     - RW
     - 0x000000FF
     - core; ERROR only in core reset
     - asks for the written lane set of port p (see Lane requests)
   * - 0x108 + 0x10p
     - ``PORT_REMAPS``
     - RO
     - 0x00000000
     - OKAY
     - none

Registers on ``hclk`` (``IRQ_STATUS``, ``IRQ_ENABLE``, ``PORT_LANES``) are reset by ``hresetn``. ``PORT_LANES`` also
returns to 0xFF while the core-in-reset flag is set, since the core's own request set returns to 0xFF then. The status
values (``STATUS`` bits other than bit 0, ``PARITY_COUNT``, ``MBIST_STATUS``, ``PORT_STATUS``, ``PORT_REMAPS``) belong to
the core, are reset by ``rst_n`` and reach ``hclk`` through a held, handshaked mirror. A value read is at most 12 ``hclk``
cycles old. Against the pins, ``lane_active``, ``lane_down`` and the commit count are at most 12 ``hclk`` and 2 ``clk``
cycles old, and may lead ``lane_active`` by up to 4 ``clk`` cycles. The mirror holds its last values while the core is
in reset. Undefined bits read 0, and no register changes on a read.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Field
   * - ``ID``
     - 31:0
     - 0x4C445231
   * - ``STATUS``
     - 0
     - core in reset (the ``hclk`` flag, not mirrored)
   * -
     - 1
     - a port holds the buffer
   * -
     - 4:2
     - port that holds the buffer; while bit 1 is 0, the last port that held it (0 after a core reset)
   * -
     - 5
     - MBIST busy
   * -
     - 16:8
     - buffer entries, 0 to 256
   * - ``IRQ_STATUS``
     - 7:0
     - port p failed
   * -
     - 15:8
     - port p committed a new calendar with four or more lanes (the first commit after reset included)
   * -
     - 16
     - parity error on a replay read
   * -
     - 17
     - MBIST done
   * -
     - 18
     - MBIST failed (set with bit 17)
   * - ``IRQ_ENABLE``
     - 18:0
     - enables, same bits; ``ahb_irq`` is high one ``hclk`` cycle after any bit is set in both ``IRQ_STATUS`` and
       ``IRQ_ENABLE``
   * - ``PARITY_INJECT``
     - 5:0
     - parity bit to invert (symbol 0 to 63)
   * -
     - 8
     - 1 arms an injection; a write with 0 is ignored with OKAY
   * - ``PARITY_COUNT``
     - 15:0
     - parity mismatches since reset, saturating at 0xFFFF
   * -
     - 23:16
     - buffer address of the last mismatch
   * - ``MBIST_CTRL``
     - 0
     - 1 requests a run; a write with 0 is ignored with OKAY
   * -
     - 3:1
     - SRAM select, bit i for SRAM i, 0 for all three
   * - ``MBIST_STATUS``
     - 0
     - busy
   * -
     - 1
     - done (last run finished), cleared by the next start
   * -
     - 2
     - fail
   * -
     - 5:4
     - first failing SRAM
   * -
     - 15:8
     - first failing address
   * -
     - 16
     - the last start request, from either side, was refused
   * -
     - 17
     - the last run was started from the TAP
   * - ``PORT_STATUS``
     - 7:0
     - ``lane_active`` of the port
   * -
     - 15:8
     - ``lane_down`` of the port, registered
   * -
     - 17:16
     - state: 0 INIT, 1 RUN, 2 REMAP, 3 FAILED
   * -
     - 18
     - the port holds the buffer
   * - ``PORT_LANES``
     - 7:0
     - requested lane set; reads the last written value
   * - ``PORT_REMAPS``
     - 15:0
     - commits of the port, the first after reset and the empty commit of a failure included, saturating at 0xFFFF

Lane requests
-------------

A write to ``PORT_LANES`` of port p asks for the lane set written. The target is that set less the lanes whose
``lane_down`` is high, which are refused without an ERROR and are visible in ``PORT_STATUS``. The write is answered when
the ``clk`` side has recorded it, not when the remap ends.

* A target equal to the active set does nothing.
* A target of four or more lanes runs a remap (rejoin or retire by software). From FAILED it returns the port to RUN,
  and on the failure path it remaps the port instead of failing it.
* A target of fewer than four lanes takes the port through the failure path to FAILED, so a write of 0 shuts a port down.
  In FAILED it changes nothing.

Parity injection
----------------

A write to ``PARITY_INJECT`` with bit 8 set arms one injection. The next word gathered into the drain buffer after the
``clk`` side has taken the write is stored with the chosen parity bit inverted, and the injection is then disarmed.
Its replay read counts a mismatch, records the address and sets ``IRQ_STATUS`` bit 16, and the word is still delivered.
A second arm replaces one still pending. MBIST writes are not affected.

Interrupts
----------

Events cross from ``clk`` with the mirror and are never lost while both domains are out of reset. An event of a commit
or a failure sets its bit within 15 ``hclk`` cycles of the ``lane_active`` change that shows it. Each event sets its
``IRQ_STATUS`` bit, and events of one bit between two clears merge. A write of 1 clears a bit, and a write of 0 leaves
it.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001, and Test-Logic-Reset selects
IDCODE. Registers shift least significant bit first. The instruction and the data registers' update fields change on
the falling ``tck`` edge in Update-IR and Update-DR, so ``tck`` may stop low after an update. The block has no
boundary-scan register. ``trst_n`` clears the
TAP asynchronously, and ``tap_tms`` must be held high while it rises, so that the TAP stays in Test-Logic-Reset across
the release.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - IR
     - Instruction
     - DR bits
     - Contents
   * - 0001
     - IDCODE
     - 32
     - 0x14C44001: version 1, part 0x4C44, manufacturer 0 (a constant of the TAP's RTL, so another value needs an RTL change), bit 0 = 1
   * - 1000
     - MBIST
     - 32
     - see below
   * - 1001
     - SCANCFG
     - 8
     - see below
   * - 1111 and all others
     - BYPASS
     - 1
     - captures 0

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - MBIST DR bits
     - Capture
     - Update
   * - 0
     - 0
     - 1 requests a run, 0 does nothing
   * - 3:1
     - 0
     - SRAM select, bit i for SRAM i, 0 for all three
   * - 4
     - busy
     -
   * - 5
     - done
     -
   * - 6
     - fail
     -
   * - 8:7
     - first failing SRAM
     -
   * - 16:9
     - first failing address
     -
   * - 17
     - the last start request, from either side, was refused
     -
   * - 31:18
     - 0
     -

The captured status crosses from ``clk`` on a handshake of its own and is held stable while it crosses. A scan of fewer
than 32 bits leaves captured status in bit 0, so its update can request a run.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - SCANCFG DR bits
     - Capture
     - Update
   * - 0
     - SRAM bypass
     - SRAM bypass in test mode, held until the next update and reset to 0 by ``trst_n``
   * - 7:1
     - 0
     -

MBIST starts and the core reset
-------------------------------

The ``tck`` half of the MBIST start and status handshakes is cleared asynchronously by ``rst_n``, not by ``trst_n``,
because ``tck`` may be stopped during a core reset.

* A start updated while ``rst_n`` is low is dropped, and so is a start updated before ``rst_n`` fell that the ``clk``
  side had not yet answered. No refusal is flagged. While ``rst_n`` is low the MBIST DR captures 0, and after the
  release the status that crosses from ``clk`` is the core's status after reset, which is 0 as well. Busy, done, fail
  and refused (bits 4, 5, 6 and 17) therefore all read 0.
* A start that is taken reads busy, or done once its run has ended, and a refused start reads bit 17, in every capture
  from the twelfth ``tck`` cycle after its update. A tester that captures busy, done and refused all at 0 by then
  knows that its start was dropped, and updates it again.
* No MBIST start (Update-DR with the MBIST instruction and bit 0 at 1) may be updated at a falling ``tck`` edge in
  Update-DR within one ``tck`` period (20 ns) of the rise of ``rst_n``, before or after it. The ``tck`` half leaves
  reset asynchronously at that rise, and at an update edge close to it the start flag and its three select flops can
  leave reset on either side of the edge. The start can then be taken with part of its select, for instance 3'b100 in place
  of 3'b110, and run on SRAM2 alone. The status holds no select, so that run would read as a pass of the SRAMs that
  were asked for (design review, S7).

MBIST start
===========

MBIST runs March C- on the selected SRAMs and is started through one start arbiter on ``clk``. A start that finds no run
busy and no other start waiting is passed to the drain-buffer arbiter in the remap manager, which decides it in the same
cycle as the ports' buffer requests. It is taken only when no port holds or asks for the buffer in that cycle and the
buffer is empty, and is answered two ``clk`` cycles after it arrived. Otherwise it is refused: a register start
ends with ERROR, a TAP start sets the refused bit, and ``MBIST_STATUS`` bit 16 is set in both cases. A taken start clears
done, fail and the refused bit and records its source in ``MBIST_STATUS`` bit 17. While the run is busy the buffer counts
as busy. At the end done is set, with fail if a compare failed, the SRAMs return to the buffer, and the buffer is
empty. A start from the register port needs the core out of reset. A TAP start near a core reset follows the rules
under TAP (MBIST starts and the core reset).

Requests on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two or more ports stall in one cycle with the buffer free
     - The lowest port gets the buffer. The others remap without it.
   * - A port stalls while the buffer is held, not empty or in MBIST, or in the cycle in which it is released
     - The port remaps without the buffer, and does not take it later in that remap.
   * - A stall and an MBIST start in one cycle, buffer free
     - The remap gets the buffer. The start is refused.
   * - MBIST starts from the TAP and the register port
     - The first wins and the second is refused. In one cycle the register port wins and the TAP start is refused.
   * - A start while MBIST runs
     - Refused.
   * - A lane-down during MBIST
     - The port remaps without the buffer. The test goes on.
   * - A second lane-down on a port in STALL, DRAIN or BUILD
     - It joins. The target loses that lane, and the build starts with it, or restarts if it has begun.
   * - A second lane-down in the cycle of the commit, or after it
     - It counts as after the commit. During replay the replay pauses, and the port drains, builds and commits again
       before the replay goes on. Without the buffer the port is back in RUN and starts a new remap.
   * - A ``PORT_LANES`` write while the port is in STALL, DRAIN or BUILD (or INIT)
     - It joins. The target becomes the written set less the lanes that are down, and the build restarts.
   * - A ``PORT_LANES`` write at or after the commit of a remap under way
     - It is held and starts a new remap when the port returns to RUN. A later write replaces a held one.
   * - A ``PORT_LANES`` write and a lane-down in one cycle
     - The order is free. The target is the written set less the lanes that are down.
   * - A join that leaves the target equal to the active set
     - No commit. The port resumes in place on the old calendar, and no remap-done event is raised.
   * - A lane-down that leaves fewer than four lanes, during a remap
     - The failure path. Further lane-downs change nothing.
   * - A ``PORT_LANES`` write on the failure path, before the empty commit
     - It joins, and the target becomes the written set less the lanes that are down. During the failure replay it
       waits for the replay to end. A target of four or more lanes is built and committed instead of the empty mask
       (or resumes the port in place if it equals the active set), and no port-failed event is raised. With fewer
       lanes the port fails as before.
   * - Gathered writes and replay reads of the buffer
     - Every gathered write completes before the first replay read.
   * - A ``PARITY_INJECT`` arm and a buffer write in one ``clk`` cycle
     - That word is not affected. The first word written after it is.
   * - A write of 1 to an ``IRQ_STATUS`` bit and a new event of that bit in one cycle
     - The event wins and the bit stays 1.
   * - The acknowledge of a core write and the core-in-reset flag in one ``hclk`` cycle
     - The write ends with ERROR.
   * - Two register writes
     - They cannot meet, because AHB-Lite has one master and a core write holds ``ahb_hreadyout`` low until it is taken.
