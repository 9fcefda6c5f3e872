Top closure, runs t23 to t26
============================

These runs take the top from run t22 (setup -48.8 ps at SS after the ECO, 33.9 ns of negative slack, IR drop 3.19% on VDD) through the RTL change of the attribute output stage, a designed clock tree, power straps over the spine, boundary columns, and decaps before routing.
Each was built from a clean top with ``make top-final top-gds`` on the slice of run s35, which no run changed.
Figures are the flow's own, read with the routed database's extraction one corner at a time, unless a line says sign-off.

RTL
---

The attribute output register became a two-entry FIFO, with the response buffer cut from ten entries to eight, so that ``attr_rsp_ready`` reaches 68 control flops and no data load enable (C9, R18).
Its last gate before each of those flops is a kept ``AO22x1`` select (R24): synthesis had folded the ready into next-state logic, about 250 ps against 180.
Every scan output is gated with ``scan_en`` and the ``scan_open`` registers are gone (C11).
Synthesis gives 58,275 cells (64,638 at run t22).

Clock tree
----------

Run t22's tree builder put the registers at 510 ps at SS after routing, 15 to 18 levels deep, and clocked each clock gate up to 150 ps before its registers.
``flow/top/clock_tree.tcl`` now lays the tree out down to one tap for each of 31 tiles of the spine, and the builder builds only the trees below the taps and the clock gates.
The reasons for each step came from the trials in an experiment build on the placement of the new RTL:

- With the slices' branches hung on the top's quarter nodes, the top's registers reached 374 ps and the slices' registers 466 ps, 92 ps later. Engine inputs, which reach the slices' registers through a port buffer alone, then missed hold by 77 ps at SS, and ``eng*_vtx_ready`` setup by 81 ps. The slices now hang on their own branches from the centre, ahead of shared delay stages, and the top is balanced to them.
- The 26 clock gates drove 20,264 of the top's 21,700 registers through two or three levels of tree each, and the registers on no gate arrived 70 to 130 ps early. Padding those leaves up to the median took the spread from 398.6 to 473.1 ps (5% to 95%) to 452.2 to 475.9 ps, but left each gate 150 ps ahead of its registers, and the enables of the boundaries' head gates missed by 95.5 ps. Cloning each gate into clusters of at most 32 registers, as ``ICGx4``, cleared the enables: the experiment's worst setup at the clock tree stage went from -111.6 to -75 ps, with only port paths left.
- A first pad loop moved a leaf's clock gates with its registers and pushed the 95th percentile to 588 ps; the pads now take registers only.

.. list-table:: Clock at SS, clock tree stage estimate
   :header-rows: 1

   * - figure
     - t22
     - t25
   * - mean register arrival
     - 510.0 ps after routing
     - 445.9 ps
   * - registers, 5% to 95%
     - 182.0 to 499.9 ps over the tree (CTS-0901)
     - 432.9 to 459.6 ps
   * - slices' clock pins
     - 263.6 ps
     - about 184 ps
   * - levels from the pin to a register
     - 15 to 18, shared down to the first split
     - root, trunk, centre, 5 delay stages, half, quarter, sub-quarter and tap (12 shared by every register of a tile), then one to three of the builder's levels, a gate copy and up to four leaf pads
   * - clock gates
     - 27
     - 864 (26 and 838 copies)
   * - hold buffers at the clock tree stage
     - 1,203 (experiment)
     - 603

The top's registers aim 20 ps (t25) and then 10 ps (t26) ahead of the slices' registers at SS.
At 20 ps the engine ports missed hold at FF by 2.6 ps in flat timing.

Power grid
----------

Measured apart on run t22's layout with the sign-off command's feed points and powers (an analysis of our own with the layout tool's solver, not the sign-off figure): VDD dropped 3.40% (the command's figure was 3.19%), 2.74% with M8 and M9 taken as ideal and 2.67% with M7 as well.
The worst points were register-file clock buffers in the fetch-ahead buffer's channel, 8 um along their rails from the nearest stack, so the drop was in the rails and stacks below M7.
With the spine's M5 and M6 straps on the placed top of the new RTL the same analysis gave 1.28% on VDD and 1.18% on VSS.
VDD_SW, 1.57% on run t22 and 0.21% with M8 and M9 ideal, fell to 1.20% with M9 over the switched slices carrying VDD_SW on two thirds of its pitch.
The sign-off figures are in the sign-off record.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow, gcell edges
     - router violations
     - setup after the ECO, SS
   * - t22
     - before this work
     - 22
     - 0
     - -48.8 ps, -33.9 ns
   * - t23
     - all of the above, M5 straps every 2.7 um, boundary columns of 12 um
     - 819 (1,067 in the experiment)
     - 382 Rect Only on M6
     - -357.9 ps, -8.4 ns
   * - t24
     - M5 straps every 5.4 um, switched columns 18 um with their clamps, reserve round the fetch-ahead buffer, 20 ps slice lead
     - 20
     - 138 Rect Only on M6
     - -35.4 ps, -1.17 ns
   * - t25
     - M6 straps centred on rails of their own net
     - 36
     - 0
     - -54.7 ps, -0.62 ns
   * - t26
     - boundary columns clear of the attribute port strip, scan inputs timed again in the flow, 10 ps slice lead
     - see below
     - see below
     - see below

Run t23's overflow lay in two places.
Along the east boundary columns, the clamps of slices 2 and 3 sat outside the columns, 30 um from the pins, so every bit ran from the pin to its clamp and back to its register.
Around the register files' pins, the M5 straps every 2.7 um put via landing pads on a fifth of M4's tracks at the rails.
Its ECO then put 2,799 hold buffers where the decaps left no room near their nets, and setup fell to -357.9 ps on ``u_slice1/attr_rsp_data`` into the boundary registers.
The reserve round the fetch-ahead buffer and the slice lead took that away in run t24.

The Rect Only markers were notches where a rail's via pad on M6 stuck out of an M6 strap that only overlapped it.
Centred on a rail of its own net, the strap holds the pad.

Sign-off run t25's placement check failed on 168 cells: the attribute port strip overlapped the north slices' boundary columns, and sign-off reads each region as a fence.
Run t26 ends the columns below the strip.
Flat timing on run t25 also showed the scan inputs into the slices' first scan flops missing setup by up to 1,012 ps in the functional modes: the timer checks a scan flop's scan input whatever ``scan_en`` holds, and run t25's flow had stopped timing the scan inputs. Run t26 times them again.

Database
--------

Run t22's final database was 603 MB, 1,366,377 of its 1,503,686 instances single-site fillers.
With decaps placed before detailed routing (126,283 of them, 35,711 um² on run t25) and fillers only in the gaps and the reserve, run t25's final database is 347 MB with 432,138 instances.
That is still over the 290 MB under which the sign-off command runs its three constraint audits side by side.

What misses
-----------

On run t25 after the ECO, all setup misses at SS end at the fetch-ahead buffer's write data: the merge's run numbers (-54.7 ps, 28 endpoints) and output pointer (-30.2 ps) through the window compare, the grant and the 4:1 select of 448 bits, and a hold delay cell of about 64 ps at each register-file input, which needs 50 ps of hold.
The cause is the depth of logic from the run numbers to the write data in one cycle, not the clock or the placement.
The fix is an RTL stage that registers the grant and the write entry, with a bypass for a triangle that becomes the output pointer in the cycle after its grant; it has not been made.
Before the ECO, the same paths stood at -32.1 ps; the ECO's 1,204 hold buffers cost them the rest.
