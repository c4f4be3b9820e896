=============
Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it. Concrete
cases were worked through it step by step and its budgets recomputed, and only faults that could be shown with a failing
case were reported (R1 to R14). The plan was fixed, and a second reading of the fixed plan found six more cases
(S1 to S6), which are fixed in the specification and the interface specification. The changes after the RTL freeze
were read in the same way: the asynchronous clear of the TAP's ``tck``-side synchronizers, the lane pins joined straight
to the tiles' own port buffers, and the M8 and M9 strap groups. That reading found S7 to S11 and L3 to L11. S8, S10,
L5, L6, L11 and S11 are fixed in the documents, S7 and S9 in the documents and the testbench, L9 by a drop analysis
on half the bumps, L8 is explained, L4, L7 and L10 are partly fixed, and L3 is open with its load measured.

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
       Superseded by the tiles' own port buffers (L5), after the rows under the tiles dropped 24.7% (runs, top static
       IR drop).
     - Routed top, 0 router violations (see the run table)

   * - S7
     - moderate
     - A TAP MBIST start with select 3'b110 is updated at the falling ``tck`` edge in Update-DR at which the rise of
       ``rst_n`` reaches the ``tck`` half. ``start_req`` and the three ``start_select`` flops (or ``start_pending`` and
       ``pending_select`` while an earlier start waits) leave reset on either side of that edge,
       so the start can be taken with select 3'b100 and run on SRAM2 alone. The MBIST status holds no select, so the
       run reads as a pass on the set that was asked for. A start updated while ``rst_n`` is low is dropped, and the
       status then reads 0 rather than refused. The specification states neither case.
     - Fixed in the documents and the testbench. The interface specification (TAP, MBIST starts and the core reset) forbids a TAP start update
       within one ``tck`` period of the ``rst_n`` rise, before or after it. It states that a start updated while
       ``rst_n`` is low, or unanswered when it falls, is dropped with no refusal. The MBIST DR then reads 0 during the
       reset and after it, so a tester that captures busy, done and refused at 0 twelve ``tck`` cycles after its
       update knows the start was dropped. The ``+test=resets`` run updates a TAP start while ``rst_n`` is low and
       reads the status back (0, no run follows), and the TAP driver fails the run if a start update falls within
       one ``tck`` period of an ``rst_n`` rise on either side; a reset pulse cut short enough to break the rule was
       seen to fail it. The race itself stays in the RTL and is excluded by the rule.
     - ``+test=resets``, a TAP start updated while ``rst_n`` is low, with the status read back; with the rule, a
       testbench assertion that no TAP start is updated at the falling ``tck`` edge in Update-DR within one ``tck``
       period of the rise
   * - S8
     - minor
     - The crossing waiver of the ``tck`` half still names a stale status toggle at the release, which the cleared
       synchronizers now rule out, and does not give the reason that the four synchronizer flops are safe. That reason
       is that the ``clk`` half holds ``start_ack`` and ``status_req`` at 0 from two or three ``clk`` edges after
       ``rst_n`` falls to two or three edges after it rises, which needs at least four ``clk`` edges of reset. The
       minimum of 16 covers it, but the ``rst_n`` row of the reset table does not mention the ``tck`` half, and "both
       toggles return to 0" leaves open which two of the four. Recovery and removal from ``rst_n`` to the 27 ``tck``
       flops cannot be met against a running ``tck``, and the specification does not say that they are left untimed,
       nor why.
     - Fixed in the documents. The Resets bullet, the ``rst_n`` row and the waiver reason give the reason. The RTL
       counts one edge more than the failing case, because the ``clk`` half of the TAP is reset from the registered
       copy ``rst_tap_q``. ``start_ack`` and ``status_req`` are held at 0 from the fourth ``clk`` edge after the fall
       to the fourth after the rise (the fifth with a late first stage), so five ``clk`` edges of reset are needed
       and 16 cover them. The specification writes down the untimed release and its reason. The core reset's
       ``set_max_delay`` from ``rst_n`` stands in for the recovery check (27 endpoints bounded by 1.36 ns from the
       pin, 0.96 ns of slack at SS in the sign-off run of b1890a0), and its ``set_false_path -hold`` removes the
       removal check (no removal endpoint in that run). The crossing check has not yet run with the new reason.
     - sign-off clock-domain crossing check with the new reason; timing reports showing the recovery and removal
       checks from ``rst_n`` to ``tck`` excluded with a written reason
   * - S9
     - minor
     - ``rst_n`` at its minimum length lasts 10.9 ns, about half a ``tck`` period, so ``tck`` gives at most one edge
       during it. Unreset synchronizers then stay unknown after the release, the status handshake carries the unknown
       around its loop for good, and an MBIST status read drives an unknown ``tap_tdo``. The gate-level mbist run found
       this, so the four-state reset simulation on the RTL either does not pulse ``rst_n`` at its minimum length with
       ``tck`` slow or stopped, or does not read the TAP afterwards.
     - Fixed in the testbench. The own four-state check (``make fourstate``) runs twice, with ``tck`` stopped through
       the 16-cycle pulse and with exactly one ``tck`` edge in it, reads the MBIST status through the TAP, starts a
       TAP run and reads busy, and requires ``tap_tdo``, both MBIST start requests and the other control outputs
       known. With outputs alone it did not fail on the status synchronizer as it was at the freeze, because the
       RTL simulator takes an unknown toggle as false. It also checks the 27 flops of the ``tck`` half at the
       release and at every ``tck`` edge after it, and that part fails on the bad input
       (``make fourstate-tap-fault``, 3 unknown flops with ``tck`` stopped, 2 with one edge).
     - four-state simulation, seen to fail on the TAP's status synchronizer as it was at the RTL freeze
   * - S10
     - minor
     - The ``tck`` half of the MBIST handshakes holds 27 flops cleared asynchronously from ``rst_n``
       (``start_pending``, ``pending_select``, ``start_req``, ``start_select``, ``status_ack``, ``mbist_status`` and
       the four synchronizer flops). No ASAP7 scan flop has an asynchronous clear, so they are off the chains, but the
       Test section names only the TAP flops cleared by ``trst_n`` and the two reset-synchronizer flops. Their faults
       are tested only by the TAP runs of MBIST, and ``start_req`` and ``start_select`` reach scan flops on ``clk`` as
       non-scan sources.
     - Fixed in the documents. The Test section lists the 27 flops, gives the reasons they are off the chains (a clear
       from ``rst_n`` that no ASAP7 scan flop has, and ``tck``, which has no scan clock) and names what exercises
       them (the TAP runs of ``+test=mbist`` and ``+test=resets`` on the RTL and the final netlist). No fault
       coverage is measured for them.
     - scan-chain definition (none of the 27 on a chain), ``+test=mbist`` with TAP starts on the final netlist
   * - S11
     - moderate
     - After one completed TAP start, ``start_req`` and ``start_ack`` are both 1. A low pulse of 0.3 ns on ``rst_n``
       between two ``clk`` edges clears the ``tck`` half, ``start_req`` and ``start_ack_tck`` included, but
       ``ldr_reset_sync`` misses it. The ``clk`` half stays out of reset, sees ``start_req_seen`` at 0 against
       ``start_ack`` at 1 and sends an MBIST start that nobody requested, which is the failing case of S6 again. The
       pin's net runs more than 450 um from the middle of the north edge to the TAP at the west end, and now clears
       four more flops.
     - Fixed in the documents. The first fix, clearing the ``tck`` half from the synchronized core reset, was read
       against the requirements and the changed specification alone. That reading showed the ``hclk`` flag and the
       ``clk`` half of the register port's handshakes parting on a pulse that one clock catches and the other misses
       (an unrequested or repeated command, serious), a pulse caught by one ``clk`` edge racing the release of the
       ``tck`` half against the reset of ``start_ack``, and that release left unconstrained against ``tck``. It would
       need a pulse stretcher and a reset synchronizer on ``tck`` as well. The specification and the interface
       specification therefore require ``rst_n`` free of pulses shorter than its minimum length, and the RTL stays as
       it is. Open: the noise on the net is not analysed, because the flow has no crosstalk analysis.
     - ``+test=reset_glitch`` (``make bench-reset-glitch``, not in the sign-off runs): a 0.25 ns pulse after one
       and after two TAP runs. It fails after one run (an MBIST run starts from the TAP 100 cycles later) and passes
       after two, and stays listed in the pending list as the record of a pulse that the specification now forbids
   * - L3
     - moderate
     - Without the top's buffer, each tile's lane port buffer drives the die pin's load (4 fF in the constraints) and
       the top's M5 wire, in place of one buffer input next to it, and the die pins of ``lane_credit`` and
       ``lane_down`` reach the tile's input buffers directly. The top's buffer also added its own delay at FF to every
       lane path, in and out, so the hold margin at the lane pins shrinks by that much. If the tile's constraints still
       load its lane outputs with a buffer input, the tile's timing model, the size of its port buffers and its power
       (about 0.4 mW a tile more, for 656 outputs at 5 fF, 0.63 V and 0.45 transitions a cycle at 1.47 GHz) are
       taken at the wrong load.
     - Open, measured. The tile's constraints load each output with 4 fF, the die pin's load alone. On the routed top
       of d6dbf98 each lane output drives 4.251 to 4.316 fF, the pin and 0.25 to 0.32 fF of the top's wire, with no
       cell of the top on the net (``make lane-output-load``, which fails there and is listed in the pending list).
       Timed at 4.316 fF the routed tile loses 0.74 ps of lane output setup, its pin slew rises by 2.4 ps and its
       power by 0.08 mW, all within its budgets. The tile's own hold padding covers hold at the die pins at FF. A
       trial with the lane outputs at 4.35 fF in the tile's constraints passed the check, but its top came out with
       4,039 more hold cells, which the load does not explain, so main keeps 4 fF until that is understood (runs,
       tile lane output load). The lane inputs are still timed in the tile as driven by a BUFx2 with no top wire.
     - flat timing of the routed top at SS and FF on all 5,376 lane pins; slew and capacitance at the pins in sign-off;
       tile power with the die load on the lane outputs
   * - L4
     - moderate
     - The lane-port step of detailed placement checks that each lane net joins only its tile pin, but repair_design
       runs right after it and hold repair runs after the clock tree, and nothing keeps the lane nets as they are. A
       hold miss at a lane pin at FF (L3) makes the top insert a delay cell on the net, and with no row under the
       tiles it goes into a channel or above the tile, up to about 55 um from its pin. The routed top is not checked for the straight
       M5 wire that the floorplan states, and the top's antenna check reaches the gates of the tiles' lane input
       buffers only through the antenna data of the tile abstract.
     - Partly fixed. The floorplan check on the routed top now fails if any lane output net joins a cell, with a bad
       input (a buffer put back on ``lane_data[0]``) that it fails, and it counts the lane inputs that carry hold
       buffers, which can stand only in the channels (127 on the layout of a1465d5, none on an output). The one-segment
       M5 wire and the antenna data of the tile abstract are not checked. A trial layout with another scan order put
       buffers on 189 lane outputs, which this check caught (runs, top scan hops); since then the flow keeps the lane
       output nets from every repair (do-not-touch), and the routed top has none.
     - floorplan check in CI on the routed top, seen to fail once on a netlist with one lane buffer left; sign-off
       antenna check with the tile abstract's gate areas
   * - L5
     - minor
     - The specification cites L2 for lane pins driven by the tiles' own buffers with no cells under the tiles, but
       L2 describes the top's buffers in the three lowest rows and a 1.08 um cut below each tile, which this change
       removes.
     - Fixed. The specification cites L5 for the lane pins and names L2's scheme as the one it replaced, with the 24.7%
       drop that ended it, and L2 is marked as superseded. The failing case and the new scheme are recorded in the
       runs (top static IR drop).
     - routed top and drop analysis of the new floorplan in the run table
   * - L6
     - minor
     - The average pitch of 0.17 um on the south edge is taken over the tile row with its channels (5,376 pins over
       914 um). Under a tile the 672 pins lie within 103.896 um, an average of at most 0.155 um, or 3.2 M5 tracks, and
       that is the pitch the straight M5 wires must hold.
     - Fixed. The specification gives the pitch under a tile, at most 0.155 um on average. In the routed top of b1890a0
       (the final DEF of its sign-off run) every one of the 5,376 lane pins stands on an M5 track (0.048 um) and no
       two share one. A tile's 672 pins span 101.856 um at 0.152 um on average, neighbours 3 or 4 tracks apart.
     - own lane pin check on the routed top (``make lane-pin-tracks``, in ``make checks``, not in CI), seen to fail on
       a DEF with two lane pins moved onto one track
   * - L7
     - moderate
     - The specification gives 1.9% at the tiles' supply pins with one strap a rail, against the top's share of 1.6%,
       but names no rail and no load (the workload's peak or 1.25 times it) and gives no figure for the new grid. Two
       straps on M8 and three on M9 are not derived from the drop in each layer, so it is not shown that they meet
       1.6%. "Every row of the top reaches the straps within its own span" is unclear.
     - Partly fixed. The measured drop of the new grid is recorded for each rail: an ir-only sign-off run on the layout
       of f367de7 gives VDD 1.12% and VSS 1.00% at the workload's peak, with the worst VDD point at a tile's supply pins
       (runs, top static IR drop). The pending row is gone. The strap counts are not derived layer by layer.
     - sign-off static IR drop on the top, each rail at most 1.6% at the workload's peak
   * - L8
     - moderate
     - The first layout dropped 24.7% on VDD but 2.06% on VSS (pending list), both worst in the rows under the tiles.
       Both rails reached those rows only along their M1 and M2 rails from the channels and carried the same current,
       so the cause given in the specification predicts similar drops on both. Something else held VDD back, for
       instance a VDD rail piece in a channel that does not reach its straps. The channel rows stay, and so would such
       a fault.
     - Explained. The first grid left one full-width M6 strap of VSS (y 0.91 to 1.20 um) under the tiles, joined to the
       rails there through short M5 and M7 pieces, while VDD had only short pieces under each tile. The VSS rows were
       therefore fed along that strap and the VDD rows along their rails. With the rows under the tiles gone, the drop
       maps of both rails show no hot row in the channels (worst in the channels and at the tiles' pins: VDD 1.12%,
       VSS 0.25%). The vias of each channel row piece were not checked one by one.
     - static IR drop maps of VDD and VSS on the new top, worst instances in the channel rows
   * - L9
     - moderate
     - VSS bumps sit half a pitch off VDD in both directions, so the nearest VDD and VSS bumps are 35.4 um apart. The
       requirements give M9 bumps at a 50 um pitch, which in the usual reading is the spacing of neighbouring bumps.
       Each rail would then have a bump every 70.7 um on the diagonal and half the bumps that the drop analysis
       assumes. The specification reads it as 50 um for each rail without saying so. It also does not say whether the
       16 um pad is drawn, although a 16 um shape on M9 breaks the 2 um rule that it quotes, and the analysis puts a
       source on each of the three straps under the pad, which assumes a pad that joins them.
     - Fixed. The specification states its reading, a bump of each rail every 50 um as the floorplan's drop
       budget takes it, and the other reading, 50 um between neighbouring bumps of either rail, under which each rail
       has half the bumps. It says that the 16 um pad is a model of the drop analysis only (no pad shape is drawn).
       With every other bump of each rail kept (42 a rail), sign-off's drop analysis of the layout of b1890a0 gave
       VDD 1.56% and VSS 0.94%, within 1.6%, so the grid is kept. The bumps stay sources of the analysis, not pads
       of the layout.
     - static IR drop on the top with the grid script's bump list, and once with a 50 um checkerboard
   * - L10
     - moderate
     - The specification gives no current per bump, per M8 or M9 strap, or per M8 to M9 cut array, and no limit to
       hold them to. Each bump feeds three 1.6 um straps through the cuts under its pad, at the wider cut pitch that the
       rules need, and electromigration is not checked anywhere.
     - Partly fixed. The specification gives the current per bump from the drop analysis of the sign-off run of
       b1890a0, 382.0 mA a rail over 84 bumps, the busiest 10.59 mA on VDD and 17.09 mA on VSS at the workload's
       peak (13.2 and 21.4 mA at 1.25 times), and 1.94 and 3.39 mA in the busiest element of each grid.
       Electromigration is written down as not checked, because the kit states no limit. Its technology LEF has no
       DC current density, and its design rule manual has no current rule. Open: the current per strap and per cut
       array, and the figures on the 50 um checkerboard of L9, where each bump carries about twice as much.
     - own bump current measurement from the drop analysis (``make bump-current``), seen to fail when the bumps do
       not add up to the analysed power; electromigration written down as not checked
   * - L11
     - minor
     - The 2 um maximum width of M8 and M9 is given without the rule's source. Straps of one rail run 1.2 um apart (3 um
       in the layout, since the grid generator dropped the closer ones)
       on both layers, with M8 to M9 cut arrays at every crossing of a pair and a group. The floorplan says no straps
       lie between a tile and the south core edge, but the M9 straps, which run across the core, pass over that strip.
       Only the rows, the rails and the M5 to M7 straps are kept out.
     - Fixed in the documents. The specification cites the ASAP7 design rule manual, section 3.18 (rule M8.W.5,
       which the section applies to M9), and gives the spacing as drawn, 4.6 um centre to centre and 3.0 um between
       edges in the M8 pairs and the M9 groups. It names the layers under the tiles from the routed top of b1890a0.
       M1 to M5 are clear, but more than M8 and M9 lies there. The core grid's first VSS strap on M6 (y 0.91 to
       1.20 um) runs under the whole row with short M7 pieces and cuts up to M8, two 40 nm M8 wires run along the
       row, and the M9 straps cross it. The floorplan table no longer says that no straps lie there.
     - DRC of the routed top, no class of error beyond a stock block's, on M8, M9 and the cuts between them

The review also recomputed these and found them sound: the calendar's retire phases for k = 4 to 8, the round-robin
reassembly by rank, 940.8 Gb/s at one word a cycle, the resume budget, the 768-bit buffer word, the SRAM read path
(about 330 of 680 ps, an estimate on the typical-only model), the 124 um gather hops (about 370 ps), the tile area at
66%, the pin pitches on every edge, the IR-drop split (0.8 + 1.6 = 2.4 = 3 / 1.25), the tile chain length (about 2,150),
the DLLx1 polarity for lockup latches, and the size of both levels against the sign-off capacity.
