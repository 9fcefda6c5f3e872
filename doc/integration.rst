Integration notes
=================

The vertex cache is delivered as one hard block, ``vcache``, which contains four hardened slices and 52 SRAM macros.
It is placed once in each of the GPU's eight clusters.
Its outline is 726.336 x 363.168 um, and it uses every metal layer up to M9, so the chip routes no signal over it.
The port behaviour is specified in :doc:`interface`, and the port budgets in :doc:`timing`.

The figures in these notes name the run that made them.
The current build has 32 runs in flight in the merge: the slice is run s40 and the top is run t56 (commit 6bd7749).
Figures that name runs s37 and t38 come from the build before the run queue grew (commit 4788832). They describe the outline, the pins, the grid and the bumps, which the change left as they were, and are not repeated on runs s40 and t56 unless a sentence says so.

Hand-off views
--------------

``make handoff`` writes the views and reports below into ``build/handoff/`` from the final databases of the build and from its sign-off runs.
It builds neither level and runs no sign-off, so a missing database, report or report section fails it, and ``build/handoff/MANIFEST.tsv`` is written only when every file is there.
The layout tool runs each view in a session of its own, on four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - view
     - files
     - made from
   * - GDS
     - ``gds/vcache_slice.gds``, ``gds/vcache.gds``
     - copies of the flow's streams: the slice with its filler cells, and the top with the slice's GDS merged into each instance
   * - LEF
     - ``lef/vcache_slice.lef``, ``lef/vcache.lef``
     - the slice abstract of the flow, and an abstract of the top written from its final database, each with signal pins, supply pins and obstructions
   * - Liberty
     - ``lib/LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing models, each written in a session with that corner alone from ``views.sdc``, which has no driving cell on the inputs. The slice's are the flow's, which the top's layout and sign-off read, and are handed off only if the flow wrote them from the final database. The top's read the slice's of the same corner.
   * - netlist
     - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``
     - the final database without and with supply pins, less the fill, decap and tap cells. In ``vcache.pg.v`` ``u_slice2`` and ``u_slice3`` have ``.VDD(VDD_SW)``.
   * - SPEF
     - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - the flow's final extraction. The kit has one set of extraction rules, so the three files of a level are the same. The top's holds the top's wires only.
   * - SDC
     - ``sdc/vcache_func.sdc``, ``vcache_func_sw_off.sdc``, ``vcache_scan_shift.sdc``, ``vcache_slice_func.sdc``, ``vcache_slice_scan_shift.sdc``
     - each mode's constraints read on the final database after an SS extraction and written out resolved, in ps, with the budget reference pins named
   * - UPF
     - ``upf/vcache.upf``, ``upf/vcache_slice.upf``
     - copies of ``upf/``: VDD, VDD_SW and VSS, the domains ``CORE`` and ``SWITCHED``, the clamps of slices 2 and 3 as isolation at the parent, the AND gates of their scan outputs as isolation at the parent with ``scan_en`` as their control (active low), the engine ports and ``attr_rsp_tag`` without isolation, and the power states of ``func`` and ``func_sw_off``
   * - timing reports
     - ``reports/timing/LEVEL_MODE_CORNER_setup.rpt`` and ``_hold.rpt``
     - the sign-off runs, every mode of each level at SS, TT and FF
   * - IR drop
     - ``reports/ir/ir_total.txt`` and each rail's log
     - ``make ir-total`` on the sign-off runs (see Supplies and bumps)
   * - DRC, LVS
     - ``reports/LEVEL_drc.txt``, ``reports/LEVEL_lvs.txt``
     - the items and notes of those checks in each level's sign-off report, written only when the build's ``final.def`` and ``final.gds`` are the files that the sign-off run read
   * - flat timing
     - ``reports/flat/``
     - the summary, the crossings and the path reports of ``make flat-timing``
   * - figures
     - ``reports/pins``, ``reports/clock``, ``reports/scan``, ``reports/bumps``
     - the pin map of each abstract, the clock tree paths of each timing model, the scan chains and the bump plan

