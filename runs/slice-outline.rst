Slice: outline from the first clock tree
========================================

The slice outline is set from the first placed area that holds the hold
buffers, the reset gates and the clock tree, so that the core is 62% full,
macros included, after routing. The first estimate was 291.6 x 162.0 um
(5,400 sites by 600 rows).

Runs s04 and s06 took that outline through placement, setup repair, the
clock tree and hold repair at the slow and fast corners. Run s06 is on the
later RTL (83,429 cells at synthesis):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - at the clock tree stage (s06)
     - area (um2)
     - share of core
   * - standard cells, with 864 clock buffers and 3,332 hold buffers
     - 14,009
     - 29.7%
   * - SRAMs (eleven fakeram_256x128)
     - 15,449
     - 32.7%
   * - taps and end caps
     - 211
     - 0.4%
   * - total in a core of 47,239
     - 29,669
     - 62.8%

So the first estimate is already over 62% before routing.

Derivation
----------

Cell area still grows from the clock tree to routing through setup repair
on routed wires. An allowance of 5% of the standard-cell area is taken for
that, so the routed area is 14,009 x 1.05 + 15,449 + 216 = 30,374 um2, and
the core must be 30,374 / 0.62 = 48,990 um2.

The width stays at 291.6 um. It holds the macro row of 11 x 16.72 um, six
pin channels of 9.2 um and margins of at least 25 um at both ends that keep M4 and
M6 free for the edge pins. A wider slice would also narrow the top's spine,
whose width is set by its north pins. The height therefore grows: 48,990 /
291.6 = 168.0 um, rounded up to whole rows, gives 624 rows of 0.27 um, or
168.48 um. That adds 3.6 um to the strip above the macro row, which holds
the CAM, the slot table and the queues.

The new outline is 291.6 x 168.48 um (49,129 um2).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - run
     - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ns)
   * - s05, placement
     - 291.6 x 162.0
     - 61.3%
     - -138.6
     - -146.1
   * - s06, clock tree
     - 291.6 x 162.0
     - 62.8%
     - -109.6
     - -386.2
   * - s07, placement
     - 291.6 x 168.48
     - 58.8%
     - -138.1
     - -125.1
   * - s08, clock tree
     - 291.6 x 168.48
     - 59.7%
     - -152.8
     - -398.5

With 5% growth to routing, s08 gives (13,686 x 1.05 + 15,449 + 216) / 49,129
= 61.1%. Hold meets at both corners after the tree (20.5 ps at the slow
corner, 5.1 ps at the fast one). The tree has 312 to 331 ps of insertion
delay and 19 ps of skew.

The worst setup path after the tree is ``eng_idx_valid`` to
``eng_idx_ready`` (-152 ps), and 4,000 more ends fail from ``scan_en``,
whose budget in the flow constraints the buffer tree doesn't meet. Both are
listed in the placement timing record with the fixes that they need.

A later revision of the RTL (86,427 cells and 15,434 registers at
synthesis, runs s09 and s10) reached 60.9% at the clock tree, which the same
allowance takes to 62.4% after routing. If that revision stands, the slice
needs five more rows (629 rows, 169.83 um).

Caveats
-------

The slack is 110 to 150 ps short at the clock tree, so the 5% allowance is
an estimate. The outline must be checked again once the RTL meets timing at
placement, and after the first routing. The SRAM timing rests on the kit's
single typical-only view with a 10% derate, so every SRAM path figure is an
estimate. No routing was run.
