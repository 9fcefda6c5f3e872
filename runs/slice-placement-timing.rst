Slice: placement timing
=======================

Runs s02 and s03 placed the full slice at the slow corner with ideal clocks,
5% derates on cells and nets, 10% on the SRAMs, and the specification's
uncertainty of 21 ps for setup. The target at placement is a worst setup
slack no worse than -36 ps (5% of the period).

Run s02 placed with timing-driven global placement and ``repair_design``
only, and missed by 328 ps. Setup repair was then added to the placement
stage, which brought s03 to -148 ps for 2% less cell area, mostly by
threshold swaps. Neither meets the target, and the remaining paths need RTL
changes rather than other settings.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing ends
     - cell area (um2)
   * - s02, without setup repair
     - -328.4
     - -472.3
     - 10,516
     - 13,105
   * - s03, with setup repair
     - -147.7
     - -135.2
     - 5,018
     - 13,346

Failing paths by unit
---------------------

Worst slack of each group of start and end units after s05 (placement with
setup repair, RTL with 83,429 cells):

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - from, to
     - ends
     - WNS (ps)
     - worst path
   * - ``u_index_in`` to ``u_tag_cam``
     - 30
     - -147.7
     - ``lookup_index[80]`` to ``result_slot[19]``
   * - port to ``u_index_in``
     - 10
     - -115.1
     - ``eng_idx_valid`` to ``eng_idx_ready``
   * - ``u_tri_queue`` internal
     - 16
     - -93.2
     - ``head_slot[9]`` to the position macro's ``addr_in[5]``
   * - port to ``u_tri_queue``
     - 1,792
     - -86.0
     - ``tri_ready`` to the position macro's ``addr_in[7]``
   * - ``u_tag_cam`` to ``u_slot_table``
     - 406
     - -78.9
     - ``pointer[102]`` to ``free_map[48]``
   * - ``u_slot_table`` internal
     - 56
     - -75.3
     - ``free_map[30]`` to ``free_map[220]``
   * - ``u_tag_cam`` to ``u_shade_queue``
     - 321
     - -63.5
     - ``result_index[79]`` to ``entry_index[335]``
   * - port to ``u_shade_queue``
     - 39
     - -63.1
     - ``eng_req_ready`` to ``eng_req_slot[6]``
   * - ``u_tag_cam`` to ``u_index_in``
     - 96
     - -56.7
     - ``result_slot[19]`` to ``lookup_index[30]``
   * - ``scan_en`` to scan enables
     - 4,001 in s07
     - -97.7
     - ``scan_en`` to ``attr_rsp_data[649]`` SE in the read path

Diagnosis
---------

Tag match (``u_index_in`` to ``u_tag_cam``). Each bit of the registered
index fans out to every CAM entry. The placed path spends 231 ps in an
inverter and three buffer levels (fanouts 6, 37 and 21) before the first
compare gate, and 580 ps in the compare and the encoding of the hit slot::

   58.74   58.74 v u_index_in.lookup_index[80]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   73.59  179.32 ^ rebuffer1058/Y (BUFx5_ASAP7_75t_L)        fanout 37
   52.11  231.43 v rebuffer1061/Y (INVx2_ASAP7_75t_SL)       fanout 21
   90.76  322.19 v _120772_/Y (AO33x2_ASAP7_75t_R)
   ...
   31.66  814.44 v _143118_/Y (AO221x1_ASAP7_75t_SL)
  -147.67   slack (VIOLATED)

The index register needs copies, one for each group of entries, so that the
broadcast takes one buffer level, and the slot encoding needs a shallower
OR tree (one-hot match lines into an 8-bit slot).

Engine ready (``eng_idx_valid`` to ``eng_idx_ready``). The input arrives at
341 ps and passes a carry chain of five full adders before the ready
register. The grant count should be compared from registers, with the
incoming valid entering only the last gate.

Position read (``tri_ready`` and ``head_slot`` to the position macros). The
issue decision of the triangle queue reads ``tri_ready``, which arrives at
357 ps, and the written bits of the head, and selects the macro address in
the same cycle. The macros need 50 ps of setup under a 10% derate. The read
decision should be registered a cycle ahead, or taken without
``tri_ready``.

Free map (``u_tag_cam`` and ``u_slot_table`` to ``free_map``). The free
test reads the replacement pointer, the counts after increment and
decrement, and the map itself in one cycle; the path is 19 gates deep.

Scan enable. ``scan_en`` takes the engine ports' 341 ps in the flow
constraints and fans out to 14,884 scan flops and 132 clock gates. Only the
flow times it so; in mode ``func`` it is held at 0 and in mode
``scan_shift`` it has 10 ns. The flow constraints should give it a budget
that the buffer tree can meet.

Not checked
-----------

Hold at placement is read with ideal clocks and was not repaired there. No
global routing was run, so congestion is known only from the placer's
estimate (top 1% of routing at 1.29 of capacity).
