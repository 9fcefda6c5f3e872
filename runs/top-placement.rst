Top: first placements around the slice abstract
===============================================

Runs t02 to t07 placed the top's own cells with the four slices and the eight
spine macros fixed, at the slow corner, with the flow constraints
(``constraints/vcache/flow.sdc``) and ideal clocks. Every run used the same top
netlist. Run t02 used a stand-in abstract of the slice, with the port list of
the interface specification and pins spread evenly along both edges, and no
timing view of the slice, so the paths into and out of the slices were not
timed. Runs t03 to t07 used the slice's own abstract and its SS view, written
from the slice's clock tree database.

Attribute return guide
----------------------

In t02 the output registers of ``attr_rsp_data`` sat in the channel between
slices 0 and 1, about 180 um from their pins at the north centre, and the port
missed its budget by 42 ps. In t03 the cells of ``u_attr`` were held by an
inclusive region to the northern half of the spine. The response buffer then
crowded that half, so its select and reset trees grew long, and the slices'
return paths had to reach boundary registers that the region pulled away from
the slice pins:

.. code-block:: text

   u_reset.reset[2]         -> u_attr.attr_rsp_data[927]         -619.87  slack (VIOLATED)
   u_slice0/attr_rsp_data[743] -> g_boundary[0].u_boundary.rsp_data[743]  -647.49

Run t04 is t03 without the region, and t05 held ``u_attr`` to the whole spine
instead. Detailed placement of t05 stopped with DPL-0036 (81,333 sites short),
because the region's cells may only use rows inside it. The guide was removed,
and the placer is left free.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - run
     - WNS (ps)
     - TNS (ns)
     - cells
   * - t03, north half of the spine
     - -647.5
     - -450.2
     - 103,876
   * - t04, no guide
     - -225.4
     - -37.4
     - 89,248
   * - t05, whole spine
     - failed
     - failed
     - failed

Taller slice
------------

The slice grew from 162.0 to 168.48 um. The outline follows the abstract, so
the die became 726.34 x 363.17 um at 2:1, with a channel of 10.08 um and a
spine of 125.86 um. Slices are now placed on the 0.192 um grid of the M4 and
M6 tracks. The 8.64 um grid used before, which also kept the rows in step,
would have left a channel of 12.96 um against the limit of 12 um.

Worst paths of t06
------------------

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - from
     - to
     - slack (ps)
   * - ``scan_en`` (south centre)
     - ``u_slice2`` scan enable pin (outer edge)
     - -213.3
   * - ``attr_rsp_ready``
     - ``u_attr.attr_req_ready`` and the entry flags
     - -147.2
   * - ``tri_ready``
     - ``u_merge.g_engine[3].queued[3]``
     - -119.6
   * - ``u_attr.attr_rsp_data[217]``
     - ``attr_rsp_data[217]``
     - -72.7

The slice's scan enable pin lies on its outer edge, while ``scan_en`` enters at
the south centre, so it crosses the whole die to reach slices 2 and 3. The flow
constraints leave ``scan_en`` free at 357 ps, and this path is timed in
functional timing only there. In t02 the same port also reached ``scan_out`` of
slices 2 and 3 through their clamps, with 50 ps left between the input and
output delays.

Run t07 repeated t06 with a later SS view of the slice and the same floorplan.
Its WNS was -166.1 ps on the same ``scan_en`` path, and TNS grew to -70.0 ns
over more failing ends, which were not yet sorted by cause.

Not run
-------

No clock tree, routing, IR analysis or sign-off check was run on these
placements. The top netlist was synthesized with the slice as a black box,
before the slice's timing view existed. The feed points were written
(``build/vcache/power_sources.toml``) but not yet read by an IR run.
