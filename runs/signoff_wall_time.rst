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

Release run
-----------

The same command ran once more for release 1.0, from a clean checkout of commit df0caa7, after the top's fill was
changed to decoupling cells first (runs/top_fill.rst). With an eighth of the fill cells, the top's timing sessions
took about 2.5 GB each instead of 14 GB, and the exceptions audit ran three modes side by side.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Step
     - Wall time
     - Note
   * - tile and top: synthesis, layout to GDS, views
     - 10 min
     - 8 threads, 11:25 to 11:36; both layouts equal the working build's
   * - tile sign-off, every check
     - 22 min
     - SIGNOFF PASS
   * - top sign-off to the end of the timing sessions
     - 32 min
     - slack, corners and electrical done at 1,922 s
   * - top exceptions audit, func, capture and shift side by side
     - about 92 min
     - 12:36 to 14:08
   * - top exceptions audit, mbist
     - about 90 min
     - 14:08 to 15:37, alone
   * - top sign-off, whole
     - 3 h 40 min
     - 11:58 to 15:38, SIGNOFF FAIL (clocks) with electrical open
   * - own checks and the routed floorplan checks
     - 4 min
     - 15:38 to 15:42
   * - make signoff, whole
     - 4 h 16 min
     - 11:25 to 15:42

So make signoff now fits in about four and a quarter hours. Most of it is the exceptions audit, which goes through
the top's 5,361 ports in each mode, and whose fourth mode waited for the other three. The tile's run with the release bar ran on
four more cores beside the top's, in 37 minutes.

Release 1.1 ran the same steps by hand from a clean checkout of commit 8556856, the top's sign-off under the release
bar, with the tile's run under the release bar and the top's hand-off views beside the top's sign-off
(release_1.1.rst): layouts 7 min, tile sign-off 15 min, top sign-off 3 h 15 min, own and floorplan checks 3 min 25 s,
3 h 40 min in all to the end of the checks. The hand-off then took 23 s and its read-back 1 min 16 s.

The sign-off run of commit b1890a0 (top_signoff.rst) ran from a clean checkout with an empty build folder: layouts
8 min 30 s (23:25 to 23:33), the top's sign-off with eight jobs 3 h 18 min (23:39 to 02:58; the mbist audit alone ran
from 01:33), the tile's sign-off with four jobs beside it 26 min, the top's hand-off views beside it 12 min, and the
own and floorplan checks 3 min 23 s. The tile's sign-off did not run ahead of the top's this time, since the top's
levels check read a copy of the identical tile's pass from the run of cc032dd; without that copy, the tile's 15 minutes
come first, and make signoff takes about 3 h 45 min.

Release 1.2 ran the same steps from a clean checkout of commit d630baf (release_1.2.rst): layouts 5 min 10 s, tile
sign-off 15 min 33 s, top sign-off under the release bar 3 h 36 min, own and floorplan checks 3 min 5 s, hand-off and
read-back 1 min 42 s, 4 h 2 min in all. The machine carried a second layout and partial sign-off runs beside it, which
took up to seven cores; the top's run was 18 minutes longer than that of b1890a0 on the same layout. A full sign-off of
a second top beside it does not fit in 47 GB: the kernel stopped the second run three minutes in, while the first
kept running.

Release 1.3 ran the same steps from a clean checkout of commit fc40471 (release_1.3.rst): layouts 5 min 59 s, tile
sign-off 16 min 36 s, top sign-off under the release bar 3 h 27 min 41 s, own and floorplan checks 3 min 17 s, 3 h 54 min
in all to the end of the checks. Four more draws of the deck ran beside it on up to six cores, and layout trials on
three more. Its hand-off stopped twice and ran at 7363430 in 31 s, with the read-back in 1 min 38 s.
