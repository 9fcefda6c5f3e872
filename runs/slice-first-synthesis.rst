Slice: first synthesis of the full RTL
======================================

Run s01 is the first synthesis of ``vcache_slice`` with every unit in place,
at ``CAM_ENTRIES`` = 128, the slow corner and the flow constraints
(``constraints/vcache_slice/flow.sdc``). A second synthesis of the same RTL
kept the units as modules (``make slice-count``) to count cells by unit. Its
total differs from the flat netlist by 3%, because logic is not optimised
across the kept borders.

Cells by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - unit
     - cells
     - area (um2)
     - estimate
   * - ``vc_tag_cam``
     - 36,276
     - 5,327
     - 31,000
   * - ``vc_slot_table``
     - 25,246
     - 3,259
     - 16,000
   * - ``vc_tri_queue``
     - 8,164
     - 5,369
     - 8,000 with the shade queue
   * - ``vc_shade_queue``
     - 3,245
     - 482
     -
   * - ``vc_read_path``
     - 3,652
     - 11,523
     - 5,500
   * - ``vc_vertex_write``
     - 2,395
     - 398
     - 3,500
   * - ``vc_index_in``
     - 1,785
     - 245
     - 2,000 with retire and control
   * - ``vc_lookup``
     - 317
     - 39
     -
   * - slice level
     - 18
     - 2
     -
   * - total (units kept)
     - 81,098
     - 26,643
     - 73,000
   * - total (flat, s01)
     - 84,700
     - 26,872
     - 73,000

Areas include the SRAMs at their Liberty area (1,376 um2 each): eight in the
read path and three in the triangle queue. The flat netlist of the same RTL
a few revisions later had 83,429 cells and 14,884 registers.

The slice is about 14% over the estimate. The slot table is the largest
miss (25,246 against 16,000): its 256 reference counts, the free map and
their update logic for three increments and three decrements a cycle are
larger than estimated. The tag CAM is 17% over. The slice stays below the
146,000 cells that its sign-off configuration allows, so the sizing
parameter stays at 128.

Timing at synthesis
-------------------

Synthesis estimates the clock of 714 ps as missed by 37 ps (FLOW-040). The
latest paths run from the slot table's counts to the shade queue and to the
free map, and from the CAM's replacement pointer to the stage 2 result
slot::

  Note: [FLOW-040] 84700 cells, 14328 of them registers, area 26871.6; the clock of 714 ps
        is missed by 37 ps, by an estimate of the layout
  Path from u_slot_table.count[161] to u_shade_queue.count[4]: arrives at 695.671,
        is needed at 658.474, slack -37.197
  Path from u_tag_cam.pointer[92] to u_tag_cam.result_slot[4]: arrives at 702.302,
        is needed at 667.096, slack -35.206

The SLVT share was 15.4% of cells, within the specification's 32%.

Not checked
-----------

Equivalence of this netlist with the RTL was not run here. The unit counts
rest on one synthesis with kept borders and are meant for sizing only.