The views leave out the following:

* The SRAMs and register files have abstracts only, so the GDS holds no layout inside them.
* The GDS has filler cells but no metal density fill.
* The top's abstract obstructs M1 to M9 over the whole die, and neither abstract carries antenna figures.
* The timing models hold timing only, with no power tables. The top's model is of the functional constraints, with ``scan_en`` free, and there is no model of ``scan_shift``.
* The top's timing model and SPEF take the slices from their own views, so paths inside a slice appear only in the slice's views and in flat timing.
* The netlists hold no fill, decap or tap cells, which are in the GDS.
* No file gives the order of the flops in a chain. The chains are traced from the netlists, and ``reports/scan`` gives each chain's length and its first, middle and last flop.
* The UPF describes the cache's own domains. It has no power switch, retention or level shifter, because the rail is switched at the regulator and both rails have the same voltage.

On the build of runs s40 and t56, with the slice's whole sign-off run at commit bf67aa8 and the top's at commit f82b2d2, both SIGNOFF PASS, the target wrote every view, the timing, IR drop, DRC and LVS reports, the flat timing, the figures and ``MANIFEST.tsv``: 107 files, 1.9 GB.
The target copies timing, IR drop, DRC and LVS reports only from a sign-off run that read the build's final DEF and GDS of the level, and fails otherwise.

Pins
----

The pins of the top on run t38 (the same as on run t36) are listed below by interface, as ``reports/pins/vcache_pins.tsv`` gives them.
Positions are along the edge, from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 30 20

   * - interface
     - pins
     - edge
     - position (um)
     - layers
   * - ``attr_req_*``, ``attr_rsp_*``
     - 1,038
     - north
     - x 288.5 to 437.3
     - M5, M7
   * - ``tri_*``
     - 412
     - north
     - x 333.8 to 389.4
     - M5, M7
   * - ``ret_*``
     - 28
     - north
     - x 289.6 to 437.1
     - M5, M7
   * - ``eng0_*``
     - 1,302
     - west
     - y 228.7 to 338.3
     - M4, M6
   * - ``eng1_*``
     - 1,302
     - west
     - y 50.1 to 159.8
     - M4, M6
   * - ``eng2_*``
     - 1,302
     - east
     - y 228.7 to 338.3
     - M4, M6
   * - ``eng3_*``
     - 1,302
     - east
     - y 50.1 to 159.8
     - M4, M6
   * - ``tok_*``
     - 71
     - south
     - x 368.9 to 380.9
     - M5, M7
   * - ``clk``, ``scan_en``, ``rst_n``
     - 3
     - south
     - x 363.180, 365.004 and 378.128
     - M5, M7
   * - ``scan_in``, ``scan_out`` bits 31 to 0 (slices 0 and 1)
     - 64
     - west
     - y 58.2 to 350.0
     - M4, M6
   * - ``scan_in``, ``scan_out`` bits 63 to 32 (slices 2 and 3)
     - 64
     - east
     - y 58.2 to 350.0
     - M4, M6
   * - ``scan_in``, ``scan_out`` bits 87 to 64 (the top)
     - 48
     - south
     - x 280.8 to 445.5
     - M5, M7
   * - VDD, VDD_SW, VSS
     - 3
     - over the die
     - straps
     - M9

The slice's engine pins and its scan inputs and outputs face the die edge, and its other pins, ``scan_en`` included, face the spine.
In R0 (slices 0 and 1) the outer edge is the west edge, and in MY (slices 2 and 3) the east edge.
``reports/pins/vcache_slice_pins.tsv`` lists the slice's pins of run s37 in its own coordinates.

Clock
-----

``clk`` enters at the middle of the die's south edge on M5 (x 363.180 um).
It runs at 1.4 GHz in the functional modes and at 100 MHz in scan shift, and the two are exclusive.
The slice's ``clk`` pin lies at the middle of its inner edge on M4 (84.252 um from its south edge), and the top's tree drives the four slice pins.

