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

``signoff run signoff/vcache.toml -j 6 --only ir,drc,lvs,routing,grid,power`` on run t29, in a folder of its own::

   PASS  grid         9 of 9 items passed, 868 s
   PASS  power        3 of 3 items passed, 1700 s
   PASS  lvs          7 of 7 items passed, 2089 s
   PASS  routing      6 of 6 items passed, 2294 s
     fail drop/VDD: 2.0779 % (at most 1.8), 14.5 mV at u_slice0 (144.72, 270.889)
     fail drop/VDD_SW: 1.917 % (at most 1.8), 13.4 mV at u_slice3 (581.616, 92.329)
     fail drop/VSS: 2.2667 % (at most 1.8), 15.9 mV at u_slice2 (581.591, 266.873)

Each slice counts with the 76.28 mW of its own run (s36).
Its DRC passed on 541 of the die's 2,701 windows in 7,424 s (``PASS  drc  3 of 3 items passed``), so the M4.W.3 markers of run t26 are gone on the current layout.

The project's sum of both levels' drops (``scripts/ir_total.py`` on these reports and run s36's):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rail
     - worst slice
     - top at its pins
     - slice's own
     - sum at peak (2.4% allowed)
   * - VDD
     - u_slice0
     - 2.078%
     - 0.255%
     - 2.332%
   * - VDD_SW
     - u_slice3
     - 1.917%
     - 0.255%
     - 2.172%
   * - VSS
     - u_slice2
     - 2.267%
     - 0.344%
     - 2.611%
