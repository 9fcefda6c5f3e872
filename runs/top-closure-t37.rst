Top closure, runs t37 and t38: the mesh above the signal layers, and the clock buffers at the rail ends
=======================================================================================================

Run t37 is run t36's routed top (commit 4f45068) with its M8 and M9 mesh laid again after the ECO, at commit 8bb89ce.
Run t38 adds to run t37's ECO a move of the register files' clock buffers along their rows (below).
The slice is run s37's, unchanged.
Figures are the flow's own unless a line names the sign-off command.

The cause
---------

On run t36 sign-off read the top's static drop at the slices' supply terminals: 2.08% on VDD at ``u_slice0``, 1.92% on VDD_SW at ``u_slice3`` and 2.27% on VSS at ``u_slice2``, against the top's 1.8% (C10).
The spine's own drop had gone with its M5 and M6 straps (run t26), and on run t22's layout the VDD_SW terminal fell from 1.57% to 0.21% with M8 and M9 taken as ideal, so the mesh held most of what was left.
Its straps were 1.6 um wide in thirds of a 12 um pitch on both layers (VDD, VSS, and VDD_SW or nothing), 13% of each layer for each net, and sign-off takes M7, M8 and M9 at 0.40 ohm a square.

The change
----------

M9 runs north-south and needs only two nets in each part of the die: VDD and VSS over the west slices and the spine, VDD_SW and VSS over the switched slices.
It now has straps of 1.8 um in halves of a 6 um pitch, 30% of the layer for each net, with VDD_SW in VDD's place over the switched slices.
M8 runs east-west over the whole die and carries VDD to the cells east of the switched slices, so it keeps three nets in thirds of its 12 um pitch; its straps are 1.8 um wide, 15% of the layer for each net.

Two findings set this shape:

- The layout tool lays VDD_SW's M8 straps in a second pass, between the first pass's VDD and VSS straps, and leaves a strap out with no message when a gap is not over twice the 1.0 um spacing of wide metal.
  In scratch runs of the grid stage VDD_SW got its M8 and M9 at 1.6 um and 1.8 um every 12 um and at 1.0 um every 8.64 um, and none at 2.0 um every 12 um, 1.6 um every 10.8 um, or any width of 1.2 um and more at pitches from 7.2 to 10.2 um.
  M9 has no such limit, since each part of it is laid in one pass with its own spacing.
- With the new mesh in the grid stage (run t37a, not kept) placement moved 17,008 cells, and the routed top missed setup by 130.3 ps at SS: hold buffers on ``u_slice0/attr_rsp_data`` into the boundary registers ended far from their loads.
  With run t36's grid database the placement stage placed every cell where run t36 had, so placement follows the grid and is repeatable.

So the grid stage keeps run t36's mesh, which the placement follows, and a new stage after the ECO (``flow/top/upper_grid.tcl``, make target ``top-grid``) removes the M8 and M9 shapes, the vias above M7 and the supply pins on M9 from the routed database, and lays the new mesh in two passes, as the grid stage does.
The top routes signals on M1 to M7, and the M7 straps and every via below them stay, so no cell or wire moves.
The stage removed 9,510 shapes and vias and laid 30 M8 and 121 M9 straps for VDD, 30 and 211 for VSS and 29 and 45 for VDD_SW; each net is joined in one piece.
The bump feed points are read from the new mesh: 680 on VDD, 1,104 on VSS and 416 on VDD_SW (312, 584 and 416 before).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run t36
     - run t37
     - from
   * - setup at SS
     - +2.4 ps
     - +1.5 ps
     - flow, final report
   * - hold at FF
     - +2.3 ps
     - +2.4 ps
     - flow, final report
   * - setup at SS, sign-off
     - +1.4 ps
     - +1.1 ps
     - ``--only slack``, 54 of 54
   * - hold at FF, sign-off
     - +2.0 ps
     - +1.8 ps
     - ``--only slack``
   * - drop on VDD
     - 2.08% at ``u_slice0``
     - 1.67% at ``u_slice0`` (11.7 mV)
     - ``--only ir``
   * - drop on VDD_SW
     - 1.92% at ``u_slice3``
     - 1.79% at ``u_slice3`` (12.5 mV)
     - ``--only ir``
   * - drop on VSS
     - 2.27% at ``u_slice2``
     - 1.82% at ``regfile_clock_buffer_2`` (12.8 mV); 1.68% at the worst slice terminal
     - ``--only ir``
   * - cluster sum, worst slice
     - VDD 2.33%, VDD_SW 2.17%, VSS 2.61% (over)
     - VDD 1.93%, VDD_SW 2.04%, VSS 2.02%, all within 2.4%
     - ``make ir-total``
   * - grid
     - pass
     - pass, 9 of 9
     - ``--only grid``

Cells and signal wires are those of run t36, so the setup loss of 0.3 to 0.9 ps can only come from the extraction: the wider M8 straps lie over more of the M7 signal wires.
The worst paths are still ``attr_req_valid`` into ``u_attr.requested[1]`` in sign-off and ``tok_valid`` into ``u_token.held_count[4]`` in the flow.

