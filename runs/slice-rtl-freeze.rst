Slice: outline for 62% and the last RTL changes
===============================================

Runs s28 to s33 set the slice's outline for 62% utilization after routing and
made the last RTL changes that the first whole sign-off (``first-signoff.rst``)
asked for. Each run is the slice's whole flow, synthesis to fill, in a build
folder of its own.

Outline
-------

At 291.6 x 168.48 um the routed slice used 57.6% of its core. The width was
cut to 272.16 um (5,040 sites) at the same 624 rows, and the macro row's end
clearance went from 25 to 15 um so that the six pin channels keep 8.9 um.
The derivation is in the specification (Floorplan, Slice outline).

Alone, the narrower outline cost setup (run s30, -102.9 ps against -39.3 ps),
and the worst paths were again the triangle queue's clock gate enables.

Clock gate enables
------------------

The tree builder clocks a gate 120 to 145 ps ahead of the registers behind it,
measured on the routed slice::

   u_tri_queue.u_output_gate.u_icg       regs 408   gate 246.7 ps   registers 364.2 ps
   u_vertex_write.u_attr_head_gate.u_icg regs 1032  gate 219.1 ps   registers 363.8 ps

An enable from an input port then has about 130 ps after the port's budget.
Three fixes were tried.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - run
     - change
     - setup WNS at SS after routing
     - utilization
   * - s28
     - triangle queue registers clocked on any possible load, with ``tri_ready`` selecting hold or load at
       their data inputs
     - -70.0 ps (``eng_vtx_valid`` into the vertex write gate, then ``tri_ready`` into 1,224 hold muxes)
     - 62.5%
   * - s29
     - clock gates with more than 128 registers split by location before the tree (54 clones of 10 gates)
     - -115.7 ps; the clones were still clocked 130 ps early
     - 61.7%
   * - s30
     - neither, at the new outline
     - -102.9 ps
     - 61.9%
   * - s31
     - triangle queue output as a ring of three landing registers read through a select; vertex write entries
       clocked whenever ``eng_vtx_ready`` is high
     - +21.4 ps (worst ``u_slot_table.free_map``)
     - 61.7%

The s28 and s29 changes were dropped. The s31 change is the last RTL change
before the freeze (commit 680810b): no input port reaches a clock gate's
enable, and the bench's ten runs pass with unchanged figures.

Grid
----

The first whole sign-off read 0.71% of IR drop on VDD against the slice's
0.6%. Two grids were routed on the s31 RTL: M5 straps at half the pitch
(2.7 um, run s32, +19.6 ps, 61.8%) and M5 straps of 0.216 um at 5.4 um (run
s33, +13.9 ps, 61.8%). Both routed without violations. The drop of each is in
the README's status once sign-off has read it; the flow takes the 2.7 um
pitch, which puts a via stack under every second rail segment.
