Specification
=============

The vertex cache serves the four geometry engines of one graphics cluster.
An engine hands it triangles as three 32-bit vertex indices.
The cache looks each index up among the vertices that the engine shaded recently, asks the engine to shade the ones it does not hold, and stores the shaded vertices.
It sends the triangles to setup in API order with the positions of their corners, returns attribute beats to the interpolator, and releases vertices as the rasterizer retires triangles.
The GPU contains eight clusters and so eight caches.

The cache is built in ASAP7 for 1.4 GHz (714 ps) at the SS corner (0.63 V, 100 C).
It is hardened at two levels.
The slice serves one engine and is placed four times in the top, which merges the four streams and holds the shared ports.
Slices 2 and 3 are on the switched rail VDD_SW and are powered off together with their engines.

The ports, the token and register formats, the engine states, the resets and the outcome of colliding requests are specified in :doc:`interface`.
Constraints and port budgets are in :doc:`timing`.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top level
     - ``vcache``
   * - slice level
     - ``vcache_slice``, placed as ``u_slice0`` (north-west), ``u_slice1`` (south-west), ``u_slice2`` (north-east) and ``u_slice3`` (south-east)
   * - clock and reset ports
     - ``clk``, ``rst_n`` (active low)
   * - clocks
     - ``core_clk`` (714 ps) and ``shift_clk`` (10 ns), both on ``clk``
   * - modes of ``vcache``
     - ``func``, ``func_sw_off`` (slices 2 and 3 off, clamps set), ``scan_shift``
   * - modes of ``vcache_slice``
     - ``func``, ``scan_shift``
   * - supplies
     - ``VDD``, ``VDD_SW``, ``VSS``
   * - sizing parameter
     - ``CAM_ENTRIES``, 72 by default, 32 to 128 accepted

Operation
---------

Engine K can hand over a triangle only after the token channel has carried an ordering token (K, n), which states that the next n triangles in API order come from engine K.
The top decodes tokens one a cycle in order.
For each ordering token it records the run for the merge and grants slice K n more triangles, and the slice's index port is ready only while its remaining grant is above zero.
A triangle that arrives before its token therefore waits at the index port, and no triangle reaches the merge without a sequence number.

Slice K looks the triangle up, sends a shade request for each new miss, and passes the triangle to the top once its three vertices are written.
The merge gives the triangle the next API sequence number of engine K and sends the triangles of all four slices to setup on ``tri_*`` in API order.
The interpolator requests the attributes of a vertex by its handle (engine and slot), and the top returns the beats in request order.
After the last beat of a triangle the rasterizer retires it, and the slice counts down the references of its three slots.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - stage
     - unit
     - work
   * - 1
     - ``vc_index_in``
     - registers the engine's three indices (``engK_idx_*``) while the slice has a remaining grant
   * - 2
     - ``vc_tag_cam``
     - compares each index with all CAM entries, with the misses of the triangle in stage 3 and with the earlier corners of the same triangle, and registers per corner a hit slot, a bypass source or a miss
   * - 3
     - ``vc_lookup``
     - pops a free slot for each miss, writes the missed tags and their slots at the replacement pointer at the end of the cycle, counts a reference for each corner, and queues the shade requests and the triangle
   * - 4
     - ``vc_shade_queue``
     - holds 16 requests and sends one a cycle on ``engK_req_*`` (index and slot)
   * - 5
     - ``vc_vertex_write``
     - registers the returned 1,152-bit vertex (``engK_vtx_*``), writes its position half to the three position copies and its attribute half to the eight attribute macros, each half when its group is free
   * - 6
     - ``vc_tri_queue``
     - holds 64 triangles in engine order and issues the head once its three vertices are written, reading one position copy per corner
   * - 7
     - ``vc_read_path``
     - reads the eight attribute macros for a request from the top and drives the 1,408-bit return path (384 bits of positions and a 1,024-bit attribute beat) from registers
   * - side
     - ``vc_slot_table``
     - keeps an 8-bit reference count for each of the 256 slots and a queue of free slots, and counts retires down

The CAM holds ``CAM_ENTRIES`` entries, each a valid bit, a 32-bit tag and an 8-bit slot, in flops.
Entries are replaced first in, first out.
Tags that stage 3 writes in cycle t are compared by stage 2 in cycle t+1, and stage 2 also compares against the misses of the triangle in stage 3.
A vertex missed by one triangle therefore hits in the next.
Stage 2 masks the match lines of the entries that stage 3 overwrites in the same cycle (the replacement pointer up to the pointer plus the miss count, both registered a cycle ahead), and a lookup cannot hit an entry that is being replaced.
Stage 2 carries the slot to stage 3, not the entry number.
A tag is held in at most one entry, which an assertion checks.
Stage 2 must close in one cycle for all three corners of the triangle, and it is the slice's critical path.

A slot is taken from the free queue for a miss and is freed when its count, after the cycle's increments and decrements, is zero and no CAM entry holds it.
A lookup that would take a count past 255 waits, and with no free slot the lookup waits for a retire.
The saturation test reads counts sampled over two cycles, so while any count of the slice is 247 or more a lookup spends three more cycles in stage 3.

The position copies and the attribute macros are two groups, and each group serves reads first.
A write half waits for a cycle in which its group is not read.
The exception is the head of the triangle queue: once it has waited four cycles on a vertex that is not written, the oldest pending write takes the attribute group, whatever vertex it holds, and only then does an attribute read take more than eight cycles.
The oldest write is forced rather than the head's own, because the head's vertex may not have entered yet while the write path is full with vertices of later triangles.
The write path holds two vertices, so ``engK_vtx_ready`` can be high in every cycle, and it is low while both are full.
Macro outputs are registered in the cycle after a read, because the macro does not hold its output in a cycle without a read.

Only control state and the registers that drive the slice's outputs are reset.
The macro contents, the CAM tags and the data pipeline are not.

