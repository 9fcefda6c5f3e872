Interface
=========

The vertex cache has one clock, ``clk``, and one chip reset, ``rst_n``.
Every link is valid/ready: a word is transferred at a rising edge of ``clk``
at which both valid and ready are high.
A sender holds valid and its data until the transfer, and ready may depend on valid.
Bit 0 is the least significant bit of every bus.

Ports of ``vcache``
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     - chip reset, active low, asynchronous
   * - ``engK_idx_valid``, ``engK_idx_ready``
     - in, out
     - 1
     - triangle lookup from geometry engine K (K = 0 to 3)
   * - ``engK_idx_data``
     - in
     - 96
     - the triangle's three vertex indices, corner c in bits 32c+31 to 32c
   * - ``engK_req_valid``, ``engK_req_ready``
     - out, in
     - 1
     - shade request to engine K
   * - ``engK_req_index``
     - out
     - 32
     - vertex index to shade
   * - ``engK_req_slot``
     - out
     - 8
     - slot that will hold the shaded vertex
   * - ``engK_vtx_valid``, ``engK_vtx_ready``
     - in, out
     - 1
     - shaded vertex from engine K
   * - ``engK_vtx_slot``
     - in
     - 8
     - the slot of the shade request that this vertex answers
   * - ``engK_vtx_data``
     - in
     - 1152
     - position XYZW in bits 127 to 0, attribute i (i = 0 to 7) in bits 128i+255 to 128i+128
   * - ``tri_valid``, ``tri_ready``
     - out, in
     - 1
     - triangle to setup, in API order
   * - ``tri_vertex``
     - out
     - 26
     - engine in bits 25 to 24, slot of corner c in bits 8c+7 to 8c
   * - ``tri_position``
     - out
     - 384
     - position of corner c in bits 128c+127 to 128c
   * - ``ret_valid``, ``ret_ready``
     - in, out
     - 1
     - retire of one triangle by the rasterizer
   * - ``ret_vertex``
     - in
     - 26
     - the retired triangle's ``tri_vertex``
   * - ``attr_req_valid``, ``attr_req_ready``
     - in, out
     - 1
     - attribute request from the interpolator
   * - ``attr_req_vertex``
     - in
     - 10
     - vertex handle: engine in bits 9 to 8, slot in bits 7 to 0
   * - ``attr_rsp_valid``, ``attr_rsp_ready``
     - out, in
     - 1
     - attribute beat, in request order
   * - ``attr_rsp_data``
     - out
     - 1024
     - attribute i of the vertex in bits 128i+127 to 128i
   * - ``tok_valid``, ``tok_ready``
     - in, out
     - 1
     - token channel
   * - ``tok_data``
     - in
     - 64
     - ordering token or configuration packet
   * - ``tok_drained``
     - out
     - 4
     - bit K is high while engine K is drained
   * - ``tok_error``
     - out
     - 1
     - sticky error status
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 88
     - scan chains: bits 16K+15 to 16K in slice K, bits 87 to 64 in the top. Every bit of ``scan_out`` is low whenever ``scan_en`` is low.

Positions and attributes are four FP32 values, X or the first component in the low 32 bits.
The cache never reads or changes them.

Tokens
------

``tok_data`` carries one token a transfer.
Tokens are decoded one a cycle in the order they were accepted.
A token transferred at edge n into an empty queue is decoded in the cycle that ends at edge n + 4.
The token queue holds 128 tokens that have been accepted and not yet decoded, the one waiting at the decoder included.
``tok_ready`` is high in a cycle exactly when fewer than 128 were held after the previous edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - 63 to 60
     - opcode
     - 1: ordering token, 2: configuration packet. Any other value is dropped and sets ``tok_error``.
   * - 9 to 8
     - engine
     - ordering token: the engine of the run
   * - 7 to 0
     - count
     - ordering token: number of triangles in the run, minus one (1 to 256)
   * - 47 to 40
     - address
     - configuration packet: register address
   * - 31 to 0
     - data
     - configuration packet: write data

Bits that a token's opcode does not name are ignored.

An ordering token (K, n) states that the next n triangles in API order come from engine K, in the order in which engine K takes them.
API order is the order of the ordering tokens, and within a run the engine's own order.
Decoding the token allows engine K's index port to take n more triangles.
Until then ``engK_idx_ready`` stays low for them, so tokens and triangles may be sent in either order and a triangle never waits anywhere for its token but at the index port.

