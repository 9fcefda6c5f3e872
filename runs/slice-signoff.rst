Slice: whole sign-off of the frozen RTL
=======================================

Run s35 is the slice at commit 0904512: the RTL as frozen, the 272.16 x 168.48 um outline, the SRAMs'
pin edges kept clear of the M5 straps' vias, every output that a register does not drive directly
buffered, and a sink slew aim in the tree builder. ``signoff run signoff/vcache_slice.toml -j 6
--record`` started at 23:23 on this machine and ended after 64 minutes with SIGNOFF PASS, with no row
of ``signoff/pending`` needed. Runs s27, s32 and s34 are earlier whole runs of this configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - s27 (6f162dc)
     - s32 (680810b, flow as in db87c6d)
     - s34 (f838d2d)
     - s35 (0904512)
   * - setup at SS
     - -38.9 ps
     - passes
     - +21.1 ps
     - +3.0 ps
   * - hold at SS and FF
     - passes
     - passes
     - +18.3 ps and +5.3 ps
     - +19.8 ps and +1.6 ps
   * - IR drop, worst of VDD and VSS
     - 0.712%
     - passes
     - 0.345%
     - 0.575% (at most 0.6%)
   * - clock pin slew at TT
     - passes
     - 70.1 ps on 47 pins (at most 60)
     - 50.7 ps
     - 57.4 ps
   * - port registers' skew at SS
     - passes
     - passes
     - 15.8 ps (at most 35.7)
     - 22.1 ps
   * - netlist simulations
     - fail at the first edge
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - DRC and LVS
     - stale GDS
     - pass
     - pass
     - pass (DRC on 96 of 476 windows)
   * - port buffers
     - pass
     - 137 ports without one
     - 1 port (``tri_position[383]``)
     - pass
   * - mutants caught, all and control
     - passes
     - passes
     - 86.7% and 85%
     - 86.7% and 85%
   * - verdict
     - FAIL (7 checks)
     - FAIL (clocks, electrical)
     - FAIL (electrical), OPEN with the pending row
     - PASS

Run s35 passes with little to spare: setup by 3.0 ps at SS, hold by 1.6 ps at FF, the clock slew at TT
by 2.6 ps and IR drop by 0.025 points. The IR drop rose from 0.345% on run s34 with the same straps and
much the same power (75.57 against 75.52 mW). The worst point of run s35 is VSS at the clock leaf buffer
``clkbuf_leaf_63_clk``, at (104.0, 83.2) um, the north end of the 9.2 um channel between two attribute
SRAMs, whose positions moved by up to 1.728 um against the straps; VDD's worst is 0.38%, at the
neighbouring leaf buffer. Why that spot rose was not traced further. The seven survivors of this run are caught by the sharper bench runs of commits 4b558bf and bdb4661: with them the checks bench, coverage and mutants alone give 30 of 30 and 20 of 20.

The command's own lines (survivor notes of the mutants check left out; they are those of run s34)::

   signoff 1.6d: vcache_slice (block, asap7); logs in /var/cache/vcache/build/signoff/vcache_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 54 s
           note: the design has 71353 of the 146000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 66 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  bench        13 of 13 items passed, 112 s
           note: tested through a level above, as vcache_tb.dut.u_slice0, vcache_tb.dut.u_slice1, vcache_tb.dut.u_slice2, vcache_tb.dut.u_slice3
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 193 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    2 of 2 items passed, 194 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 526 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 633 s
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
           note: fakeregfile_64x64 is not placed at this level, so its views were not compared
   PASS  rtl          6 of 6 items passed, 697 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  electrical   13 of 13 items passed, 987 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 993 s
   PASS  slack        36 of 36 items passed, 996 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 996 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      20 of 20 items passed, 1232 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  power        3 of 3 items passed, 1486 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1747 s
           note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 96 pin shapes on M6
   PASS  routing      5 of 5 items passed, 1800 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 2164 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 96 of the die's 476 windows; --seed draws others
           note: 70948 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2324 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  exceptions   3 of 3 items passed, 3828 s
   PASS  clocks       10 of 10 items passed, 3829 s
   PASS  constrained  19 of 19 items passed, 3829 s
   PASS  sdc          20 of 20 items passed, 3833 s
           note: the design's flow.sdc names constraints/vcache_slice/flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_tri_per_cycle=1 bench_beat_per_cycle=1 bench_attr_latency_cycles=8 bench_attr_latency_mean_cycles=9 bench_attr_latency_max_cycles=9 bench_attr_beats_behind_earlier=1467 bench_long_ru
   SIGNOFF PASS vcache_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run s36
