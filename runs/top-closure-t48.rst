Top closure of the attribute port, runs t48 to t55
==================================================

Run t47 missed setup at SS by 29.3 ps in the flow and 29.9 ps in the sign-off's slack check, on the attribute port's inputs into ``u_attr`` (see the record of runs t39 to t47).
These runs change the attribute return's next-state logic, the top's clock tree and the ECO stage, and lay the top out again from synthesis.
All of them read the slice of run s40, which did not change.
Figures are the flow's own final report at SS for setup and at FF for hold unless a line names another source.

The cause
---------

An input of the port counts 464 ps from the reference register's clock at SS, and its hold counts from the same clock at FF.
Neither check credits the clock path that the reference register and the port's register share, so the 5% derates act on the whole latency of both, about 60 ps at SS (460 ps of latency) and 40 ps at FF (310 ps).
What is left bounds the sum of a path's setup slack at SS and its hold slack at FF, which no clock shift of one register changes much.
On run t47 that sum was -20.5 ps on ``u_attr.requested[1]`` and 0 to 16 ps on the ``attr_rsp_ready`` registers, read from the sign-off's reports of its slack check.

Two things took it away.
Synthesis had merged ``attr_req_valid`` three cells deep into the outstanding-request flags (AND2, two AO331 and an OA21, 148 ps at SS), and ``attr_req_vertex[8]`` entered the same cells, so the longest path at SS and the shortest at FF ran through the same gates.
And the port's 84 ungated registers sat on the taps of several tiles, from 22 ps before the reference register to 11 ps after it at SS, so hold repair padded an input's shared stem for its late registers at the cost of its early ones.

Changes
-------

- RTL (commit a00898f): ``attr_req_valid`` picks the next ``attr_req_ready`` and each outstanding-request flag in an instantiated AO22 select, between next states built from registers and ``attr_req_vertex``, as ``attr_rsp_ready`` already does at the output FIFO.
  A sequential equivalence of the module before and after (Yosys ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``, registers matched by name) proved all 31,994 points, and the same run with the select's inputs swapped left ``attr_req_ready`` unproven.
  The twelve bench runs pass unchanged. No input tells the two designs apart, so no bench run fails before the change.
- Clock tree: the 84 registers hang on one tap of their own (``clock_tap_attr_port``), at the mean of their places, after the top's delay stages and beside the halves.
  ``BUFx4f`` LVT pads go in at its input, one at a time, until its registers reach the mean of the top's registers at SS.
  LVT slows down more from FF to SS than the SLVT tree does, so the same registers come before the mean at FF, which is hold margin that costs their setup nothing.
