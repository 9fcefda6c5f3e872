Protocol models
===============

Two Murphi models check the protocols of the vertex cache ahead of its RTL.
The ordering model follows the messages between the token channel, the slices, the merge, the attribute return and the rasterizer.
The pipeline model follows stages 2 and 3 of a slice and its slot table cycle by cycle.
Both are explored exhaustively at the smallest sizes at which requests collide.
They check ownership of slots, the data that a lookup or a beat delivers, API order, and freedom from deadlock.

``make model`` builds and runs both from the repository root with the model checker rumur (Debian package ``rumur``).
The generated C is compiled with ``gcc -O2 -mcx16`` and runs on four threads.
Every run is limited to 300 seconds, and a run that reaches the limit, fails to build or ends without the checker's "No error found" fails the target.
``make model`` then runs every negative check (see `Negative checks`_), each of which must fail with its stated message.
The target runs outside CI, and its work files go to ``build/model/``.

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 22 20 18 40

   * - model
     - states
     - run time
     - result
   * - ``ordering.m``
     - 5,128,414
     - 168 s
     - no error
   * - ``pipeline.m``
     - 906,690
     - 78 s
     - no error
   * - 14 negative checks
     -
     - 113 s
     - each fails as intended

The whole target took 360 s.
The run times were taken on four threads of a shared 15-core machine and vary with its load.

Ordering model
--------------

The model ``verif/murphi/ordering.m`` has two engines.
Engine 1 stands for a switched slice (2 or 3) with its clamp, slice reset and rail.
Engine 0 stays enabled.
One rule is one message or one step of one agent, and the model has no notion of a cycle.
The host sends ordering tokens and ``ENGINE_ENABLE`` packets into the token queue, the decoder grants runs to the slices, an engine presents a triangle once the host has sent its token, the slice looks it up and queues it, the engine shades its misses in any order, the merge takes the head of each slice's triangle queue into the fetch-ahead window, and ``tri_*`` passes the triangle at the output pointer to the rasterizer.
The rasterizer requests the attributes of the triangles that it holds, takes the beats in request order, and retires its triangles in any order.
The configuration block runs the drain, clamp, slice reset and power-up sequence of engine 1, and the power manager switches VDD_SW.

.. list-table:: Sizes of the ordering model
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - design
     - model
   * - engines
     - 4, of which 2 switched
     - 2, of which 1 switched
   * - token queue
     - 128
     - 2
   * - runs in flight per engine
     - 32
     - 1
   * - triangles in a run
     - 1 to 256
     - 1 or 2 (engine 1), 1 (engine 0)
   * - fetch-ahead window
     - P to P+63
     - P to P+1
   * - slots per engine
     - 256
     - 2 (engine 1), one always-hit slot (engine 0)
   * - cache
     - ``CAM_ENTRIES`` entries
     - 1 entry, the last miss
   * - references a slot can count
     - 255
     - 2
   * - triangle queue in the slice
     - 64
     - 2
   * - attribute requests in flight (response buffer)
     - 10
     - 2
   * - triangles out and not retired
     - no limit
     - 2
   * - vertices per triangle
     - 3
     - 1

A message that its receiver does not expect in its state is an error, for example a triangle offered to the merge while its engine has no run, a beat for a response entry that does not wait for it, a write to an occupied window entry, a read or retire sent to a slice that is off or in reset, or a power-up step without power.
A read of any state of a slice that is switched off is an error of the checker, which stands for an unknown passing a clamp.

