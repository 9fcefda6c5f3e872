First whole sign-off of the slice
=================================

Run s27 is the slice as a clean flow makes it at commit 6f162dc (the same
figures as s26), and the first whole ``signoff run`` of any level was made on
it, with 4 cores. It took 61 minutes, and the main process peaked at 10.9 GB.

Verdict
-------

::

   SIGNOFF FAIL vcache_slice (not signed off): 21 passed; failed: gatesim, ir,
   drc, lvs, slack, electrical, record

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - check
     - what failed, and the cause
   * - slack
     - ``setup/func/SS: -0.038908 ns, tri_ready to u_tri_queue.u_near_gate.u_icg/ENA``, 25 of 32,001 endpoints.
       The tree clocks the triangle queue's output gates about 140 ps ahead of their registers.
   * - gatesim
     - every netlist run with a random start state stopped at the first clock edge on
       ``vc_attr_return.sv:259``. The design's assertions were live before the synchronous reset had
       reached the units, and the RTL fails the same way with a random start state.
   * - electrical
     - ten hold buffers (``HBxp67``) from the repair after global routing drive up to 29.3 fF against
       23.04 fF, with slews up to 530 ps against 320 ps.
   * - ir
     - ``drop/VDD: 0.712%`` and ``drop/VSS: 0.663%`` against the slice's 0.6%, worst at clock leaf
       buffers in the middle of the slice, with the M6 pins as ideal sources.
   * - drc, lvs
     - the GDS in the build folder was older than the DEF (2,066,611 shapes missing), because the
       stage that rebuilt the DEF did not rebuild the GDS. Neither deck judged the layout.
   * - record
     - no row in ``runs/signoff.csv``; the next whole run is made with ``--record``.

Checks that passed include equivalence (``equiv``, ``rtl``), crossings, the grid, the bench,
coverage, parasitics, corners, power, routing, sdc, constrained, exceptions, clocks and mutants.
The mutant check passed with seven survivors noted, five of them in the slot table's
reference counts and one in the index input's grant logic; they still need sharper tests.

Fixes that followed
-------------------

The RTL changes and the bench change are in ``slice-rtl-freeze.rst``. Hold repair after global
routing is now followed by ``repair_design`` with 20% slew and load margins, at both levels.
The grid and the GDS rule are in the README's status and in ``slice-rtl-freeze.rst``.
