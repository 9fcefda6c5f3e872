Top: whole sign-off of run t22
==============================

Run t22 is the top at commit a449782 (later commits change its flow only in comments), with the slice
of run s35 as its hardened block, whose own whole run had ended in SIGNOFF PASS. ``signoff run
signoff/vcache.toml -j 8 --record`` started at 00:27 on this machine. By 02:20 every check but the
constraint audits (sdc, constrained, exceptions, clocks), the IR drop of VSS, routing, levels and
record had given its verdict. The command then ran one step at a time: it reserves 60 bytes of memory
for itself and 22 for each OpenROAD run per byte of the routed database, which for this 600 MB
database is 36 and 13 GB against the 37.6 GB that it allows, while its processes held 16 and 3.3 GB.
The audit of ``func_sw_off`` at SS, the first to start, searched from about 100 of the 6,939 ports a
minute, so each mode's audit takes some 2.5 hours and the three take longer than a session. The run
was stopped before this commit; the rows of ``signoff/pending`` that start with 'tool:' say so, and
name what stands in.

.. list-table::
   :header-rows: 1

   * - figure
     - t19 (f838d2d)
     - t22 (a449782)
   * - setup at SS
     - -79.3 ps, 1,353 endpoints
     - -48.2 ps, 1,134 endpoints, 32.9 ns in all
   * - output setup at SS
     - -24.0 ps, ``tri_position``
     - -26.3 ps, ``scan_out[80]``, 6 endpoints
   * - hold at FF and TT
     - -7.1 and -4.6 ps
     - passes at every corner
   * - DRC
     - V6.S.1-2-3 (85,362) and M4.S.2 (24) on a GDS whose slices 2 and 3 lay 272 um west of their place
     - no rule broken on 541 of 2,701 windows; failed only on the two pending rows that nothing broke any more
   * - LVS
     - pass, on that GDS
     - pass
   * - mutants, all and control
     - pass, 9 survivors
     - pass, 9 survivors (6 caught since by sharper tests)
   * - IR drop, VDD, VSS and VDD_SW
     - not read
     - 3.63% and 3.01% on VDD and VDD_SW in the command's logs, VSS not read; with the wider bump array 3.19%, 2.69% and 2.32% (1.8% allowed)
   * - routing and levels
     - not ended
     - pass (in a run of their own)
   * - constraint audits
     - func_sw_off not ended
     - not reached
   * - port registers and clock slew (``make top-port-clocks``)
     - not run
     - 2 registers 54.8 and 50.3 ps before the mean at SS; slew 34.6 ps at TT

Setup misses on ``attr_rsp_ready`` into the 1,024 response registers (review finding C9), whose input
budget leaves about 190 ps for a fanout along the north edge. The output miss is ``scan_out[80]``,
which in the functional modes carries the engine ports' 286 ps budget, behind a response register of
``g_boundary[0]``. Hold, which run t19 missed on ``tok_valid``, passes once the register files have
their own leaf buffers and hold is repaired on the extraction.

The IR drop of VDD is worst at (368.2, 164.4) um in the spine and along the die's west edge, which
lies 63 um from the first column of VDD bumps; the bump array is centred and its points are three a
bump on one M9 strap. Both are for the next round, with the slice's own drop of 0.575% on top.

The port register check of the project stands in for the clock audit. Its only misses are the four
``scan_open`` registers of the boundaries, which drive ``scan_out`` and so count as port registers in
the functional modes: at SS those of ``g_boundary[2]`` and ``[3]`` are 54.8 and 50.3 ps early, at TT
the first 39.8 ps, at FF none is beyond 35.7 ps. The early run of the same constraints on the placed
top, which CI makes, passes sdc, constrained and exceptions, and flat timing finds no unconstrained
endpoint in any mode.

Checks run apart
----------------

On the same build, ``signoff run signoff/vcache.toml --only routing,levels -j 4`` passed both checks
in 19 minutes: every net routed with no open or short, and the slice's whole run of s35 passed on the
same GDS and RTL. After the bump array was widened to fifteen columns with feed points every 2 um
along the straps under each pad (commit d394c88, which leaves the layout as it was), ``--only ir``
read::

   OPEN  ir           0 of 3 items passed, 1418 s
           fail drop/VDD: 3.1909 % (at most 1.8), 22.3 mV at _074900_ (368.253, 164.43)
           fail drop/VDD_SW: 2.3233 % (at most 1.8), 16.3 mV at u_slice3 (581.616, 92.329)
           fail drop/VSS: 2.6883 % (at most 1.8), 18.8 mV at clkbuf_11_3__f_clk (358.128, 149.58)

