Bench: a gather that stops after every word
===========================================

The ingress's gather-stop term ``one_below`` (rtl/ldr_ingress.sv, line 52) with its first term read as an OR with
``~gather_valid``::

    assign one_below = ((count_q == GATHER_LIMIT - 8'd1) | ~gather_valid) | ((count_q == GATHER_LIMIT - 8'd2) & gather_valid);

passed every run of the bench on commit c905572. This record gives what the change does at the pins, the check that
shows it, and the runs that were made. Every bench run here used the simulator with the RTL assertions
(``make bench-assert`` and the target below) or the sign-off command's own bench; none was a netlist run.

What the change does
--------------------

``one_below`` is 1 whenever ``gather_valid`` is 0, so a word taken in a cycle after one without a word sets
``gather_stop`` and closes ``gather_open_q`` for the next cycle. The gather then takes a word every other cycle: a
port that holds the drain buffer raises ``rx_ready`` in every second cycle from the opening of its gather to the end
of its drain. The limit of 246 entries still holds, because the change can only stop the gather earlier. Every word
still leaves the port once and in order, so the scoreboard sees nothing. The runs counted only that the buffer's port
takes some word during its stall, and the comparison of ports under the same inputs cannot see a change that every
ingress carries.

The check
---------

The interface specification (Ingress) gives ``rx_ready`` low during a remap with the buffer from the end of the drain,
or from 246 entries, until the replay has ended, and the remap (Remap, step 1) steers accepted words into the gather
chain from the stall. ``stall_intake`` in the bench counts the words that each listed port takes from eight cycles
after a lane-down to its commit. Since bc1e253 it also fails when ``rx_ready`` of a listed port rises a second time
in that window. A first try that allowed no rise at all failed the RTL in the multidown, mbist and inplace runs: the
RTL closes the direct path at the stall and opens the gather when the buffer is granted a few cycles later, so
``rx_ready`` of the buffer's port falls and is seen rising again 11 cycles after the lane-down. That rise is the one
the check allows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Run
     - Result
     - Lines
   * - ``make bench-assert``, RTL of bc1e253, twelve runs
     - PASS
     - every run ``pass``; ``FIGURE resume_cycles 43`` in multidown
   * - ``make bench-assert`` on a copy of the RTL with the change, twelve runs
     - FAIL, in multidown, mbist and inplace; the other nine pass
     - ``ERROR cycle 255: port 0: rx_ready rose again 13 cycles after the lane-down, before its commit`` (multidown,
       then at 15 and 17; in its other two stall windows at 13 to 19); port 1 in mbist and port 2 in inplace the
       same way
   * - ``make bench-mutant-one-below`` at 94f6e75
     - PASS
     - multidown, mbist and inplace each fail at the check; "the mutant fails every listed run"
   * - ``make bench-mutant-one-below`` on the testbench of c905572 (the target's make file and change added to a
       checkout of c905572)
     - FAIL, as it must
     - "the bench passed the mutant"
   * - ``signoff run signoff/ldr_top.toml --only lock,design,bench,coverage,mutants`` on bc1e253
     - 5 passed
     - bench 17 of 17 items; lines 98.93% (1,205 of 1,218), branches 98.77% (480 of 486); mutants 27 of 30 and
       20 of 20, survivors 10, 18 and 29 as before; ``bench_port_gbps=940.8 bench_latency_cycles=8
       bench_resume_cycles=43``
   * - ``signoff run signoff/ldr_tile.toml --only lock,design,bench,coverage,mutants`` on bc1e253
     - 5 passed
     - lines and branches 100% (240 of 240, 68 of 68); mutants 28 of 30 and 19 of 20, survivors 8, 31 and 101 as
       before

The test command of CI (``.ci/run``, empty HOME, niced beside the bench build of c905572's testbench) passed on a
clean clone of 94f6e75 in 54 min 28 s: function checks, the flow of both levels to GDS, the flow gate, the
equivalence of both routed netlists, early sign-off, the floorplan checks and the interface maps. The top's DEF
(MD5 ad7e300a...) and the tile's GDS (66a379d6...) are the files of 7955d12.

On that CI build, an electrical-only run of the sign-off command (``--only electrical``, 28 min) tried the
port-buffer tool row again: ``OPEN electrical 24 of 25 items passed``, ``port_buffers: 5248 ports meet logic with no
buffer or pad between``, the same lane outputs as in the run of 7955d12.

The sign-off command's own mutant draws were unchanged by the new check: the same survivors remain, and the draw does
not contain this change. The RTL, the constraints and the flow did not change, so the layouts and the sign-off runs of
7955d12 were not made again.
