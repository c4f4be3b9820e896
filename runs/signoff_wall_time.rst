Wall time of make signoff
=========================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record FLOW_THREADS=8 FLOW_CPUS=0-7`` ran once from a clean checkout of
commit a1465d5 with an empty build folder, on this machine (15 cores, 47 GB), beside lighter work on the other cores.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Note
   * - tile: synthesis, layout to GDS, views
     - about 4 min
     - 8 threads
   * - top: synthesis, layout to GDS (ECO included)
     - about 9 min
     - 8 threads; both layouts equal the working build's
   * - tile sign-off, every check
     - 17 min
     - SIGNOFF PASS
   * - top sign-off to the end of the timing sessions
     - 2 h 27 min
     - slack, corners, electrical, ir, drc, lvs and the rest
   * - top exceptions audit
     - over 68 min for shift alone
     - the modes run one after another; shift had not ended at this stop, func and capture had not started

The layouts and the tile take half an hour. The top's run holds a 25 GB process for its whole length and runs its
timing sessions (14 GB each) one at a time, so it does not go faster with more cores on this machine. With the
exceptions audit at over an hour a mode, the top alone needs more than six hours, and ``make signoff`` does not fit
in five. Not tried: running the tile's sign-off and the top's layout side by side (the top's levels and power checks
read the tile's finished run, so the top's sign-off must wait for it), and splitting the top's run by
``--only`` across two sessions.

The own checks that ``make signoff`` runs after the sign-off take minutes: four-state, scan shift, SLVT, insertion,
port buffers and the floorplan checks ran on the working build of the same layouts, and flat timing (3 min) on the
fourth run's netlists and parasitics.