.. list-table:: Properties of the ordering model
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - ownership
     - A slot is allocated only while no triangle in the slice, the window or the rasterizer and no attribute request names it. It is freed only when its count is zero, the cache no longer holds it and nothing names it. Every slot with a zero count that the cache does not hold is free. A slot's count equals the triangles that name it.
   * - data
     - A beat carries the engine and slot of its request and a written vertex. A zero beat never reaches the rasterizer, because it requests only vertices of engines that are not drained. A triangle leaves on ``tri_*`` only after its vertex is written.
   * - order
     - ``tri_*`` follows the host's token order, checked against a list that the host keeps, and each engine's triangles leave in the order the engine presented them. Beats leave in request order.
   * - power
     - A clamp opens only on a powered slice out of reset. ``tok_drained`` is high only behind a set clamp and rises only after clamp and slice reset. VDD_SW is switched off only while the engine is drained. The clamp opens on an idle slice.
   * - errors
     - Legal traffic never sets ``tok_error``.
   * - deadlock
     - From every reachable state the system can return to idle (a liveness property): no token, run, triangle, request or owed triangle remains and engine 1 is enabled or drained. No reachable state lacks a next step.

Pipeline model
--------------

The model ``verif/murphi/pipeline.m`` has the CAM with its valid bits, tags and slots, the replacement pointer, the slot counts with saturation, the free store, the register between stages 2 and 3, and the register of the previous triangle's slots that the bypass reads.
One rule is one clock cycle.
In each cycle the engine may offer a triangle of three indices from an alphabet of four (repeated indices allowed) when stage 2 can take it, and the rasterizer may retire references.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - design
     - model
   * - CAM entries
     - ``CAM_ENTRIES`` (32 to 128)
     - 3
   * - index values
     - 2\ :sup:`32`
     - 4
   * - slots
     - 256
     - 4
   * - references a slot can count
     - 255
     - 3
   * - corners past stage 3 and not retired
     - up to 64 triangles in the queue
     - 4
   * - retire in a cycle
     - the three slots of one triangle
     - one to three references of one slot

Each cycle runs in this order:

#. Stage 3 decides whether it waits, from the state at the start of the cycle: fewer free slots than misses, a count that the triangle's corners would take past the limit, or no room behind it.
#. Stage 2 compares each corner, in this order of priority, with the earlier corners of its own triangle, with the misses of the triangle in stage 3 (the bypass), and with the CAM as it stands at the start of the cycle.
   The entries from the replacement pointer to the pointer plus the miss count of the triangle in stage 3 are masked, whether or not stage 3 waits, since the result is registered only in a cycle in which stage 3 goes on.
   Two matching entries are an error.
#. Stage 3, unless it waits, pops the lowest free slot for each miss in corner order, takes a bypassed slot from the previous triangle's slots and a repeated corner's slot from its own earlier corner, counts one reference for each corner, and writes each miss at the replacement pointer.
#. A retire counts its references down.
#. Every slot whose count after the cycle's increments and decrements is zero and which no CAM entry holds after the cycle's writes is returned to the free store, where it can be popped in the next cycle.
#. Stage 2 takes the offered triangle if it is empty or its triangle moved on.

The checker keeps two reference models beside the design.
One records the vertex that each slot holds from the miss that allocated it until it is freed.
The other is the cache as the Interface, section Lookup and shading, defines it: a first-in, first-out list of the most recently missed distinct indices, updated for each triangle in engine order at the time it enters stage 2, which gives each corner its expected hit or miss.

.. list-table:: Properties of the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - unique tags
     - A tag is held in at most one valid entry, and no lookup matches two entries.
   * - data
     - Every corner's slot holds the vertex of the corner's index when stage 3 counts it. Every valid entry's slot holds the vertex of its tag.
   * - agreement with the ideal cache
     - Each corner misses exactly when the ideal cache misses it. With stages 2 and 3 empty the CAM holds the ideal list in replacement order.
   * - ownership
     - A slot is never freed while a CAM entry, a lookup in stage 3 or an unretired reference names it. A free slot has a zero count and no holder. A slot with a zero count and no holder is free. A slot's count equals its unretired references. No count passes the limit.
   * - deadlock
     - From every reachable state a lookup that waits for free slots or on saturation can go on (a liveness property). A wait for room behind stage 3 ends with retires, which are always enabled.