- Engine output port buffers: kept as they stand, but raised to ``BUFx6f`` SLVT first.
- ECO: on each path that misses setup (or has less than the ECO's 5 ps), a hold buffer whose fan-out reaches that endpoint alone comes off, nearest the endpoint first, while the endpoint keeps the 5 ps hold margin and 1 ps more without the buffer's delay at FF.
  This runs before the ECO's repairs, and then in two more rounds, each on the extraction of the routed result: the second round also repairs setup and hold and routes what it touched, the third only takes off what the second padded beyond need.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 12 12

   * - run
     - change from the run before
     - setup SS
     - hold FF
     - hold SS
   * - t48
     - the RTL select (a00898f), and the port's registers on one tap fed like a tile's, SLVT pads: none went in, and the registers stood 17 ps before the mean
     - -24.8 ps
     - +1.8 ps
     - +16.5 ps
   * - t49
     - the tap after the delay stages with LVT pads, taken as 30 ps each: five went in and left the registers 13 ps before the mean
     - -2.2 ps
     - +2.6 ps
     - -0.3 ps
   * - t50
     - LVT pads taken as 18 ps (six, 4 ps after the mean), engine output port buffers raised
     - -21.9 ps
     - +4.4 ps
     - +6.9 ps
   * - t51
     - the ECO takes spare hold buffers off missing paths before its repairs (one came off)
     - -22.0 ps
     - +4.4 ps
     - +6.9 ps
   * - t52
     - the same again on the extraction after routing (53 came off)
     - -2.1 ps
     - +4.4 ps
     - +6.5 ps
   * - t53
     - the hold margin kept plus 1 ps in place of 3 ps, and only buffers whose fan-out reaches the one endpoint
     - -6.2 ps
     - +5.6 ps
     - +0.2 ps
   * - t54
     - the second round also repairs setup and hold
     - -20.9 ps
     - +5.0 ps
     - +6.9 ps
   * - t55
     - a third round that only takes spare hold buffers off
     - +4.4 ps
     - +5.0 ps
     - +6.9 ps

What each miss was
------------------

- t48: ``attr_rsp_ready`` into the group copies of the head pointer. With all 84 registers on one tap they came within 3 ps of each other, but the smallest sum of setup and hold slack on the port's inputs was still -7.5 ps, with 10 to 16 ps of hold left beside setups of -18 to -22 ps.
- t49: the smallest sum rose to 19.5 ps. ``u_attr.group_head[1]`` missed by 2.2 ps with 21.6 ps of hold, and ``eng1_vtx_ready`` by 1.9 ps behind a ``BUFx2`` RVT port buffer (62 ps at SS).
- t50 and t51: ``tok_data`` into ``u_token.in_data``. The ECO's own hold repair, which reads the global routes of what it changes, had put two more hold buffers on paths that the extraction gave 57 ps of hold at FF, for four in all and 250 ps at SS. Taking spare buffers off ahead of the repairs could not reach them, since the repair added them after.
- t52: the round on the extraction took 53 buffers off, and ``u_attr.group_head[2]`` alone missed, by 2.1 ps, with a 12.3 ps buffer that the 3 ps safety kept on.
- t53: the first round's setup repair, which took a different course after five buffers came off ahead of it, had rebuffered ``u_merge.out_ptr[15]`` into ``u_merge.bypass`` with ``BUFx2`` RVT and ``BUFx3`` buffers that the extraction read 6.2 ps short.
- t54: the second round's setup repair mended the merge, and its hold repair padded ``tok_data`` paths again (-20.9 ps).
- t55: the third round took 28 of those buffers off and routed 11 nets. The worst setup is +4.4 ps on ``u_attr.group_head[24]``.

On run t55 the ECO took 92 hold buffers off in all, repaired 1,503 cells, routed 2,516 nets and left no routing or antenna violation.
The attribute port's tap took six LVT pads, and its registers lay from 462.6 to 465.7 ps at SS against the top's mean of 460.1 ps, as the clock tree stage measured them.
The flow has 470,760 cells with fill and 56,870 um2 of cell area, at 92.8% of the core with the slices and SRAMs.

Sign-off of run t55, and run t56
--------------------------------

The whole sign-off of the top on run t55 (commit 947de17, a comment and the documents after commit 57d464f; the slice's whole run of run s40 beside it in the build) passed 21 checks, among them slack (54 of 54), electrical, LVS, gate-level simulation, mutants and power, and failed IR drop::

   PASS  slack        54 of 54 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  lvs          7 of 7 items passed, 1385 s
   PASS  power        3 of 3 items passed, 1487 s
   FAIL  ir           2 of 3 items passed, 2061 s
           fail drop/VSS: 1.8253 % (at most 1.8), 12.8 mV at regfile_clock_buffer_2 (368.226, 193.32)

Its timing put setup at +5.5 ps at SS and hold at +4.8 ps at FF in both functional modes.
The mutant check left survivors 22, 100 and 109, which ``make mutant-proofs`` proves equal from reset, and no longer mutant 8, which the order test's new trial catches.
The run was stopped during its DRC windows, about 50 minutes in, since the layout had to change.

``regfile_clock_buffer_2`` had found no free place nearer a stack on its own row in the ECO's rail step, and kept 4.4 um of rail to its VSS stack, as on run t37.
After the last round the ECO now tries the three rows either side too (run t56): the buffer moved 0.27 um across and 6.5 um along to 2.1 um from its stack, and buffers 1 and 3 to 1.0 um.
The rounds before are unchanged, and the flow's final report is the same as run t55's, setup +4.4 ps at SS and hold +5.0 ps at FF, with no routing violation.

Sign-off of run t56
-------------------

``signoff run signoff/vcache.toml -j 10 --record`` on run t56 (commit 6bd7749), with the slice's whole run of run s40 in the build, took 3 hours 27 minutes and ended::

   PASS  slack        54 of 54 items passed, 1019 s
   PASS  ir           3 of 3 items passed, 1967 s
   PASS  drc          3 of 3 items passed, 3525 s
   PASS  clocks       15 of 15 items passed, 12115 s
   PASS  constrained  26 of 26 items passed, 12117 s
   PASS  sdc          29 of 29 items passed, 12128 s
   PASS  routing      6 of 6 items passed, 12427 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail vcache_slice: build/signoff/vcache_slice/report.json says PASS, but changed since: rtl/vc_attr_return.sv
   SIGNOFF FAIL vcache (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

Setup is +5.4 ps at SS and hold +4.8 ps at FF in every mode, IR drop 1.676% on VDD, 1.789% on VDD_SW and 1.678% on VSS, DRC clean on 541 of 2,701 windows, LVS 7 of 7, power 365.64 mW, and the mutant check leaves survivors 22, 100 and 109 alone.
The slice's design list names ``rtl/vc_attr_return.sv`` too, so the slice's whole run of run s40, made before commit a00898f, no longer counts for the top.
The slice's whole run on the current sources (commit bf67aa8, 71 minutes at -j 12) then ended in ``SIGNOFF PASS vcache_slice: 28 passed``, with the same figures as run s40's first run.
The top's levels check alone, ``signoff run signoff/vcache.toml --only levels`` in a folder of its own, then passes (``PASS levels 1 of 1 items passed``).
The top's whole run has not been made again, so the top is not signed off.

Second whole sign-off of run t56
--------------------------------

``signoff run signoff/vcache.toml -j 10 --record`` on run t56 again, at commit f82b2d2, with the slice's whole run of commit bf67aa8 (run s40r) in the build, took 4 hours 6 minutes (14,771 s; ``.ci/run`` on a clean clone ran beside its last 70 minutes) and ended::

   PASS  slack        54 of 54 items passed, 1351 s
   PASS  lvs          7 of 7 items passed, 1625 s
   PASS  power        3 of 3 items passed, 1647 s
   PASS  ir           3 of 3 items passed, 2214 s
   PASS  drc          3 of 3 items passed, 4017 s
   PASS  clocks       15 of 15 items passed, 14101 s
   PASS  sdc          29 of 29 items passed, 14121 s
   PASS  routing      6 of 6 items passed, 14771 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, faults, record

The figures are those of the first run on run t56: setup +5.4 ps at SS and hold +4.8 ps at FF in every mode, IR drop 1.676% on VDD, 1.789% on VDD_SW and 1.678% on VSS, DRC clean on the same 541 of 2,701 windows, LVS 7 of 7, power 365.64 mW, and mutant survivors 22, 100 and 109 alone; ``runs/signoff.csv`` took the same 29 figures, so the record is unchanged.
The layout's database, DEF and netlist are those that the first run read; only the GDS was streamed again by the rebuild with the ECO script of commit e5aa2dd, and the run read that GDS.

The project's scripts on the same build, in the order of ``make signoff``: the floorplan and scan chain check (12 of 12 at the top, 9 of 10 at the slice with utilization pending), the supply check, the UPF isolation check (11 of 11), the equivalence jobs, the scan flush of both levels, the four-state and power-cycling netlist benches, flat timing (+4.0 ps setup and +2.0 ps hold in both functional modes) and the port clock check (0 of 833 port registers beyond 35.7 ps at SS) pass, in 11 minutes.
``make ir-total`` passes 18 of 18 (the worst sum 2.193% on VSS at ``u_slice0``, at most 2.4%), and ``make handoff`` wrote every view and report and ``MANIFEST.tsv``: 107 files, 1.9 GB.

The floorplan check had failed in CI at commit 2dd03f5 (exit 2 after 3,424 s): it traced each top chain to its last flop and then stopped, since hold repair had put a delay cell (``HB1xp67``) on the ``scan_en`` port's net, and the check took only cells named as buffers between the port and the chain ends' AND gates.
The check now passes non-inverting delay cells as well, and a new bad case, a chain end gated by ``scan_en`` through an inverter, still fails it (commit 69d6fd5); the same check now runs with ``make signoff``'s scripts, which had left it out (commit f82b2d2).
``.ci/run`` then passed on a clean clone with an empty home folder at commit 445b3f4, in 70 minutes (run t56c).
Its flow stages each ended within seconds to two minutes (slice synthesis 17 s, the top's routing 72 s and ECO 116 s), far below their times on run t56, so the time went to the checks; the flow check read the slack of runs s40 and t56 (slice +4.2 ps and +4.5 ps, top +4.4 ps and +5.0 ps, no router violation), and the floorplan check passed 12 of 12 at the top.
``.ci/run`` passed again on a clean clone with an empty home folder at commit 137c4e0, after the floorplan check's list of non-inverting buffers became one proc, in 4,171 s (run t56c2), with the floorplan check at 12 of 12 at the top.