Each engine has at most 32 runs in flight in the merge.
A run is in flight from the decoding of its token until its last triangle has reached the merge.
The decoder waits while the engine of the next ordering token has 32, and ``tok_ready`` then falls once 128 tokens are held.

A configuration packet writes its register when it reaches the decoder, after every earlier token and before every later one.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ``ENGINE_ENABLE``
     - 3 to 0
     - 0x3
     - bit K enables engine K. Bits 31 to 4 are ignored.
   * - 0x01
     - ``ERROR_CLEAR``
     - none
     - none
     - a write clears ``tok_error``

A write to any other address sets ``tok_error`` and changes nothing.
A write to ``ENGINE_ENABLE`` that changes bit K waits at the decoder until ``tok_drained[K]`` has answered the engine's last change (risen after a disable, fallen after an enable), and so do the tokens behind it.
A bit written with the value that it already holds has no effect.

Engine states
-------------

Each engine is in one of four states.
After a chip reset engines 0 and 1 are enabled, and engines 2 and 3 are drained, clamped and held in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - state
     - ``tok_drained[K]``
     - behaviour
   * - enabled
     - 0
     - ordering tokens for K are decoded, attribute requests and retires are served
   * - draining
     - 0
     - entered when ``ENGINE_ENABLE[K]`` is cleared. Ordering tokens for K that reach the decoder are dropped and set ``tok_error``. The index port still takes every triangle of the runs decoded before the packet, and attribute requests and retires for K are still served.
   * - drained
     - 1
     - the engine takes no triangle. An attribute request for K is answered in order with a beat of zeros and sets ``tok_error``. A retire for K is dropped and sets ``tok_error``. An ordering token for K is dropped and sets ``tok_error``.
   * - enabling
     - 1
     - entered when ``ENGINE_ENABLE[K]`` is set. An ordering token for K waits at the decoder, with the tokens behind it, until the engine is enabled. Attribute requests and retires for K are treated as for a drained engine.

Draining ends at an edge D, the first edge before which all of the following held for a whole cycle of the draining state:

* every triangle of the runs decoded for K has reached the merge,
* the merge holds no triangle of K,
* every triangle of K that has left on ``tri_*`` has been retired,
* no attribute request for K is outstanding.

For the last two conditions a retire counts from the edge after the one that transfers it, and a request counts from the edge that transfers it until the edge after the one that transfers its beat.
Draining therefore ends two edges after the transfer of the last retire when that retire is the last condition to be met, and it never ends at the edge after a request for K was transferred.

.. list-table:: Edges of the drain, counted from D
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - engines 0 and 1
     - engines 2 and 3
   * - engine leaves the draining state
     - D
     - D
   * - clamp on the slice's outputs set
     - none
     - D
   * - slice reset asserted
     - none
     - D + 1
   * - ``tok_drained[K]`` rises
     - D
     - D + 2
   * - from the transfer of the last retire to the rise of ``tok_drained[K]``
     - 2 edges
     - 4 edges

From D the engine is treated as drained, although ``tok_drained[K]`` of engines 2 and 3 rises at D + 2.
No legal request reaches it in those two cycles, because every triangle of the engine has been retired.
VDD_SW feeds both slices 2 and 3, so the power manager may switch it off only once both ``tok_drained[2]`` and ``tok_drained[3]`` have risen after the last packet that cleared their bits.
A packet that changes ``ENGINE_ENABLE[K]`` must not be sent until ``tok_drained[K]`` has answered the previous change of that bit (fallen after an enable, risen after a disable), because ``tok_drained[K]`` still shows the old state while the packet waits in the token queue.
The cache ignores the outputs of a clamped slice.
Engine K (K = 2 or 3) must ignore ``engK_idx_ready``, ``engK_req_valid``, ``engK_req_index``, ``engK_req_slot`` and ``engK_vtx_ready`` from the rise of ``tok_drained[K]`` until it falls again, because these ports are not clamped and are unknown while VDD_SW is off or ramping.