Decisions made in the models
----------------------------

The following choices are the models' own, where the specification leaves the detail open or where the state space required it.

* The ordering model has no cycle timing.
  Grants, retires, the merge's acceptance and each step of the drain and power-up sequences are single steps.
  Attribute reads and beats are queues between the top and the slice, so a slice reset can meet requests in flight.
* Positions in API order are counted from the output pointer P, response entries in request order, and each engine's triangles from the oldest not yet output.
  Every output or beat renumbers the rest, so that states which differ only in absolute numbers are one state.
  The tag of a request therefore moves down with its entry. The RTL's circular buffer gives the same routing.
* Engine 0 always hits one written slot, so the slot life is checked on engine 1, which also cycles its power.
* Whether an engine's triangle hits is fixed when the engine presents it.
  A slice reset turns a waiting hit into a miss, because the cache is then empty.
* Switching VDD_SW off makes every state of the slice undefined.
  Switching it on with the slice reset asserted gives the control state its reset value, and every slot then holds no vertex.
* The host sends tokens for engine 1 only between the enable packet and the disable packet, including right after the enable packet.
  It sends the next ``ENGINE_ENABLE`` packet for engine 1 only after ``tok_drained[1]`` has changed for the previous one, and the power manager switches VDD_SW off only after ``tok_drained[1]`` has risen after the last disable packet (see case 1).
* The rasterizer holds at most one request per triangle at a time, may request again after the beat, and retires a triangle only when no request of it is in flight.
* In the pipeline model the CAM is kept rotated so that the replacement pointer is always entry 0, and the pointer's value drops out of the state.
  The mask is then the first entries up to the miss count.
* Triangles past stage 3 are kept only as a count of unretired references per slot, and a retire takes one to three references of one slot.
  Stage 3 waits while more than one reference is unretired, which stands for a full triangle queue and bounds the state.
* A cycle that retires takes no new triangle into stage 2, to keep the number of rules per state down.
  Stages 2 and 3 still work in that cycle, so a retire meets both lookups.
* The engine offers a triangle only when stage 2 can take it, and stage 1 is not modelled.
* Slots and index values are symmetric in the pipeline model, and the checker reduces states by their permutations.

What the models leave out
-------------------------

The ordering model leaves out cycle timing (the 8-cycle attribute latency, the 32-cycle slice reset and the 4 cycles before the clamp opens), the boundary registers, the shade queue, position data, vertex writes that delay attribute reads, the triangle's three corners, runs longer than two triangles and more than one run in flight, both switched engines at once, disabling engine 0, ``ERROR_CLEAR``, undefined opcodes and addresses, and the chip reset in mid-traffic.
Illegal traffic is not generated, so the causes of ``tok_error`` are left to the testbench.

The pipeline model leaves out stage 1, the shade queue, the vertex write and the triangle queue, the slice reset, retires of three different slots in one cycle, and a new triangle in a cycle that retires.
With four index values and three entries, a triangle that finds the CAM full can miss at most one corner.
Triangles that miss two or three corners, and masks of two or three entries, therefore occur only while the CAM fills.
The ``+test=order`` strips and meshes and the ``+test=reuse`` mesh as wide as ``CAM_ENTRIES`` cover them in steady state.
A model with five index values, which would reach two misses in steady state, ran past the 300-second limit and was not kept.

Findings
--------

Exploring the models gave two results that change or add to the specification.

The power manager can read a stale ``tok_drained`` (case 1).
``tok_drained[K]`` is high both while engine K is drained and while it is enabling, and an ``ENGINE_ENABLE`` packet can wait in the token queue.
A power manager that sends the enable and the disable packet back to back after a chip reset reads ``tok_drained[1]`` high, switches VDD_SW off and leaves the enable packet to be decoded with the rail off.
The models use this rule: after a packet that changes ``ENGINE_ENABLE[K]`` the host sends no further packet that changes bit K until ``tok_drained[K]`` has changed (fallen after an enable, risen after a disable), and VDD_SW may be switched off only once ``tok_drained[K]`` has risen after the last disable packet.

