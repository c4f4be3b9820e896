=============
Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it. Concrete
cases were worked through it step by step and its budgets recomputed, and only faults that could be shown with a failing
case were reported (R1 to R14). The plan was fixed, and a second reading of the fixed plan found six more cases
(S1 to S6), which are fixed in the specification and the interface specification.

Severity is serious where words are lost, duplicated or reordered, a port or test can hang, or a hard target is missed.
It is moderate where a bound or a check fails without loss, and minor where only the testbench would hide a fault.
Testbench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - At k = 5 a port gets words w0 and w1 and then a pause. Phase 3 needs the last slice of w1 and the first four of
       w2, which never comes, so w1 stays in the window. The end of a drain at k = 5, 6 or 7 stops the same way and the
       port never resumes.
     - Each lane issues as soon as its slice is in the window, and a k-bit sent mask records it. The phase advances and
       A retires only when the mask is full. The commit clears the mask.
     - ``+test=sparse`` at k = 5, 6 and 7 with an end-of-run flush and a second remap on one port
   * - R2
     - moderate
     - At k = 4 with a word offered every cycle, a third word waits in the ingress register and reaches its lanes after
       9 cycles, against 8.
     - ``rx_ready`` comes from a flop and is high only when the window takes the word in the next cycle.
     - ``+test=rates``, ``latency_cycles`` at k = 4 to 8 in saturation
   * - R3
     - minor
     - A testbench that returns a credit every cycle, whatever was sent, hides a lane that sends without a credit, and
       the counter grows without bound.
     - The adapter model holds ``LANE_CREDITS`` slices and returns one credit per consumed slice. The counter resets to
       ``LANE_CREDITS`` (8).
     - adapter model in every run, ``+test=credits_fill``, assertions that no lane sends at zero credit and no counter
       exceeds ``LANE_CREDITS``
   * - R4
     - serious
     - With one remap at a time, lane-downs on ports 0 and 1 in one cycle resume port 1 near cycle 95, and on all eight
       ports port 7 near cycle 450, against 64.
     - Remaps run on all ports at once and only the drain buffer serves one port at a time. A port that finds it busy
       remaps without it in about 39 cycles.
     - ``+test=multiport``, two ports and eight ports in one cycle, ``resume_cycles`` for each
   * - R5
     - serious
     - Lane 3 of port 2 goes down at cycle 0 and lane 6 at cycle 22, during the shadow build. Changing the mask in the
       build sends slices 24 to 27 twice, and queueing the second as a new remap resumes at cycle 89.
     - A second lane-down joins the remap under way. Before the commit the build restarts with the new mask. After it the
       replay pauses, and the tile drains, rebuilds and commits again.
     - ``+test=join``, second lane-down before the stall, in the drain, in the build, at the commit and in replay;
       counterexamples of the remap protocol model become join cases
   * - R6
     - serious
     - An MBIST start while a port has 20 words waiting to replay destroys them. A remap during a 2,560-cycle run
       corrupts the test or waits for it. TAP and register starts together have no winner.
     - One start arbiter. The first start wins and a second is refused (register port ERROR, TAP refused bit). In one
       cycle the register port wins. A start is taken only while the buffer is free and empty, and during the run the
       buffer counts as busy, so a lane-down remaps without it.
     - ``+test=mbist``, start during replay, lane-down during a run, TAP and register starts in one cycle and a few
       cycles apart
   * - R7
     - serious
     - ``hresetn`` alone clears the ``hclk`` request toggle after an odd number of writes and the ``clk`` side runs a
       command nobody sent. ``rst_n`` alone repeats the last one. A write in the 4 ns before ``hclk`` learns of the core
       reset gets OKAY and is lost.
     - Both halves of every ``hclk``-``clk`` handshake are cleared by either reset, each through a synchronizer on its
       own clock. Core writes get ERROR while the core-in-reset flag is set, including one pending when it sets.
     - ``+test=resets``, each reset alone and both together, mid-traffic and mid-remap, after odd and even numbers of
       writes, an access in the first cycle after each reset
   * - R8
     - serious
     - ASAP7 has no scan flop with an asynchronous reset, so an asynchronous reset and full scan cannot both hold. A
       word accepted in the edge at which the reset acts is lost.
     - Synchronous reset on every chain flop. The ``rst_n`` synchronizer stays off the chains, with a test-mode mux.
       ``rx_ready`` and ``lane_valid`` are gated by a registered copy of the synchronized reset. ``hresetn`` is used
       directly, and the TAP is cleared asynchronously by ``trst_n``.
     - ``+test=resets`` at minimum length from a random start state, four-state simulation with no control output
       unknown after reset, scan shift simulation
   * - R9
     - moderate
     - A slave released two ``hclk`` edges after ``hresetn`` misses a NONSEQ transfer in the first cycle.
     - ``hresetn`` is applied directly, and ``ahb_hreadyout`` is high during reset.
     - ``+test=resets``, an access in the first cycle after ``hresetn``
   * - R10
     - moderate
     - Dropping ``rx_ready`` only when the buffer is full loses the up to ten words already in the ingress and the
       gather chain.
     - ``rx_ready`` falls at 246 entries.
     - ``+test=credits_fill``, credits withheld through a long drain until the buffer reaches its threshold
   * - R11
     - moderate
     - The kit's model of the SRAM ORs each write into the old word and returns X on idle cycles, so March C- and a
       replay into a reused entry fail in simulation.
     - The project's own model of the macro, given to sign-off. The macro is single-port, so writes finish before replay
       reads.
     - ``+test=mbist`` on the RTL and on the final netlist, and a model with a stuck bit that MBIST must fail
   * - R12
     - serious
     - The insertion budget of 260 + 360 = 620 ps is 651 ps with the 5% late derate, over 645. The tile's 360 ps is
       378 ps against 380.
     - Budget on derated arrivals: 260 + 340 ps nominal, 273 + 357 = 630 ps derated. The top's registers are balanced
       to the tiles' flops at 600 ps.
     - insertion-delay script at SS with derates, from the block pin and from each tile's clock pin
   * - R13
     - serious
     - ``tap_tdo`` launched on the falling edge, with its 10 ns output delay counted to the rising edge, has about
       -0.14 ns inside.
     - The falling-edge launch stays and the output delay is counted against the falling edge, which leaves 10 ns.
     - TAP constraints in the early sign-off run, sign-off timing in every mode
   * - R14
     - moderate
     - The single-port SRAM cannot read for replay while words accepted up to the commit are still in the gather chain.
       A read at cycle 30 collides with writes up to cycle 35.
     - ``rx_ready`` falls when the drain ends, so the chain empties during the build, and the controller finishes every
       write before the first read.
     - ``+test=workload`` with a word offered every cycle up to the end of the drain, assertion in every run that no
       SRAM cycle both reads and writes
   * - S1
     - serious
     - An adapter paused with 8 unconsumed slices raises ``lane_down``. The tile's FIFOs are empty, so the drain ends
       and the commit drops ``lane_active``. Up to 8 slices are lost and their credits never return.
     - Fixed. The drain ends only when every active lane's FIFO and output register are empty and its credit counter is
       back at ``LANE_CREDITS``. This adds about 5 cycles, and the resume takes about 44 of 64.
     - ``+test=credits_fill``, an adapter paused with all its credits used that raises ``lane_down``
   * - S2
     - serious
     - A commit with an unchanged lane mask resets the phase pointer without a change of ``lane_active``, so the receiver
       cannot see that a new epoch began and reassembles the wrong slices.
     - Fixed. A remap whose target equals the active mask skips the commit and the port resumes in place on the old
       calendar.
     - ``+test=join``, a register request that restores the active mask during the build
   * - S3
     - serious
     - A port that fails during a remap while it holds the drain buffer strands the words accepted into it.
     - Fixed. The port replays the buffered words on the active calendar, then drains, releases the buffer, commits an
       empty mask and reports port-failed.
     - ``+test=failure``, with and without the buffer
   * - S4
     - serious
     - After a core reset the first calendar includes a lane that is already down, and words are sent to it.
     - Fixed. ``rx_ready`` and ``lane_active`` stay low until the first calendar is built from the sampled
       ``lane_down`` inputs. A register request never re-enables a lane while its ``lane_down`` is high.
     - ``+test=resets``, core reset with lanes down; ``+test=failure``, a rejoin request for a lane that is still down
   * - S5
     - serious
     - With asynchronous assertion of ``rst_n``, ``rx_ready`` and ``lane_valid`` change inside the running neighbours'
       setup window, and the ``hclk`` flag changes the same way inside the register port.
     - Fixed. Both edges of ``rst_n`` are synchronized, on ``clk`` for the core and on ``hclk`` for the flag. A write
       pending when the flag sets ends with ERROR.
     - ``+test=resets``, ``rst_n`` asserted at every phase of a transfer between clocks; sign-off clock-domain crossing
       check
   * - S6
     - moderate
     - A reset of the core or of the TAP alone clears the two halves of the ``tck``-``clk`` start handshake unequally,
       and MBIST starts without a request.
     - Fixed. ``rst_n`` clears both halves, the ``tck`` half asynchronously because ``tck`` may be stopped. ``trst_n``
       clears neither.
     - ``+test=resets``, each reset alone after odd and even numbers of TAP starts; ``+test=mbist``
   * - L1
     - serious
     - The top's synthesized size is 1.8 times the first plan. On the 200 um die the SRAM columns (84 um, blocking M1
       to M4) take 84 of the strip's 115 um and the tiles block M1 to M6 below it, so the crossing at SRAM2's east edge
       has 2,359 horizontal tracks for 2,489 nets, and detailed routing left about 600 violations there.
     - The die grows to 230 um (4.6:1), which leaves 61 um beside the SRAM columns in place of 31. Tile row, pin sides
       and orders stay.
     - Top runs on the 230 um die, global route (see the run table)
   * - L2
     - moderate
     - The 672 lane pins of a tile and their port buffers share the 2 um strip under it. With pins spread evenly and
       buffers placed by legalization, the router left about 70 violations a tile in the strip.
     - Each lane pin stands exactly under its tile pin and its port buffer over the pin, in the three lowest rows in
       turn (all 5,376 buffers within 1.5 um of their pins). The strip keeps its 2 um. The hold padding of the lane
       outputs at FF, which had stopped global routing under tile 6 (507 nets against 144 tracks), moved into the tile:
       one delay cell ahead of each lane port buffer, with the lane outputs held 40 ps past the tile's clock. Rows,
       rails and straps are cut for 1.08 um above and below each tile, so that the wires reach the tiles' edge pins.
     - Routed top, 0 router violations (see the run table)

The review also recomputed these and found them sound: the calendar's retire phases for k = 4 to 8, the round-robin
reassembly by rank, 940.8 Gb/s at one word a cycle, the resume budget, the 768-bit buffer word, the SRAM read path
(about 330 of 680 ps, an estimate on the typical-only model), the 124 um gather hops (about 370 ps), the tile area at
66%, the pin pitches on every edge, the IR-drop split (0.8 + 1.6 = 2.4 = 3 / 1.25), the tile chain length (about 2,150),
the DLLx1 polarity for lockup latches, and the size of both levels against the sign-off capacity.