Power-up starts with the packet that sets ``ENGINE_ENABLE[K]``, which must be sent once VDD_SW is stable.
For engines 2 and 3 the slice's reset is held for 32 cycles counted from the cycle in which the packet is decoded, then released.
Four cycles later, at an edge U, the clamp opens, ``tok_drained[K]`` falls and the engine is enabled.
For engines 0 and 1, U is the edge after the cycle in which the packet is decoded, and the engine is enabled and ``tok_drained[K]`` falls there.

An attribute request for K is read from the slice or answered with zeros by the state of K after the edge that transfers it.
A request transferred at edge n is read from the slice if K is enabled or draining after n, that is if n is before D or at or after U.
A request transferred at D or later, up to the edge before U, gets a zero beat and sets ``tok_error``.
Because a request holds the drain from the edge that transfers it, a request transferred at the edge before the one at which draining would have ended is read from the slice, and draining ends after its beat.

``tok_error``
-------------

``tok_error`` rises at most two cycles after any of these and stays high until a write to ``ERROR_CLEAR`` or a chip reset:

* a token with an undefined opcode,
* a configuration packet with an undefined address,
* an ordering token for an engine that is draining or drained,
* an attribute request for an engine that is not enabled or draining after the edge that transfers it (see Engine states),
* a retire for an engine that is drained or enabling, or for an engine that has no triangle output and not yet retired.

A write to ``ERROR_CLEAR`` that acts at edge E, the edge that ends the cycle in which it is decoded, clears the errors of the tokens ahead of it and of the attribute requests and retires transferred at edge E - 2 or earlier.
An error of a token behind it, or of a request or retire transferred at E - 1 or later, leaves ``tok_error`` high.

Lookup and shading
------------------

For each triangle that engine K hands over, the slice looks up its three indices in a cache of the ``CAM_ENTRIES`` most recently missed distinct indices of that engine (72 by default).
Lookups are made in the engine's order, each after the cache has been updated for every earlier triangle of that engine.

* An index held by the cache hits: its slot is reused and no shade request is made.
* An index that misses, and has not already missed in an earlier corner of the same triangle, gets a free slot and one shade request on ``engK_req_*``, in corner order.
  A later corner of the same triangle with the same index uses that slot.
* The triangle's misses then enter the cache in corner order, each replacing the oldest entry.

The order of slot numbers is free: a shade request may name any slot that is not in use.
A slot is in use from its shade request until the cache has replaced its index and every triangle that names it has been retired.
The engine answers each shade request with exactly one vertex on ``engK_vtx_*``, in any order and after any delay.
Shade requests leave in the order of their misses, at most one a cycle.

A slot counts one reference for each corner that names it in a triangle not yet retired, and at most 255.
A lookup that would take a count past 255, or that needs more free slots than there are, waits.

Triangle output
---------------

Each triangle leaves on ``tri_*`` in API order once its three vertices have been written.
``tri_vertex`` names the engine and the three slots, and ``tri_position`` gives the positions of the three vertices as the engine returned them.
A stall leaves no bubble: while the triangles next in API order have reached the merge, every edge at which ``tri_ready`` is high transfers one.
The merge holds a triangle of engine K only if it is at most 63 triangles ahead, in API order, of the merge's output pointer, and a slice further ahead waits, so all engines share one 64-triangle window. The output pointer names the next triangle that the merge issues toward ``tri_*``, and it runs at most three triangles ahead of the oldest triangle not yet accepted there, because the output register and two skid registers lie between them.
At one miss a triangle or fewer, and with runs of one length handed to the engines in turn, the cache outputs one triangle a cycle.
A slice alone sustains at most one triangle every two cycles, so a run of more than 64 triangles on one engine lowers the output rate toward one half.

Retire
------

The rasterizer retires each triangle once, with the triangle's ``tri_vertex`` on ``ret_vertex``, after its last attribute beat has been accepted.
Retires may come in any order.
``ret_ready`` is high except in reset.
A triangle retired before its last attribute beat frees its slots early, and a later beat for them may carry another vertex's attributes. This is not detected.

Attribute requests
------------------