.. list-table:: Slice storage
   :header-rows: 1
   :widths: 40 40 20

   * - store
     - implementation
     - per slice
   * - attributes, eight vec4 per slot
     - ``fakeram_256x128`` through ``vc_sram_256x128``
     - 8
   * - position copies, one per corner
     - ``fakeram_256x128`` through ``vc_sram_256x128``
     - 3
   * - tag CAM
     - flops
     - ``CAM_ENTRIES`` x 41 bits
   * - slot counts and free queue
     - flops
     - 256 x 8 bits each
   * - triangle queue, shade queue
     - flops
     - 64 triangles, 16 requests

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - work
   * - ``vc_token_queue``
     - takes 64-bit tokens from ``tok_*`` into the two-port 128x64 queue (``fakeregfile_128x64`` through ``vc_rf_128x64``), reads one a cycle and decodes it. An ordering token becomes a grant to its slice and a run for the merge. A configuration packet writes its register when it reaches the decoder.
   * - ``vc_merge``
     - numbers the triangles of each slice from its engine's runs. A triangle whose number is the output pointer P goes straight to ``tri_*``, and one numbered P+1 to P+63 is written to the fetch-ahead buffer (seven ``fakeregfile_64x64`` through ``vc_rf_64x64``, 448 bits an entry, of which 410 hold the positions, the engine and the three slots). Beyond P+63 the slice waits. The granted triangle is registered for a cycle before its buffer write, so the window compare, the grant and the 448-bit select end at a flop and the register files' write pins have a cycle of their own. One triangle a cycle leaves from the bypass or the buffer. The merge picks the triangle at P two cycles ahead of the output register. A triangle that is P in the cycle after its grant is still in the stage register and is issued from there through the bypass register, so no bubble follows.
   * - ``vc_attr_return``
     - gives each accepted ``attr_req_*`` one of eight response buffer entries in flops at the north centre, sends the read to the slice named in the handle with the entry as its tag, writes the returning beat into its entry through a 4:1 select, and moves the beats in request order into a two-entry output FIFO, which drives ``attr_rsp_*``
   * - ``vc_boundary``
     - registers the slice outputs at the slice edge, with the AND clamp of slices 2 and 3 between the pin and the register
   * - ``vc_config``
     - holds ``ENGINE_ENABLE``, runs the engine state machines and, for slices 2 and 3, the clamp and slice reset bits. It drives ``tok_drained`` and the sticky ``tok_error``.
   * - ``vc_reset_sync``
     - synchronizes ``rst_n``

A slice reset also clears the top's state for that slice: its boundary registers and its runs in the merge.
It never touches the response buffer or the output FIFO.
Requests to an engine are served from its slice until the engine has drained, and drained means that no request for it is outstanding, so no beat of the slice is in flight when its reset is asserted.
A request that reaches the top after that is answered with a zero beat from the top itself (see Attribute return).

Attribute return
~~~~~~~~~~~~~~~~

``vc_attr_return`` holds each request from its acceptance until its beat is accepted on ``attr_rsp_*``, first in a response buffer of eight entries and then in an output FIFO of two.
The response buffer lies at the north end of the spine, and the output FIFO, its selects and its pointer copies lie under the north edge, by the ``attr_*`` pins.

An accepted request is registered at the port and takes the next response buffer entry in the following cycle, in order.
The entry number goes to the slice with the read as its tag, and the returning beat is written into that entry through the 4:1 select from the four boundary registers.
A request for an engine that is not served takes an entry in the same way, and a five-stage pipeline of the top marks the entry written with a beat of zeros as late as a slice read would have, so zero beats and real beats keep one order.
Each entry has a clock gate enabled by its write, and holds the beat inverted, because the kit's scan flops have only QN.

Beats leave the response buffer in request order.
The oldest entry's beat moves into the output FIFO at edge 7 of Attribute latency, and the move frees the entry.
A beat moves only into the FIFO entry at the fill pointer, and only if that entry was empty at the start of the cycle.
The move, the FIFO entries' clock gates and their data therefore come from registers alone: the response buffer's ready flags, its one-hot load pointer, and the FIFO's valid flags and fill pointer.
The load pointer is kept twice, one copy for the selects of the 1,024 data bits and one for the control, so that the control does not wait for the slow edges of that fanout.

``attr_rsp_data`` is the FIFO entry at the head, selected after the registers.
The 1,024 bits form 32 groups of 32, and each group has its own copy of the head pointer, held in both polarities (two flops) and placed with the group.
Each bit passes one 2:1 select between the two entries, driven by its group's copy, and then the port buffer.
``attr_rsp_valid`` is a flop.
``attr_rsp_ready`` moves only the flops below, and reaches no load enable, clock-gate enable or data select of the data flops.

.. list-table:: Flops reached by ``attr_rsp_ready``
   :header-rows: 1
   :widths: 50 15 35

   * - flops
     - count
     - when a beat is accepted
   * - FIFO valid flags
     - 2
     - the head entry's flag clears
   * - head pointer
     - 1
     - toggles
   * - group copies of the head pointer, two polarities each
     - 64
     - toggle
   * - ``attr_rsp_valid``
     - 1
     - follows the FIFO's occupancy after the edge
   * - total
     - 68
     -

The last gate before each of these flops is a kept select, ``vc_ready_select``, which instantiates one ``AO22x1_ASAP7_75t_SL`` of the kit.
Its output is the ready on ``A1`` ANDed with the next state for an accepted beat on ``A2``, ORed with the complement of the ready on ``B1`` ANDed with the next state for a held beat on ``B2``.
Both next states are built from registers, with the reset already in them.
The kit has no 2:1 multiplexer, and the AND-OR cell takes each polarity of the select on one pin.
The complement comes from one inverter by the pin, shared by all 68 selects.
Because the cells are instantiated, synthesis cannot merge the ready into the next-state logic, as it did with a select written as logic (an AND with ``attr_rsp_valid`` by the pin driving 56 next-state gate inputs).
In the synthesized netlist the ready drives exactly the 68 ``A1`` inputs and the inverter, and the inverter drives the 68 ``B1`` inputs.
The layout adds the buffer tree.
The simulation model of the cell for RTL is the project's own, and gate-level simulations take the kit's model.

The flags that tell ``vc_config`` which engines have a request outstanding take a request from the edge that transfers it, through ``attr_req_valid`` and the registered ``attr_req_ready``, so a request holds the drain from that edge on.
They take the FIFO's valid flags, and so see an accepted beat one cycle late.
This delays no drain, because the rasterizer retires a triangle only after its last beat has been accepted.

Credits
^^^^^^^

``attr_req_ready`` counts response buffer entries.
An entry counts as taken from the cycle after its request is accepted until its beat moves to the FIFO, and ``attr_req_ready`` is high in a cycle when, after the previous edge, fewer than eight entries are taken, counting a request accepted at that edge.
Its next state comes from the count register, the registered request and the move, all registers, and the late ``attr_req_valid`` passes only its last gates.
A request is accepted only while an entry is free, and a beat moves only into an empty FIFO entry, so every accepted request has a place until its beat is accepted.

At most ten requests are outstanding, eight in the response buffer and two in the FIFO.
With ``attr_rsp_ready`` held low from reset and a request offered in every cycle, the port accepts exactly ten requests, in ten consecutive cycles: the first two beats move into the FIFO seven edges after their requests and free their entries in time for the ninth and tenth.
At one request a cycle with ``attr_rsp_ready`` high, a request holds its entry for seven cycles, seven of the eight entries are taken, and ``attr_req_ready`` stays high.
A beat delayed by a vertex write holds its entry a cycle longer, and ``attr_req_ready`` can then fall for a cycle with fewer than ten requests outstanding.

Path budgets
^^^^^^^^^^^^

The attribute port's input and output delay of 464 ps leaves 250 ps of the 714 ps cycle inside the cache.
The setup uncertainty takes 21 ps and the late derate of 5% on a path of about 250 ps another 12.5 ps, which leaves 216 ps.

