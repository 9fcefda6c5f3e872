Top: timing at placement and the first clock tree
=================================================

Runs t08 to t14 placed the top with the RTL as it now stands and the routed slice's views, at the slow
corner with ideal clocks, and t14 built the clock tree. Paths that start or end inside a slice are timed
by the slice's view and hold no top logic besides a port buffer, so they are counted apart below.

Paths before
------------

Run t08 (RTL before the changes below, WNS -120.2 ps, TNS -43.0 ns) failed on four kinds of path.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - from
     - to
     - slack (ps)
   * - ``u_slice*/eng_req_index[25]`` (inside the slice)
     - ``eng*_req_index[25]``
     - -120.2
   * - ``tri_ready``
     - ``u_merge.g_engine[*].distance``
     - -82.0
   * - ``attr_req_valid``
     - ``u_attr.held_count``
     - -76.1
   * - ``u_merge.g_engine[*].read_select``
     - ``u_merge.g_engine[*].distance`` (ripple adder)
     - -75.1
   * - ``u_attr.load_ptr``
     - ``u_attr.attr_rsp_data`` (10:1 select)
     - -53.7

Synthesis saw the slice's own path to ``eng*_req_index`` as out of reach and relaxed the whole clock,
which left ripple adders in the merge.

Cause and fix
-------------

* Synthesis now takes the slice as an untimed black box (``flow/top/top.mk``). The layout still times
  every path across the slice pins by the view.
* ``vc_merge`` numbers each engine's next triangle and tests the window by comparing high and low
  parts of the number with the output pointer, so no subtraction lies on the issue path. Room for an
  issued triangle is counted from registers against the output register and two skid entries, so
  ``tri_ready`` no longer reaches the issue decision. Triangles sent are counted a cycle late.
* ``vc_attr_return`` counts credits a cycle late and rebuilds this cycle's count from two flops, keeps a
  one-hot load pointer, writes zero beats into their entry, registers the engines' idle flags from the
  next state, and makes ``attr_rsp_ready`` the last select before the output register. The entries and
  the output register hold the inverted beat, so that QN drives the select and the port.
* ``vc_boundary`` gates the switched slices' scan outputs from a register of their own, a cycle behind
  the clamp, which sits by the scan pins on the die edge.
* Placement holds the attribute port registers, found from the ports, under the north edge, and moves
  each top chain's scan output buffer beside its port.
* ``constraints/vcache/flow.sdc`` bounds ``scan_en`` at 5 ns, because every sign-off mode holds it constant.

Port behaviour, order and the 8-cycle attribute latency are unchanged, and ``make bench`` passes all ten
runs after each change. The output stage lets the merge issue up to three triangles past the oldest one
not yet sent, one more than before.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - t08
     - t13
     - t14 (clock tree)
   * - WNS, all paths (ps)
     - -120.2
     - -132.0
     - -207.3
   * - WNS, paths of the top alone (ps)
     - -82.0
     - -33.3 (``scan_out[87]``)
     - -45.7 (``scan_out[80]``), -209.6 (``tok_valid``)
   * - TNS (ns)
     - -43.0
     - -3.3
     - -157.9
   * - cells after synthesis
     - 74,293
     - 64,638
     -

The remaining t13 misses are ``eng*_req_index[25]`` out of the slice (-132 ps) and the slices' input
setup from the engine ports (-55 ps), both of the slice's budget.

Clock tree
----------

t14 put the slices' clock pins at about 272 ps and the top's registers at a mean of 580 ps (SS) and 360 ps
(FF), against the view's insertion of 242 to 295 ps (SS) and 153 to 197 ps (FF). The register files were
held off the tree and hung on the nearest ungated leaf. Rechaining by clock leaf cut hold buffers from
16,883 to 2,569. Hold on the engine ports at the slice pins misses by 85 ps at FF, since the slice's view
asks for 237 ps of hold there, and it is left as the slice's. The top's registers spread from 326 to
607 ps, so port registers near the root clock 250 ps early (``u_token.held_count`` -210 ps).

Not run
-------

Global routing, detailed routing, antenna repair, fill, the final database and the GDS were not run.
The stages for them (``flow/top/global_route.tcl``, ``route.tcl``, ``final.tcl``, ``stream.py``) are
untested. Cells by unit came from a synthesis with the units kept, which adds inverters at their ports.