-------

Run s36 is the slice at commit 3c1849c, built again from an empty build folder with the landing select that covers every index (F4) and the stream's mended error exit (C2).
``signoff run signoff/vcache_slice.toml -j 4 --record`` ran with the top's flow and sign-off beside it and ended in SIGNOFF FAIL after 120 minutes.
Twenty-four checks passed, among them slack, electrical, IR drop, DRC on 96 windows, LVS, equivalence, the bench, coverage, gate-level simulation and mutants (survivor 18 of the slot table, accepted).
The four constraint audits stopped at the 60-minute time-out (``openroad had not finished after 60 minutes (patience = 3 triples every time-out)``); on run s35, with the machine to themselves, they passed in 52 minutes.
The configuration now sets a patience of 4, and the audits ran again in a run of their own (``--only sdc,constrained,exceptions,clocks``) beside the top's DRC. They passed there in 110 minutes::

   PASS  exceptions   3 of 3 items passed, 6587 s
   PASS  clocks       10 of 10 items passed, 6589 s
   PASS  constrained  19 of 19 items passed, 6589 s
   PASS  sdc          20 of 20 items passed, 6594 s

So every check of run s36 passes, but across two runs, and its record holds the whole run's SIGNOFF FAIL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - s35
     - s36
   * - setup at SS
     - +3.0 ps
     - +11.0 ps
   * - hold at FF
     - +1.6 ps
     - +7.3 ps
   * - IR drop
     - 0.575%
     - 0.344%
   * - power at the peak run
     - 75.57 mW
     - 76.28 mW
   * - cells at synthesis
     - 71,535
     - 70,906
   * - utilization with macros
     - 62.0%
     - 62.1%

The slice's equivalence job of the project (``make equivalence``) now keeps the reference's unknowns free, and gives EQUIVALENT on run s36 in 35 s.

Run s37
-------

Run s37 is run s36's layout with the routing guides dropped from the final database (commit 4f45068), which took it from 310 to 249 MB.
Placement, routing, netlist and GDS content are those of run s36, and the flow's figures are unchanged (setup +1.7 ps at SS, hold +7.4 ps at FF).
``signoff run signoff/vcache_slice.toml -j 8 --record`` ended in SIGNOFF PASS in one run, after 7,094 s (118 minutes).
For most of that time the top's project scripts ran beside it (flat timing, port clocks, hand-off views, supply check, scan flush and the netlist simulations), and for the last 11 minutes the top's whole sign-off.
The four constraint audits, which took most of the time, ran one tool a mode, each on one thread::

   PASS  slack        36 of 36 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 3227 s
   PASS  mutants      2 of 2 items passed, 3280 s
   PASS  ir           2 of 2 items passed, 3335 s
   PASS  exceptions   3 of 3 items passed, 7086 s
   PASS  clocks       10 of 10 items passed, 7089 s
   PASS  constrained  19 of 19 items passed, 7089 s
   PASS  sdc          20 of 20 items passed, 7094 s
   SIGNOFF PASS vcache_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are run s36's: setup +11.0 ps at SS, hold +21.5 ps at SS and +7.3 ps at FF, IR drop 0.344%, power 76.28 mW at the peak run, clock skew 33.5 ps, clock slew 46.9 ps, utilization 62.1%, 0 DRC markers outside the rules that stock blocks break, on 96 of 476 windows.
