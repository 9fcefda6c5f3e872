Top sign-off, run t37
=====================

Run t37 is the top at commit 8bb89ce (``runs/top-closure-t37.rst``): run t36's routed layout with its M8 and M9 mesh laid again after the ECO, and the slice of run s37.
Its final database is 272 MB.

``signoff run signoff/vcache.toml -j 10 --record`` started at 08:06 with the list of open items of that commit, whose one top row covered IR drop.
It ran beside runs of single checks on run t38 (``--only``, in folders of their own) and, from 09:52, beside the slice's release run.
The machine's memory in use read between 14 and 44 GB of the 47 at two-minute intervals, the top's run alone about 22 GB through its audits.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - lines of the report
   * - lock, rebuilt, design, size, structure, placement, crossings
     - pass
     - placement 4 of 4, crossings 5 of 5
   * - bench, coverage
     - pass
     - bench 15 of 15, coverage 3 of 3
   * - equiv, rtl
     - pass
     - 6 of 6 each, compared with ``scan_en`` = 0, the scan outputs not compared
   * - gatesim
     - pass
     - 24 of 24
   * - mutants
     - pass
     - 2 of 2, survivors 22, 99 and 107 accepted by the check, as on run t36 (C19)
   * - grid, parasitics, electrical, macros, power, corners
     - pass
     - grid 9 of 9, electrical 19 of 19, macros 15 of 15, corners 14 of 14
   * - slack
     - pass
     - 54 of 54
   * - lvs
     - pass
     - 7 of 7, on the new mesh
   * - routing
     - pass
     - 6 of 6
   * - ir
     - open
     - 2 of 3: ``drop/VSS: 1.8234 % (at most 1.8), 12.8 mV at regfile_clock_buffer_2 (368.226, 193.32)``, under its pending row; VDD and VDD_SW pass
   * - drc
     - pass
     - 3 of 3 on 541 of 2,701 windows, 6,165 s, on the new mesh
   * - sdc, constrained, exceptions, clocks
     - pass
     - sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15, after 16,347 s
   * - levels, goals
     - pass
     - levels 1 of 1 on the slice's SIGNOFF PASS of run s37, goals 4 of 4

The run ended after 16,347 s (4 hours 32 minutes), DRC the last of the checks before the audits at 6,165 s::

   PASS  exceptions   3 of 3 items passed, 16329 s
   PASS  clocks       15 of 15 items passed, 16332 s
   PASS  constrained  26 of 26 items passed, 16334 s
   PASS  sdc          29 of 29 items passed, 16347 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN vcache (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

It is the top's first whole run whose only miss is an item on the list of open items, and that item is the one point of IR drop on VSS.

The one item over its limit is IR drop on VSS at ``regfile_clock_buffer_2``, the register files' clock buffer at the end of a row whose VSS rail reaches its nearest stack 4.4 um away.
Run t38 (commit 4788832) moves that buffer and four others to their rails' stacks in the ECO, and sign-off's IR check on it reads VSS 1.67% (``runs/top-closure-t37.rst``); no whole run has been made on run t38.
