Top: first synthesis of the full RTL
====================================

The first synthesis of ``vcache`` took the four slices as one hardened block,
timed by the slice's placed view at the slow corner
(``vcache_slice_SS.lib``, written from the slice's clock tree stage), with the
flow constraints of the top. A second synthesis kept the units as modules
(``make top-count``) to count cells by unit.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20

   * - unit
     - cells
     - area (um2)
     - estimate
   * - ``vc_attr_return``
     - 39,726
     - 6,940
     - 20,000
   * - ``vc_merge``
     - 9,251
     - 2,920
     - 6,000
   * - ``vc_boundary``
     - 5,604
     - 800
     - 9,000
   * - ``vc_token_queue``
     - 598
     - 360
     - 4,000 with the decoder
   * - ``vc_retire``
     - 509
     - 72
     - 2,500 with configuration and reset
   * - ``vc_config``
     - 180
     - 22
     -
   * - ``vc_reset_sync``
     - 23
     - 4
     -
   * - top level
     - 34
     - 117,659
     - 600 for the triangle output
   * - total
     - 72,737
     - 131,178
     - 48,000

The top level's area is that of the four slices and the eight register
files, and the counts leave out the cells inside the slices. The flat
netlist had 74,817 cells, 21,265 of them registers, the slices and register
files among them.

The top is 52% over the plan's 48,000 and nearly twice the requirements'
38,000. The attribute return is the difference: its ten 1,024-bit response
entries and their select take 39,726 cells against 20,000. The top's
sign-off configuration allows 76,000 cells, so the count fits with 2% to
spare. Synthesis estimates the clock as missed by 32 ps, on the path from
the slice's ``eng_req_slot`` pin through the top to ``eng1_req_slot``,
which the slice's output budget and the top's port budget share.

Not checked
-----------

The slice view rests on a placed slice whose clock is not routed, and on the
SRAMs' typical-only view. No layout of the top was run in this record.
