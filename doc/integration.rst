Integration notes
=================

The vertex cache is delivered as one hard block, ``vcache``, which contains four hardened slices and 52 SRAM macros.
It is placed once in each of the GPU's eight clusters.
Its outline is about 700 x 350 um (704.16 x 352.08 um on the floorplan grid, an estimate until the slice outline is set from its first placed area).
It uses all metal layers up to M9, and the chip routes no signal over it.
The port behaviour is specified in :doc:`interface`, and the port budgets in :doc:`timing`.

No view has been built yet, and the sizes in these notes are the specification's estimates.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - ``vcache`` with the slices and the macros merged
   * - LEF
     - abstract of ``vcache`` (outline, pins, obstructions, supply pins), and abstract of ``vcache_slice``
   * - Liberty
     - timing models of ``vcache`` and ``vcache_slice``, one file for each corner
   * - netlist
     - Verilog of each level after routing
   * - SPEF
     - parasitics of each level, one file for each corner
   * - SDC
     - constraints of ``vcache`` in ``func``, ``func_sw_off`` and ``scan_shift``, and of ``vcache_slice`` in ``func`` and ``scan_shift``
   * - UPF
     - the two power domains, their supplies and the clamps
   * - reports
     - static IR drop for each rail, and timing for each mode and corner

The slice's timing model covers the paths from its pins to its registers only.
The paths across the hierarchy are checked by a flat analysis of both levels together, which has not been run yet.

Clock, reset and scan
---------------------

``clk`` enters at the middle of the south edge on M5.
It runs at 1.4 GHz in the functional modes and at 100 MHz in scan shift, and the two are exclusive.
``scan_en`` must be low in the functional modes, and scan is shifted with both supplies on.

``rst_n`` may be asserted asynchronously and released at any time, since it is synchronized inside the cache.
It must stay low for at least 32 cycles of a running ``clk``.
Because the cache's flops are reset synchronously, the outputs reach their reset values only after ``clk`` has run through the synchronizer and the reset tree.
Chip integration should take them as idle only once ``rst_n`` has been low for its 32 cycles.
After a chip reset engines 0 and 1 are enabled and engines 2 and 3 are drained, clamped and held in reset, and VDD_SW may be off during and after the chip reset.

Supplies and bumps
------------------

VDD and VDD_SW have the same voltage and VSS is common to both.
VDD feeds the top and slices 0 and 1, and VDD_SW feeds slices 2 and 3.
The bumps lie on a 50 um pitch, which gives 14 by 7 sites over the block.
They are the feed points of the IR drop analysis, and the package must connect each of them to its rail.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - region
     - columns
     - sites
     - supplies
   * - west slices
     - 6
     - 42
     - VDD and VSS
   * - spine
     - 2
     - 14
     - VDD and VSS, with one pair over the fetch-ahead buffer at mid-height
   * - east slices
     - 6
     - 42
     - VDD_SW and VSS

VDD_SW must reach only the bumps over the east slices.
The static IR drop limit is 3% on each rail at 1.25 times peak load, shared between the levels as given in :doc:`specification` (Power grid).

Power manager
-------------

VDD_SW is switched off and on at the chip's regulator.
It feeds both slices 2 and 3, and both engines must be drained before it is switched off, even though the cache drains them separately.
Where several clusters share one VDD_SW regulator, the power manager must wait for engines 2 and 3 of each of them.

Configuration packets travel in-band on the token channel, and the power manager's packets are placed in the token stream by the block that drives ``tok_*``.
A packet writes the whole of ``ENGINE_ENABLE``, and the bits of engines 0 and 1 must be written with the values they already hold.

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
     - Keep engines 2 and 3, the rasterizer and the interpolator running. The engines deliver the triangles of the runs already decoded and shade their vertices, and the cache serves their attribute requests and retires.
   * - 4
     - Wait until ``tok_drained[2]`` and ``tok_drained[3]`` are both high. The clamps are set and the slices held in reset from then on.
   * - 5
     - Switch VDD_SW off.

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
     - ``tok_drained[K]`` falls when engine K is enabled, and its index port takes triangles from then on.

The enable packet must not be sent before VDD_SW is stable, because the cache counts the slice's reset from the packet and cannot see the rail.
A packet that changes the bit of an engine that is still draining waits at the decoder and holds up the tokens behind it.
The power manager should therefore send the enable packet only after ``tok_drained`` has risen.
Engines 0 and 1 can be disabled and enabled with the same packets, without a change of rail.

Geometry engines
----------------

Engine K hands triangles only to its index port, in the order of its runs, and must answer each shade request with one vertex.
An engine being disabled must keep shading until the cache reports it drained, because the drain waits for every granted triangle to reach the merge.

The engine-side ports of slices 2 and 3 are not clamped.
While VDD_SW is off, and after power-up until ``tok_drained[K]`` falls, engines 2 and 3 must ignore ``engK_idx_ready``, ``engK_req_valid``, ``engK_req_index``, ``engK_req_slot`` and ``engK_vtx_ready``.
The later limit is needed because the slice's outputs are unknown from the start of the ramp until its reset has taken effect.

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
Runs of 64 triangles or fewer, handed to the engines in turn, keep the output at one triangle a cycle while misses stay at one a triangle or fewer.

Slice abstract
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - outline
     - 272.16 x 168.48 um (5,040 sites by 624 rows), set at RTL freeze for 62% utilization after routing
   * - placement in the top
     - ``u_slice0`` and ``u_slice1`` in R0 on the west, ``u_slice2`` and ``u_slice3`` in MY on the east
   * - outer edge
     - engine and scan pins on M4 and M6
   * - inner edge
     - return path, triangle, attribute request, retire, grant and reset pins on M4 and M6, with ``clk`` at the middle on M4
   * - supply pins
     - VDD and VSS on the M6 straps over the whole slice. The top joins the VDD pins of ``u_slice2`` and ``u_slice3`` to VDD_SW.
   * - obstructions
     - M1 to M6 over the whole outline. The top routes over a slice on M7 only.
   * - timing
     - one Liberty model for each corner, with the slice's port budgets as given in :doc:`timing`
   * - SRAM power
     - eleven macros at 4 mW, 44 mW a slice
