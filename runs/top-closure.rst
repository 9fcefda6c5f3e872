Top: closure after the first whole sign-off
=========================================

Runs s35 and t20 to t22 follow the whole sign-off of run t19 (``runs/top-signoff.rst``). They were
made on this machine with the flow's own threads (4, and 8 for routing). Figures are the flow's own
reports after the final stage, both corners in one session, unless a line names a single-corner
reading; those were read in OpenROAD with one corner loaded and the final SPEF, the way sign-off reads
them, by scripts that are not part of the project.

What the readings of run t19's layout showed
--------------------------------------------

- The register files' clock pins hung on register leaves came 40 to 90 ps after the registers' mean
  arrival at SS (575 to 626 ps against 534.6), and the registers on those leaves (``u_token.held_count``,
  ``u_retire.ret_ready``, ``u_merge.landing_bypass``) came 24 to 43 ps late with them. That is review
  finding F1.
- The fast corner's hold slack at ``u_merge.g_bank[1]`` write data was +30.4 ps with five hold buffers
  on the net, which cost 225 ps at SS on the top's worst setup path.
- The top's layout stages read the slice's slow timing view at the fast corner too: the make include
  passed one view, and the loader read it for both corners.
- The top's GDS placed slices 2 and 3 272.16 um west of their DEF place. The stream named the slice's
  LEF by a relative path, which KLayout resolves from the DEF's folder; it found no file, made a dummy
  macro of no size and mirrored the FN instances about their west edge. The stream's log said
  "Macro not found in LEF file: vcache_slice - creating dummy macro". Sign-off's DRC and LVS of run t19
  passed their GDS-against-database items on that GDS.
- KLayout's deck on a 21 x 21 um clip of the top's GDS round (246.7, 194.7) put all M4.S.2 markers of
  slice 0 at one SRAM's pin edge: the router's wire on ``rd_out[4]`` ends at the pin's end, 24 nm inside
  the SRAM, and the grid's via from an M5 strap to the SRAM's VDD rail, whose M4 begins 48 nm inside it,
  stands 37 nm away. The strap crossed the rail's end there.

Changes, in the order they were tried
-------------------------------------

Run t20 (flow of commit 0904512 before its ECO stage): each register file got its own leaf buffer, a
copy of the nearest ungated leaf buffer driven from the same net, and each corner read its own slice
view. Hold at FF read +1.9 ps after the tree, but setup after routing was -126.5 ps: the global routes, which the hold repair of that stage read, estimate the clock
wires about a third slower than the extraction. At the fast corner the clock reached a register file's
``wclk`` at 440.9 ps by the global routes and 375.1 ps after extraction, and hold buffers inserted for
the difference cost the setup paths into the register files and from ``attr_rsp_ready`` 60 to 150 ps at
SS. The same layout read at the tree's own placement estimate came to 361.6 ps.

Run t21 (commit 0904512): hold repair left the top's global-route stage, and a new ECO stage repairs
setup and then hold on the extracted routed database, lets only the cells that it adds or resizes move,
takes the wires off every net on such a cell and routes them again (2,997 cells, 5,360 nets, 0 router
violations, 29 s). Every stage reads the SDC again once its parasitics are in force. Setup after the
ECO was -66.9 ps, hold +4.3 ps at FF. Single-corner reading at SS, with the SDC read before the SPEF:
-62.7 ps on ``attr_rsp_ready`` into
``u_attr.out_data_n``, whose input budget is taken from a reference register at 577.4 ps (late derate)
against a capture clock of 498.0 ps (early derate).

Clock tree trials on the placement of run t21, the tree alone (``CTS-0901`` latency at SS):

.. list-table::
   :header-rows: 1

   * - trial
     - latency, ps
     - depth
   * - as run t21 (BUFx12f LVT, skew limit 30 ps)
     - 258.9 to 564.8
     - 21
   * - slices off the tree
     - 501.4 to 519.7
     - 18
   * - at most 120 um between tree cells
     - 232.2 to 546.9
     - 20
   * - leaf clusters of 32
     - 287.7 to 624.4
     - 21
   * - skew limit 60 ps
     - 224.1 to 531.5
     - 17
   * - cluster span at most 60 um
     - 252.8 to 566.5
     - 21
   * - no non-default rules
     - 258.9 to 564.8
     - 21
   * - BUFx16f and BUFx24 LVT
     - 275.4 to 598.9
     - 18
   * - BUFx12f SLVT
     - 182.0 to 499.9
     - 18
   * - BUFx12f, BUFx16f, BUFx24 LVT, skew limit 60 ps
     - 202.7 to 503.6
     - 16
   * - BUFx16f and BUFx24 SLVT, skew limit 60 ps
     - 196.2 to 496.2
     - 18

The registers' own tree is 15 to 18 levels deep with the slices taken off it, so the slices' insertion
delay does not set the depth. SLVT cells took the most off, and the skew limit stayed at 30 ps, since
sign-off holds port registers to 30 ps (5% of the period) of the mean.

Run t22 (commit a449782): the top's tree of SLVT BUFx12f. Mean register arrival at SS after routing
510.0 ps (581.6 on run t21), the register files 11 to 25 ps after it, setup after the ECO -48.8 ps with 33.9 ns of total negative slack, hold +1.8 ps at
FF and +21.2 ps at SS, 103,309 cells, 0 router violations. A second and a third pass of the ECO on this
database changed 450 and 78 cells and left setup at -49.1 ps, so the ECO runs once.

Where run t22 still misses setup at SS, single-corner reading, worst slack and endpoints by group:

::

   -49.4  1024 attr_rsp_ready -> u_attr.out_data_n[*]
   -47.6     3 attr_rsp_ready -> u_attr.requested[*]
   -47.0    10 attr_rsp_ready -> u_attr.ready[*]
   -41.4    29 u_merge.g_engine[*].number[*] -> u_merge.g_bank[*].u_bank.u_macro/wdata_in[*]
   -41.2     7 tok_valid -> u_token.held_count[*]
   -40.6     5 u_merge.out_ptr[*] -> u_merge.g_bank[*].u_bank.u_macro/wdata_in[*]
   -36.8     5 u_retire.sent_engine[*] -> u_retire.out_count[*][*]
   -35.5    10 u_merge.out_entry[*] -> tri_position[*]
   -34.9     1 u_slice2/tri_position[*] -> g_boundary[*].u_boundary.head[*]
   -31.6     7 g_boundary[*].u_boundary.rsp_data[*] -> scan_out[*]

``attr_rsp_ready`` enters at (375.5, 363.1) um on the north edge and reaches 1,024 response registers
spread along that edge, 76 um away at the farthest, through an input buffer, an OA21 and three levels of
buffers: about 190 ps of the 250 that its 464 ps input budget leaves, before uncertainty, setup and the
derates on 510 ps of clock.

Slice
-----

Run s35 (commit 0904512): SRAM pin edges kept 0.17 um from every M5 strap edge (the macros moved by up
to 1.728 um), every output that a register does not drive directly buffered, and a sink slew aim of
75 ps at SS. Setup +8.5 ps at SS and hold +3.7 ps at FF in the flow's report, utilization 62.0%
without fill, 86,630 cells, 0 router violations. Its whole sign-off is in ``runs/slice-signoff.rst``.