``attr_req_vertex`` names a vertex of a triangle that has left on ``tri_*`` and has not been retired.
Beats leave in request order, one for each accepted request, and a new beat can be accepted in every cycle.
A request is outstanding from the edge that accepts it until the edge that accepts its beat.
The beat of a request transferred at edge n is transferred at the first edge at which ``attr_rsp_ready`` is high that is no earlier than n + 8 + w and no earlier than the edge after the one that transferred the previous beat.
Here w is the number of cycles in which a vertex write took the slice's attribute macros while the read waited in the slice (a write that a waiting triangle needs can do that), and w is 0 for a zero beat.
A beat therefore takes exactly eight edges when no vertex write delayed its read, the previous beat left by edge n + 7 and ``attr_rsp_ready`` is high at edge n + 8.
Note that a delay of one beat, by a vertex write or by ``attr_rsp_ready`` low at a single edge, moves every later beat of an unbroken stream of one request a cycle by one cycle, although ``attr_rsp_ready`` was high for their whole life, until a cycle without a request lets the stream catch up.
A request for a slot that holds no vertex returns unknown data.
``attr_rsp_data`` is undefined while ``attr_rsp_valid`` is low.

The cache holds at most ten outstanding requests, eight in a response buffer and two in an output FIFO.
A request takes a response buffer entry from its acceptance until its beat moves into the output FIFO.
That happens seven edges after the acceptance at the earliest, in request order, and only into a FIFO entry that was empty in the cycle before.
``attr_req_ready`` is registered and is high in a cycle exactly when fewer than eight requests hold a response buffer entry after the previous edge, a request accepted at that edge included.
At the port this gives the following:

* The port never holds more than ten outstanding requests.
* ``attr_req_ready`` is high in every cycle that follows an edge after which fewer than eight requests are outstanding, and low in every cycle that follows an edge after which ten are.
* With ``attr_rsp_ready`` held low from reset and a request offered in every cycle, the port accepts exactly ten requests, in ten consecutive cycles, and no more until a beat is accepted.
* With ``attr_rsp_ready`` high from before the first of the requests, one request offered in every cycle and no vertex write in the way, ``attr_req_ready`` never falls and every beat is accepted eight edges after its request.
* With eight or nine requests outstanding, ``attr_req_ready`` depends on how many of their beats have reached the output FIFO, and it may fall for a cycle after a beat was delayed by a vertex write.

An attribute request for an engine that is enabled or draining after the edge that transfers it is read from the engine's slice.
Any other, including one for engine 2 or 3 at the end of its draining (edges D and D + 1 of Engine states), is answered in order with a beat of zeros and sets ``tok_error``.
A chip reset empties the response buffer and the output FIFO, and a slice reset does not touch them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a lookup hits an index whose cache entry is replaced in the same cycle
     - the lookup misses, as the lookup order above gives
   * - a lookup hits a slot in the cycle that a retire counts it down
     - both count, and the slot stays in use because the cache still holds it
   * - two or more slices present triangles to the merge in one cycle
     - the order in which they enter is free; the API order at ``tri_*`` is not affected
   * - a vertex write and an attribute read of one slot in one cycle
     - cannot happen: a slot is read only after its triangle has left, which is after its vertex was written
   * - a shaded vertex for a slot that has no shade request outstanding
     - not allowed; the slot's data is undefined
   * - a retire before the last attribute beat of its triangle
     - not allowed; see Retire
   * - an attribute request or a retire for an engine that is draining
     - served as for an enabled engine
   * - an attribute request or a retire for an engine that is drained
     - see ``tok_error``
   * - an attribute request transferred at the edge at which its engine stops draining or becomes enabled
     - decided by the state after that edge: a zero beat at the end of draining, a slice read at the end of enabling (see Engine states)
   * - a triangle that reaches the index port before its ordering token
     - it waits at the index port until the token is decoded
   * - a configuration packet in mid-traffic
     - takes effect at the decoder, between the tokens before and after it
   * - an ordering token for an engine that is enabling
     - waits at the decoder until the engine is enabled

Resets
------

``rst_n`` may fall and rise at any time, without regard to ``clk``.
Its only load is the first of two synchronizer flops, and both its fall and its rise pass those two flops and then two registered stages of the reset tree, so the chip reset acts synchronously inside the cache and takes effect only while ``clk`` runs.
It must stay low for at least 32 cycles of a running ``clk``.
The table counts edges from edge 1, the first edge at which the first synchronizer flop takes the new level of ``rst_n``.
That is the first edge after the change, or the second if the flop resolves late.

