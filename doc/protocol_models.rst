Remap protocol models
=====================

The remap protocol is checked with two small Murphi models under ``model/protocol/``, run by the
rumur model checker. ``make model`` builds and runs both, then runs each of them once more with
every protocol variant listed in ``mk/model.mk`` switched to a faulty reading, and fails if a
model reports an error or a deadlock, if a variant is not caught, or if a summary line is
missing. It is not part of CI.

Message model
-------------

``remap_messages.m`` holds the remap manager, two tiles, their ingress, the drain buffer with its
gather and scatter paths, and the MBIST start arbiter with a TAP and a register-port source. The
units talk through the same signals as the design: stall, build and commit travel to the tile in
a command queue, the tile answers with its drained and built flags, which the manager sees
through a register, and words move under in_ready grants. A command that a tile does not expect
in its state (a stall while stalled, a commit while running, a commit before the shadow is
built or of another mask, a commit over a window that holds words) is an error.

It checks:

* ownership: at most one of the two ports and MBIST holds the buffer, and no word waits in a
  buffer that nobody holds;
* data and order: every word reaches its tile exactly once and in the order in which the port
  accepted it, whether it came on the direct path or through the buffer;
* deadlock: every state other than a settled one has a successor, and the state graph has no
  cycle, so every remap ends in RUN or FAILED with the buffer released and every accepted word
  delivered. A failed port has lane_active 0.
* requests: a port is in FAILED only while its last register request, less every lane that has
  gone down since, leaves fewer than four lanes, so no request is lost on the way to FAILED.

Port 0 starts in INIT and gets two lane events (a lane going down, a lane recovering or a
register request), two words and a window of one word. Port 1 starts in RUN, gets one lane event
and no words, and is there to collide with port 0 for the buffer. Lanes 0 and 1 of each port can
go down and three further lanes stay healthy, so the port runs at k = 5, one lane-down leaves
four lanes and two leave three. The buffer holds two entries and the gather chain one. Each MBIST
source starts once.

This size covers the joins (a second event before the stall, during the drain, during the
build, in the cycle of the commit and during replay), the request that leaves fewer than four
lanes, a second request during the failure replay, the drain after it or the empty build, the
unchanged-mask remap, FAILED and its recovery by a request, the initial build, and MBIST starts
from both sources against a remap.

Pipeline model
--------------

``remap_pipeline.m`` follows one port cycle by cycle: the rx_ready flop, the ingress register,
the tile window (A and B), its calendar and sent mask at four slices a word with k = 3 before and
k = 2 after the remap, the gather stage and SRAM write register, a single-port ring of five
entries, the SRAM output and read registers and one scatter stage. One rule firing is one clock
cycle, and its inputs are the source offer, FIFO room for each lane and the lane-down. Only the
stalls of the specification are modelled: in_ready from a flop, the stall, rx_ready falling when
the drain ends or at the stop threshold (scaled to the ring size less the four words that can be
on their way), writes finishing before the first replay read, and replay reaching the tile only
under in_ready.

It checks that every slice leaves on its lane in stream order within an epoch (so no word is
lost, duplicated or reordered), that no word arrives at a full window, that the commit drops no
unsent slice, that the ring never overflows and that no replay read is issued while a gathered
write is pending. A liveness property requires that every offered word reaches the tile and the
remap ends. A run with cover properties added showed that the reachable states include replay
reads, two or more entries in the ring, the stop of rx_ready at the threshold, a partial beat
left at the end of a drain, and traffic on the k = 2 calendar.

Results
-------

Both runs use four threads on three cores of a shared machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - remap_messages
     - 36,732,076
     - 174,843,621
     - 261 s
     - no error
   * - remap_pipeline
     - 2,860
     - 47,832
     - below 1 s
     - no error

Each variant below is the protocol with one rule read differently, as the contract text alone
allows. The checker finds a counterexample for each (``make model`` fails if it does not), and
each counterexample is a test case in ``tests/cases/``. The first two were found before the
protocol rule was fixed in the model, and the others were written as variants to show that the
checks see the fault, except the request on the way to FAILED, which is the rule that the model
held before it was brought in line with the remap manager of the design. The traces differ from
run to run, because the checker runs on four threads.

