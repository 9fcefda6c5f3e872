Top sign-off, run t26
=====================

``signoff run signoff/vcache.toml -j 8 --record`` on the build of commit 9ae12f3 (run t26, ``runs/top-closure-t26.rst``), with the slice of run s35.
The final database was 347 MB, and the command ran the three modes' constraint audits side by side for the first time (603 MB on run t22 held them to one at a time).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - verdict
     - lines of the report
   * - lock, rebuilt, design, bench, size, structure, placement, coverage, crossings
     - pass
     - bench 15 of 15, placement 4 of 4 (the attribute port strip and the boundary columns no longer overlap)
   * - equiv, rtl
     - pass
     - compared with ``scan_en`` = 0, the scan outputs not compared
   * - gatesim
     - pass
     - 24 of 24, the clock gates and the kept select cell simulated by the project's own models
   * - grid, macros, power, parasitics, corners, lvs, routing
     - pass
     - LVS traced the GDS's metal and vias to the cells' pins; routing 6 of 6
   * - mutants
     - pass
     - survivors 22 (a token data bit inverted at the token queue's write data), 99 and 106, accepted by the check
   * - electrical
     - fail
     - ``port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[64] ...``: the top's own chains ended in the scan_en gate without a port buffer
   * - slack
     - fail
     - ``setup/func/SS: -0.028171 ns, attr_rsp_ready to u_attr.group_head_n[2]$_DFF_P_/D; 86 of 48189 endpoints miss, by 1.393 ns in all``, the same in func_sw_off; output setup and hold pass, so the pending row on output setup goes
   * - ir
     - open
     - ``drop/VDD: 2.0584 %, 14.4 mV at u_slice0``, ``drop/VDD_SW: 1.899 %, 13.3 mV at u_slice3``, ``drop/VSS: 2.2467 %, 15.7 mV at u_slice2``
   * - drc
     - fail
     - ``rule/M4.W.3: 21208 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (365.85, 135.27) ...; stock blocks have none``, on 541 of 2,701 windows
   * - sdc, constrained, exceptions, clocks
     - see below
     - the three modes' audits started side by side 17 minutes into the run

The M4.W.3 markers are the 96 nm high M4 landing that the grid generator gave the spine stacks' M4-to-M5 vias, where the slice's identical stacks land on 24 nm.
The flow of run t27 on swaps those vias for copies with the slice's landing.

Run t27 and t28
---------------

Run t27 (commit e48692e and the via swap) was built in an experiment build from the same files.
Its ECO put hold buffers for the scan inputs of slices 1 and 3 250 um from the slice pins, because the decaps had filled the edge strips, and those paths missed setup by 1,252 ps.
Run t28 (commit cc10ad4) keeps 6% of the sites free in every tile of a 16 x 8 grid over the whole core, the edge strips included, and lands the spine stacks' vias on 24 nm of M4.
The experiment build and the project's build of run t28 gave the same final DEF, byte for byte.

``signoff run signoff/vcache.toml --only slack,electrical,placement,routing`` on run t28 (its own output folder):

::

   PASS  placement    4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        49 of 55 items passed
     fail hold/func/FF: -0.00032 ns, eng1_vtx_data[1122] to u_slice1/eng_vtx_data[1122]; 1 of 48185 endpoints miss
     fail setup/func/SS: -0.055068 ns, u_merge.g_engine[3].number[13]$_DFFE_PP_/QN to
          u_merge.g_bank[4].u_bank.u_macro/wdata_in[43]; 43 of 48186 endpoints miss, by 0.5214 ns in all
   PASS  routing      6 of 6 items passed

Run t28's ECO left the fetch-ahead buffer's write data 27 ps worse than run t26's, and the attribute port's ready path met.
From run to run the ECO's hold buffers on the register files' inputs move these paths by 20 to 30 ps, which is the cause left open as C18.
Its DRC, IR drop and LVS ran in a second ``--only`` run: LVS passes (7 of 7).
Its IR figures (VDD 1.77%, VSS 1.94% at ``regfile_clock_buffer_2``, VDD_SW 0.00%) are not valid: the command takes each slice's power from the slice's record, which at that moment held no power figure because the slice's bench did not build, so the slices drew nothing.
Run t26's figures, with the slices' 75.57 mW each, stand.
Its DRC had not ended when this record was written.

Slice
-----

The slice's whole sign-off ran again on the new RTL and bench (``-j 4``, about 66 minutes).
Every layout check passed again, and its four constraint audits passed in 52 minutes: slack, electrical, DRC on 96 of 476 windows, LVS, routing, equivalence, sdc, constrained, exceptions and clocks.
The checks that build the bench (bench, coverage, mutants, gatesim, power, IR) stopped at once: the slice's bench file list lacked the kept select cell's wrapper and model, and the twelfth run.
The file list was mended and those six checks ran again in a run of their own: bench 15 of 15, coverage 3 of 3, gatesim 24 of 24, power 3 of 3, mutants 2 of 2 (survivor 18 of the slot table accepted) and IR drop 2 of 2 pass.
So every check of the slice passes on the new RTL, but across two runs: a single whole run with the mended list has not been made.

Mutants
-------

Of the top's three survivors, 22 (token bit 33 inverted at the token queue's write data; the bit lies in the configuration data field, and the queue reads only bits 63:60, 47:40 and 9:0) and 99 (engine 1's state bit 2 held at 0 on a branch where it is 0) were proved equal to the original at their unit's ports by the equivalence checker in its reset mode, each against a planted fault that it found different.
Survivor 106 (engine 0's merge run queue not cleared in the cycle after reset) stayed undecided in two runs of the whole top with the slices as black boxes (1,500 and 900 s), which is no proof.
The jobs and mutant copies were kept outside the repository and are not part of the build.
