Slice: first routing
====================

Runs s11 to s21 took ``vcache_slice`` from the clock tree database through
global routing on M2 to M6 (``make slice-grt``), and s20 on through detailed
routing, fill and the final database (``make slice-final``). Runs s11 to s15
were global routes of the clock tree database without repair, to find the
cause of the congestion. From s16 on the global route stage also repairs
slew, setup and hold on the global routes and routes the changes again.

First global route
------------------

Run s11 routed the s10 database and ended far over capacity. The overflow
lay in the east end of the macro row and in the 26 um strip between the last
attribute macro and the east edge::

   M3   1171331   519831   44.38%   0 / 8 / 8493
   M5   1211542   544199   44.92%   0 / 5 / 7024
   M6    760920   552107   72.56%   4 / 0 / 8939
   Total 4819392 2390160   49.59%   8 / 13 / 24884
   [WARNING GRT-1285] 1418 nets must cross the edge of the area from (263.9, 0.0)
     to (291.6, 20.5) um, but at these settings the router counts 1108 tracks across it

The macros block M1 to M4, so over the row M6 is the only horizontal layer
and M5 the only vertical one. Three things sent wires through that area. The
east ports were spread over the whole edge, so half of the return path's
1,408 wires had to reach pins beside the row. Left free, the placer put the
return registers into the strip east of the row, and with the pins moved up
(s13) the strip still held 714 flops of ``u_tri_queue`` and about 1,000
gates, whose wires ran up the strip or west over the macros. Later the gates
in front of the return registers gathered at the foot of one pin channel, and
the vertex write register filled the strip west of the row.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - run
     - change
     - overflow after it
   * - s11
     - none (s10 database)
     - 24,884 (layer total)
   * - s12
     - attribute beat pins above the row, other east ports beside it
     - 18,814 gcell edges
   * - s13
     - every east port above the row
     - 16,947 gcell edges
   * - s14
     - return registers, their output inverters held by a region to the east
       40 um above the row
     - 9,194 gcell edges
   * - s15
     - soft placement blockage on the strip east of the row
     - 4,390 tracks on 4,079 edges
   * - s16
     - repair on global routes; M5 and M6 adjustment 0.10 instead of 0.25
     - 80 tracks
   * - s17
     - new RTL; M5 and M6 adjustment 0.05
     - 58 tracks
   * - s18
     - the gate in front of each return register joins the region; M2 to M4
       adjustment 0.20
     - 22 tracks
   * - s19
     - west ports above the row as well, soft blockage on the west strip
     - 14 tracks
   * - s20
     - ports of both edges on the upper two thirds of the edge at the placer's
       spacing of two tracks, instead of every track above the row
     - 26 tracks

Over the macros M5 and M6 carry through wires alone and reach no pin, so they
keep 5% of their tracks in reserve, and M2 to M4 keep 20% for pin access in
the cell rows. Run s20 is kept over s19, because s19 had 1,300 to 1,500
pins on every track of 80 um of edge. Both leave single tracks over.

The 26 tracks left in s20 are single-track excesses on 26 gcell edges at the
pin edges of macros and in the pin channels. In the first route of s20, 24 of
the 29 were on M6. The router reports them as within the tracks that the
adjustment holds back::

   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.

The global route stage fails only where the router itself stops with
congestion. Its map is ``build/vcache_slice/grt_congestion.png`` (blue under
50% of capacity, green to yellow up to 90%, orange to 100%, red above). The
tiles over the macros read orange because M1 to M4 count as used there.

Detailed route and final database
---------------------------------

Run s21 routed s20 in detail on 8 threads in 15 s, with 0 violations in the
router's own check after 8 iterations, 1,319,548 um of wire and 1,295,275
vias. No antenna rule applies on ASAP7, and ``check_antennas`` found 0 after
global and after detailed routing. Filler cells, without decaps, fill every
row. The final database, DEF, netlist and SPEF were written before the
parasitics were extracted, and the timing below reads the SPEF back once for
each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - run
     - setup SS (ps)
     - TNS SS (ns)
     - hold SS (ps)
     - setup, hold FF (ps)
   * - s20, global routes
     - -168.7
     - -1,239.9
     - 14.8
     - 29.4, 8.0
   * - s21, extracted
     - -136.1
     - -839.5
     - 17.7
     - 61.0, 3.4

The worst setup paths at the slow corner after routing are those of the RTL
that is being reworked: ``eng_idx_valid`` to ``eng_idx_ready`` (-136.1 ps),
the tag match from ``u_index_in.lookup_index`` to ``u_tag_cam.result_*``
(-133.1 ps) and ``eng_req_ready`` to ``u_shade_queue.eng_req_index``
(-118.8 ps). The paths from ``scan_en`` to the clock gates' SE pins miss by
up to 132 ps. They are timed only in the flow constraints, which give
``scan_en`` the engine ports' 341 ps from the mean clock arrival while the
gates sit early in the tree. Mode ``func`` holds ``scan_en`` at 0.

The cell area is 14,990 um2 (108,591 cells, 16.8% SLVT), and the core is
62.4% full with macros and taps, over the specification's 62%. Setup repair
against the paths above accounts for part of that.

Later RTL
---------

Runs s23 to s25 took three later revisions of the RTL through the whole flow
with the same settings, together with the scan order by clock leaf and the
port buffers that sign-off asks for (see the scan record and below). The RTL
grew to 17,974 flops, and timing and area follow it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 12 12 12

   * - run
     - setup SS (ps)
     - setup FF (ps)
     - hold SS, FF (ps)
     - overflow
     - router DRC
     - core full
   * - s21
     - -136.1
     - 61.0
     - 17.7, 3.4
     - 26
     - 0
     - 62.4%
   * - s23
     - -230.8
     - 21.4
     - 22.5, 7.7
     - 87
     - 0
     - 63.7%
   * - s24
     - -167.3
     - -19.2
     - 21.3, 7.4
     - 11
     - 0
     - 65.3%
   * - s25
     - -143.9
     - 50.1
     - 24.2, 6.3
     - 7
     - 0
     - 65.5%

Sign-off's slack check on s24 (``--only slack,electrical``) failed setup at
SS by 157 ps (``u_tag_cam.result_slot`` to ``u_slot_table.sample_low``, 2,006
ends) and at TT and FF by 39 and 19 ps, from the third position copy to the
``tri_position`` registers, which the return-register region held at the
east edge, 230 um from the position copies. Run s25 leaves those registers
free and holds only the ``attr_rsp_*`` registers, and its FF setup slack is
50.1 ps. Sign-off was not run again on s25. Hold met at every corner in s24
(5.98 ps).

Sign-off's electrical check on s21 found 120 ports whose nets reach logic
with no buffer between, 105 inputs (``eng_idx_data``, ``grant_count``,
``tri_ready`` and others) and 15 of the 16 ``scan_out``, whose last flop's
QN also drives logic. The placement stage now puts a ``BUFx2`` behind each
input whose net reaches a gate, set dont_touch, and the stitch a buffer in
front of each ``scan_out``. The electrical check then passed on s24. In s24
that is 1,283 inputs, since the later RTL feeds the engine data into gates.

Not checked
-----------

The GDS (``build/vcache_slice/final.gds``) was streamed but no DRC or LVS
deck was run on it. The views for the top were written from the final
database, and the top was not rebuilt against them here. Timing after
routing rests on the SRAMs' typical-only view with a 10% derate, so every
SRAM path figure is an estimate.