Both budgets count from the mean clock arrival at the port registers, the reference of the port budgets, and the clock takes a share of the 216 ps.
The flops of both paths share the clock tree with the attribute port registers down to its last two levels, whose latency is held to 60 ps at SS, so the 5% early and late derates on the unshared latency cost at most 6 ps.
No flop of either path may be clocked more than 30 ps from the mean.
This is the budget's own figure, tighter than the sign-off limit on port register skew, which is 5% of the period (35.7 ps).
A capture flop clocked early takes its skew from the ready path, and a pointer copy clocked late takes it from the output path, so each path leaves 30 ps for skew.
Cells and wires, with the setup of the capturing flop, must therefore fit in 180 ps on each path.

The figures below are read from the kit's SS Liberty tables (SLVT unless named, 0.63 V, 100 C) at the stated loads, with the platform's signal wire of 32 ohm and 0.173 fF a micron, and rounded up to 5 ps.
The wire delay is taken as 0.38 RC, for a line with its loads spread evenly along it.
The farthest group lies 76 um from the ``attr_rsp_ready`` pin, as far as the farthest response register of run t22, and the groups lie on both sides of the pin.
The flops of the path are ``DFFHQNx1`` and ``DFFHQNx2`` in the synthesized netlist (``SDFHx1`` and ``SDFHx2`` after the scan swap).

The tree assumed has no leaf buffers.
A buffer by the pin drives the trunk buffer of the ready and the shared inverter, and each of these drives two branches of 76 um, one each way, with its 68 select inputs along them.

.. list-table:: ``attr_rsp_ready`` to the 68 flops
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - ready, to ``A1``
     - complement, to ``B1``
   * - the port's driver (``BUFx2`` RVT, as constrained) into the buffer by the pin (``BUFx6f``), 2 fF with its wire
     - 35
     - 35
   * - ``BUFx6f`` into the trunk buffer and the inverter, 10.8 fF
     - 25
     - 25
   * - trunk buffer (``BUFx16f``) or the shared inverter (``INVx13``) into 2 x 76 um of wire (26.3 fF) and 68 select inputs (26.5 fF)
     - 40
     - 30
   * - branch wire to the farthest select, 76 um (2.46 kohm) with 34 select inputs along it
     - 25
     - 25
   * - kept select (``AO22x1``), input slew 75 to 80 ps, into the flop's D and its wire, 1.5 fF
     - 35
     - 40
   * - setup (``SDFHx1``, ``SDFHx2``)
     - 25
     - 25
   * - total, against 180
     - 185
     - 180

Before rounding the two sides take 179 ps and 176 ps.
Three of the 68 flops (the FIFO's valid flags and the head pointer) are RVT in the synthesized netlist, with a setup of 35 ps, so they meet the budget only if the layout swaps them to SLVT or places them in the near half of a branch.
The earlier forms took 215 ps with the select written as logic and kept, and 250 ps as synthesis restructured it.

.. list-table:: Head pointer copy to ``attr_rsp_data``
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - copy drives its selects
     - netlist, copy and ``BUFx4``
   * - copy's clock to QN into its load: 32 select inputs and 15 um of wire, 20 fF (``SDFHx3``), or the buffer, 2 fF (``SDFHx1``)
     - 100
     - 60
   * - ``BUFx4`` into the 32 select inputs, 20 fF
     -
     - 55
   * - 2:1 select (``AO22x2``) into the port buffer, input slew 90 or 60 ps
     - 45
     - 40
   * - port buffer (``BUFx4``) onto the 5 fF pin load
     - 35
     - 35
   * - total, against 180
     - 180
     - 190

The data side of the select is shorter: an entry flop's clock to QN into one select input (60 ps), the select (35 ps) and the port buffer (35 ps) take 130 ps.
By these estimates the output path meets its 180 ps only with the copies sized to ``SDFHx3`` and driving their selects directly, and the ready path takes its 180 ps with no margin, and 5 ps more on the ready's own side once rounded.
Both stay open until the top's routed timing is read, and the design review lists them.
Two polarities of each copy save the inverter that one flop would need before half of its selects, some 30 ps on the output path, at the cost of 32 flops on the ready's fanout.
The pointer copies end one path and start the other, so useful skew on them can move margin between the two paths but not add to it.

Throughput
----------

The cluster delivers one triangle a cycle to setup and one attribute beat a cycle to the interpolator.
Each slice averages a quarter of the triangles.
Per triangle a slice's position copies take one read (the three copies are read together, one per corner) and one write for each miss.
Its attribute macros take one write for each miss and one read for each attribute request.
At one miss and one request per triangle each group is busy two cycles per triangle, and a slice alone sustains at most one triangle every two cycles.
The four slices can supply twice what the output takes, provided the work is spread over the engines.
The fetch-ahead window lets a slice run up to 63 triangles ahead of the output pointer, which absorbs runs of up to 64 triangles on one engine.

The merge sends one triangle a cycle from the bypass or the fetch-ahead buffer. Because it chooses the triangle at P two cycles before the output register, a triangle that becomes P in the cycle after its buffer write is read in time, and one that becomes P while it waits in the stage register ahead of the write goes out through the bypass register, so no bubble follows.
A slice's triangle queue of 64 covers the shading latency.
At its quarter share a slice needs about 16 queued triangles to cover 64 cycles of shading, and about 32 at its peak of one triangle every two cycles.
The top accepts one attribute request a cycle.
A request holds its response buffer entry for seven cycles at that rate, so the eight entries cover it with the turn of the registered ``attr_req_ready`` (see Credits).

The sustained workload of the testbench measures these rates (see Verification).
The rates fall under the conditions below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - effect
   * - a run of more than 64 triangles on one engine
     - the output falls toward one triangle every two cycles, the rate of one slice, while the run lasts
   * - runs of mixed lengths, each of 64 triangles or fewer, handed to the engines in turn
     - the rate can fall for a while where one engine's runs make up more than half of a stretch of API order, toward the rate of one slice, as for a single long run
   * - m misses per triangle, m above one
     - a slice sustains one triangle every 1 + m cycles. The peak run, with every vertex missing, allows at most a quarter per slice and so at most one a cycle for the cluster with perfectly balanced engines.
   * - ``tri_ready`` or ``attr_rsp_ready`` low
     - the output stops while it is low, and the response buffer and the output FIFO hold the beats in flight
   * - the head of the triangle queue waiting four cycles on an unwritten vertex
     - the oldest pending write takes the attribute group, and the next beat from that slice is one cycle later
   * - no free slot, or a count at 255
     - the lookup waits for a retire
   * - 32 runs of the next token's engine in flight
     - the decoder waits, and so do the tokens behind it. Runs handed to the engines in turn reach this only when they are short and shading is long: runs of one triangle keep one triangle a cycle up to 115 cycles of shading, since a triangle spends its shading latency plus 13 cycles between the decoder and the merge.
   * - an engine draining, drained or enabling
     - its share of the output is missing, and tokens for an enabling engine wait at the decoder
   * - fewer CAM entries
     - more misses and shade requests. The rate holds while misses stay at one per triangle or fewer, and only vertex reuse drops.

Attribute latency
-----------------

A request accepted at an edge has its beat accepted eight edges later at the earliest.
The count is one register stage per edge.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - register or event
     - unit
   * - 0
     - request register at the port, north centre
     - ``vc_attr_return``
   * - 1
     - spine register toward the slice
     - ``vc_attr_return``
   * - 2
     - slice input register
     - ``vc_read_path``
   * - 3
     - macro read (address and enable taken)
     - attribute macros
   * - 4
     - macro output register, which drives the return path
     - ``vc_read_path``
   * - 5
     - boundary register, after the clamp for slices 2 and 3
     - ``vc_boundary``
   * - 6
     - response buffer entry, written through the 4:1 select by tag
     - ``vc_attr_return``
   * - 7
     - output FIFO entry, which drives ``attr_rsp_data`` through its group's 2:1 select
     - ``vc_attr_return``
   * - 8
     - beat accepted
     -

The port register and the output FIFO are needed because the attribute port's budget leaves 250 ps inside the cache on each side.
A beat that finds the FIFO full waits in its response buffer entry and is later by the cycles it waits, which happens only while ``attr_rsp_ready`` is low or behind an earlier beat.
Beats leave at most one a cycle, so one late beat delays every later beat of an unbroken stream of one request a cycle. The exact rule is in :doc:`interface` (Attribute requests).
The spine register carries the request to the south slices, more than 200 um from the north centre.
The macro's access time in the kit's view is 218 ps, and the margin of the macro stage is an estimate because that view is typical only.

Clocks, resets and test
-----------------------

The cache has one clock domain.
``core_clk`` runs in ``func`` and ``func_sw_off`` and ``shift_clk`` in ``scan_shift``, both on ``clk``, and the two are exclusive.
``clk`` enters at the south centre.
Each slice builds its own tree from a clock pin at the middle of its inner edge, and the top balances the slices' insertion delay against the top's registers.

The top's tree is laid out by a script of the flow down to one tap a tile, and the tree builder builds only below the taps.

.. list-table:: Top clock tree
   :header-rows: 1
   :widths: 25 75

   * - level
     - structure
   * - root and trunk
     - a ``BUFx16f`` by the clock pin at the south centre, one every 90 um north along the spine's middle, between the fetch-ahead buffer's columns, and one at the die's centre
   * - slices
     - from the centre, a node for each half, and a branch buffer 2 um inside the spine from each slice's clock pin
   * - top delay stages
     - from the centre, ``BUFx16f`` stages that every register of the top shares and no slice does, added until the top's registers reach the slices' registers
   * - H-tree
     - half, quarter and sub-quarter nodes over a grid of 4 x 8 tiles of the spine (41.2 x 45.1 um), one tap a tile at the centre of its sinks
   * - clock gates
     - every clock gate cloned into clusters of at most 32 of its registers within a tile, as ``ICGx4``, so that it drives them through at most one level of the builder's tree
   * - below the taps
     - the builder's ``BUFx12f`` trees, one for each tap and each clock gate copy
   * - leaf pads
     - a ``BUFx4f`` chain in front of the registers of a leaf that arrives early, up to the median register
   * - register files
     - a leaf buffer of their own, a copy of the nearest leaf and on its net
   * - attribute port
     - the ungated registers that the ``attr_*`` inputs reach, on one tap of their own after the top delay stages, with ``BUFx4f`` LVT pads at its input until they reach the mean of the top's registers at SS by the tree stage's estimate

The slices' registers lie 253 to 302 ps below their clock pins at SS (the slice's timing view, run s35), and the engine ports' budgets count from the top's mean register arrival.
The top's registers are therefore balanced to 10 ps before the slices' registers, which sit at the slice pin's arrival plus 278 ps at SS. The lead is hold margin on the short paths from the slices' output registers into the boundary registers, and more of it costs the engine inputs their hold, which reach the slices' registers through a port buffer alone (-2.6 ps at FF in flat timing at a 20 ps lead).
The slices' pins are reached as early as the trunk allows, about 184 ps at SS, and the top delay stages take the top's registers to about 446 ps.
That is more than the 250 ps that a tree for the top alone would give, but the stages are shared by every pair of top registers and cost no setup between them.
What launch and capture do not share is the part below the quarter nodes, about 200 ps for registers in different quarters and about 100 ps within a tile.
Clocking a gate 150 ps ahead of its registers, as a gate behind three levels of tree did, took that time from its enable, so the gates are cloned close to their registers.