``signoff run signoff/vcache.toml -j 12 --only ir,slack,grid,routing --out build/signoff_t37_check``::

   PASS  grid         9 of 9 items passed, 1136 s
   PASS  slack        54 of 54 items passed, 1264 s
   OPEN  ir           2 of 3 items passed, 1982 s
           fail drop/VSS: 1.8234 % (at most 1.8), 12.8 mV at regfile_clock_buffer_2 (368.226, 193.32)

The one point over
------------------

VSS is worst at ``regfile_clock_buffer_2``, a clock buffer of the register files, at the east end of a row in the spine (368.2, 193.3) um.
Within 2 um of it the drop averages 7.2 mV and the spine's cells at that height 3.7 mV, so the excess is local.
The row's VSS rail ends at x = 368.82 um, beside the register file, and its nearest connection upwards is the stack at the M7 strap at x = 363.78 um; the spine's next M5 strap of VSS lies at x = 369.39 um, past the rail's end.
The buffer and its two load buffers draw their current through 4.4 um of rail, at about 28 ohm/um for M1 and M2 together, about 8 mV.
``regfile_clock_buffer_3`` at the end of another row (368.2, 164.2) um reads 11.2 mV for the same reason.
A strap or stack at the rail ends beside the register files belongs in the grid stage, which moves the placement, so it needs the top built again and closed; a local stack on the routed database needs free M3 and M4 at those rail ends.
Neither is made; run t38 moves the buffers instead.

Run t38: the register files' clock buffers moved to the stacks
---------------------------------------------------------------

The ECO (``flow/top/eco.tcl``) now checks, after its hold and late clock repairs, each of the eight register files' clock buffers (``BUFx12f``, about 63 uA at peak, the most of any cell of the top).
It finds the stacks from the M2 rails upwards on the buffer's two rails, and a buffer whose farther rail has its nearest stack more than 2 um from the buffer's middle moves along its row, within 8 um, to the free place (fill and decaps aside) where that distance is least, if the move gains at least 1 um.
The fill and decaps there are taken out, detailed placement makes the buffer legal with every other cell held, and its two nets are routed again with the ECO's other nets.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - buffer
     - move (um)
     - farther rail to its stack before (um)
     - after placement (um)
   * - ``regfile_clock_buffer_0``
     - -3.456
     - 4.4
     - 1.0
   * - ``regfile_clock_buffer_1``
     - -1.674
     - 4.4
     - 2.8
   * - ``regfile_clock_buffer_2``
     - -4.050
     - 4.4
     - 1.6
   * - ``regfile_clock_buffer_3``
     - -1.890
     - 4.4
     - 2.6
   * - ``regfile_clock_buffer_7``
     - +1.512
     - 2.1
     - 1.0

Buffers 4, 5 and 6 (2.1 um) found no free place that gained 1 um.
The ECO changed 1,692 cells (1,687 on run t37) and routed 2,598 nets again (2,588), with no router violation and no antenna violation, and the upper grid stage and the final stage followed as on run t37.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run t37
     - run t38
     - from
   * - setup at SS, flow
     - +1.5 ps
     - +1.3 ps
     - final report
   * - hold at FF, flow
     - +2.4 ps
     - +2.4 ps
     - final report
   * - setup at SS, sign-off
     - +1.1 ps
     - +1.5 ps
     - ``--only ir,slack``, 54 of 54
   * - hold at FF, sign-off
     - +1.8 ps
     - +1.4 ps
     - ``--only ir,slack``
   * - flat timing, setup at SS / hold at FF
     - +1.3 / +2.1 ps
     - +0.6 / +2.3 ps
     - ``make flat-timing``
   * - drop on VDD
     - 1.67% at ``u_slice0``
     - 1.67% at ``u_slice0``
     - ``--only ir``
   * - drop on VDD_SW
     - 1.79% at ``u_slice3``
     - 1.79% at ``u_slice3``
     - ``--only ir``
   * - drop on VSS
     - 1.82% at ``regfile_clock_buffer_2`` (over)
     - 1.67% at ``u_slice0``; the top's cells 1.29% at ``rebuffer18255``, ``regfile_clock_buffer_3`` 1.28%
     - ``--only ir``
   * - cluster sum, worst slice
     - VDD 1.93%, VDD_SW 2.04%, VSS 2.02%
     - the same
     - ``make ir-total``
   * - top port registers
     - 0 of 1,004 beyond at SS, worst +18.8 ps
     - 0 of 992 beyond at SS, worst +18.8 ps
     - ``make top-port-clocks``
   * - supply check
     - pass
     - pass
     - ``make ci-supplies``

``signoff run signoff/vcache.toml -j 4 --only ir --out build/signoff_t38_ir`` (a first run of it, with the slice's sign-off report missing from that build folder, gave the slices no power and is not counted)::

   FAIL  ir           3 of 4 items passed, 2429 s
           fail pending/*: nothing fails under the pending row vcache:ir:*: remove the row

The three drop items pass (VDD 1.673%, VDD_SW 1.787%, VSS 1.675%); the one failure is the pending row, which the run read before the row was removed.
The slack of run t38 comes from ``--only ir,slack`` in a folder of its own, whose IR part is the uncounted run above.
Run t38 had no DRC run of the sign-off; its ECO's router reported no violation.