The CAM and the slots have size limits that hold in the design but are not written down.
With two entries, a triangle whose three corners miss overwrites its own first miss, and the bypass of the next triangle then hits an index that the cache no longer holds.
The bypass therefore requires ``CAM_ENTRIES`` of at least 3.
A triangle that misses three corners while the CAM holds ``CAM_ENTRIES`` other slots needs three more, so a slice needs at least ``CAM_ENTRIES`` + 3 slots (256 against 131 at most) or a miss can wait forever.
The pipeline model shows the wait with as many slots as entries.

The other counterexamples come from the negative checks.
Each one reproduces a fault that the specification's rules exclude, and each is a case for the testbench.

Testbench cases
---------------

The traces are shortened to the steps that matter.
A to D are vertex indices, s and t slots.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - case
     - trace
     - expected behaviour
     - run
   * - 1
     - After a chip reset (engine 1 drained) the host sends the packet that enables engine 1 and, at once, the packet that disables it. ``tok_drained[1]`` is still high, the power manager switches VDD_SW off, and the enable packet is decoded with the rail off.
     - The power manager waits for ``tok_drained[1]`` to fall and rise again before switching off. The testbench's power manager must follow the rule of case 1 and check that the slice reset is never released without power.
     - ``+test=power``
   * - 2
     - Engine 1 gets a run of one triangle, and the disable packet follows. The triangle leaves on ``tri_*``. With the drain counting only the merge, the clamp and slice reset follow at once, and the rasterizer then requests the triangle's attributes from a slice in reset.
     - The drain waits until the triangle is retired. The beat carries the vertex, and ``tok_drained[1]`` rises only after the retire.
     - ``+test=power``
   * - 3
     - Engine 1 misses slot s for triangle 1 and then slot t for triangle 2, which replaces s in the cache. Triangle 1 leaves, its attribute request is accepted, and it is retired before the beat. Slot s is freed with the read in flight.
     - Not allowed by the Interface, section Retire. The testbench's rasterizer must retire only after the last beat, and checks that of itself.
     - all runs
   * - 4
     - Engine 1 has API positions 0 and 1 and engine 0 position 2. Engine 0's triangle reaches the merge first, at P+2 with a window of two.
     - The triangle waits until it is inside the window, and no window entry is overwritten (P+64 in the design, with ``tri_ready`` low).
     - ``+test=order``
   * - 5
     - The engine presents a triangle before its token is decoded, and the slice takes it without a grant. The triangle then waits at the merge with no run.
     - ``engK_idx_ready`` stays low until the token is decoded.
     - ``+test=order``
   * - 6
     - At the end of a drain ``tok_drained[1]`` rises while the slice reset is not yet asserted.
     - The clamp is set, one cycle later the slice reset, and one cycle after that ``tok_drained[1]`` rises.
     - ``+test=power``
   * - 7
     - The host sends the enable packet and an ordering token for engine 1 right behind it. The token reaches the decoder during the slice reset and is dropped.
     - The token waits at the decoder until the engine is enabled, and ``tok_error`` stays low.
     - ``+test=power``
   * - 8
     - Engine 1 misses slot s, all its triangles are retired, and a later miss replaces s in the cache. Slot s is never returned to the free store.
     - Every slot returns to the free store once the cache has replaced it and its triangles are retired. A long run with more distinct vertices than slots must not stall.
     - ``+test=reuse``
   * - 9
     - The CAM is full and its oldest entry holds A in slot s with a zero count. Triangle 1 in stage 3 misses D, which overwrites that entry. In the same cycle triangle 2 in stage 2 matches A without the mask and carries slot s. Slot s is freed at the end of the cycle while triangle 2 names it.
     - Triangle 2 misses A and gets a new slot, as the ideal cache gives.
     - ``+test=order``, ``+test=reuse``
   * - 10
     - Triangle 1 (A, A, A) misses A. Triangle 2 (A, A, A) follows in the next cycle and, without the bypass, misses A again.
     - Triangle 2 hits A in triangle 1's slot. A is held in one CAM entry and only one shade request is made.
     - ``+test=order``
   * - 11
     - Slot s holds A in the CAM and its count reaches zero. Without the holder test it is freed and reused, and the CAM entry names a slot without A's vertex.
     - A later hit on A returns A's vertex.
     - ``+test=reuse``
   * - 12
     - The CAM holds A in slot s, the oldest valid entry. Triangle (A, B, C) in stage 3 hits A and misses B and C, whose writes replace A's entry. In the same cycle the retire of the last two references of s counts it down. Tested before the cycle's increment, s is freed while the triangle names it.
     - The count after the cycle is one, s stays in use, and its vertex stays A until the triangle is retired.
     - ``+test=reuse``
   * - 13
     - Triangle (A, A, A) hits slot s while s has a reference outstanding and the limit is three. Without the wait the count passes the limit.
     - The lookup waits until a retire brings the count to 252 or below (in the design), then goes on.
     - ``+test=stalls``
   * - 14
     - With as many slots as CAM entries, the CAM holds every slot and a miss waits for a free slot that never comes.
     - None in the design (256 slots against 131 needed). The case fixes the sizing rule of the Findings.
     - none

