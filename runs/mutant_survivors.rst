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
  stall.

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
