Sign-off excerpts from a clean build
====================================

These are the verdict lines of the sign-off command in a clean build of
commit aea557e, run as CI runs it (``make ci`` on a fresh clone, with an
empty HOME). The lock check was not applicable in that copy, which had no
locked limits beside it; the CI machine has them. No whole sign-off run has
been made at either level.

Sources of the slice, then the top (design, bench, mutants)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 384 s
   SIGNOFF PARTIAL vcache_slice (not signed off): 3 passed; not applicable: lock; ...
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 565 s
   SIGNOFF PARTIAL vcache (not signed off): 3 passed; not applicable: lock; ...

Early check on the placed slice, then the placed top (constraints and taps)::

   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 154 s
   PASS  constrained  19 of 19 items passed, 155 s
   PASS  sdc          20 of 20 items passed, 157 s
   SIGNOFF PARTIAL vcache_slice (not signed off): 4 passed; not applicable: lock; ...
   PASS  placement    2 of 2 items passed, 13 s
   PASS  exceptions   3 of 3 items passed, 219 s
   PASS  constrained  26 of 26 items passed, 221 s
   PASS  sdc          29 of 29 items passed, 228 s
   SIGNOFF PARTIAL vcache (not signed off): 4 passed; not applicable: lock; ...

The project's floorplan and flow checks::

   floorplan vcache_slice: 10 passed, 0 failed, 0 not listed as pending
   floorplan vcache: 12 passed, 0 failed, 0 not listed as pending
   FAIL setup: -39.3
   flow vcache_slice: 1 missed, status 0
   FAIL setup: -10.7
   flow vcache: 1 missed, status 0

Both setup misses are listed in ``signoff/pending``. The whole build took 28
minutes.