The insertion delay at each level's clock pin is given by the clock tree paths of its timing models, as ``reports/clock/clock_tree_paths.tsv`` lists them.
The figures below are for a rising edge with no slew at the pin, with the derates of the constraints.
They are the views that ``make handoff`` wrote from the final databases of runs s40 and t56.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - level and run
     - corner
     - min_clock_tree_path (ps)
     - max_clock_tree_path (ps)
   * - ``vcache_slice``, s40
     - SS
     - 250.46
     - 307.47
   * -
     - TT
     - 188.11
     - 237.71
   * -
     - FF
     - 153.36
     - 199.84
   * - ``vcache``, t56
     - SS
     - 405.72
     - 496.99
   * -
     - TT
     - 322.43
     - 394.29
   * -
     - FF
     - 279.68
     - 339.09

Port budgets
------------

The port budgets are those of :doc:`timing` (Port budgets of ``vcache``), with every input driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.
Each budget counts from the mean clock arrival at the top's own registers.
The hand-off SDC writes that point as a reference pin, the register whose clock arrival lay nearest the mean on run t56's SS extraction (``g_boundary[1].u_boundary.skid[388]$_DFF_P_/CLK``).
Flat timing of runs t38 and s37 met every budget in every mode, with a worst slack of +0.6 ps of setup at SS and +2.3 ps of hold at FF.
Flat timing of runs t56 and s40 meets every budget in every mode, with a worst slack of +4.0 ps of setup at SS and +2.0 ps of hold at FF; across the slice edges it gives +20.6 ps of setup at SS and +2.0 ps of hold at FF.
``make top-port-clocks`` finds 0 of 833 port registers beyond 35.7 ps of the mean clock arrival (450.2 ps at SS) on run t56, the worst at +34.2 ps (``u_attr.req_vertex[4]``, behind the ECO's late clock).

The sign-off's slack check on run t55 gives +5.5 ps of setup at SS and +4.8 ps of hold at FF as its worst slack in every mode, port budgets included; run t56 differs from it only in the place of three register file clock buffers.

Reset
-----

``rst_n`` may be asserted asynchronously and released at any time, since it is synchronized inside the cache.
It must stay low for at least 32 cycles of a running ``clk``.
Because the cache's flops are reset synchronously, the outputs reach their reset values only after ``clk`` has run through the synchronizer and the reset tree, at most 8 cycles after ``rst_n`` falls, and the ports accept transfers at most 16 cycles after it rises.
After a chip reset engines 0 and 1 are enabled and engines 2 and 3 are drained, clamped and held in reset, and VDD_SW may be off during and after the chip reset.
The resets of slices 2 and 3 are made by the cache itself in the sequences below and have no pin.

Scan
----

Scan is full scan with 88 chains, shifted at up to 100 MHz with ``scan_en`` high and both supplies on.
``scan_en`` must be low in the functional modes.
Bits 16K+15 to 16K of ``scan_in`` and ``scan_out`` are the 16 chains of slice K, and bits 87 to 64 are the top's 24 chains.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - chains
     - count
     - flops a chain
     - run
   * - each slice
     - 16
     - 948 or 949 (15,172 in all)
     - s37
   * - the top
     - 24
     - 880 or 881 (21,138 in all)
     - t38 (the same as t36)

Each chain takes a horizontal band of its level's flops.
The flops of one leaf of the clock tree follow each other, and the leaves follow a path east along the lower half of the band and back west along the upper half, in the level's own coordinates.
Each flop passes its inverted output (QN) to the next scan input, so the data is inverted at every flop of a chain.
A chain stays inside one power domain, and the top's chains hold only VDD flops.
The scan outputs of slices 2 and 3 pass no clamp.
Like every scan output, each is ANDed with ``scan_en`` alone in the top, so it is low whenever ``scan_en`` is low, whatever the slice drives.

Supplies and bumps
------------------

VDD and VDD_SW have the same voltage and VSS is common to both.
VDD feeds the top and slices 0 and 1, and VDD_SW feeds slices 2 and 3.
The supply check of CI (``make ci-supplies``) holds this on the final database: every supply pin of ``u_slice2`` and ``u_slice3`` is on VDD_SW, those of ``u_slice0``, ``u_slice1``, the top's cells and its register files on VDD, every ground pin on VSS, and each slice's pin shapes are reached in metal by their own rail alone.
It passes on runs t37 and t38.

The bumps lie on a 50 um pitch in 15 columns and 7 rows, centred on the die, with power and ground alternating.
The package must connect each of them to its rail.
The plan below is that of the build of runs t37 and t38, with the array that commit d394c88 widened from 13 columns.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - region
     - columns
     - bumps
     - supplies
   * - west slices
     - 6
     - 42
     - 21 VDD, 21 VSS
   * - spine
     - 3
     - 21
     - 11 VDD, 10 VSS, with a VDD and VSS pair over the fetch-ahead buffer on the middle column
   * - east slices
     - 6
     - 42
     - 21 VDD_SW, 21 VSS

The columns lie at x = 13.168 + 50i um and the rows at y = 31.584 + 50j um.
VDD_SW reaches only the bumps over the east slices.
Each bump is a 16 um pad on the M9 straps of its rail, and the sign-off's IR analysis feeds the grid at points every 2 um along those straps under each pad, 2,200 in all on run t37 (VDD 680, VSS 1,104, VDD_SW 416), as ``reports/bumps/power_sources.toml`` lists them.
M9 has straps of 1.8 um in halves of a 6 um pitch (VDD and VSS, and VDD_SW and VSS over the switched slices) and M8 straps of 1.8 um in thirds of a 12 um pitch (:doc:`specification`, Power grid), so a pad covers two or three straps of its rail.

The static IR drop limit is 3% on each rail at 1.25 times peak load, which is 2.4% at peak, shared as 0.6% in the slice and 1.8% in the top (:doc:`specification`, Power grid).
``make ir-total`` adds, for each slice, the top's drop at the slice's supply terminal to the slice's own worst drop.
The top's voltage map gives one node for each slice supply terminal.

On the IR maps of run t38 (``signoff run ... --only ir``, in a folder of its own), with the slice's own drop from run s37's sign-off, the sums are as follows, each within 2.4% at peak and 3% at 1.25 times peak (run t37's are the same, since only the top's cells moved):

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 16 16 16

   * - rail
     - slice
     - top (mV)
     - slice (%)
     - sum at peak (%)
     - at 1.25 times (%)
   * - VDD
     - ``u_slice0``
     - 11.714
     - 0.255
     - 1.928
     - 2.410
   * - VDD
     - ``u_slice1``
     - 11.246
     - 0.255
     - 1.861
     - 2.326
   * - VDD_SW
     - ``u_slice2``
     - 10.601
     - 0.255
     - 1.769
     - 2.211
   * - VDD_SW
     - ``u_slice3``
     - 12.512
     - 0.255
     - 2.042
     - 2.552
   * - VSS
     - ``u_slice0``
     - 11.724
     - 0.344
     - 2.019
     - 2.523
   * - VSS
     - ``u_slice1``
     - 11.690
     - 0.344
     - 2.014
     - 2.517
   * - VSS
     - ``u_slice2``
     - 11.482
     - 0.344
     - 1.984
     - 2.480
   * - VSS
     - ``u_slice3``
     - 9.749
     - 0.344
     - 1.737
     - 2.171

On run t36, with the earlier mesh, the VSS sums were over 2.4% at every slice (2.43% to 2.61%).
The top's own cells drop 9.89 mV on VDD (1.413% at peak, at a fill cell at (144.342, 360.450) um) and 9.02 mV on VSS (1.288%, at ``rebuffer18255``, (368.523, 164.160) um). The top's VDD_SW net reaches only the two slice terminals, so it has no cell figure of its own. The sign-off's limit for the top alone is 1.8% at peak, and VDD (1.67%), VDD_SW (1.79%) and VSS (1.67%) are within it on run t38.
On run t37 VSS was 12.76 mV (1.823%) at ``regfile_clock_buffer_2``, at the end of a row beside the register files whose rail reached its nearest stack 4.4 um away; run t38's ECO moves such buffers to the stacks.

Power manager
-------------

VDD_SW is switched off and on at the chip's regulator.
It feeds both slices 2 and 3, and both engines must be drained before it is switched off, even though the cache drains them separately.
Where several clusters share one VDD_SW regulator, the power manager must wait for engines 2 and 3 of each of them.

Configuration packets travel in-band on the token channel, and the power manager's packets are placed in the token stream by the block that drives ``tok_*``.
A packet writes the whole of ``ENGINE_ENABLE``, and the bits of engines 0 and 1 must be written with the values they already hold.
A packet takes effect when it reaches the decoder, after every token ahead of it in the 128-entry token queue.

.. list-table:: Power-down
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - Stop sending ordering tokens for engines 2 and 3. A token for them after the packet is dropped and sets ``tok_error``.
   * - 2
     - Send a packet that clears bits 2 and 3 of ``ENGINE_ENABLE`` (``tok_data`` = 0x2000_0000_0000_0003 with engines 0 and 1 enabled).
   * - 3
     - Keep engines 2 and 3, the rasterizer and the interpolator running. The engines deliver the triangles of the runs already decoded and shade their vertices, and the cache serves their attribute requests and retires. The drain has no fixed length, because it ends only when the last triangle of the engine has been retired.
   * - 4
     - Wait until ``tok_drained[2]`` and ``tok_drained[3]`` are both high. When an engine has drained, the cache sets the clamp, asserts the slice reset one cycle later and raises ``tok_drained[K]`` one cycle after that.
   * - 5
     - Switch VDD_SW off. The cache sets no minimum time for which it stays off.

.. list-table:: Power-up
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - Switch VDD_SW on and wait until it is stable.
   * - 2
     - Send a packet that sets bits 2 and 3 of ``ENGINE_ENABLE`` (``tok_data`` = 0x2000_0000_0000_000F).
   * - 3
     - Ordering tokens for engines 2 and 3 may follow at once. They wait at the decoder, with the tokens behind them, until the engine is enabled.
   * - 4
     - The cache holds the slice reset for 32 cycles from the cycle in which the packet is decoded, against the 16 that the slice needs, and releases it. Four cycles later it opens the clamp, lowers ``tok_drained[K]`` and enables the engine, all in one cycle, so power-up takes 36 cycles from the decoding of the packet.

The enable packet must not be sent before VDD_SW is stable, because the cache counts the slice's reset from the packet and cannot see the rail.
A packet that changes the bit of an engine that is still draining waits at the decoder and holds up the tokens behind it.
The power manager should therefore send the enable packet only after ``tok_drained`` has risen.
Engines 0 and 1 can be disabled and enabled with the same packets, without a change of rail.

Clamps
------

Every output of slices 2 and 3 into the top except ``attr_rsp_tag`` passes an AND gate on the always-on side, between the slice pin and its boundary register, which holds the output at 0 while the slice's clamp bit is set.
``attr_rsp_tag`` needs no gate, because each entry select decoded from it is gated by the clamped ``attr_rsp_valid``.
The clamp bits are flops in ``vc_config`` on VDD, set by a chip reset and by the end of a drain, and cleared only at the end of power-up.
The UPF gives these gates as isolation at the parent and declares ``attr_rsp_tag`` without isolation, and the power-cycling simulation of the final netlists checks that no unknown passes them.
On runs t47 and s40 it passes (``make power-x-netlist``), with the output back at one triangle a cycle 131 to 240 cycles after the enable packet and 6,146 triangles and beats checked, as on runs t38 and s37.

The scan outputs of slices 2 and 3 pass no clamp.
Each is ANDed with ``scan_en`` alone in ``vc_boundary``, and ``scan_en`` is low in every mode in which VDD_SW may be off.
The UPF gives this gate as isolation at the parent with ``scan_en`` as its control, active low.

The engine-side ports of slices 2 and 3 are not clamped, because they leave the cache directly.
From the rise of ``tok_drained[K]`` until it falls again, which covers the time VDD_SW is off or ramping, engines 2 and 3 must ignore ``engK_idx_ready``, ``engK_req_valid``, ``engK_req_index``, ``engK_req_slot`` and ``engK_vtx_ready``, which are unknown.
In that time they must send the cache no triangle and no vertex: the index port stays not ready until the engine is enabled, and a vertex without an outstanding shade request is not allowed (:doc:`interface`, Where requests meet).
An engine being disabled must keep shading until the cache reports it drained, because the drain waits for every granted triangle to reach the merge.

Geometry engines
----------------

Engine K hands triangles only to its index port, in the order of its runs, and must answer each shade request with one vertex.
Only a chip reset, and for engines 2 and 3 a power cycle, empties an engine's cache.
Disabling engine 0 or 1 keeps it.
An engine must therefore not give another vertex an index that its cache may still hold.

Rasterizer and interpolator
---------------------------

The rasterizer must retire each triangle once, with the triangle's ``tri_vertex`` on ``ret_vertex``, after the last attribute beat of the triangle has been accepted.
Retires may come in any order.
A triangle retired early frees its slots, and a later beat for them may carry another vertex's attributes without any error being flagged.
A triangle that is not retired holds its slots, and its engine's lookups stop once the slots run out and the engine cannot drain.

The interpolator may request only vertices of triangles that have left on ``tri_*`` and have not been retired.
Up to ten requests can be outstanding, beats return in request order, and ``attr_rsp_ready`` may be low at any time.
A beat is accepted eight cycles after its request at the earliest.

Token source
------------

Ordering tokens must be sent in API order, and each must name the engine and the length of a run that the geometry distributor hands to that engine in the same order.
Tokens and triangles may be sent in either order, because a triangle waits at its index port until its token has been decoded.
Runs of one length, 64 triangles or fewer, handed to the engines in turn, keep the output at one triangle a cycle while misses stay at one a triangle or fewer, at shading latencies up to 64 cycles.
Each engine can have 32 runs in flight, and a triangle takes its shading latency plus 13 cycles from the decoding of its token to the merge, so runs of one triangle keep the rate up to 115 cycles of shading.

Slice abstract
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - outline
     - 272.16 x 168.48 um (5,040 sites by 624 rows), for 62% utilization after routing
   * - placement in the top
     - ``u_slice0`` and ``u_slice1`` in R0 on the west, ``u_slice2`` and ``u_slice3`` in MY on the east
   * - outer edge
     - engine pins, ``scan_in`` and ``scan_out`` on M4 and M6
   * - inner edge
     - return path, triangle, attribute request, retire, grant, reset and ``scan_en`` pins on M4 and M6, with ``clk`` at the middle on M4
   * - supply pins
     - VDD and VSS on 96 M6 straps each over the whole slice, with the ends of the M1 and M2 rails at the outline and, for VSS, the south ends of 67 M5 straps. The top joins the VDD pins of ``u_slice2`` and ``u_slice3`` to VDD_SW.
   * - obstructions
     - M1 to M6 over the whole outline. The top routes over a slice on M7 only.
   * - timing
     - one Liberty model for each corner, with the slice's port budgets as given in :doc:`timing`
   * - SRAM power
     - eleven macros at 4 mW, 44 mW a slice

Estimates
---------

The SRAMs (``fakeram_256x128``) and register files (``fakeregfile_128x64``, ``fakeregfile_64x64``) have the kit's typical-only timing views and abstracts without layout.
The figures below rest on them and are estimates:

* every timing figure of a path that starts or ends at a macro, in the timing models, the sign-off timing reports and flat timing, which take 10% of derate on the macros' cells for this reason;
* every power and IR drop figure, because the macros' power is the specified figure for each instance (4, 2 and 1.5 mW) with the views' placeholder internal power taken out;
* the DRC and LVS results inside the macros, which were taken as their LEF pins.