The worst points lie in the spine, 17 um from the nearest VDD bump. There the top's cells reach M7
from their M2 rails only through via stacks at the M7 straps; the top's grid has no M5 or M6 straps
over its own cells, as the slice's has. That is the likely cause of what remains, and it was not
measured apart.

Surviving mutants
-----------------

The nine survivors of this run were put into copies of the RTL by hand. Sharper bench runs catch six
(8, 28, 96, 102, 107 and 108; commit bb9d177). The other three change nothing that a port can see,
by the following reasoning, which is not a proof:

- 21 inverts bit 33 of the token queue's write data. The decoder reads only bits 63 to 60, 47 to 40
  and 9 to 0 of a token, and the interface ignores bits that an opcode does not name.
- 99 forces bit 2 of engine 1's next state to 0 in the fall-back branch, which serves state codes 0,
  6 and 7. Bit 2 is already 0 for code 0, and engine 1, on the always-on rail, reaches only codes 0, 1
  and 4 after reset.
- 106 holds engine 0's slice reset high in the merge's clear term. That reset is the chip reset
  delayed by one register, so the mutant differs only in the first cycle after reset, when engine 0's
  merge registers can't change: no run is prefetched, none is queued, the boundary's ``tri_valid`` is
  cleared by the same reset, and nothing was sent the cycle before.

The command's own lines, as far as the run had come (survivor notes shortened)::

   signoff 1.6d: vcache (block, asap7); logs in /var/cache/vcache/build/signoff/vcache
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 41 s
   PASS  size         2 of 2 items passed, 89 s
           note: cells inside vcache_slice are not counted
   PASS  structure    6 of 6 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 250 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 83 more
   PASS  rtl          6 of 6 items passed, 266 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 83 more
   PASS  crossings    5 of 5 items passed, 496 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  gatesim      20 of 20 items passed, 533 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  placement    4 of 4 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 701 s
   PASS  grid         9 of 9 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 2150 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: vcache_slice
   FAIL  drc          3 of 5 items passed, 4140 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row vcache:drc:rule/V6.S.1-2-3: remove the row
           fail pending/rule/M4.S.2: nothing fails under the pending row vcache:drc:rule/M4.S.2: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 541 of the die's 2701 windows; --seed draws others
           note: 626214 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 4757 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each vcache_slice counts with the 75.57 mW of its own run
           note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       15 of 15 items passed, 4760 s
           note: fakeram_256x128 is not placed at this level, so its views were not compared
   PASS  parasitics   3 of 3 items passed, 5448 s
   PASS  electrical   19 of 19 items passed, 5449 s
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        50 of 55 items passed, 5457 s
           fail pending/hold/*: nothing fails under the pending row vcache:slack:hold/*: remove the row
           fail setup/func/SS: -0.048196 ns (at least 0), attr_rsp_ready to u_attr.out_data_n[984]$_DFF_P_/D; 1134 of 49297 endpoints miss, by 32.91 ns in all [open: -79.3 ps at SS in func and func_sw
           fail output_setup/func/SS: -0.026276 ns (at least 0), g_boundary[0].u_boundary.rsp_data[934]$_DFF_P_/QN to scan_out[80]; 6 of 1704 endpoints miss, by 0.0956 ns in all [open: -24.0 ps at SS 
           fail setup/func_sw_off/SS: -0.048196 ns (at least 0), attr_rsp_ready to u_attr.out_data_n[984]$_DFF_P_/D; 1133 of 49297 endpoints miss, by 32.88 ns in all [open: -79.3 ps at SS in func and 
           fail output_setup/func_sw_off/SS: -0.026276 ns (at least 0), g_boundary[0].u_boundary.rsp_data[934]$_DFF_P_/QN to scan_out[80]; 6 of 1704 endpoints miss, by 0.0956 ns in all [open: -24.0 ps
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: vcache_slice
           note: the worst paths are in /var/cache/vcache/build/signoff/vcache/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      14 of 14 items passed, 5457 s
           note: one set of RC rules serves the slow and the fast corner

The run was stopped at this point, in the audit of ``func_sw_off`` at SS.
