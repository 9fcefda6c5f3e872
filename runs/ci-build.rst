Both levels: scan enable bounded in the flow
=============================================

Runs s26 and t15 are the slice and top as a clean build of the repository
makes them (``make ci`` on a fresh clone), after the flow constraints stopped
timing ``scan_en`` at the core clock.

Cause
-----

The flow constraints gave ``scan_en`` the engine inputs' budget of 341 ps at
the slice and 357 ps at the top. In a clean build of commit c80e30a the
worst slice path after routing was ``scan_en`` into the SE pin of a clock
gate in the vertex write path, and about 13,000 such paths failed::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_vertex_write.u_attr_head_gate.u_icg
                                  -148.86   slack (VIOLATED)

Repair spent its effort on these paths, which no sign-off mode times:
``func`` holds ``scan_en`` at 0 and ``scan_shift`` at 1 by case analysis, and
the enable changes only between shifts at 100 MHz. The top had the same
problem on ``scan_out`` and on the slices' enable pins.

Fix
---

The flow constraints of both levels now bound every path from ``scan_en``
by 5 ns with ``set_max_delay`` and give it no input delay, with the reason
beside it. The sign-off constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before (c80e30a)
     - after (s26, t15)
   * - slice setup WNS at SS after routing
     - -148.9 ps
     - -39.3 ps
   * - slice setup TNS at SS after routing
     - -710.2 ns
     - -0.4 ns
   * - slice hold WNS, SS and FF
     - +23.5 ps, +7.5 ps
     - +21.6 ps, +7.1 ps
   * - top setup WNS at SS after placement
     - -70.8 ps
     - -10.7 ps
   * - top setup TNS at SS after placement
     - -5.2 ns
     - -0.17 ns

The slice's worst path is now ``tri_ready``, an inner-edge input, into the
enables of the triangle queue's output clock gates (-39.3 ps), followed by
the tag match into ``result_slot``. The top's is ``attr_rsp_ready`` into the
attribute output register (-10.7 ps). The router reported no violation on
the slice. The top was not taken past placement in this build, and neither
level has been through the whole sign-off.