.. list-table:: Edges of the chip reset
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - 4
     - the top's reset branches are set
     - the top's reset branches are released
   * - 5
     - the top's flops are reset, its ready and valid outputs are low, ``tok_drained`` is 0xC and ``tok_error`` is low. The reset pins of slices 0 and 1 fall.
     - the top's flops take their first state out of reset, and ``attr_req_ready``, ``tok_ready`` and ``ret_ready`` rise. The reset pins of slices 0 and 1 rise.
   * - 6
     - each slice's own reset register is set
     - each slice's own reset register is released, and the top's ports can transfer a first word
   * - 7
     - the slices' flops are reset, and the ready and valid outputs of every ``engK_*`` port are low
     - slices 0 and 1 take their first state out of reset
   * - 8
     -
     - a read for an attribute request transferred at edge 6 is written into the read queue of slice 0 or 1

From edge 7 after the fall until the release has run through, every ready and valid output is low, ``tok_drained`` is 0xC and ``tok_error`` is low, which is at most 8 cycles after ``rst_n`` falls.
The top leaves reset one edge before slices 0 and 1, and a request transferred in the first cycle that ``attr_req_ready`` is high reaches its slice one edge after the slice has left reset.
Slices 2 and 3 stay in reset, and a request for engine 2 or 3 then gets a zero beat.
After a chip reset the cache holds no index and every slot is free, so the first lookup of every index misses.

The reset of slice 2 or 3 is never asserted alone from outside.
It is part of the drain and power-up sequences above, and it also clears the top's state for that engine: the boundary registers and the merge's runs.
It never touches the response buffer or the output FIFO of the attribute port, and no attribute request for the engine is outstanding while it is asserted, because the drain waits until every beat of the engine has been accepted.
A request that arrives later is answered with a zero beat by the top (see Attribute requests).
Only control state and output registers are reset: after a slice reset the slice's cache holds no index and every slot is free, while the contents of its macros and of its tag and slot fields are undefined.
The slice needs its reset for at least 16 cycles, and the cache holds it for 32.

Slice ports
-----------

``vcache_slice`` is placed four times as ``u_slice0`` to ``u_slice3``.
Its engine ports (``eng_*``) connect to ``engK_*`` of the top unchanged.
Its other ports connect to the top's boundary, and every output is driven from a flop through a port buffer, except ``tri_slot`` and ``tri_position``, which leave the oldest landing register through a three-way select.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - slice reset, active low, synchronous, from a flop in the top
   * - ``eng_idx_*``, ``eng_req_*``, ``eng_vtx_*``
     - 
     - 
     - as ``engK_*`` of the top
   * - ``grant_valid``
     - in
     - 1
     - an ordering token for this engine was decoded
   * - ``grant_count``
     - in
     - 8
     - its triangle count, minus one
   * - ``tri_valid``, ``tri_ready``
     - out, in
     - 1
     - triangle to the merge, in engine order; ``tri_ready`` comes from a flop in the top
   * - ``tri_slot``
     - out
     - 24
     - slot of corner c in bits 8c+7 to 8c
   * - ``tri_position``
     - out
     - 384
     - position of corner c in bits 128c+127 to 128c
   * - ``attr_req_valid``
     - in
     - 1
     - attribute read, always taken
   * - ``attr_req_slot``, ``attr_req_tag``
     - in
     - 8, 4
     - slot to read, and the response buffer entry that waits for it (0 to 7, so bit 3 is always 0)
   * - ``attr_rsp_valid``
     - out
     - 1
     - attribute beat, in request order, never stalled
   * - ``attr_rsp_tag``, ``attr_rsp_data``
     - out
     - 4, 1024
     - the request's tag as it was sent, and the slot's eight attributes
   * - ``ret_valid``
     - in
     - 1
     - retire, always taken
   * - ``ret_slot``
     - in
     - 24
     - the retired triangle's three slots
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan

The top sends a slice at most eight attribute reads that have not returned, one for each response buffer entry, and the slice's read queue holds ten, so it never overflows.
The tag and the read queue keep the sizes of the first ten-entry response buffer, since the slice was hardened with them.
An attribute read normally returns three cycles after the cycle in which ``attr_req_valid`` is high.
