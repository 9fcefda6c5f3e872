Slice: whole sign-off of the frozen RTL
=======================================

Run s34 is the slice at commit f838d2d: the RTL as frozen, the 272.16 x
168.48 um outline, M5 straps at 2.7 um and buffered outputs. ``signoff run
signoff/vcache_slice.toml -j 6 --record`` took 67 minutes and peaked at
13.2 GB in its main process. One item failed, which ``signoff/pending`` now
lists, so the verdict with that list is OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - s27 (6f162dc)
     - s32 (680810b, flow as in db87c6d)
     - s34 (f838d2d)
   * - setup at SS
     - -38.9 ps
     - passes
     - +21.1 ps
   * - hold at SS and FF
     - passes
     - passes
     - +18.3 ps and +5.3 ps
   * - IR drop, VDD and VSS
     - 0.712% and 0.663%
     - passes
     - 0.341% and 0.345% (at most 0.6%)
   * - clock pin slew at TT
     - passes
     - 70.1 ps on 47 pins (at most 60)
     - 50.7 ps
   * - port registers' skew at SS
     - passes
     - passes
     - 15.8 ps (at most 35.7)
   * - netlist simulations
     - fail at the first edge
     - 20 of 20
     - 20 of 20
   * - DRC and LVS
     - stale GDS
     - pass
     - pass
   * - port buffers
     - pass
     - 137 ports without one
     - 1 port (``tri_position[383]``)
   * - mutants caught, all and control
     - passes
     - passes
     - 86.7% and 85%
   * - verdict
     - FAIL (7 checks)
     - FAIL (clocks, electrical)
     - FAIL (electrical), OPEN with the pending row

The clock slew of s32 did not come back in s34, whose tree was built on a
different placement, and no setting of the tree was changed between them, so
it stands as a risk that the next closure round must remove with a slew aim
in the tree builder. The seven surviving mutants, five of them in the slot
table's reference counts, still need sharper tests.

The command's own lines (notes about the kit shortened)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 50 s
           note: the design has 71353 of the 146000 cells planned
   PASS  structure    6 of 6 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        13 of 13 items passed, 84 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  crossings    2 of 2 items passed, 179 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 459 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 521 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 634 s
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
           note: fakeregfile_64x64 is not placed at this level, so its views were not compared
   PASS  rtl          6 of 6 items passed, 882 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   FAIL  electrical   12 of 13 items passed, 910 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tri_position[383]
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 913 s
   PASS  slack        36 of 36 items passed, 916 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 917 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      20 of 20 items passed, 1428 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  routing      5 of 5 items passed, 1613 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 1632 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1914 s
           note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 96 pin shapes on M6
   PASS  drc          3 of 3 items passed, 2274 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 96 of the die's 476 windows; --seed draws others
           note: 70540 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2441 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 11 (all): rtl/vc_slot_table.sv:157: u_slot_table.count[1309] inverted in 'count[s][COUNT_BITS-1:2] + 1'b1', in the logic of u_slot_table.high_up (Yosys's $add, pin A, bit 3 of 6
           note: survivor 14 (all): rtl/vc_slot_table.sv:223: u_slot_table.hit_slot[18] inverted in '16 * g + int'(hit_slot[c][3:0])', in the logic of u_slot_table.group_low (Yosys's $add, pin B, bit 2 o
           note: survivor 17 (all): rtl/vc_slot_table.sv:146: 'dropped_valid[k] & (dropped_slot[k] == SLOT_BITS'(s))' inverted, in the logic of u_slot_table.dropped
           note: survivor 26 (all): rtl/vc_slot_table.sv:221: bit 7 of a constant inverted in '16 * g + int'(hit_slot[c][3:0])', in the logic of u_slot_table.group_near (Yosys's $add, pin A, bit 7 of 8)
           note: survivor 94 (control): rtl/vc_index_in.sv:74: 'left_one | grant_several' stuck at 0 in 'grant_pending & (left_one | grant_several)', in the logic of u_index_in.taken_open
           note: survivor 102 (control): rtl/vc_slot_table.sv:157: u_slot_table.high_up[100] stuck at 0 (Yosys's $add, pin Y, bit 4 of 6)
           note: survivor 105 (control): rtl/vc_slot_table.sv:158: u_slot_table.count[502] stuck at 1 in 'count[s][COUNT_BITS-1:2] - 1'b1', in the logic of u_slot_table.high_down (Yosys's $sub, pin A, bi
   PASS  exceptions   3 of 3 items passed, 4025 s
   PASS  clocks       10 of 10 items passed, 4026 s
   PASS  constrained  19 of 19 items passed, 4026 s
   PASS  sdc          20 of 20 items passed, 4029 s
           note: the design's flow.sdc names constraints/vcache_slice/flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vcache_slice (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
