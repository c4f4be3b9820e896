Mutant survivors: equivalence proofs
====================================

The sign-off mutants check leaves five mutants alive that we argue change no output: survivors 10 and 28 of the top's
draw over all modules, survivors 8 and 31 of the tile's draw over all modules and survivor 101 of the tile's control
draw, all at seed 1. Their descriptions were read from ``mutants.csv`` of the earlier sign-off runs (the top's full run
and the tile's mutants run), and each is written again as a sed edit of one RTL file in ``tests/survivors``.
``make survivors-equiv`` runs the equivalence tool on each mutant against the unchanged RTL (``tools/README.rst``,
mutant equivalence). Both designs start from the reset and must agree at every output of the chosen module in every
later cycle, whatever the free inputs do. Registers are free, so a mutant may hold other values inside as long as no
output shows them.

The top's survivors
-------------------

Both sit in one module and need nothing from the rest of the top, so the proof runs on that module alone with only
the reset as a condition, and passes in seconds.

* Survivor 10 raises ``complete_ok`` in S_WAIT while ``core_in_reset`` is set. Its one reader, the ``PORT_LANES``
  copy, takes its reset value under ``core_in_reset`` ahead of the ``complete_ok`` branch.
* Survivor 28 clears bit 1 of port 4's lane count where ``>= 4`` reads it. A four-bit count is at least 4 exactly
  when bit 2 or bit 3 is set.

The tile's survivors
--------------------

These arguments rest on how the remap manager drives the tile, and on the tile alone they do not hold. Two
wrappers in ``tests/survivors`` give the tile the inputs that the manager gives it and show its outputs as the top reads
them:

* ``ldr_tile_commit_env`` passes ``commit`` only while ``built`` is high. The manager commits only on its registered
  copy of ``built`` (its assertion ``commit_after_build``) and sends no build between that copy and the commit's arrival
  at the tile, so the condition holds at the tile's pins.
* ``ldr_tile_drain_env`` does the same, passes a word only in the cycle after ``in_ready`` (the ingress register
  does so), and shows ``drained`` only after four cycles of ``stall`` with no commit since it rose. The manager reads
  ``drained`` only in DRAIN from the seventh cycle after it raised ``stall``, and DRAIN ends before the commit of that
  stall. It now also holds back a build in the cycle of a commit and the next, which the proof of survivor 8 below
  needs. The table gives the equivalence runs of survivor 8 before and after that change.

Survivors 8 and 101 also hold ``scan_en`` at 0, which the interface does outside scan shift. The argument of survivor
31 covers ``scan_en`` high as well, so its proof leaves it free.

None of the three proofs ends with an answer. Each search spent its share of the 1800 s budget without finding a
relation between the registers of the two designs, and found no run in which the designs part either. The mutated
state lives for an unbounded time (the mask until the next build, ``next_use_q`` while no calendar is live), or the
proof needs an invariant that ties the window, the lane FIFOs and the drain flag together (survivor 8), and the tool's
own search finds neither.

Two other set-ups were tried on a scratch copy and are not in the make target. A first wrapper for survivor 8 that
let ``commit`` through without ``built`` and left ``scan_en`` free gave a difference at ``drained`` after 22 cycles, in
a run that committed a calendar that no build had completed, so the ``built`` condition is needed. For survivor 31,
the calendar alone, behind a wrapper with the tile's commit register and ``advance`` gated by ``live``, also ended
without an answer (1030 s with ``scan_en`` free, 490 s with it held at 0).

The tool reads hint files with register maps and invariants, which could carry the relation that these proofs need.
The installed build has no description of their format (its help names a ``HINTS.md`` that is not installed). Maps
written for survivor 31 on the calendar were read, but the tool did not accept them as a proof, so that route is not
finished.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 9 30 25 14 11 11

   * - Survivor
     - Change
     - Conditions
     - Method
     - Result
     - Run time
   * - top 10
     - ``ldr_ahb_regs.sv:245``, ``complete_ok`` stuck at 1 in S_WAIT under ``if (core_in_reset)``
     - reset of ``hresetn``, ``rst_sync_n`` and ``rst_n`` for three rounds of both clocks
     - equivalence, ``ldr_ahb_regs``
     - equivalent
     - 3 s (6 s with synthesis)
   * - top 28
     - ``ldr_remap_mgr.sv:133``, bit 1 of the lane count stuck at 0 at the input of ``>= 4'd4``, port 4
       (``enough_request``)
     - reset of the manager's three reset inputs for two cycles
     - equivalence, ``ldr_remap_mgr``
     - equivalent
     - 4 s (6 s)
   * - tile 8
     - ``ldr_tile_ctrl.sv:167``, ``stall_q && !commit && !in_valid && !ready_q && window_clear`` stuck at 1 in
       ``drained``
     - reset for three cycles, commit only while built, words only after ``in_ready``, ``drained`` seen only in the
       manager's window, ``scan_en`` at 0
     - equivalence, ``ldr_tile_drain_env``
     - no answer, open
     - 1443 s
   * - tile 8
     - as above
     - as above, and no build in the cycle of a commit or the next
     - equivalence, ``ldr_tile_drain_env``
     - no answer, open
     - 764 s of 900 s
   * - tile 31
     - ``ldr_calendar.sv:57``, bit 0 of the reset value of ``mask`` inverted (0x01)
     - reset for three cycles, commit only while built
     - equivalence, ``ldr_tile_commit_env``
     - no answer, open
     - 1417 s
   * - tile 101
     - ``ldr_calendar.sv:170``, ``advance`` stuck at 1 for ``next_use_q`` alone
     - reset for three cycles, commit only while built, ``scan_en`` at 0
     - equivalence, ``ldr_tile_commit_env``
     - no answer, open
     - 1426 s

Run times are the proof's wall time on one thread of core 9 (core 8 for survivor 101), two threads for the top's.
The second run of survivor 8 used two threads of cores 10 and 11 with a budget of 900 s, and peaked at 3.3 GB.

The proof fails on a bad input: ``make survivors-equiv-fault`` moves survivor 28 to bit 2 of the count, which ``>= 4``
does read, and the tool finds the difference at ``build[4]`` 22 cycles after the reset::

    equiv top-28: NOT-EQUIVALENT (exit 1)
    EQUIV top-28: not equivalent (exit 1), proof 12 s, all steps 15 s, ldr_remap_mgr
    FAIL

The target is listed in ``CHECK_FAULTS``. ``make check-faults`` was not run in full here; the fault target was run
alone and failed for that reason.

Open
----

Survivors 8, 31 and 101 are neither proved nor caught, and stay listed with their arguments. No test can catch them
if the arguments hold, so what they need is a proof with the relation written out, or a shorter path for the tool:
the calendar with its build and commit protocol for 31 and 101, and the tile's drain logic for 8. The conditions in the
wrappers are the manager's behaviour as the arguments state it; they are not proved on the top.

The open-tool proofs below give that relation as lemmas and prove all three.

Open-tool proofs of the tile's survivors
----------------------------------------

Because the equivalence tool gave no answer on the tile's three survivors, we proved them again with the open tools.
``make survivors-pdr`` runs ``scripts/survivor_pdr.py`` on each. The script reads the unchanged and the mutated design
with Yosys (``read_slang``), in the same wrapper and with the same sed edit as ``make survivors-equiv``. It joins the
two copies in a miter and hands an AIGER of it to ABC (``yosys-abc``). The conditions are those of the make target:

* ``rst_n`` low for the first three cycles, then free, so a later reset is covered too
* ``scan_en`` held at 0 for survivors 8 and 101 and free for survivor 31
* every other input free and shared by both copies
* both copies start from one power-up state, so each register of the mutant starts as its namesake in the unchanged
  copy. Registers that the reset does not reach (the window, the lane FIFOs, the shadow and active rows) start equal
  but arbitrary.
* every output compared in every cycle, the reset cycles included

Four points of the set-up differ from the tool's job. The second and the third narrow what is proved, and the proofs
hold for the full design only with the arguments given there:

* The kit's clock gate is read from a cycle model (``tests/survivors/clock_gate_cell.sv``, the latch and AND of the
  kit's cell), and each gated register becomes a register that loads when ``ENA`` or ``SE`` is high.
* The unknowns of the RTL are read as 0 in both copies. These are the lane FIFO's read past its tenth entry, the
  crossbar's slice select and unused branches in the calendar, in unchanged code at the same places in both copies.
  Only a power-up state before the reset reaches the first two. The tool took the reference's unknowns as don't-care,
  and 0 is one of the values that this allows, but the proof covers that value alone, not a 1 in both copies.
* ``lane_data`` is compared at bit 0 of each 80-bit slice. The script first checks that ``in_data`` reaches no
  output but ``lane_data``, so the data steers nothing. Each bit of a slice then moves through the window, the crossbar,
  the FIFO and the output register by the same logic, so a difference at any bit would also show at bit 0. That step
  is argued from the RTL, not proved. It leaves 2,270 of the miter's 19,966 registers in the proof.
* Survivors 8, 31 and 101 are proved by induction over four cycles. The base case is a bounded run of five cycles
  from the reset, and the step holds from any state. Each run carries its argument as lemmas
  (``tests/survivors/tile_8.lemmas``, ``tile_31.lemmas``, ``tile_101.lemmas``), written over registers of both
  copies. It also asserts that every register is equal in both copies, except those that the mutant may change.
  Lemmas are asserted and proved with the outputs' equality, never assumed.

The lemmas say what the arguments say. For survivor 101, while a calendar is live its eight active rows hold one use
vector, and ``next_use_q`` holds it in both copies. A built shadow has its mask's use bits in every row, and a build
in progress has them in every row that it has passed. For survivor 31, the masks differ only between a reset and the
next build, with nothing building, built or live. With equal masks, the shadow rows are equal outside a build and
behind the build's phase. A commit on its way to the calendar and a live calendar both find equal rows, and a build
in progress is never built.

Plain PDR (ABC's ``pdr`` after signal correspondence) on the same miters did not finish within 2400 s on survivors 31
and 101 (frame 22 and frame 25). The lemmas and induction then gave proofs in under a minute. The first induction
step for survivor 31 stayed undecided until the lemmas covered a commit that reaches the calendar in the cycle after a
build pulse, and ``!(building && built)``. The step also failed after signal correspondence had merged the
miter, so the induction runs on the miter as written.

Survivor 8 was not proved at first. PDR found a run in 19 s in which ``drained`` differs at cycle 21, inside the
manager's window. A build of mask 0x00 completes, and the wrapper passes a commit at cycle 13 while ``built`` is
high. In the same cycle a build pulse loads mask 0x40. The tile's commit register brings the commit to the calendar
one cycle later, so ``lane_active`` and ``live`` take the new mask while the active rows are the mask-0 rows. Beats
then use no lane and never retire, words fill the window, and after four cycles of ``stall`` every lane is idle with A
and B held. The unchanged tile keeps ``drained`` low, and the mutant raises it. The manager never does this, since
it raises ``build`` only in DECIDE, which it reaches two cycles after a commit at the earliest. So the wrapper's
condition was too loose for the argument, which assumes every active calendar comes from one build. On a scratch copy
that also held back a build in the cycle of a commit and the next, plain PDR gave no answer within its 720 s budget.

Survivor 8 under the manager's build and commit sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the port sequence of ``ldr_remap_mgr`` for every order in which it can send ``build`` and ``commit`` to one
tile. Both are one-cycle pulses, and both cross one relay register on their way (``ldr_top``, tile relay), so their
spacing at the tile's pins is their spacing at the manager.

* ``build`` rises only when DECIDE moves to BUILD. Every way into DECIDE (INIT, DRAIN, BUILD, FAILED) keeps or raises
  ``stall``, so a build always comes during a stall.
* ``commit`` rises only when BUILD ends on ``settled`` and ``built_q``, so at least eight cycles after the build. The
  assertion ``commit_after_build`` checks ``built_q`` with it, and BUILD raises no build, so ``built`` is still high
  at the tile when the commit arrives. The assertion ``commit_only_when_drained`` checks that ``stall`` is high.
* After a commit the sequence is in RESUME or, for the commit of mask 0, in FAILED. From RESUME it passes RUN or
  REPLAY and then DRAIN with its holdoff of seven cycles before DECIDE. From FAILED it can reach DECIDE in the next
  cycle, when a register request brings four lanes, and build in the cycle after that. A build therefore comes two
  cycles after a commit at the earliest.
* Two builds without a commit between them come two cycles apart at the earliest (BUILD back to DECIDE on a change of
  target). The second restarts the shadow build.

``ldr_tile_drain_env`` now holds exactly this on ``build`` and ``commit``: a commit passes only while ``built`` is
high, and a build is held back in the cycle of a passed commit and in the next. The rest stays free and wider than
the manager, namely ``stall`` in any pattern, commits without a stall or two in a row, builds while ``stall`` is low,
any ``build_mask``, and credits and lane-down inputs that no adapter sends. The first condition rests on
``commit_after_build``, which the bench's assertion runs check. The hold on ``build`` is backed by no assertion in
the RTL or in the bench, so we proved it on the manager alone. ``make survivors-build-hold`` runs SymbiYosys with
ABC's PDR on ``ldr_remap_mgr`` behind ``tests/survivors/ldr_remap_mgr_build_env.sv``, which resets it in the first
two cycles and leaves every later input free, its three resets included. It checks that no port raises ``build``
in the cycle of its ``commit`` or the next, and it is proved in 2 s. On a scratch copy with the check widened to a
third cycle, PDR found a run of 70 cycles in which port 0 commits mask 0, passes FAILED and DECIDE and builds two
cycles after the commit, so two cycles is the manager's real minimum. ``make survivors-pdr`` runs this check after
the tile's three proofs.

The lemmas in ``tests/survivors/tile_8.lemmas`` are the drain argument, over registers of the unchanged copy, and
every register but ``drained`` is asserted equal in both copies:

* Every calendar in use comes from one complete build. A built shadow has its mask's use bits in every row, a build
  in progress has them in every row that it has passed, and so does a commit on its way to the calendar. The active
  rows, ``cur_use``, ``next_use``, ``peek_use`` and ``lane_active`` then agree, ``live`` means a lane in use, and the
  phase is one-hot.
* ``done`` and ``retire`` are the current beat's completion, as the tile's assertions ``done_register_exact`` and
  ``retire_register_exact`` state. The sent mask lies within the beat's use bits, and a live beat always has an
  unsent lane, so a beat completes only in a cycle in which a lane issues.
* B is held only behind A. Without a live calendar ``ready_q`` and B are low, and no word is offered behind A.
* In each lane FIFO the reserved count is the entry count plus the crossbar register and at most ``FIFO_DEPTH``
  (10), ``has_data`` follows the entry count, and ``fifo_room`` is high exactly below ``FIFO_DEPTH``.

From these the step follows over one cycle. In the manager's window no word arrives and no commit is pending. If
every lane is idle while the window is not clear, the current beat has an unsent slice in the window. In the cycle
before, either a beat completed, so a lane issued and is not idle yet, or the beat and its words were the same and the
slice's lane had no room, so it still holds nine or more slices. The first induction with these 54 lemmas closed. The
proof keeps the cuts of survivors 31 and 101: ``lane_data`` compared at bit 0 of each slice, which leaves 2,282
registers in the miter, and the RTL's unknowns read as 0.

Three scratch runs show what the proof rests on. With a build held back only in the commit's own cycle, the same
lemmas prove it too, so the second cycle of the hold is not used. Without any hold the induction gives no answer, and
a bounded run finds ``drained`` apart at cycle 20 in a run like the one above, with a build and a commit together at
cycle 13. A bounded run on the narrowed wrapper without lemmas found no difference in its first 34 cycles and was
stopped by the script's limit after 1020 s.

Results of the open-tool proofs
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 14 12

   * - Survivor
     - Method
     - Result
     - Run time (ABC)
     - All steps
   * - tile 8
     - PDR after signal correspondence, ``ldr_tile_drain_env`` before its hold on build, ``scan_en`` at 0
     - counterexample at cycle 21 (``drained``), outside the manager's behaviour
     - 19 s
     - 30 s
   * - tile 8
     - induction over four cycles with 54 lemmas and 221 equal registers, ``ldr_tile_drain_env`` with its hold on
       build, ``scan_en`` at 0
     - proved
     - 15 s
     - 26 s
   * - tile 31
     - induction over four cycles with 27 lemmas and 209 equal registers, ``ldr_tile_commit_env``, ``scan_en``
       free
     - proved
     - 21 s
     - 32 s
   * - tile 101
     - induction over four cycles with 25 lemmas and 218 equal registers, ``ldr_tile_commit_env``, ``scan_en`` at 0
     - proved
     - 33 s
     - 46 s
   * - tile 8
     - PDR as above, scratch wrapper that also holds back a build in a commit's cycle and the next
     - no answer
     - 720 s
     - 733 s
   * - tile 8
     - bounded run of 40 cycles, wrapper with its hold on build, no lemmas
     - equal for 34 cycles, stopped in the 35th
     - 1020 s
     - 1030 s
   * - tile 8
     - induction as proved, scratch wrapper that holds back a build only in the commit's cycle
     - proved
     - 15 s
     - 24 s
   * - tile 8
     - induction as proved, scratch wrapper without the hold on build
     - no answer
     - 11 s
     - 21 s
   * - tile 8
     - bounded run of 24 cycles, scratch wrapper without the hold on build
     - not equal at cycle 20 (``drained``)
     - 1 s
     - 9 s
   * - tile 31
     - PDR after signal correspondence, no lemmas
     - no answer (frame 22)
     - 2400 s
     - 2425 s
   * - tile 101
     - PDR after signal correspondence, no lemmas
     - no answer (frame 25)
     - 2400 s
     - 2432 s

Each run used one core (cores 13 and 14). The rows of survivor 8 that name its hold on build ran on cores 10 and 11,
with ABC on one thread. "All steps" includes reading both designs and writing the miter. The
proved rows are the make targets' runs; earlier runs of the same proofs took 50 s and 25 s in ABC. The PDR
runs of survivors 31 and 101 used an earlier version of the script, whose reading of ABC's log took "Counter-example
is not available" for a difference. ABC's own log of survivor 31 ends in "Reached timeout (2400 seconds) in frame
22" and "Property UNDECIDED", so the table gives no answer. The parse now looks only for an asserted output.

As a check that the set-up can pass and fail at all, we also ran it on the top's survivor 28, which the tool proves. It
was proved by signal correspondence alone in 9 s. The bounded run of survivor 28 moved to bit 2 found the designs
apart at cycle 11.

Bad inputs
~~~~~~~~~~

``make survivors-pdr-fault`` runs survivor 8 in a copy of its wrapper without the built condition, with ``scan_en``
free, as in the first wrapper that the tool found apart. A bounded run of 30 cycles found ``drained`` apart at cycle 9
before the wrapper held back builds. In that run a commit of a calendar that no build completed loads garbage rows
with a retire flag, and a retire from an empty window then leaves A and B held. With the hold on build it finds the
difference at cycle 15. A commit one cycle after a build makes the calendar live on rows that the build has not
written, whose beats use no lane and complete at once, and at cycle 14 every lane is idle while A is held and a beat
completes::

    pdr tile-8: trace in .../build/survivors/pdr/fault/run/trace.txt
    PDR tile-8: not equal at cycle 15 (drained), bmc 0 s, all steps 11 s, ldr_tile_drain_env
    FAIL

``make survivors-pdr-fault-lemmas`` runs survivor 101's lemmas and induction on a mutant whose use bits are shifted
by one lane (``tests/cases/survivor_101_shifted.sed``). The step does not close::

    PDR tile-101: no answer, induction 9 s, all steps 20 s, ldr_tile_commit_env
    FAIL

A bounded run of that shifted mutant without lemmas found ``in_ready`` apart at cycle 17.

``make survivors-pdr-fault-build`` runs survivor 8's lemmas and induction behind a copy of its wrapper without the
hold on build (``tests/cases/survivor_8_build_at_commit.sed``), in which a build may meet a commit as in the first PDR
run. The step does not close::

    PDR tile-8: no answer, induction 8 s, all steps 18 s, ldr_tile_drain_env
    FAIL

``make survivors-build-hold-fault`` runs the manager's check on a copy of ``ldr_remap_mgr`` that raises ``build``
together with ``commit`` (``tests/cases/manager_build_with_commit.sed``). PDR finds the assertion false at step 25.

The four fault targets are listed in ``CHECK_FAULTS``. ``make check-faults`` was not run in full here. Run with
``CHECK_FAULTS`` set to the four survivor targets alone, it reported each as failed as expected and passed.

Open after the open-tool proofs
-------------------------------

* Survivor 8 is proved with the wrapper narrowed to the manager's build and commit sequence. ``make survivors-pdr``
  now passes on all three tile survivors and on the manager's hold on build (93 s in all on cores 10 and 11). We wrote
  no directed test, because the only difference found needs a build in a commit's cycle, which the manager does not
  send.
* The hold on build is proved on the manager alone, not on the top, where the relay between them is read from
  ``ldr_top`` as one register each way. The other conditions of the wrappers are the manager's behaviour as the
  arguments state it, and none of them is proved on the top.
* The equivalence tool still gives no answer on survivor 8 with the narrowed wrapper (764 s), so
  ``make survivors-equiv`` still fails on it.
* The three proofs rest on the data cut to bit 0 of each slice and on the RTL's unknowns read as 0, both argued.

The top's survivor 18
---------------------

The sign-off run of b1890a0 leaves survivor 18 of the top's draw over all modules (seed 1) alive. It inverts the first
stage of ``u_tap.u_status_req_sync`` on its way to the output, so the TAP's ``tck`` half sees ``status_req`` two
``tck`` edges late and inverted. The synchronizer of ``start_ack`` is the same module but keeps the RTL. The record
keeps the mutant's mbist run at seed 6, which ends in ``BENCH PASS`` with 0 errors, and the mutants check's own
proof of it stopped at its CPU limit without an answer.

We expected the status handshake to stall. It does not while ``clk`` runs. The ``clk`` half answers each new
``status_ack`` within three ``clk`` cycles, so before every ``tck`` edge ``status_req`` is the inverse of
``status_ack``. The ``tck`` half then copies ``status_hold`` whenever its late, inverted view equals ``status_ack``,
which happens at two of every three ``tck`` edges, where the RTL copies at one in three. The TAP's copy follows the
core's status at twice the rate, and every TAP read of the bench comes long after the status settled, so each one
matches. The mutant changes only the ``tck`` edge at which a capture first shows a new status, a few cycles earlier
or later than the RTL, within the twelve ``tck`` cycles that the interface specification allows after a TAP start
(TAP, MBIST starts and the core reset). Its copy stops only when the ``clk`` half stands still for about two ``tck``
cycles while the ``tck`` half is out of reset, and the interface gives no such input. We added no test and wrote the
argument into the mutant list. It is not proved.

We applied the mutant to that one instance through copies of the synchronizer and the TAP in the build folder, and
ran the TAP alone in two scratch benches, one that changes the core's status twelve times, 157 ns apart, and one with
random ``tck`` timing, resets and status changes, as well as the whole bench. All ran in the simulator of our own
checks (four states). The scratch benches are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - RTL
     - Survivor 18
   * - TAP alone, ``clk`` 0.680 ns, ``tck`` 20 ns, reset released at 40 ``tck`` phases 0.5 ns apart
     - copy follows at all 40
     - copy follows at all 40
   * - same, first copy of a status change at 187 ns
     - 253.1 ns
     - 233.1 ns
   * - same, ``tck`` 100 ns, 400 ns after the last change
     - 10 of 12 changes shown
     - 12 of 12
   * - ``clk`` stopped for 20 ns
     - follows
     - follows
   * - ``clk`` stopped for 35, 45 or 60 ns
     - follows
     - copy stays at change 4
   * - ``clk`` period 5, 10, 15, 20, 40 or 60 ns
     - follows
     - follows
   * - ``clk`` period 25 ns
     - follows
     - copy stays at change 1
   * - TAP alone, random: ``tck`` half periods of 10 to 60 ns with stops of up to 2 us, core resets of 16 to 200
       ``clk`` cycles, status changes 50 ns to 5 us apart, 10 seeds of 4 ms, copy compared from the twelfth ``tck``
       edge after each change or reset
     - 0 wrong in 259,345 compares, 3,350 resets
     - 0 wrong in 259,345
   * - same, seeds 2 to 4, ``clk`` also stopped for 100 ns now and then
     - 0 wrong
     - 841, 1,005 and 1,452 wrong
   * - whole bench, the twelve sign-off runs at their seeds
     - 12 pass
     - 12 pass
   * - whole bench, mbist at seed 6, ``status_ack`` toggles by the first TAP capture (2.532 us)
     - 42
     - 84

A monitor bound into the scratch copy of the bench prints each MBIST capture beside the core's status. In the mbist
run all four captures equal it with either design, here the survivor's first and last::

    2532000 monitor: MBIST capture 2002, core status 2002, 84 status_ack toggles so far
    13212000 monitor: MBIST capture 0002, core status 0002, 440 status_ack toggles so far

The stopped and slowed ``clk`` lie outside the interface, which gives ``clk`` at 0.680 ns and stops it only in the
test-mode procedures, where scan loads every ``clk`` flop and a core reset clears the mutant's rest state. If the
interface ever allowed ``clk`` to stop while ``tck`` runs, a TAP status read after such a stop, compared with
``MBIST_STATUS``, would catch the mutant. The whole-bench runs used the current testbench, not that of b1890a0, and
were not repeated in the simulator that sign-off uses. No equivalence proof was attempted, because the capture timing
differs.