Negative checks
---------------

Each line of ``verif/murphi/mutations.tsv`` puts one of these faults into a copy of a model with ``sed``.
``make model`` runs every copy and passes only if it fails with the stated message, so that each property is seen to fail once.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - fault
     - failing property
   * - ``enable_packets_back_to_back``
     - the host sends the next ``ENGINE_ENABLE`` packet without waiting for ``tok_drained``
     - power off only when drained (case 1)
   * - ``drain_before_retires``
     - the drain ignores unretired triangles
     - read sent to a slice that is off or in reset (case 2)
   * - ``retire_before_beat``
     - the rasterizer retires with a request in flight
     - slot freed while a request names it (case 3)
   * - ``window_one_too_wide``
     - the merge accepts P+W
     - write outside the window (case 4)
   * - ``index_port_without_grant``
     - the index port ignores the grant
     - triangle without a run (case 5)
   * - ``drained_without_reset``
     - the drain skips the clamp step and the slice reset
     - tok_drained before clamp and reset (case 6)
   * - ``token_not_held_while_enabling``
     - the decoder drops a token for an enabling engine
     - no error status in legal traffic (case 7)
   * - ``evicted_slot_not_freed``
     - a slot that the cache replaces is not tested for freeing
     - no slot leak (case 8)
   * - ``no_mask``
     - stage 2 does not mask the entries that stage 3 overwrites
     - slot freed while a lookup names it (case 9)
   * - ``no_bypass``
     - stage 2 does not compare with the misses in stage 3
     - lookup differs from the ideal cache (case 10)
   * - ``free_while_held``
     - the free rule ignores the CAM
     - an entry's slot holds the vertex of its tag (case 11)
   * - ``free_before_increment``
     - the free rule ignores the cycle's increments
     - slot freed while a triangle names it (case 12)
   * - ``no_saturation_wait``
     - stage 3 does not wait on saturation
     - count out of range (case 13)
   * - ``slots_one_short``
     - three slots with three CAM entries
     - a waiting lookup proceeds (case 14)

Not run
-------

The models were not run with five index values (past the time limit, see above), with more than one run in flight per engine, or with slot life on both engines at once.
One more question was not run: whether the last drain condition (no attribute request waiting for its beat) is implied by the retire rule.
It holds by argument, because a request names an unretired triangle, but no negative check shows it.