The attribute port's inputs count 464 ps from the reference register's clock, and their hold counts from the same clock at FF. The 5% derates on the latency of both clocks, with no common path credited, take about 60 ps at SS and 40 ps at FF, and the port's registers keep what is left only if they are clocked together.
On one tap they arrive close together. LVT buffers slow down more from FF to SS than the SLVT tree, so against the mean the tap comes about 20 ps earlier at FF than at SS, which is hold margin on the port's inputs at no cost to their setup. On run t55 the sign-off's timing puts the 84 registers 19.4 ps after the mean at SS (17 to 34 ps, the latest behind the ECO's late clock) and 3.1 ps before it at FF; the tree stage's estimate had them 4 ps after it at SS.

Below each slice's clock pin nothing is shared.
Slice-to-top paths leave the slice's register, cross its output path and about 10 um of wire into a boundary register clocked with the slice's registers, and top-to-slice paths do the same the other way.
Hold at FF across the edge therefore rests on the data paths and the 5% derates on the unshared latency, and the hold cells that the flow adds there are counted in the run records.
Because the top's timing at sign-off uses the slice's timing model, a flat analysis across the hierarchy checks the paths between the levels.

``rst_n`` may change at any time, and its only load is the first of two non-scan synchronizer flops in ``vc_reset_sync``.
Both its fall and its rise pass those two flops and two registered stages of the reset tree, and every other flop has a synchronous reset from that tree, because ASAP7's scan flops have no asynchronous reset.
Each slice gets its reset from a flop in the top and registers it once more, so slices 0 and 1 leave reset one edge after the top.
For slices 0 and 1 it follows the chip reset, and for slices 2 and 3 it is also set by ``vc_config`` in the drain and power-up sequences.
The minimum lengths and what each reset clears are given in :doc:`interface` (Resets).

Scan is full scan with the kit's scan flops, stitched by location, and no chain leaves its power domain.
The slice has 16 chains of about 940 flops.
The top has 24 chains of at most 1,000 flops (23,714 flops at synthesis, 8,192 of them in the response buffer and 2,048 in the output FIFO; 988 a chain on run t47).
On ``scan_in`` and ``scan_out`` bits 16K+15 to 16K belong to slice K and bits 87 to 64 to the top.
Shift runs at 100 MHz, and loading a chain of 1,000 flops takes 10 us.
Clock gates (``ICGx1``, with SE tied to ``scan_en``) enable the wide registers: the vertex write register, the return registers, the boundary registers, and the entries of the response buffer and the output FIFO.
A gate's enable comes from registers and not from an input port, because the clock tree clocks a gate 100 to 150 ps ahead of the registers behind it and the enable loses that time.
The vertex write entries are therefore clocked whenever ``eng_vtx_ready`` is high, valid or not, and their pending flags follow the accepted vertices.
The triangle queue lands each position read in a ring of three registers, and ``tri_*`` is the oldest entry through a select, so ``tri_ready`` moves only the count and the read pointer.
The one exception is the index input's skid gate, whose enable includes ``eng_idx_valid`` and meets timing with 60 ps to spare.
Every scan output of the cache is the last flop of its chain ANDed with ``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low.
For the slices' chains the gate is in ``vc_boundary``, and for the top's own chains (bits 87 to 64) it is added when the chains are stitched in the layout.
The scan outputs of slices 2 and 3 pass no clamp, because the clamp bits are on a top chain and change while it shifts, and in the functional modes the gate holds them low whatever the slices drive.
With ``scan_en`` held at 0 by case analysis, no functional timing path reaches ``scan_out``.

Power intent
------------

VDD feeds the top and slices 0 and 1, VDD_SW feeds slices 2 and 3, and VSS is common to both.
The two supplies have the same voltage and need no level shifters.
VDD_SW is switched at the chip's regulator, and the cache has no power switches and no retention.

Every output of slices 2 and 3 into the top except ``attr_rsp_tag`` passes an AND gate on the always-on side, between the slice pin and the boundary register, which forces the output to zero while its clamp bit is set.
``attr_rsp_tag`` needs no gate, because each entry select decoded from it is gated by the clamped ``attr_rsp_valid``.
No OR clamp is needed, because the slice has no active-low output.
The clamp bits are flops in ``vc_config`` and are set by a chip reset.
The engine-side ports of slices 2 and 3 are not clamped, and engines 2 and 3 must ignore them while the slice is off (see :doc:`integration`).
The UPF describes the two domains and the clamps.

Power-down starts with a configuration packet that clears the engine's bit in ``ENGINE_ENABLE``.
The engine then drains, keeps taking the triangles already granted and has its attribute requests and retires served.
At the edge at which draining ends, ``vc_config`` sets the clamp, one edge later the slice reset, and one edge after that it raises ``tok_drained[K]``.
Power-up starts with a packet that sets the bit once VDD_SW is stable.
``vc_config`` holds the slice reset, releases it, opens the clamp, lowers ``tok_drained[K]`` and enables the engine.
Ordering tokens for the engine wait at the decoder until then.
The drain conditions and the cycle counts of both sequences are given in :doc:`interface` (Engine states).

Floorplan
---------

The die is 2:1, width to height, with the slices 2x2 around a north-south spine that holds the top's logic and SRAMs.
Slices 0 and 1 are on the west in orientation R0 and slices 2 and 3 on the east in MY.
Each slice has its outer edge on the die edge, with the engine pins, and its inner edge on the spine, with the return paths.

Slice outline
~~~~~~~~~~~~~

Slice utilization is 62% of its core, macros included, after routing.
The core fills the outline.
The outline was first derived from the cell estimate below and is now set from the area of the routed slice.

.. list-table:: Slice area, estimate before synthesis
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - cells
     - um²
   * - synthesized cells, about 15,000 scan flops at 0.36 um² and 58,000 other cells at about 0.09 um²
     - 73,000
     - 10,700
   * - synchronous reset gates on control state and output registers
     - 6,000
     - 520
   * - hold buffers on the macro inputs (``BUFx2``, about 50 ps at all corners)
     - 7,000
     - 510
   * - clock tree and clock gates
     - 700
     - 150
   * - timing repair, 10% of the synthesized area
     -
     - 1,100
   * - tap and end cells
     - 8,400
     - 250
   * - eleven macros of 16.72 x 84 um
     - 11
     - 15,450
   * - total
     -
     - 28,680

The first outline, 291.6 x 168.48 um, gave 57.6% after routing.
The routed slice at the frozen RTL holds 12,630 to 12,700 um² of standard cells without fill, 211 um² of tap and end cells and 15,449 um² of macros, 28,290 to 28,360 um² in all.
At 62% this needs 45,630 to 45,740 um² of core.
The height stays at 624 rows of 0.27 um (168.48 um), so the width needs 270.8 to 271.5 um.
It is rounded up to 5,040 sites of 0.054 um, 272.16 um, which gives a core of 45,854 um² and 61.7% to 61.8% utilization after routing.
The macro row fits the narrower slice with 15 um at each end instead of 25 um.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 40 30 30

   * - outline
     - um
     - derived from
   * - slice
     - 272.16 x 168.48
     - 62% utilization after routing, macros included
   * - die
     - 726.336 x 363.168
     - two slice heights, the 10.08 um channel and 8 um margins, at 2:1
   * - spine
     - 164.736 wide
     - the die width less two slices and the margins

Macro row
~~~~~~~~~

The eleven macros stand in one row along the slice's south edge.
Their pins are on one long edge on M4, on the west in R0 and on the east in MY.
They form five facing pairs and one single macro, and each pair shares one pin channel, in which the hold buffers and the macro output registers are placed.
The three position copies are at the outer end, where the first two form a pair and the third has a channel of its own, and the eight attribute macros form four pairs toward the inner end, next to the return registers.
The row ends 15 um from both edges to leave M4 and M6 free for the edge pins along the full height.

.. list-table:: Macro row width
   :header-rows: 1
   :widths: 70 30

   * - item
     - um
   * - eleven macros of 16.72 um, with up to 0.432 um each for snapping to the site and M5 grid
     - 188.7
   * - six pin channels of 8.9 um
     - 53.5
   * - clearance to the inner and outer edges, 2 x 15 um
     - 30.0
   * - slice width
     - 272.16

A pair's channel holds about 1,300 hold buffers and 256 output registers, some 185 um² over 8.9 x 84 um, which keeps it below 30% density.
The CAM, the slot table and the queues fill the 78 um strip above the row, near the outer edge.
The return registers lie along the inner edge.

Spine and die
~~~~~~~~~~~~~

The spine holds, from north to south, the ``attr_``, ``tri_`` and ``ret_`` registers, the response buffer and the return select, then the merge with the fetch-ahead buffer at mid-height, then the token queue, the decoder and ``vc_config``.
The boundary registers line both edges of the spine.

Two figures set the spine width.
The north edge carries 1,478 signal pins (``attr_`` 1,038, ``tri_`` 412, ``ret_`` 28) on M5 and M7.
At one pin every second track, M5 (0.048 um pitch) gives 10.4 pins a micron and M7 (0.064 um) 7.8, and the pins need 81 um of edge.
The return paths need more.
At a cut across the spine just north of the merge, about 3,400 wires run north and south, mainly the attribute beats of the two south slices (2 x 1,029) on their way to the response buffer, the triangles of the two north slices (2 x 409) on their way to the merge, and the merged triangle (411) on its way to ``tri_*``.
A 100 um spine has 6,420 vertical tracks on M3, M5 and M7, of which this takes about 53%, or about 60% beside the fetch-ahead buffer, whose macros block M3 over 27 um of the width.
The spine was first planned at 100 um, which leaves room at the cut for the power straps and for the local routing of the spine's logic.
With the slice set to 62% utilization the 2:1 die leaves it 164.7 um, which the routed top needs for the fetch-ahead buffer's 20 um pin channel and the 4.3 um halos around the register files.

The die is two slices high plus one channel, with an edge margin of about 8 um, and twice as wide as it is high.

.. list-table:: Die
   :header-rows: 1
   :widths: 40 30 30

   * - dimension
     - derivation
     - um
   * - height
     - 8.064 + 168.48 + 10.08 + 168.48 + 8.064
     - 363.168
   * - width
     - twice the height
     - 726.336
   * - spine
     - 726.336 - 2 x (8.64 + 272.16)
     - 164.736

The channel between the north and south slices is 10.08 um, within the 12 um that the specification allows.
The floorplan script snaps the slices to a grid on which rows and tracks line up (0.192 um in y, 1.728 um in x), which sets the margins.

Regions, decaps and reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout holds three groups of cells in regions, so that no path crosses a slice edge or reaches a port with more than the wire that the budget allows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - region
     - size
     - cells
   * - attribute port
     - a strip 14 um deep under the spine's north edge
     - the registers behind ``attr_*`` outputs (the output FIFO's entries and the pointer copies, through the port buffers and the select) and those that ``attr_*`` inputs reach, 2,132 at run t23
   * - boundary of slice 0 or 1
     - a column 12 um deep along the slice's inner edge, as high as the slice
     - the boundary's 1,851 registers and every other cell that a slice output drives
   * - boundary of slice 2 or 3
     - a column 18 um deep
     - the same, with a clamp for each register. At 12 um, with the clamps left outside, each bit ran from the pin to its clamp 30 um away and back, and global routing overflowed along the column.

Empty sites take decaps before detailed routing, where the router sees them, and fillers take only the gaps of one to three sites that no decap fits.
Fillers alone, placed after routing, made 1.37 million of the 1.5 million instances of run t22's final database (603 MB).
The boundary columns, the response buffer (the box of the attribute unit's registers and 2 um round it) and the fetch-ahead buffer (its register files and 8 um round them, where the register files' inputs need about 50 ps of hold) keep 12% of their sites free for the repair and the ECO after routing.
The rest of the spine keeps 6% in each tile of a 4 x 8 grid, so that a repair buffer finds a site near its net.
The fillers of the final stage then take what the ECO leaves.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - pins
     - side
     - layers
   * - ``attr_``, ``tri_``, ``ret_``
     - die north edge, over the spine
     - M5, M7
   * - ``tok_``, ``rst_n``, ``scan_en``, top chains of ``scan_in`` and ``scan_out``
     - die south edge, over the spine
     - M5, M7
   * - ``clk``
     - die south edge, centre
     - M5
   * - ``engK_``, slice K's chains of ``scan_in`` and ``scan_out``
     - die west edge (K = 0, 1) or east edge (K = 2, 3), beside slice K's outer edge
     - M4, M6
   * - slice engine and scan pins (1,335)
     - slice outer edge
     - M4, M6
   * - slice return, request, retire, grant and reset pins (1,487)
     - slice inner edge
     - M4, M6
   * - slice ``clk``
     - middle of the slice inner edge
     - M4
   * - slice supplies
     - over the slice
     - M6

A 168.48 um slice edge has about 3,070 pin positions on M4 and M6 at one pin every second track, and the inner edge is half full.
Slices route signals on M1 to M6, and the top on M1 to M7, over the slices on M7 only.
M8 and M9 carry only power.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - slice
     - M1 and M2 rails, M5 straps on a 2.7 um pitch and M6 straps on a 5.4 um pitch, supply pins on the M6 straps. The macros' M4 rails join the M5 straps that cross them.
   * - top
     - M1 and M2 rails, M7 straps that land on the slice pins, and an M8 and M9 mesh fed from the bumps. Over the spine, M5 straps every 5.4 um for each net and M6 straps every 10.8 um between the rails and M7. M8 has straps of 1.8 um in thirds of a 12 um pitch (VDD, VSS, and VDD_SW over the switched slices), M9 straps of 1.8 um in halves of a 6 um pitch (VDD and VSS, and over the switched slices VDD_SW and VSS).
   * - bumps
     - 50 um pitch. VDD and VSS over the west slices and the spine, VDD_SW and VSS over the east slices only, and a VDD and VSS pair over the fetch-ahead buffer.

The slice is one design with supply pins named VDD and VSS in all four copies, and the top connects the VDD pins of ``u_slice2`` and ``u_slice3`` to VDD_SW.
VSS is one net, and its mesh is joined in metal across both domains.

Static IR drop must stay within 3% on each rail at 1.25 times peak load, which is every vertex missing on all four engines.
Drop scales with current, and the limit at peak load is 3% / 1.25 = 2.4%, about 15 mV at 0.63 V.
The drops of the two levels add, because a cell in a slice is fed through the top's mesh and then the slice's straps.
The budget is shared as below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - static drop at peak
     - from
   * - ``vcache_slice``
     - 0.6%
     - its M6 supply pins to any cell
   * - ``vcache``
     - 1.8%
     - the bumps to the slice pins and to the top's cells
   * - sum
     - 2.4%
     - equal to 3% at 1.25 times peak

The slice takes the smaller share because its straps are short and fed from above over its whole area.

The spine's cells draw the top's own current, and without straps of their own their M2 rails reach M7 only through via stacks at the M7 straps, every 10.8 um for each net.
Measured apart on run t22's layout, with every layer above M6 taken as ideal, a register file's clock buffer 8 um from the nearest stack still dropped 2.7% (point load 67 uA through 8 um of rail at about 28 ohm/um for M1 and M2 together), while the spine's cells as a whole draw about 0.44 uA/um² at peak (18 mW over 58,800 um²).
The distributed load alone needs no straps: a rail between stacks 10.8 um apart drops 0.4 mV at its middle.
The point loads set the pitch: a clock buffer that draws 67 uA midway between stacks 5.4 um apart drops about 2.5 mV along the rail and 1.3 mV in the stacks, 0.55% in all, so the spine has an M5 strap of each net every 5.4 um, each joined to every rail of its net.
A pitch of 2.7 um, as in the slice, halved that but took a fifth of M4's tracks at the rails with the stacks' landing pads, and global routing overflowed around the register files' pins (1,067 gcell edges).
M6 straps every 10.8 um carry the M5 straps' current to M7, each centred on a rail of its own net so that the rails' via pads lie inside it.
They stop 2.16 um inside the spine, and M6 is left free outside it, where the engine ports run to the slices on M6.

VDD_SW reaches the east slices' pins through the mesh alone: on run t22's layout its drop fell from 1.57% to 0.21% with M8 and M9 taken as ideal.
Up to run t36 the mesh had straps of 1.6 um in thirds of a 12 um pitch on both layers, 13% of each layer for each net, and the slices' terminals dropped 2.08% on VDD, 1.92% on VDD_SW and 2.27% on VSS in sign-off, so the mesh took most of the top's share.
M8 runs east-west over the whole die and carries VDD to the cells east of the switched slices, so it keeps three nets in thirds of its pitch, with VDD_SW in the third that is free elsewhere.
The layout tool lays a strap between straps of an earlier pass only where each gap is over twice the 1.0 um spacing of wide metal, so at a 12 um pitch M8's straps are 1.8 um wide (15% of the layer for each net).
M9 runs north-south and needs two nets in each part of the die, VDD and VSS over the west slices and the spine, VDD_SW and VSS over the switched slices, so it has straps of 1.8 um in halves of a 6 um pitch (30% of the layer for each net), VDD_SW in VDD's place.
VDD draws nothing over the switched slices and reaches the east edge's cells on M8.
The grid stage still lays the mesh of run t36 (1.6 um straps in thirds of a 12 um pitch on both layers), which the placement follows, and a stage after the ECO removes it and lays the mesh above on the routed database: signals route on M1 to M7 and the M7 straps stay, so no cell or wire moves (with the new mesh in the grid stage, placement moved 17,008 cells and the routed top missed setup by 130 ps).
The register files' clock buffers draw about 63 uA each at peak, the most of any of the top's cells, and the clock tree puts each at the end of a row beside its register file, where a rail can reach its nearest stack 4.4 um away: at about 21 ohm/um for M1 and M2 together that alone dropped 6 mV (run t37: 1.82% on VSS against 1.8%).
The ECO moves such a buffer along its row, within 8 um, to the free place where its farther rail is nearest a stack, when that rail's stack is more than 2 um away and the move gains at least 1 um.
The SRAM power is the specification's figure for each macro.

.. list-table:: SRAM power
   :header-rows: 1
   :widths: 35 15 20 30

   * - macro
     - count
     - each
     - total
   * - ``fakeram_256x128``
     - 44 (11 a slice)
     - 4 mW
     - 176 mW
   * - ``fakeregfile_128x64``
     - 1
     - 2 mW
     - 2 mW
   * - ``fakeregfile_64x64``
     - 7
     - 1.5 mW
     - 10.5 mW
   * - cluster
     - 52
     -
     - 188.5 mW

Of this, VDD_SW carries 88 mW (slices 2 and 3) and VDD 100.5 mW.
The logic's power comes from the peak run's activity and has not been run.

The kit's SRAM Liberty views carry placeholder clock energies of 1.345 pJ an edge on each clock pin.
At 1.4 GHz that is 3.8 mW a clock pin, or 7.5 mW for a two-port macro with its two clock pins, against 1.5 or 2 mW specified.
Across the cluster the placeholders would add 226 mW, and at the fetch-ahead buffer 52.7 mW against 10.5 mW, and the power check adds the specified figure on top of them.
Power and IR analysis therefore read a run-time copy of each SRAM view without its internal power tables, made by the build, and add the specified figure to each instance.
The SRAM timing figures are estimates, because the views are typical only.

Threshold voltages
------------------

Cells mix LVT, RVT and SLVT, and SLVT is at most 32% of cells.
The three flavours share footprints, and a swap does not change the area.
SLVT is meant for the paths that need it: the tag match of stage 2, estimated at about 660 ps with low-threshold cells, the attribute port paths with their 250 ps inside the cache, and the return paths through the clamps.
The share is counted on the routed netlist.

Size estimates
--------------

All figures in this section are estimates at ``CAM_ENTRIES`` = 128, before synthesis.

.. list-table:: Slice
   :header-rows: 1
   :widths: 70 30

   * - unit
     - cells
   * - tag CAM (5,248 flops, 384 comparators of 32 bits, slot select)
     - 31,000
   * - slot table (counts and free queue)
     - 16,000
   * - triangle and shade queues
     - 8,000
   * - vertex write path
     - 3,500
   * - read and return path
     - 5,500
   * - wrappers, retire and control
     - 2,000
   * - buffers
     - 7,000
   * - total at synthesis
     - 73,000

The CAM scales with ``CAM_ENTRIES``.
Flat synthesis of the RTL at commit 67ee942 gives the counts below, and the default of 72 entries is the value that comes nearest the estimate of 73,000 cells.
The slot table and the CAM's register copies are larger than estimated, which is why the plan's 128 entries give 89,831 cells.

.. list-table:: Slice cells at synthesis by ``CAM_ENTRIES``
   :header-rows: 1

   * - entries
     - 32
     - 48
     - 56
     - 64
     - 72
     - 80
     - 96
     - 128
   * - cells
     - 59,177
     - 63,752
     - 66,843
     - 68,040
     - 72,869
     - 75,395
     - 80,167
     - 89,831

Hold buffers and the clock tree come on top at placement (see Floorplan).

.. list-table:: Top
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit
     - first estimate
     - first synthesis (64,638 flat)
     - output FIFO (57,798 flat)
   * - boundary registers and clamps, four boundaries
     - 9,000
     - 5,605 each
     - 5,601 each
   * - attribute return with its response buffer
     - 20,000
     - 49,955 (10 x 1,024 bits and one output register)
     - 40,791 (8 x 1,024 bits and two FIFO entries)
   * - merge and fetch-ahead control
     - 6,000
     - 9,863
     - 9,808
   * - token queue and decoder
     - 4,000
     - 597
     - 597
   * - retire, configuration and reset
     - 2,500
     - 689
     - 770
   * - triangle output, scan, clock gates and buffers
     - 6,600
     - in the units
     - in the units
   * - planned size of the top
     - about 65,000
     -
     -

The unit counts are from synthesis of each unit on its own, which keeps more logic than the flat synthesis of the whole top.
The requirements estimate the top at 38,000 cells, and the plan's first estimate was 48,000.
Neither counted the response buffer's flops (10,240 in the first design's ten entries) and the 4:1 select into them, so the planned size of the top was corrected to about 65,000 cells, and the cluster to about 350,000.
``attr_rsp_ready`` arrives 464 ps into the cycle and cannot stop the slices' registers or a macro read in the 250 ps left.
The top must therefore hold all beats in flight, ten beats of 1,024 bits in flops, eight in the response buffer and two in the output FIFO.
Flat synthesis of the top gave 64,638 cells with ten response buffer entries and one output register, and gives 57,798 with eight entries and the output FIFO.

Verification
------------

The testbench of the top is self-checking against a reference model of the behaviour in :doc:`interface`.
The model follows each engine's cache at the level of indices, in lookup order and with first-in, first-out replacement.
It predicts which indices miss and in which order the shade requests leave, and accepts any slot that is free.
It checks the API order and positions on ``tri_*``, the attributes of each beat against the vertex that the slot holds, the retire and drain rules, ``tok_drained`` and ``tok_error``.
The slices are tested where they stand, through the top.
The kit's SRAM simulation models OR a write into the old word, drive unknowns without an access and, for the two-port macros, have the wrong ports.
The testbench uses the project's own models behind the wrappers instead.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - ``+test=workload``
     - sustained workload. Batches of 4 to 32 triangles go to the engines in turn, with at most one miss per triangle, shading latency of 32 to 64 cycles, retire latency of 64 to 256 cycles and one attribute request per triangle. Setup and the interpolator are always ready in the steady window, over which the run prints ``FIGURE tri_per_cycle`` and ``FIGURE beat_per_cycle``. ``FIGURE attr_latency_cycles`` is the largest latency, from the edge that transfers a request to the edge that transfers its beat, over the run's beats other than zero beats. It leaves out a beat later than eight cycles if its engine returned a vertex between the start of the beat's run of reads, less a margin, and its eighth cycle, or if it was requested no later than the transfer of a beat left out before it. ``attr_rsp_ready`` is high throughout the run, so no beat is excused for a low ready, and the figure must be 8. A closing stream of requests with no vertex write in flight makes sure that there are such beats. It gives the activity for power. The run then ends with runs handed to the engines in turn, one miss a triangle and every engine shading in a fixed latency, each case after a chip reset: runs of one triangle at 24 and at 64 cycles and runs of two at 64 cycles. Each case prints ``FIGURE runs_of_R_shade_L_tri_per_cycle`` and ``..._beat_per_cycle`` over the middle two thirds of about 3,000 triangles, and both must be 1.0. ``+test=turns`` runs these cases alone.
   * - ``+test=latency``
     - requests one a cycle with no vertex write in flight, as a run on one slice, in rounds over the slices and in a random order. Every beat must be accepted eight cycles after its request, and the port must take a request in every cycle. The run prints ``FIGURE directed_attr_latency_cycles``.
   * - ``+test=peak``
     - every vertex missing on all four engines. It gives the activity for power and IR drop.
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - random stalls on all valid and ready signals, including ``tri_ready`` and ``attr_rsp_ready``. Then streams of requests, each for a vertex of its own, against ``attr_rsp_ready`` toggling every cycle in either phase and low at random, with requests one a cycle and at random below the beat rate. Every request must get exactly one beat, in order.
   * - ``+test=order``
     - triangles before their tokens with a full token queue behind the 33rd run of a held engine, in which the other engines must take exactly the triangles of the runs decoded ahead of it, all-hit triangles behind misses, strips and meshes for the CAM bypass and masking, ``tri_ready`` low at the window edge, runs of more than 64 triangles on one engine with their rate printed, eight runs of one triangle, which must enter the index port as fast as one run of eight, and the largest grant: twelve all-hit triangles must enter engine 1's index port as fast at the head of 32 runs of 256 granted (8,192 triangles), and at the head of 1,035 granted, which they count down to 1,024, as with their own run alone, and with engine 2 also holding 8,192 granted, a run of engine 3 behind both must be decoded and come out in order, 16,384 numbers past the output pointer
   * - ``+test=errors``
     - each cause of ``tok_error`` and its clearing. With ``attr_rsp_ready`` low and a request offered in every cycle the port must take exactly ten requests, in ten consecutive cycles, and every beat is checked once the ready returns. With ``attr_rsp_ready`` low it must also take a tenth request after a pause with nine held, and then no more. Ten requests for a drained engine, as many as the port holds, then pass through all eight response buffer entries and both FIFO entries, each of which held a real beat, and must return zeros.
   * - ``+test=config``
     - configuration packets in mid-traffic, and engines 0 and 1 disabled in the middle of a run and enabled again
   * - ``+test=resets``
     - the chip reset at its minimum length in mid-traffic, from a random start state and with an access in the first cycle that the ports accept, and the resets of slices 2 and 3 through their sequences
   * - ``+test=power``
     - slices 2 and 3 powered down and up under traffic, with late retires and attribute requests, a full token queue, tokens right after the enable packet, and the slice outputs forced unknown from ``tok_drained`` until the enable. Drains of engines 1 and 3 that end on a retire, taken at an even and at an odd cycle from the last power-up, must raise ``tok_drained`` a fixed number of cycles after it, two more for engine 3 than for engine 1 (3 and 5 cycles in the testbench, which sees ``tok_drained`` at the edge after its rise, so two and four edges as :doc:`interface` (Engine states) gives them). Requests for engine 2 taken after its disable packet has been decoded, for triangles that left before it, must get the slice's real beats until the engine has drained. Stray requests for engine 2 while its slice is held in reset, once while it is drained and once across its power-up, must get zero beats in order among requests for vertices of the other engines, and set ``tok_error``. One stray request for engine 2 a trial, followed by requests for vertices of engines 0, 1 and 3, is then taken at every edge from eight before the last retire of engine 2 to eight after the rise of ``tok_drained[2]``, and from eight before to eight after its fall. Every request must get exactly one beat, in order, and the port must never go 64 cycles without a beat while a request is outstanding. A stray taken from the end of draining until the edge before the engine is enabled must get a zero beat and set ``tok_error``, and any other stray must leave ``tok_error`` low and, while the cache holds its slot, get the vertex in that slot.
   * - ``+test=reuse``
     - slot reuse and the first reuse of each slot, and a mesh as wide as ``CAM_ENTRIES``
   * - ``+test=slots``
     - reference counts with retires held. On engine 0 a count reaches 255 in slots 16, 181 and 230 (where the design hands out the lowest free slot), and a lookup that names the vertex in one corner alone must wait, in each corner in turn. A vertex retired while the cache holds it keeps its slot through later misses. Every slot of engine 0 in turn then holds a vertex retired while the cache holds it, while the replacement pointer passes other entries in all three corners, and a triangle of one miss that follows with all 256 slots in use must wait for a retire rather than take a slot still in the cache. Every slot of engine 0 then holds a count of six, in runs of 256, and every slot of every engine a count of nine, each falling to zero, after which all 256 slots of each engine must be usable at once.

In every run, outside reset, ``attr_req_ready`` must be high while fewer than eight requests are outstanding and low while ten are, and ``scan_out[63:0]`` must be low in every cycle while ``scan_en`` is low (the testbench holds it low). Bits 87 to 64 are not checked, because they are tied low in the RTL and the top's chains are stitched in the layout.

Sign-off runs the testbench on the RTL and on the netlists, with coverage and mutants.
The checks that sign-off does not make are scripts of the project.

.. list-table:: Checks outside sign-off
   :header-rows: 1
   :widths: 30 70

   * - check
     - content
   * - scan shift simulation
     - shifts a pattern through every chain of both levels and compares it at ``scan_out``
   * - four-state reset simulation
     - shows that no control output is unknown after the chip reset
   * - power-cycling simulation
     - powers slices 2 and 3 down and up under traffic on the final netlist, with their outputs forced unknown while off. It must show that no unknown passes a clamp, that API order holds and that the output returns to one triangle a cycle within 50,000 cycles of power-up.
   * - flat timing
     - times the routed netlists of both levels together with their parasitics, across the hierarchy
   * - IR drop of both levels
     - adds the top's drop at each slice's supply terminal to the slice's own worst drop, by rail, and holds the sum to 2.4% at peak load
   * - floorplan and scan target check
     - in CI, holds the placed design and the flow settings to the utilization, keep-outs, pin sides, macro orientations, chains and routing layers above
   * - protocol models
     - ``make model`` runs the Murphi models of the ordering protocol and of the stage 2 and 3 pipeline (see :doc:`protocol_models`)

Nothing has been run yet.
Figures and results are kept in the run records, and the figures above that rest on the typical-only SRAM views or on the slice abstract are estimates.
