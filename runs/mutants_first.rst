Mutants: first draw on the top
==============================

The first mutant run on the top, with the bench at twelve runs, caught 21 of 30 in the draw over all modules (the bar is
26) and passed the control draw. The survivors sit in single instances (one port or one lane), in the test-mode reset
bypass, in MBIST's SRAM select and compare, in the TAP's Exit2-DR transition and in the register port's error response
during a core reset. Each gets a better test: every port and lane exercised alike, a faulty SRAM model controlled from
the bench for MBIST, a short test-mode phase, a TAP shift through Pause-DR, and a core write during a core reset.

::

    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (5 others proved equivalent, 1 set aside)