.. list-table::
   :header-rows: 1

   * - variant
     - counterexample
     - test case
   * - manager acts on drained or built without knowing that its last command reached the tile
     - the initial build of port 0 is restarted by a PORT_LANES write, the manager sees built
       of the first build and commits while the tile still builds
     - model_stale_built
   * - buffer grant and MBIST start decided from each other's registered flags
     - a remap of port 1 and a TAP start in the same cycle both get the buffer
     - model_buffer_mbist_race
   * - buffer released once the last replay read is issued
     - port 0 fails by two lane-downs while it holds the buffer, its one gathered word is read,
       and replay done releases the buffer with the word still in the scatter chain
     - model_release_before_scatter
   * - replay-done as a one-cycle pulse given with the last read
     - port 1 fails by a request with the buffer but gathered no word, so no read and no pulse
       come and the port never leaves REMAP (a deadlock)
     - model_replay_done_empty
   * - failed port commits the empty mask without building it
     - the commit meets a shadow that was never built for the empty mask
     - model_fail_commit
   * - register request on the way to FAILED waits for FAILED
     - port 0 remaps without the buffer (port 1 or MBIST holds it) after a request for three
       lanes, a request for four lanes during the empty build is dropped, and the port fails
       with four healthy lanes requested
     - model_fail_request
   * - rx_ready held until the commit and replay reads started at the commit
     - a word still in the gather chain is written after the first replay read
     - model_replay_after_gather
   * - stop threshold three entries above the ring size less the words in flight
     - the ring overflows during a long drain with credits withheld
     - model_buffer_stop

Decisions
---------

The models had to fix the following points, which the specification states:

* The manager acts on drained or built only when they answer its last stall or build command.
  Both flags lag the command by the tile's input registers, so the manager waits out that delay
  after every stall, stall release and build pulse.
* The drain buffer grant and the MBIST start are decided in one place in the same cycle. A remap
  that asks in the cycle of a start gets the buffer and the start is refused.
* The buffer is released, and rx_ready may rise, only after the last replayed word has been
  taken by the tile, not when the last read is issued.
* Replay done is a level (the port's ring, read pipeline and scatter chain are empty and the
  gathered writes are finished), which the manager samples only in REPLAY. It is also true for a
  remap that gathered no word, and a replay paused by a join may already be done, in which case
  the port goes from the second commit straight to release.
* Replay reads start only after the ingress has stopped steering and the gather chain and write
  register are empty. With rx_ready falling when the drain ends, the shadow build is longer than
  the gather chain, so in practice the reads are not delayed.
* A failed port builds the empty mask and then commits it, because the commit copies the shadow.
* A lane-down in the cycle of a commit starts a new remap on the committed calendar.
* A port on its way to FAILED still takes up a new target, as in any other remap. During the
  failure replay the target is only recorded, and the replay runs to its end on the old
  calendar. The port then releases the buffer and drains, and the decision after the drain uses
  the target of that moment. A change of target during the build of the empty mask goes back to
  that decision. A target of four or more lanes is built and committed instead of the empty
  mask, a target equal to the active set resumes the port in place, and a shorter one builds
  the empty mask again.
* The stall is held high from reset to the first commit and in FAILED.
* A port whose target already has fewer than four lanes takes the buffer at the stall like any
  other, replays what it gathered and then fails.
* The pipeline model keeps two entries of slack at the specification's stop threshold, because
  the buffer count it compares includes the write of the same cycle.

Left out
--------

The first message-model runs with three words, three lane events, three weak lanes, a window of
two words and a full second port ran past five minutes (more than 90 million states), so they
were cut to the sizes above. The message model therefore does not cover two ports remapping
through the buffer one after the other with traffic on both, more than two events on one port,
or three lanes going down. A port that fails by lane-downs has used both of its events, so a
request during the failure path is covered only after a failure by a request. It does not model
cycle timing, so the lag of every flag is unbounded there, which covers more orders than the
design allows.

The pipeline model has a single port, one lane-down, no join and no MBIST. Its in_ready is the
conservative form (room for the word on its way and one more, without counting the retires of
the next two cycles), so it checks safety but not the throughput of one word a cycle. It does
not model the registered crossbar selects, the lane FIFOs and credits (FIFO room is a free
input), parity or the tags.
