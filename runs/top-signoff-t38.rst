Release attempt on run t38
==========================

``make signoff SIGNOFF_FLAGS=--release`` was started at 15:12 on a fresh clone of commit 227e3c5 with an empty build folder.
It rebuilt both levels through GDS in 22 minutes, and the rebuilt DEF and netlist of each level are byte for byte those of runs s37 and t38, so the runs below judge the design of record.
The slice's power check alone then ran for 31 minutes, and the top's release run stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and refuses ``--record``.
Commit a3c20f4 drops ``--record`` from release runs, the clone was brought to that commit (no stage's inputs changed, so nothing was rebuilt), and the rest of the recipe was run by hand in the same clone from 16:38, as the Makefile of that commit has it: the top's release run, the slice's release run 110 minutes later, the project's scripts, and the IR sum.

Slice
-----

``signoff run signoff/vcache_slice.toml -j 4 --release`` ran from 18:28 to 20:12 beside the top's audits and ended in SIGNOFF PASS, 28 checks passing (setup +11.0 ps at SS, hold +7.3 ps at FF, 76.284 mW, the record check within 2% of ``runs/signoff.csv``)::

   SIGNOFF PASS vcache_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that has no locked limits beside it; ``signoff run ... --only lock`` in the working checkout passes at both levels on the same files.

Top
---

``signoff run signoff/vcache.toml -j 10 --release`` ran from 16:38 to 20:44 (4 hours 6 minutes).
The machine's memory in use read at most 40 GB of the 47 at two-minute intervals.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - check
     - verdict
     - lines of the report
   * - rebuilt, design, size, structure, placement, crossings, bench, coverage
     - pass
     - bench 15 of 15, crossings 5 of 5
   * - equiv, rtl, gatesim
     - pass
     - 6 of 6 each, compared with ``scan_en`` = 0; gatesim 24 of 24
   * - mutants
     - pass
     - 2 of 2, survivors 22, 99 and 107 accepted by the check (C19)
   * - grid, macros, parasitics, electrical, corners
     - pass
     - grid 9 of 9, macros 15 of 15, electrical 19 of 19, corners 14 of 14
   * - slack
     - pass
     - 54 of 54; setup +1.5 ps at SS, hold +1.4 ps at FF, the same figures as the slack check alone on run t38
   * - lvs
     - pass
     - 7 of 7
   * - routing
     - pass
     - 6 of 6
   * - drc
     - pass
     - 3 of 3 on 541 of 2,701 windows, 6,308 s; the first DRC run on run t38's layout
   * - sdc, constrained, exceptions, clocks
     - pass
     - sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15, after 14,742 s
   * - power, ir
     - pass, but see below
     - 51.519 mW for the top with the four slices at 0 W; IR drop 1.25% on VSS at ``rebuffer18255``
   * - levels
     - fail
     - ``fail vcache_slice: no run of its own has judged this GDS``
   * - record
     - fail
     - ``fail power_mw: 51.519, recorded as 356.65 (within 7.13)``

::

   SIGNOFF FAIL vcache (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, antenna, faults

Both failures come from the order of the runs, not from the layout.
When the top's power check ran (28 minutes in), the slice's folder held only the run of its power check alone, which the top does not take as the slice's run: it drew each slice at 0 W, so its power is 305 mW short of the record and its IR drop leaves out the slices' current through the top's mesh.
The levels check failed in the same way, although the slice's release run had passed on the same GDS 32 minutes before the top's end, so the top does not take the slice's verdict at its own end, as the Makefile had assumed; when it reads it was not measured.
The IR figures of this run are therefore not the top's; those of record stay the IR check alone on run t38 with the slices' power (VDD 1.67%, VDD_SW 1.79%, VSS 1.67%, ``runs/top-closure-t37.rst``).

``make ir-total`` after the runs failed for the same reason, 10 items passing and 8 failing::

   FAIL VDD u_slice0 power: 0.000 mW in build/signoff/vcache/ir/VDD.tcl, 76.284 mW in build/signoff/vcache_slice/report.json: the two runs are not of the same slice

Commit dc6113e runs the slice's whole run first, then the scripts, then the top's run.
From an empty build folder that is about 22 minutes of layout, 1 hour 45 minutes for the slice (its run took 1 hour 44 minutes at 4 threads beside the top's audits), 8 minutes of scripts and 4 hours 6 minutes for the top, about 6 hours 20 minutes in all; it has not been run.

Scripts
-------

The project's scripts on the same clone, from 20:12 to 20:20, all passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - result
   * - ``make ci-supplies``
     - slice 3 of 3, top 8 of 8; u_slice2 and u_slice3 on VDD_SW, u_slice0, u_slice1, the top's cells and the eight register files on VDD, VSS common
   * - ``make equivalence``
     - EQUIVALENT at both levels, 25 s each
   * - ``make slice-scan-flush``, ``make top-scan-flush``
     - 16 chains and 4,124 bits; 88 chains and 24,302 bits; each broken chain fails alone
   * - ``make four-state-netlist``
     - four resets, ``tok_ready`` 6 cycles after the release, the first triangle after 13
   * - ``make power-x-netlist``
     - 15,328 of 15,328 registers and clock gates of each switched slice unknown while off; 128 triangles at one a cycle 149, 131, 217 and 240 cycles after the enable packet; 6,146 triangles and 6,146 beats checked
   * - ``make flat-timing``
     - setup +0.6 ps at SS, hold +2.3 ps at FF in every mode; across the slice edges +18.1 and +14.4 ps
   * - ``make top-port-clocks``
     - 0 of 992 port registers beyond 35.7 ps of the mean at SS, worst +18.8 ps

Not run: ``make handoff``'s reports, whose timing and IR reports would come from this top run with the slices at 0 W.
