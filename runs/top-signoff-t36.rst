Top sign-off, run t36
=====================

Run t36 is the top at commit 4f45068 (``runs/top-closure-t36.rst``), with the slice of run s37.
Its final database is 272 MB, against 347 MB on run t29, since the routing guides are dropped.

``signoff run signoff/vcache.toml -j 12 --record`` started at 00:41 while the slice's whole run of s37 was in its last 11 minutes, and ran alone after that.
The memory in use on the machine read between 19 and 37 GB of the 47 each time it was looked at, so the two runs fitted side by side with the smaller databases.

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
     - 2 of 2, survivors 22, 99 and 107 accepted by the check (C19)
   * - grid, parasitics, electrical, macros, power, corners
     - pass
     - electrical 19 of 19, macros 15 of 15, corners 14 of 14
   * - slack
     - pass
     - 54 of 54, setup +1.4 ps at SS on ``attr_req_valid`` into ``u_attr.requested[1]``, hold +2.0 ps at FF on ``attr_req_vertex[9]`` into ``u_attr.req_vertex[9]`` (the same in the three modes)
   * - lvs
     - pass
     - 7 of 7
   * - routing
     - pass
     - 6 of 6
   * - ir
     - open
     - 0 of 3: ``drop/VDD: 2.0779 % (at most 1.8), 14.5 mV at u_slice0 (144.72, 270.889)``, ``drop/VDD_SW: 1.917 %, 13.4 mV at u_slice3 (581.616, 92.329)``, ``drop/VSS: 2.2667 %, 15.9 mV at u_slice2 (581.591, 266.873)``, each under its pending row
   * - drc
     - pass
     - 3 of 3 on 541 of 2,701 windows, 6,384 s
   * - sdc, constrained, exceptions, clocks
     - pass
     - sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3, clocks 15 of 15, after 16,910 s
   * - levels
     - fail
     - 1 of 2: ``fail pending/*: nothing fails under the pending row vcache:levels: remove the row``

Every check but the four constraint audits had ended after 6,384 s (106 minutes), DRC the last of them.
The audits run one tool a mode, each on one thread, and the three started side by side at 01:16.
Each writes a line for every data pin and then makes two passes over the ports.
The first pass over the top's 6,939 ports went at 35 to 60 ports a minute and took about two and a half hours, and the second about one and a half.
All four audits passed, for the first time at the top, and the whole run ended after 16,910 s (4 hours 42 minutes)::

   PASS  exceptions   3 of 3 items passed, 16876 s
   PASS  clocks       15 of 15 items passed, 16881 s
   PASS  constrained  26 of 26 items passed, 16884 s
   PASS  sdc          29 of 29 items passed, 16910 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row vcache:levels: remove the row
   SIGNOFF FAIL vcache (not signed off): 28 passed; failed: levels; open: ir; not applicable: frozen, antenna, faults, record

The levels check itself passed on the slice's SIGNOFF PASS of run s37.
It failed only on its pending row, which the command reads when a run starts: the row stood in the list at 00:41, since the slice's run had not ended then, and was taken off when it had.
Apart from that row, nothing in the run failed, and IR drop, under its pending rows, is the one open item.

Setup, the one miss of run t29 (C21), passes in sign-off, as it does in the flow (+2.4 ps at SS) and in flat timing (+1.7 ps at SS).
The IR figures are run t29's to the last digit, since the grid, the cells' places and the power are unchanged.

IR drop
-------

``make ir-maps`` draws each rail's drop from the voltage reports of this run and of run s37 into ``runs/ir`` (``scripts/ir_map.py``), with the worst point of each in ``runs/ir/worst.txt``.
The top's VDD_SW report holds only the two slice terminals, so it has no map.

.. image:: ir/vcache_VDD.png
   :width: 600
   :alt: static drop on VDD at the top of run t36

.. image:: ir/vcache_VSS.png
   :width: 600
   :alt: static drop on VSS at the top of run t36

Each pixel is 1 um and shows the worst pin in it, from dark blue (none) to red (the map's worst); grey has no supply pin of the top, such as the slices and the register files.
On both rails the drop rises from the bump feed points, the blue spots in the spine, towards the slices' supply terminals and the register files, and the worst points are the slices' terminals.
``make ir-total`` on this run and run s37 adds the top's drop at each slice terminal to the slice's own: VDD 2.33% at ``u_slice0`` and VDD_SW 2.17% at ``u_slice3`` are within 2.4% at peak, and every slice on VSS is over it (2.43% to 2.61%).

::

   PASS VDD u_slice0: top 14.545 mV (2.078%) at u_slice0/VDD (144.720, 270.889) ... + slice 0.255% = 2.332% at peak
   PASS VDD_SW u_slice3: top 13.419 mV (1.917%) at u_slice3/VDD (581.616, 92.329) ... + slice 0.255% = 2.172% at peak
   FAIL VSS u_slice2: top 15.867 mV (2.267%) at u_slice2/VSS (581.591, 266.873) ... + slice 0.344% = 2.611% at peak
   14 passed, 4 failed