The mutant check passed with survivor 18 of the slot table, which the bench as it was then let through.
The sharper ``test=slots`` of commit 8131118 catches it (C24).
This run used the bench before that commit, so the bench, coverage and mutant checks ran again with it in a run of their own (``--only bench,coverage,mutants``), and the mutant check found no survivor::

   PASS  bench        15 of 15 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 422 s

Release run on run s37
----------------------

``signoff run signoff/vcache_slice.toml -j 4 --release --out build/signoff_s37_release`` on run s37's build, at commit 4788832, started at 09:52 beside the top's constraint audits of run t37, in a folder of its own so that the top's levels check still read the run of the build's own folder.
The release bars leave nothing open, and the run ended in SIGNOFF PASS after 7,420 s (124 minutes; 118 minutes alone on run s37), with the same figures as run s37::

   PASS  drc          3 of 3 items passed, 7230 s
   PASS  exceptions   3 of 3 items passed, 7308 s
   PASS  clocks       10 of 10 items passed, 7310 s
   PASS  constrained  19 of 19 items passed, 7311 s
   PASS  sdc          20 of 20 items passed, 7315 s
   PASS  mutants      2 of 2 items passed, 7420 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vcache_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +11.0 ps at SS, hold +7.3 ps at FF, power 76.284 mW, 70,906 cells at synthesis, and the bench's figures as before; the mutant check found no survivor with the sharper slot test.
With the top's audits beside it, the machine's memory in use read at most 42 GB of 47 at two-minute intervals.
This run is not the release of the block: that needs ``make signoff`` from an empty build folder and the top's release run.

Run s40: 32 runs in flight
--------------------------

The slice's remaining grant grew from 12 to 14 bits for 32 runs of 256 triangles (commit 05a9822), and the slice was laid out again from synthesis.
On run s38 the whole run passed every check up to IR drop, which failed on VSS::

   FAIL  ir           1 of 2 items passed, 1458 s
           fail drop/VSS: 0.62143 % (at most 0.6), 4.35 mV at clkbuf_leaf_173_clk (233.172, 83.7)

The run was stopped there, before its constraint audits.
The clock tree stage now moves clock buffers along their rows to the rail stacks (commit bd84b90, ``runs/top-closure-t39.rst``), and run s40 is the slice with that move.
``signoff run signoff/vcache_slice.toml -j 12 --record`` on run s40, started at commit bd84b90 with the CI run of a clean clone beside its audits, ended in SIGNOFF PASS after 3,328 s::

   PASS  slack        36 of 36 items passed, 693 s
   PASS  ir           2 of 2 items passed, 1201 s
   PASS  exceptions   3 of 3 items passed, 3324 s
   PASS  constrained  19 of 19 items passed, 3325 s
   PASS  clocks       10 of 10 items passed, 3325 s
   PASS  sdc          20 of 20 items passed, 3328 s
   SIGNOFF PASS vcache_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run s37
     - run s40
   * - setup at SS, sign-off
     - +11.0 ps
     - +6.4 ps
   * - hold at FF, sign-off
     - +7.3 ps
     - +4.2 ps
   * - IR drop
     - 0.344%
     - VDD 0.377%, VSS 0.515%
   * - power at the peak run
     - 76.28 mW
     - 76.36 mW
   * - cells at synthesis
     - 70,906
     - 71,087
   * - cell area
     - 12,812.9 um²
     - 12,830.5 um²
   * - mutants
     - survivor 18 (caught by the later slot test)
     - 30 of 30 and 20 of 20 caught, one set aside and redrawn

The bench's figures include the three cases of runs handed out in turn, each at 1.0 triangle and 1.0 beat a cycle.
The DRC deck ran on 96 of 476 windows, as before.
