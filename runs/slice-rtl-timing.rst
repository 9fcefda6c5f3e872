Slice: RTL changes for throughput and placement timing
======================================================

Runs r01 to r08 placed the slice with the flow's placement stage at the slow corner, with ideal clocks, from RTL that changed between the runs.
Run r01 is the RTL before these changes at ``CAM_ENTRIES`` = 128.
Runs r02 to r07 were placed at 128, and r04 to r07 also at 80.
Run r08 is the final RTL at the new default of 72.
The target is a worst setup slack no worse than -36 ps.
It was not met.

Throughput
----------

The write register of ``vc_vertex_write`` held one vertex, and ``eng_vtx_ready`` came from a flop that saw the register empty only a cycle after the write, so a slice took at most one vertex every two cycles.
Each half now has a head register, from which the macros are written, and a skid register behind it, so a vertex can be taken every cycle while the groups are free.

A vertex waiting in the write register was forced into the attribute group only when the queue head needed that vertex.
In the power-cycling run the register held a vertex of a later triangle while a burst of attribute reads took the group, and the head's vertex could not enter for 200 cycles.
The force now depends on the head alone: once the head has waited four cycles on a vertex that is not written, the oldest pending attribute write takes the group in every further cycle of the wait.
A variant that forced one write and then counted four cycles again gave 0.6194 and 0.4802 in place of 0.6497 and 0.5391 below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - before
     - after
   * - ``tri_per_cycle``
     - 1.0000
     - 1.0000
   * - ``beat_per_cycle``
     - 1.0000
     - 1.0000
   * - ``peak_tri_per_cycle``
     - 0.4220
     - 0.6497
   * - ``long_run_tri_per_cycle``
     - 0.3953
     - 0.5391
   * - power-cycling run after power-up
     - 0.9406 (fails)
     - 1.0000

Paths and fixes
---------------

In r01, 4,016 data pins and 10,396 scan enable pins failed.
The worst data paths, with the fix that followed:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - path
     - r01 (ps)
     - fix
   * - ``lookup_index`` to ``result_slot``, ``result_hit``, ``result_miss``
     - -223.7
     - one copy of the lookup register for every eight entries, each behind a clock gate, and the stage 3 register behind a clock gate, so no enable mux sits after the encode
   * - ``ready_slot`` and ``result_slot`` to the slot counts, ``near``, ``cached`` and ``free_map``
     - -173.2
     - stage 3 events are registered and applied to the slots a cycle later, the saturation check adds the references still on their way, counts use a two-bit add with a carry select of the high bits
   * - ``eng_idx_valid`` to ``remain`` and ``eng_idx_ready``
     - -147.7
     - a take is registered before it counts down the grant, and the ready flop selects between tests of the next count made from the old count
   * - saturation check into ``result_fire``
     - part of the above
     - the 256-way selects are sampled over two cycles and the check is registered, and a triangle waits for it only while some count is 247 or more
   * - ``head_slot`` and ``tri_ready`` to the position macros
     - -113.3
     - a front register behind the head, one-hot queue pointers, and written bits of head and front kept in flops that watch the writes
   * - ``result_fire`` to the shade queue, triangle queue and free slot queue pointers and counts
     - -109.4
     - the late fire only selects between values worked out without it, and wide registers take clock gates in place of enable muxes

Results
-------

Placement is noisy between runs of nearly the same RTL, by about 70 ps on the same path.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - run
     - entries
     - WNS (ps)
     - TNS (ns)
     - worst data path
   * - r01
     - 128
     - -223.7
     - -736.5
     - ``lookup_index`` to ``result_slot``
   * - r04
     - 128
     - -145.7
     - -647.7
     - written bits of the next head
   * - r07
     - 80
     - -151.9
     - -651.3
     - slot table selects
   * - r08
     - 72
     - -168.6
     - -542.6
     - ``free_map`` (-168.6), ``group_near`` (-134.9), ``result_slot`` (-128.8)

In r08, 929 data pins and 12,990 scan enable pins fail.
The scan enable paths come from the flow constraints, which give ``scan_en`` 341 ps, and are not a matter of the RTL.
SLVT was 3.9% of the cells in r08 against the 32% allowed, and the failing paths are mostly RVT and LVT gates of 50 to 80 ps each, so a threshold swap in repair would help.

Not checked
-----------

Runs r06 to r08 stopped in the scan stitch of the flow, because placement put ``CKINVDCx16`` inverters on ``scan_en``, which the stitch does not take for inverters.
They were placed from a scratch copy of the flow whose stitch also walks through ``CKINV`` cells, so r07 and r08 are not runs of the committed flow.
No clock tree or routing was run, and hold was read with ideal clocks.
Coverage and mutants were not run on the new RTL.
