Top sign-off, run t29
=====================

Run t29 is the top at commit 7e8e8b0 with the slice of run s36 (``runs/top-closure-t29.rst``).
Its final database is 347 MB.

Whole run
---------

``signoff run signoff/vcache.toml -j 8 --record`` started while the slice's whole sign-off of run s36 was still in its constraint audits, and while the project's flat timing, equivalence and picture jobs ran beside both.
After 9 minutes the machine ran out of memory, and the kernel ended the command's own process (8.3 GB resident), so the run gave no verdict.
Until then it had passed these checks:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - check
     - verdict
     - lines of the report
   * - lock, rebuilt, design, size, structure, placement, crossings
     - pass
     - placement 4 of 4, crossings 5 of 5
   * - bench, coverage
     - pass
     - bench 15 of 15, coverage 3 of 3
   * - equiv
     - pass
     - 6 of 6, compared with ``scan_en`` = 0, the scan outputs not compared

The cause was running too much at once, not the design: the command reserves about 60 bytes for each byte of the database, and 22 more for each timing run.
The constraint audits, mutants, gate-level simulation, DRC and the rest of the whole run were not reached, and the remaining session time did not allow a second whole run.

Runs of some checks
-------------------

``signoff run signoff/vcache.toml --only slack,electrical`` on run t29, in a folder of its own::

   PASS  electrical   19 of 19 items passed, 1955 s
   FAIL  slack        52 of 55 items passed, 1962 s
     fail pending/hold/*: nothing fails under the pending row vcache:slack:hold/*: remove the row
     fail setup/func/SS: -0.005427 ns (at least 0), tok_valid to u_token.held_count[6]$_DFFE_PP_/D;
          1 of 49029 endpoints miss, by 0.005427 ns in all
   figures: period_ns=0.714 setup_slack_ns=-0.005427 hold_slack_ns=0.001949

The hold row was taken off the pending list.
