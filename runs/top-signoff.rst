Top: whole sign-off of the frozen RTL
=====================================

Run t19 is the top at commit f838d2d, with the slice of run s34 as its
hardened block. ``signoff run signoff/vcache.toml -j 6 --record`` started at
18:54 on this machine. After 78 minutes every check but the constraint
audits (sdc, constrained, exceptions and clocks, which run after timing) and
the IR, routing, macro and level checks had given its verdict, and the audit
of ``func_sw_off`` at SS was still running 83 minutes after it started, when
this record was written; the other modes' audits had ended. That mode alone
holds the false paths through the 2,908 output pins of the switched slices,
which is the likely cause, and the next whole run should time it apart. The checks below are those that had ended.

Slack fails at three places, each listed in ``signoff/pending``:

- setup at SS, -79.3 ps over 1,353 endpoints, from the merge's run numbers
  into the fetch-ahead register files' write data, behind hold buffers that
  the register files' long clock leaves called for (review finding F1);
- output setup at SS, -24.0 ps on four ``tri_position`` bits from
  ``u_merge.out_entry``;
- hold at FF and TT, -7.1 ps on ``tok_valid`` into ``u_token.held_count``,
  which the flow's hold repair did not see, because it reads both corners in
  one session; the flow's own report gave -65.3 ps on the engine inputs, which
  one corner at a time do not miss.

DRC fails on 85,362 V6 spacing markers in the grid's via arrays (the top
grid joins M2 to M7 in one ``add_pdn_connect`` without a cut pitch, where the
M6 to M7 connections of the other grids have one) and on 24 M4 spacing
markers over slice 0, which are not yet traced. Equivalence, the RTL and
netlist simulations, crossings, the grid, LVS, power, parasitics, electrical
and corners pass.

The command's own lines, as far as the run had come::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 23 s
   PASS  size         2 of 2 items passed, 60 s
           note: cells inside vcache_slice are not counted
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  structure    6 of 6 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 226 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 83 more
   PASS  equiv        6 of 6 items passed, 227 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 83 more
   PASS  crossings    5 of 5 items passed, 294 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  gatesim      20 of 20 items passed, 463 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  placement    4 of 4 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 805 s
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 8 (all): rtl/vc_index_in.sv:72: u_slice1.u_index_in.remain[10] stuck at 0 in 'remain >= REMAIN_BITS'(3)', in the logic of u_slice1.u_index_in.left_two (Yosys's $ge, pin A, bit 1
           note: survivor 21 (all): rtl/vc_rf_128x64.sv:11: u_token.in_data[33] inverted at pin wdata_in of u_token.u_queue.u_macro
           note: survivor 28 (all): rtl/vc_merge.sv:204: u_merge.g_engine[3].held[5] inverted (Yosys's $dff, pin Q, bit 5 of 7)
           note: survivor 96 (control): rtl/vc_slot_table.sv:158: u_slice3.u_slot_table.count[1227] stuck at 0 in 'count[s][COUNT_BITS-1:2] - 1'b1', in the logic of u_slice3.u_slot_table.high_down (Yosys
           note: survivor 99 (control): rtl/vc_engine_state.sv:43: u_config.g_engine[1].u_state.state[2] stuck at 0 in 'ENABLED: if (write_enable && !write_bit) state_next = DRAINING;', in the logic of u
           note: survivor 102 (control): rtl/vc_attr_return.sv:190: u_attr.zero_mark[1] stuck at 0 in 'write[j] || zero_mark[j]', in the logic of u_attr.g_entry[1].u_entry_gate.enable
           note: survivor 106 (control): rtl/vc_merge.sv:131: u_config.g_engine[0].u_state.slice_rst_n stuck at 1 in '!slice_rst_n[k]', in the logic of u_merge.g_engine[0].clear
           note: survivor 107 (control): rtl/vc_slot_table.sv:158: bit 0 of a constant inverted in 'count[s][COUNT_BITS-1:2] - 1'b1', in the logic of u_slice2.u_slot_table.high_down
           note: survivor 108 (control): rtl/vc_attr_return.sv:72: 'held_count == COUNT_BITS'(RSP_ENTRIES - 1) && !accept' stuck at 0 in 'assign ready_next = held_count < COUNT_BITS'(RSP_ENTRIES - 1) || 
   PASS  grid         9 of 9 items passed, 1986 s
   PASS  lvs          7 of 7 items passed, 2569 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: vcache_slice
   FAIL  drc          3 of 5 items passed, 4258 s
           fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (246.73, 194.74) in vcache, (246.70, 194.74) in vcache, (246.73, 192.44) in vcache and 21 more; stock blocks have none
           fail rule/V6.S.1-2-3: 85362 of 'Min. spacing between V6 : 45nm' at (363.71, 220.86) in vcache, (363.85, 220.86) in vcache, (363.78, 220.86) in vcache and 85359 more; stock blocks have none (in
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 541 of the die's 2701 windows; --seed draws others
           note: 745540 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 4259 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64, vcache_slice, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 4648 s
   PASS  electrical   19 of 19 items passed, 4649 s
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        44 of 54 items passed, 4652 s
           fail setup/func/SS: -0.079291 ns (at least 0), u_merge.g_engine[0].number[10]$_DFFE_PP_/QN to u_merge.g_bank[2].u_bank.u_macro/wdata_in[63]; 1353 of 49297 endpoints miss, by 61.52 ns in all
           fail output_setup/func/SS: -0.023973 ns (at least 0), u_merge.out_entry[11]$_DFF_P_/QN to tri_position[11]; 4 of 1704 endpoints miss, by 0.04666 ns in all
           fail hold/func/TT: -0.004605 ns (at least 0), tok_valid to u_token.held_count[7]$_DFFE_PP_/D; 3 of 49296 endpoints miss, by 0.01067 ns in all
           fail hold/func/FF: -0.007122 ns (at least 0), tok_valid to u_token.held_count[7]$_DFFE_PP_/D; 22 of 49296 endpoints miss, by 0.04815 ns in all
           fail setup/func_sw_off/SS: -0.079291 ns (at least 0), u_merge.g_engine[0].number[10]$_DFFE_PP_/QN to u_merge.g_bank[2].u_bank.u_macro/wdata_in[63]; 1353 of 49297 endpoints miss, by 61.52 ns in
           fail output_setup/func_sw_off/SS: -0.023973 ns (at least 0), u_merge.out_entry[11]$_DFF_P_/QN to tri_position[11]; 4 of 1704 endpoints miss, by 0.04666 ns in all
           fail hold/func_sw_off/TT: -0.004605 ns (at least 0), tok_valid to u_token.held_count[7]$_DFFE_PP_/D; 3 of 49296 endpoints miss, by 0.01067 ns in all
           fail hold/func_sw_off/FF: -0.007122 ns (at least 0), tok_valid to u_token.held_count[7]$_DFFE_PP_/D; 20 of 49296 endpoints miss, by 0.04792 ns in all
           fail hold/scan_shift/TT: -0.004605 ns (at least 0), tok_valid to u_token.held_count[7]$_DFFE_PP_/D; 3 of 49296 endpoints miss, by 0.01067 ns in all
           fail hold/scan_shift/FF: -0.007122 ns (at least 0), tok_valid to u_token.held_count[7]$_DFFE_PP_/D; 22 of 49296 endpoints miss, by 0.04815 ns in all
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: vcache_slice
           note: the worst paths are in /var/cache/vcache/build/signoff/vcache/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      14 of 14 items passed, 4652 s
           note: one set of RC rules serves the slow and the fast corner
