Top: clock tree, routing and GDS
================================

Runs t16 to t18 took the top from placement through its clock tree, global
and detailed routing, fill and the merged GDS.

t16: routing at the first outline
---------------------------------

With 291.6 um slices the spine was 125.9 um wide and 82% full. Global
routing left 195 gcell edges over capacity, at the fetch-ahead buffer's
10 um pin channel (x 350 to 375 um, y 125 to 200 um) and at the attribute
pins on the north edge. Detailed routing stopped with 642 violations, most
of them on M4 and M6 beside the register files::

   [WARNING DRT-9910] 642 violations are left after 4 rounds; this call does not close the route.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. ...
   (most over u_token.u_queue.u_macro)

and extraction then refused the shorts (``RCX-0577 191 faults of the layout``).
The register files have all their pins on M4 along one edge, 210 pins over
33.6 um for the token queue, with a halo of 1.08 um for their escape.

t17 and t18: wider spine, wider halos
-------------------------------------

The slice's outline for 62% (``slice-rtl-freeze.rst``) widened the spine to
164.7 um at the same 2:1 die. The register files' halo went to 4.32 um and
the fetch-ahead buffer's pin channel to 20 um. The equivalence check of the
t16 netlist also showed that the clock tree stage had hung the register
files' clock pins on gated leaves: it took any leaf driven by a buffer, and
the tree builder also buffers below clock gates. The stage now takes only
leaves that reach the clock port through buffers alone (t18).

.. list-table::
   :header-rows: 1

   * - figure
     - t16
     - t17
     - t18
   * - global route overflow (gcell edges)
     - 195
     - 36
     - 16
   * - router violations
     - 642
     - 0
     - 0
   * - setup WNS at SS after routing
     - -207.5 ps (global route)
     - -187.2 ps
     - -160.9 ps
   * - hold WNS at FF
     - -59.9 ps (global route)
     - -85.3 ps
     - -78.3 ps
   * - GDS
     - none
     - merged
     - merged

What misses
-----------

The top's clock tree is 13 levels of ``BUFx12f`` deep to the ungated leaves
and four more below each gate, so its registers arrive from about 450 to
720 ps at SS. The attribute port registers are among the earliest (522 ps
against a mean of 610 ps), and their 464 ps budgets leave the input paths
``attr_rsp_ready`` and ``attr_req_vertex`` 150 ps short; hold repair also put
a 142 ps ``HB4xp67`` on ``attr_req_vertex``. The worst path is
``u_merge.out_ptr`` into the fetch-ahead register files' read address
(-160.9 ps). At FF the slices' registers are clocked about 80 ps after the
top's mean, so the engine inputs, which reach the slice pins through a port
buffer alone, miss hold by up to 78 ps against the slice views. Both are in
``signoff/pending`` and are the top's closure work: a shallower tree with
the port registers balanced to the mean, and the slices' clock pins set
against the top's mean at both corners.
