Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries, the clock and power plans, and the design's own hazards.
Findings R1 to R17 came from that review, and cases S1 to S4 from a second reading of the plan after it had been fixed.
The :doc:`specification` and :doc:`interface` contain the fixes.
The result column gives the state at commit 59a4606 and the runs named in it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The triangle queue issued the oldest ready triangle, but the merge numbers triangles in arrival order. An all-hit triangle behind one that waited 40 cycles for a shade took the earlier API number, and the two left ``tri_*`` swapped.
     - serious
     - The queue issues only its head.
     - bench run test=order (all-hit triangles behind misses), ordering model
     - bench passes at 59a4606; Murphi models pass
   * - R2
     - Tags written by stage 3 became visible two cycles later, and stage 2 bypassed only against stage 3. In a strip an index missed two triangles earlier missed again and took a second slot and entry, and a later double match encoded a third, wrong entry.
     - serious
     - The CAM is written at the end of stage 3 and compared in the next cycle, with the stage 3 bypass. An assertion checks that a tag is held once.
     - bench run test=order (strip with misses counted), the assertion in every bench run, pipeline model
     - bench passes at 59a4606; Murphi models pass
   * - R3
     - Stage 2 matched an entry with a count of zero in the cycle that stage 3 overwrote it. Its slot was freed and reused while the new triangle counted a reference on it, or the lookup resolved to the new vertex. A mesh as wide as ``CAM_ENTRIES`` hits this on every quad.
     - serious
     - Match lines of the entries being overwritten are masked, stage 2 carries the slot rather than the entry, and the free test follows the cycle's count update.
     - pipeline model, bench run test=reuse (mesh of width ``CAM_ENTRIES`` at 128). At 32 entries not yet run.
     - bench passes at 59a4606 at 128 entries; models pass, 32 entries not yet run
   * - R4
     - ``attr_rsp_ready`` fell with eight beats in flight. It arrives 464 ps into the cycle and cannot stop the slices' registers or a macro read in the rest of the cycle, and the macro drives unknowns without a read, so up to seven beats were lost.
     - serious
     - A ten-entry response buffer at the north centre, with ``attr_req_ready`` high while an entry is free. The top grows to about 48,000 cells.
     - bench runs test=stalls +seed=1 and +seed=2 (random ``attr_rsp_ready``), ``FIGURE beat_per_cycle`` in bench run test=workload
     - bench passes at 59a4606
   * - R5
     - A vertex write needed both macro groups idle, and position reads and attribute reads in different cycles held a slice to about a third of a triangle a cycle. Three batches of 32 on engine 0 held the output below one triangle a cycle.
     - serious
     - The position and attribute halves are written separately, and a write that the queue head waits on takes the attribute group after four cycles. Batches go to the engines in turn, and the rate of a long run on one engine is stated.
     - ``FIGURE tri_per_cycle`` in bench run test=workload, bench run test=order (runs over 64 triangles with their rate)
     - workload gives 1.0 triangle a cycle at 59a4606
   * - R6
     - ``tok_drained[2]`` rose once the merge held nothing for engine 2. An attribute request 20 cycles later read clamped zeros or blocked the in-order port, and a retire 64 cycles later blocked ``ret_*`` for all engines, which deadlocked the cluster.
     - serious
     - Drained also needs every output triangle retired and no attribute request in flight. A triangle is retired only after its last beat.
     - bench run test=power (late retires and requests), ordering model
     - bench passes at 59a4606; Murphi models pass
   * - R7
     - Nothing ensured that the clamps were set before VDD_SW went off. A clamp packet behind 127 tokens waited thousands of cycles while the unknown outputs of the off slice reached open clamps.
     - serious
     - ``vc_config`` sets the clamp and the slice reset itself after the drain and only then raises ``tok_drained[K]``. Power-up starts from the enable packet.
     - bench run test=power (full token queue, outputs unknown only after ``tok_drained``), power-cycling simulation
     - bench passes at 59a4606; ``make power-x-netlist`` passes on the final netlists of runs s32 and t18, with every register of the switched slices unknown while off
   * - R8
     - A slice reset packet in mid-traffic wiped triangles 500 to 503 of engine 2, the output pointer stopped at 500 and the cluster deadlocked. A stray engine 2 triangle left in a boundary register survived a power cycle and took the first new API number.
     - serious
     - There is no direct slice reset. The slice reset is part of the drain and power-up sequences and clears the top's state for that slice, and a triangle enters only with a grant (S1).
     - bench run test=resets (disable in mid-traffic, first access after each reset), bench run test=power (stray triangle)
     - bench passes at 59a4606
   * - R9
     - The slice of 274 x 153 um was 62.4% full at synthesis. Reset gates on every flop, the hold buffers and the clock tree with repair put the placed slice at 68 to 73%.
     - serious
     - Only control state and output registers are reset, and hold buffers are counted. The slice is about 292 x 162 um and the die about 700 x 350 um, and the outline is set from the first placed area.
     - CI floorplan check (utilization after placement and after routing)
     - floorplan check passes: 57.6% after routing at 291.6 um (run s26), 61.8% at the final 272.16 x 168.48 um (runs s32 and s34)
   * - R10
     - The kit's SRAM Liberty charges 1.345 pJ per clock edge. Each two-port macro drew 7.5 mW against 1.5 or 2 mW, 52.7 mW at the fetch-ahead buffer, and the power check adds the specified figure on top.
     - serious
     - Run-time views without the placeholder internal power, the specified figure added to each instance, and a bump pair over the fetch-ahead buffer.
     - sign-off power report per instance, sign-off IR check on bench run test=peak
     - slice power and IR pass in the whole sign-off of run s32 (0.71% before the M5 pitch was halved, run s27); top in its whole sign-off run
   * - R11
     - A window of "within 64" let triangle P+64 overwrite buffer entry P while ``tri_ready`` was low.
     - minor
     - The window is P to P+63.
     - bench run test=order (``tri_ready`` low at the window edge)
     - bench passes at 59a4606
   * - R12
     - A triangle written to the fetch-ahead buffer in the cycle before it becomes P cannot be read in time from the synchronous macro.
     - minor
     - It is forwarded, which avoids a bubble.
     - ``FIGURE tri_per_cycle`` in bench run test=workload
     - workload gives 1.0 triangle a cycle at 59a4606
   * - R13
     - The kit's SRAM models OR a write into the old word and drive unknowns without an access, and the two-port models have single-port pins.
     - minor
     - The project's own models stand behind the wrappers, and macro outputs are registered in the cycle after a read.
     - bench run test=reuse (first reuse of a slot), the netlist bench runs of sign-off
     - bench passes at 59a4606; sign-off's netlist runs (gatesim) pass on run s32
   * - R14
     - A slice reset timed from its assertion had already run out during power-down, so power-up released it at once. After a chip reset, clamps reset open would pass unknowns.
     - minor
     - The minimum length is counted from the enable packet, and engines 2 and 3 leave chip reset disabled, clamped and in reset.
     - bench runs test=resets and test=power at the minimum length, power-cycling simulation, four-state reset simulation
     - RTL runs pass at 59a4606; ``make four-state-netlist`` and ``make power-x-netlist`` pass on runs s32 and t18
   * - R15
     - The macro row blocked M1 to M4 over the lowest 84 um of both slice edges, leaving 718 M4 pin positions for 1,480 pins. The spine's north edge needs 1,478 pins.
     - minor
     - The row ends at least 15 um from both edges (25 um until the outline was set for 62% utilization), slice edge pins are on M4 and M6, and north pins on M5 and M7.
     - CI floorplan check (pin sides and layers), detailed route
     - floorplan check passes on runs s25 and t07 at 25 um; at 15 um the router left no violation on run s31
   * - R16
     - A slice height of 153 um is not a whole number of 0.27 um rows.
     - minor
     - 162.0 um, 600 rows.
     - CI floorplan check
     - floorplan check passes (624 rows of 0.27 um, run s25)
   * - R17
     - The response buffer doubles the top's flops, and eight chains would be 2,400 flops long.
     - minor
     - Top chains of at most 1,000 flops, 24 in all.
     - scan shift simulation, CI scan target check
     - slice chains flushed on run s25; all 88 chains through the top (24 of 903 to 904 flops and the slices' 64) flushed on run t18
   * - S1
     - A triangle that reached the merge before its ordering token was dropped, and its run ended one short with three slot references leaked. Tokens and triangles are not ordered between the two channels.
     - serious
     - The index port takes a triangle only after a token for its engine has been decoded (the grant). The triangle waits at the index port.
     - bench run test=order (triangles before tokens with a full token queue), ordering model
     - bench passes at 59a4606; Murphi models pass
   * - S2
     - Disabling an engine in the middle of a run stopped the output of all engines, because the rest of the run never entered. The drain condition also left out the triangles in the slice's own queue.
     - serious
     - After the disable packet the engine still takes the triangles already granted. Drained needs every granted triangle to have reached the merge, left ``tri_*`` and been retired.
     - bench runs test=config and test=power, ordering model
     - bench passes at 59a4606; Murphi models pass
   * - S3
     - Triangles already sent to setup got zero attributes while their engine drained, because the return path followed the enable bit.
     - serious
     - Requests are served until the engine has drained. Only then is a request answered with a zero beat and ``tok_error``.
     - bench run test=power, ordering model
     - bench passes at 59a4606; Murphi models pass
   * - S4
     - Ordering tokens sent right after the enable packet were dropped during power-up, because the engine was enabled only at the end of the sequence.
     - serious
     - An ordering token for an engine that is enabling waits at the decoder.
     - bench run test=power, ordering model
     - bench passes at 59a4606; Murphi models pass

The review also recomputed and found sound the SRAM power of 188.5 mW, the IR split of 0.6% and 1.8% (3% at 1.25 times peak), the bus widths (1,152 bits, 1,408 bits, and 448-bit buffer entries of which 410 are used), the count of 52 macros, the eight-stage attribute latency, count saturation at 255 against about 245 references in flight, slot exhaustion without deadlock, one token decoded a cycle, boundary hold at the fast corner with the clamp gate, and the tag match at about 660 ps with low-threshold cells.
The layout bears out the last of these: the slice meets setup at SS after routing (+21.1 ps in the whole sign-off of run s34).

Changes at RTL freeze
---------------------

The changes made at RTL freeze were reviewed in the same way, from the requirements, the documents and the changes alone: the triangle queue's ring of landing registers and the vertex write entries clocked on ``eng_vtx_ready`` (commit 680810b), the slice outline for 62%, the false paths of ``func_sw_off`` and the top's clock leaves for the register files.
The review ran the ten bench runs with a shadow check that held data stays stable and that every macro write is the oldest accepted vertex, traced the cone of the false paths in the final top netlist, and read the flat timing of runs s32 and t18.
It found the ring, the vertex write, the outline arithmetic and the false paths sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - F1
     - The register files' clock pins hang on the nearest ungated leaf after the tree is built, and nothing buffers that leaf again. One ``BUFx12f`` leaf drives four registers and six register file pins 38 to 40 um away, so the pins see 86 ps of wire and 242 ps of slew at SS, hold repair put seven buffers in front of the fetch-ahead buffer's write data, and those buffers lie on the top's worst setup path (run t18).
     - serious
     - a leaf buffer of its own beside each register file, or the register files balanced as sinks of the tree, then hold repair again
     - the top's whole sign-off (clocks and slack)
     - fixed by the first of these (C3 below, run t22)
   * - F2
     - The boundary registers are not held at the slices' inner edges. A head register of slice 1 sits 147 um from its pin and a response register 190 um, and flat timing misses by 19.3 ps from ``u_slice1`` into ``g_boundary[1].head`` at SS (run t18).
     - serious
     - regions along each inner edge for the boundary registers, as for the attribute port registers
     - ``make flat-timing`` with no negative slack across a slice edge
     - boundary columns in the layout (C15); run t25's flat timing has no miss across a slice edge in the functional modes but the scan inputs (C17)
   * - F3
     - ``tri_*`` now leaves the slice through the landing select, which takes 242 ps from ``read_entry`` to the pin, but the interface and timing documents still describe a flop-driven output with a 160 ps need.
     - minor
     - state the select and its budget
     - slice output budgets in sign-off
     - documents corrected
   * - F4
     - ``landing_slot[read_entry]`` reads past the three entries when ``read_entry`` is 3. Reset and the wrap from 2 to 0 never reach it, but the RTL leaves the value unknown and the slice's equivalence check compares with the reference's unknowns as don't care.
     - minor
     - a select that covers every index
     - equivalence check with unknowns free
     - fixed at commit 3c1849c: index 3 gives zeros; the slice's equivalence job with the reference's unknowns free is EQUIVALENT on run s36
   * - F5
     - The exceptions table still named the case analysis on the clamp registers for ``func_sw_off`` and said that no path between registers has a false-path exception.
     - minor
     - describe the false paths and their bench
     - sign-off exceptions check
     - documents corrected
   * - F6
     - The enable of ``vc_index_in``'s skid gate contains ``eng_idx_valid``, against the rule that no input port reaches a gate's enable (it meets timing by 61.6 ps), and the grid and pin-count figures in the specification were those of the first outline.
     - minor
     - state the exception, and correct the figures
     - documents
     - documents corrected


Closure of the first full pass
------------------------------

The layouts of runs t19 to t22 were read after the first whole sign-off: their timing one corner at a time with the final SPEF, the stream's logs and the placements in the top's GDS, and KLayout's deck on a clip of the top's GDS round the M4 markers of run t19.
The readings are in ``runs/top-closure.rst``; F1 is closed by C3 below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - C1
     - The top's GDS placed slices 2 and 3 272.16 um west of their DEF place, over the spine and slices 0 and 1, on runs t18 to t21. The stream named the slice's LEF by a relative path, which KLayout resolves from the DEF's folder, and made a dummy macro of no size for it, about whose west edge the FN instances were mirrored; the log held only a warning. Sign-off's DRC and LVS items that hold the GDS to the database passed on that GDS in run t19.
     - serious
     - LEFs by full path, and the stream compares each block and macro placement in the GDS with the DEF's place, orientation and LEF size
     - the stream without the slice's LEF stops with an error; run t22's GDS: 12 placements agree
     - fixed
   * - C2
     - KLayout ends a script with status 0 and prints nothing on ``sys.exit`` with a message, so the stream scripts' own error exits passed make.
     - serious
     - print and exit with 1
     - the case of C1 fails make
     - fixed in both streams; the slice's since commit 7e8e8b0, whose bad case (``make slice-stream-bad-case``, a top cell that the DEF does not hold) exits 1 with the stream's message
   * - C3
     - F1 measured: the register files hung on register leaves came 40 to 90 ps after the registers' mean at SS on run t19, and the registers on those leaves 24 to 43 ps late with them.
     - serious
     - a leaf buffer of its own beside each register file, driven from the net of the nearest ungated leaf buffer
     - run t22: register files 11 to 25 ps after the registers' mean at SS
     - fixed
   * - C4
     - The top's layout stages read the slice's slow view at the fast corner as well.
     - serious
     - each corner reads its own view
     - run t21: hold at FF into ``u_attr.ready[7]`` reads +54.4 ps with both corners loaded and +55.7 ps with the fast one alone
     - fixed
   * - C5
     - The global routes estimate the top's clock wires about a third slower than the extraction (a register file's clock at FF: 440.9 ps against 375.1), so hold repair on them padded data paths 60 to 80 ps more than they need, and the pads lay on the worst setup paths.
     - serious
     - no hold repair on the global routes at the top; an ECO stage repairs setup and hold on the extracted routed database
     - runs t21 and t22: setup -126.5 to -66.9 to -48.8 ps with hold met in the flow
     - fixed; setup still misses (``signoff/pending``)
   * - C6
     - The SDC picks the reference register of the port budgets when it is read, by the parasitics then in force; the stages read it before any, sign-off after the extraction.
     - minor
     - every stage reads the SDC again once its parasitics are in force
     - runs s35 and t21
     - fixed
   * - C7
     - An M5 strap that crosses the end of an SRAM's M4 rail puts its via 37 nm from the router's wire on the neighbouring pin, under M4.S.2's 40 nm (slice 0 of run t19, one SRAM of eleven).
     - serious
     - the floorplan keeps every SRAM pin edge 0.17 um from every strap edge
     - the slice's DRC in its whole sign-off of run s35
     - fixed
   * - C8
     - The top grid's M2-to-M7 via stacks had no cut pitch, and their V6 cuts stood closer than 45 nm (85,362 markers in run t19).
     - serious
     - the cut pitch that the spacing rules accept on that connection
     - the top's DRC in its next whole sign-off
     - fixed in the flow, to be confirmed there
   * - C9
     - ``attr_rsp_ready`` enters at one pin on the north edge and reaches all 1,024 response registers, which lie along that edge next to their ``attr_rsp_data`` pins. Its 464 ps input budget leaves 250 ps, and the buffer tree to the farthest register takes about 190 ps of it before uncertainty, setup and the derates on some 500 ps of clock: -49.4 ps at SS on run t22. The same registers drive ``attr_rsp_data`` with 9.7 ps to spare, so useful skew on them can't pay for it.
     - serious
     - a two-entry output FIFO in place of the output register, written from registered occupancy, so that the ready moves only the FIFO's valid flags, its head pointer, the 64 group copies of that pointer and ``attr_rsp_valid`` (68 flops), and each group of 32 bits selects its beat after the registers (R18)
     - the top's slack in sign-off
     - fixed in the RTL, to be confirmed in sign-off
   * - C10
     - The bump array of thirteen columns, centred on the die, leaves 63 um at the west and east edges without a bump, and its feed points were three a pad on one strap: VDD dropped 3.63% at the top (1.8% allowed) along the west edge and in the spine on run t22, with the slice's own 0.575% below that.
     - serious
     - fifteen columns on the same pitch, to within 13 um of the edges, and feed points every 2 um along each strap under a pad; then M5 and M6 straps in the top's own grid, since its cells reach M7 from their M2 rails only through via stacks at the M7 straps, which is the likely cause of what remains (not yet measured apart)
     - the top's IR drop in sign-off: with the wider array VDD 3.19%, VSS 2.69% and VDD_SW 2.32% (run t22's layout, IR alone)
     - measured apart on run t22: 2.7% with every layer above M6 ideal, in the rails and stacks; M5 and M6 straps over the spine and VDD_SW on two thirds of M9 over the switched slices (runs t23 on), figures in ``runs/top-closure-t26.rst``. Run t37 lays a denser M8 and M9 mesh on the routed database (M9 in halves of a 6 um pitch, 30% of the layer a net): VDD 1.67% and VDD_SW 1.79% pass, the cluster sums pass on every rail, and VSS is 1.82% at a register files' clock buffer at a rail's end, 4.4 um from its nearest stack. Run t38's ECO moves such buffers along their rows to the stacks: VDD 1.67%, VDD_SW 1.79%, VSS 1.67% in ``--only ir``, within 1.8% (``runs/top-closure-t37.rst``); a whole sign-off run of run t38 is still to be made
   * - C11
     - The boundaries' ``scan_open`` registers, which gate ``scan_out`` and sit by the scan pins on the die edge, are clocked up to 54.8 ps before the registers' mean at SS. In the functional modes ``scan_out`` carries the engine ports' budget, so they count as port registers, and ``scan_out[80]`` misses output setup by 26.3 ps behind a response register of the same boundary.
     - minor
     - every scan output is the chain's last flop ANDed with ``scan_en``, and the ``scan_open`` registers are gone, so ``scan_out`` is low in the functional modes and no timing path reaches it there. The top's own chains take the same gate when they are stitched in the layout.
     - ``make top-port-clocks`` and the top's slack in sign-off
     - fixed in the RTL and, for the top's own chains, in the flow's scan outputs step (run t25 on); ``make top-port-clocks`` and sign-off as in ``runs/top-closure-t26.rst``


Changes after the first whole sign-off
--------------------------------------

The attribute output stage and the drain rules of attribute requests were changed after run t22, and the change was reviewed in the same way as the plan.
A second review of the changed RTL and documents gave R23 to R30.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R18
     - An output FIFO whose single read pointer selects the beat moves the fanout of 1,024 loads from the ready path to the output path: 216.5 ps of output budget (714 - 464 - 21 - 12.5 of derate) against about 264 ps of wire, tree and select, which the ready path took on run t22. A clock-gate enable on the ready instead gets its clock 80 to 100 ps before the flops, and leaves the ready about 120 ps.
     - serious
     - A two-entry FIFO in place of the output register, each entry written from registered occupancy. One copy of the read pointer for each group of 32 bits, placed with it and held in both polarities. Both paths budgeted in the specification (Attribute return).
     - the top's setup and output setup in sign-off, and a bench step with ``attr_rsp_ready`` toggling every cycle and at random
     - In the RTL, with budgets of 195 ps on the ready path and 180 ps on the output path of 216, before the clock's derates. The eleven bench runs pass. The toggling bench step and sign-off are not yet run.
   * - R19
     - The plan still answered requests to a disabled engine with zero beats: a triangle of engine 2 sent before the disable packet got zero attributes from the slice, which was still powered. A stray request while slice 2 is in reset would be answered and also cleared by the slice reset, and every later beat would pair with the wrong request.
     - serious
     - Requests are served until the engine has drained, and only a request for a drained and clamped engine gets a zero beat and sets ``tok_error``. A slice reset never touches the response buffer or the output FIFO.
     - bench run test=power with requests after the disable packet, and a stray request during the slice reset followed by requests to other engines
     - The RTL already served requests until the drain and kept the slice reset off the response buffer. It now also sets ``tok_error`` for a zero beat in the two cycles before ``tok_drained`` rises, and the slice reset no longer clears the spine's read register, which never held a request then. Bench step not yet run.
   * - R23
     - A stray request for engine 2 transferred at the edge before draining ends was said to be counted by the outstanding-request flags a cycle late, so that draining would end at the next edge, the read would go to slice 2 as its clamp closed, the beat would never be written and the in-order port would hang.
     - serious
     - None in the RTL, because the case cannot occur there: the flags' next state includes the transfer itself (``attr_req_valid`` with the registered ``attr_req_ready``), so a request holds the drain from the edge that transfers it, and each request is classified in the spine stage by the engine state after that edge. The interface states the edges: a request transferred before the end of draining D is read from the slice and holds the drain, one transferred at D or later gets a zero beat, and one transferred at or after the edge at which enabling ends is read from the slice.
     - bench run test=power, step with one stray request for engine 2 in each cycle from 8 before its last retire to 8 after ``tok_drained[2]`` rises, and from 8 before to 8 after it falls
     - The step is not yet in the bench. In its present form it gives the slice's beat for strays up to one edge after the last retire, a zero beat with ``tok_error`` from the second edge (D) on, zero beats before the fall of ``tok_drained[2]`` and slice beats from its edge, and no hang. A directed simulation of the RTL for engines 0 and 2 across the end of draining, and for 1, 2 and 3 across the end of enabling, gives the same edges.
   * - R24
     - The ready-path budget counted 68 select inputs, but each of the 66 toggling flops takes the ready as the select of an AND-OR select, which needs both polarities: 136 inputs. Synthesis does not keep that form either. It ANDs the ready with ``attr_rsp_valid`` by the pin and feeds 56 inputs of next-state gates, with an inverter behind for one flop of each pair, and the flops are ``DFFHQNx1`` and ``DFFHQNx2``, not ``SDFHx3``.
     - serious
     - The last gate before each of the 68 flops is an instantiated ``AO22x1`` (SLVT), which synthesis keeps, with the ready on one input and its complement on another. The complement comes from one inverter by the pin, shared by all 68. The budget in the specification (Attribute return) counts a tree with no leaf buffers: 185 ps on the ready's side and 180 ps on the complement's, against 180 ps (R29).
     - the top's synthesized netlist (the fanout of ``attr_rsp_ready``), and the top's setup in sign-off, from the port to the 68 flops
     - In the synthesized netlist the ready drives exactly the 68 selects' ``A1`` inputs and one inverter, which drives their 68 ``B1`` inputs. The cells between the pin and the flops went from 83 to 69, and the top from 57,798 cells to 58,275, the rest of the change coming from synthesis of other logic. The twelve bench runs and the four-state and power-cycling simulations of the RTL pass. Open: by estimate the path has no margin, and the top has not been laid out with the change.
   * - R25
     - The latency bound was stated for beats that no vertex write delayed. With one request a cycle and ``attr_rsp_ready`` low at a single edge, every later beat of the stream takes 9 cycles, although the ready was high for its whole life.
     - minor
     - The interface states the exact rule: a beat leaves at the first edge with the ready high that is no earlier than eight edges, plus the cycles that vertex writes held its read, after its request, and no earlier than the edge after the previous beat. The specification describes what ``FIGURE attr_latency_cycles`` measures, in a run whose ready is always high.
     - bench runs test=workload (``FIGURE attr_latency_cycles``) and test=latency
     - documents corrected; both runs give 8
   * - R26
     - Figures of the ten-entry design stood in the documents: the response buffer's 10,240 flops (now 8,192, with 2,048 in the output FIFO), the use of the 4-bit read tag, and the errors run's requests through every entry.
     - minor
     - The flop count of the size estimates corrected and the tag's bit 3 stated as always 0. The count of 10,240 flops in the top's chains was right (8,192 and 2,048) and is now split, the errors run's ten requests (as many as the port holds) were right and are described more plainly, and the slice's read queue of ten and 4-bit tag are kept, because the slice was hardened with them, and stay large enough.
     - documents
     - documents corrected
   * - R27
     - ``tok_drained`` was said to rise in the cycle after draining ends for engines 0 and 1 and two cycles later for engines 2 and 3, while the text set the clamp, then the reset, then ``tok_drained``, which reads as three.
     - minor
     - The interface gives the edges from the end of draining D: clamp at D, slice reset at D + 1, ``tok_drained`` at D for engines 0 and 1 and at D + 2 for engines 2 and 3, and two and four edges from the transfer of the last retire.
     - bench run test=power (drains ending on a retire at either parity)
     - documents corrected; the run gives 3 and 5 cycles by its count, which sees ``tok_drained`` an edge after its rise
   * - R28
     - The documents said that ``rst_n`` is asserted asynchronously, yet it reaches only the first synchronizer flop, and they gave no release order of the top's and the slices' resets or the first cycle in which a port may accept.
     - minor
     - The interface states that both edges of ``rst_n`` pass the two synchronizer flops and two reset tree stages, and gives the edges of both. The top leaves reset one edge before slices 0 and 1, and a request transferred in the first cycle that ``attr_req_ready`` is high reaches its slice one edge after the slice has left reset, so no RTL change is needed.
     - bench run test=resets (an access in the first cycle that the ports accept), four-state reset simulation
     - documents corrected; both runs pass
   * - R29
     - The margins of the attribute port's paths did not cover the skew of their flops to the reference register of the port budgets, nor the derates on clock latency that they do not share with it.
     - serious
     - The design takes a skew of at most 30 ps to the mean (the sign-off limit on port register skew) and shares the tree down to its last two levels, held to 60 ps, which costs 6 ps. Each path keeps 36 ps for the clock and has 180 ps for cells and wires.
     - the top's setup and port register skew in sign-off
     - open: by estimate the output path meets 180 ps only with copies sized to ``SDFHx3`` that drive their selects directly (190 ps as synthesized), and the ready path takes 180 to 185 ps (R24)
   * - R30
     - Synthesis might merge the 64 copies of the head pointer, which have the same next state, and so restore the fanout of 1,024 loads on one flop.
     - minor
     - The synthesis script keeps every register (its register policy), so the copies stay.
     - the top's synthesized netlist
     - the netlist holds all 64 copies, each driving the selects of its own group through a buffer of its own


Closure of the top, runs t23 to t26
-----------------------------------

The plan's closure review (R20 to R22) and what the runs of ``runs/top-closure-t26.rst`` found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R20
     - The designed tree shares nothing below each slice's clock pin, so at FF about 5 ps is left for the mismatch of the boundary registers and the slices' registers after uncertainty and derate, over about 5,800 endpoints, and the hold cells are in no estimate. Scheduling the boundary registers early costs setup on the landing select into ``tri_position``.
     - serious
     - The top's registers are balanced to just before the slices' registers (10 ps at SS), with delay stages that every top register shares and no slice does (specification, Clocks). Slice-to-top paths keep their setup slack of about 250 ps.
     - flat timing across each slice edge, the top's hold at FF in sign-off
     - run t25 (20 ps lead): no crossing setup miss but the scan inputs, crossing hold -2.6 ps at FF on engine inputs; 603 hold buffers at the clock tree stage and 1,204 in the ECO. Run t26 takes 10 ps.
   * - R21
     - Spine straps on the signal layers take tracks from about 3,300 north-south signals and the east-west return paths.
     - minor
     - M5 every 5.4 um for each net and M6 every 10.8 um, chosen at global route: at 2.7 um the via pads took a fifth of M4 at the rails
     - global route overflow and the router's markers
     - 1,067 gcell edges with M5 at 2.7 um (experiment), 20 to 36 at 5.4 um (t24, t25), 0 router markers on t25
   * - R22
     - Decaps in every free site before routing leave no room for the repair and ECO after routing.
     - minor
     - 12% of sites free in the boundary columns, the response buffer and round the fetch-ahead buffer, 6% in each spine tile
     - the ECO's placement and its setup
     - run t23, without the fetch-ahead buffer's reserve, put 2,799 hold buffers far from their nets (-357.9 ps after the ECO); t24 and t25 with it: -35.4 and -54.7 ps, 1,204 and 1,285 cells changed
   * - C12
     - The builder's tree clocked each clock gate up to 150 ps before its registers, behind two or three levels of tree, and each gate's enable lost that time: -95.5 ps on the boundaries' head gate enables in the experiment.
     - serious
     - each gate cloned into clusters of at most 32 of its registers, as ``ICGx4``
     - the top's setup at the clock tree stage
     - no enable among the misses after the change
   * - C13
     - The engine ports reach the slices' registers through a port buffer alone, and their budgets count from the top's mean register arrival. With the slices' registers 92 ps after the top's, engine inputs missed hold by 77 ps and ``eng*_vtx_ready`` setup by 81 ps at SS.
     - serious
     - the top balanced to the slices' registers (R20)
     - the top's slack in sign-off, flat timing
     - run t25: engine port hold -2.6 ps at FF in flat timing at a 20 ps lead; t26 takes 10 ps
   * - C14
     - An M6 strap that only overlapped a rail's M6 via pad left a notch, which the router flags as Rect Only (382 on run t23, 138 on run t24).
     - minor
     - each M6 strap centred on a rail of its own net
     - the router's markers
     - 0 on run t25
   * - C15
     - The clamps of slices 2 and 3 sat outside the boundary columns, 30 um from the pins, so each bit ran from the pin to its clamp and back, and global routing overflowed along the east columns (819 gcell edges on run t23).
     - serious
     - every cell that a slice output drives, but port buffers, joins the boundary column, 18 um deep for the switched slices
     - global route overflow
     - 20 gcell edges on run t24
   * - C16
     - The attribute port strip overlapped the north slices' boundary columns, and sign-off reads each region as a fence: its placement check failed on 168 cells (sign-off of run t25).
     - serious
     - the columns end below the strip
     - sign-off's placement check
     - run t26
   * - C17
     - The flow of run t25 stopped timing the scan inputs' setup, but the timer checks a scan flop's scan input whatever ``scan_en`` holds, so the functional modes time the scan inputs into the first flops of each chain: flat timing missed by up to 1,012 ps into the slices' chains.
     - serious
     - the flow times the scan inputs again at their functional budget
     - flat timing and the top's slack in sign-off
     - run t26
   * - C18
     - The fetch-ahead buffer's write data takes the merge's window compare, the grant and a 4:1 select of 448 bits in one cycle, and then a hold delay cell for the register files' 50 ps of hold: -54.7 ps at SS after the ECO on run t25 (-32.1 ps before it).
     - serious
     - an RTL stage that registers the grant and the write entry, with a bypass for a triangle that becomes the output pointer in the next cycle
     - the top's setup in sign-off; the twelve bench runs, which print the same lines as before the change
     - fixed at commit 3c1849c: on run t29 the path meets, and the top's worst setup is -5.4 ps on ``tok_valid`` (see C21)
   * - C19
     - Three mutants of the top survive the bench: 22 inverts a token bit that the design never reads, 100 (formerly 99) forces a state bit on a branch where it already has that value, 109 (formerly 106 and 107) drops engine 0's run queue clear in the cycle after reset, when nothing can reach it. The mutant check numbers them anew when the RTL changes.
     - minor
     - none in the design; each proved equal at the ports from reset, or a test that catches it
     - equivalence checker in reset mode, unit by unit (``make mutant-proofs``)
     - fixed: ``make mutant-proofs`` proves 22 (``vc_token_queue``), 100 (``vc_engine_state``) and 109 (the token queue, engine states and merge with one reset net), equal at their groups' ports from a 32-cycle reset, each after its planted fault is found different, on the RTL of commit a00898f; the whole top as the group stayed undecided
   * - C20
     - The slice's bench file list lacked the kept select cell's wrapper and model and the twelfth run, so the slice's checks that build the bench stopped at once in its sign-off on the new RTL.
     - serious
     - the list mended
     - the slice's bench, coverage, mutants, gate-level, power and IR checks
     - rerun apart, see ``runs/top-signoff-t26.rst``
   * - C21
     - On run t29 the top's one setup miss, -5.4 ps at SS, is ``tok_valid`` into ``u_token.held_count[6]`` through three ``HB1xp67`` hold buffers that earlier stages placed and that keep 23 to 31 ps of hold at FF, on a register whose clock arrives 62 ps before the input budget's reference register under the derates.
     - minor
     - the ECO gives a port register whose setup its early clock costs a late clock through one pad buffer, where its hold at FF and the paths that it launches allow (commit 4f45068); setup repair after hold repair and taking a hold buffer off the path had each made it worse (runs t30 to t34)
     - the top's setup in the flow, in flat timing and in sign-off
     - fixed on run t36: setup +2.4 ps at SS in the flow and +1.7 ps in flat timing, hold +2.3 ps and +2.4 ps at FF (``runs/top-closure-t36.rst``); open again with 32 runs in flight, when run t47 missed by 29.9 ps in sign-off on ``attr_req_valid`` into ``u_attr.requested[1]`` (``runs/top-closure-t39.rst``); fixed again on run t56 (commits a00898f and 57d464f to 6bd7749): ``attr_req_valid`` passes one kept select, the port's registers hang on a clock tap of their own with LVT pads, and the ECO takes hold buffers that the extraction shows spare off missing paths; setup +5.4 ps at SS and hold +4.8 ps at FF in sign-off's slack check, +4.4 ps and +5.0 ps in the flow, +4.0 ps and +2.0 ps in flat timing (``runs/top-closure-t48.rst``)
   * - C22
     - The project's own equivalence job of the top ends INCONCLUSIVE on run t29 ("no relation between the registers was found") in 1,099 s, in 1,298 s with a 3,000 s budget, and again with copies of clock gates allowed and with clock gates read as enables. The routed top holds 22,007 storage elements against the reference's 21,166, the difference being the clock tree's 841 copies of the clock gates (26 clock gates at synthesis, 867 routed), and the job reads both with registers free. The sign-off command's own equivalence check of the same netlist passes (6 of 6).
     - serious
     - the job folds every copy back onto its gate in the checked netlist, after checking that the copy's clock comes from the gate's clock root and its enable and test inputs from the gate's own nets or the same function of them, and refuses the netlist otherwise (commit 049f14e)
     - ``make equivalence`` and its bad cases: a copy's enable moved (refused) and a merge gate swapped (NOT-EQUIVALENT)
     - fixed: EQUIVALENT on run t36 in 33 s with 841 copies folded, 34 of them on enables that the router's repair rebuilt and the truth table accepts
   * - C23
     - The merge's stage register (C18) was not proved equal to the design before it. An equivalence job of the merge alone, old against new from reset with the register files' models, ended INCONCLUSIVE after 1,800 s, and so did its planted fault (the bypass register ignoring the stage register), which a simulation shows at the ports 7 cycles after reset. A simulation of both versions with inputs outside the protocol (runs pushed to an engine held in clear until the run numbers wrap) makes them differ at cycle 74, where both versions' own assertions fire, so any proof needs the input protocol as an assumption.
     - minor
     - none in the design; ``make merge-proof`` puts both merges at full size, with the register files' models and the clock gates read as register enables, into one miter under the input protocol (scan enable low, a first reset, no run to a full engine or to one in slice reset, no triangle without a run, a slice reset only with no run left), in two parts: the old merge's run numbering by induction, and the outputs and registers of both merges equal with the old merge's own assertions assumed
     - ``make merge-proof-bad-case`` finds the planted bypass fault as a counterexample 7 cycles after reset (``tri_vertex`` and ``tri_position`` differ, 721 s); the twelve bench runs print the same lines before and after the change
     - open: no unbounded proof finished, and the miter holds the merge with the stage register as C18 left it, at eight runs in flight (commit f4ca3eb), since it ties the two merges register by register; the merge with 32 runs in flight is covered by the bench alone. Property-directed reachability on the whole miter stopped at its 1,800 s limit in frame 10; k-induction ran 1,200 s on the whole miter, up to 360 s a run on the numbering part and 900 s on the equivalence part, each without a result, and no bounded depth was run on the good design. The equivalence part assumes the old merge's own assertions, which rest on the numbering part
   * - C24
     - The slice's mutant 18 survived the twelve bench runs on runs s36 and s37, and the mutant check accepted it. It inverts the eviction compare of one slot (165) in one corner of the slot table, so that slot is freed while its vertex is still cached whenever another entry is replaced in that corner. The design hands out the lowest free slot, so slot 165 is used only with about 165 slots busy, and the one directed check of a vertex retired while cached used slot 135 alone. Of 15 such compares inverted by hand, the old bench passed 4.
     - serious
     - none in the design; ``test=slots`` holds every slot of engine 0 in turn with a vertex retired while cached, through replacements in all three corners, and a one-miss triangle behind them must wait with all 256 slots in use (commit 8131118)
     - ``test=slots`` on a copy of the RTL with the compare inverted fails ("shade request ... names slot 165, which is still in use"); 15 of the 15 inverted compares fail it
     - fixed: the slice's bench, coverage and mutant checks in a run of their own on run s37 with the new bench pass with no survivor (mutants 100%, control mutants 100%); the slice's whole run of s37 had used the bench before the change
   * - C25
     - The top's mutant 8 survived the twelve bench runs on the RTL of commit a00898f. It forces bit 10 of slice 1's remaining grant to 0 in the compare that keeps the index port ready after a take, so that ready drops for a cycle where the remaining grant is 1,024 to 1,026. The order is unchanged, and the largest-grant case timed the index port only at the head of 8,192 granted.
     - minor
     - none in the design; the largest-grant case of ``test=order`` also times twelve all-hit triangles that count engine 1's grant down from 1,035 to 1,024 (commit 044d681)
     - ``test=order`` on a copy of the RTL with that bit forced fails ("engine 1 took twelve triangles in 13 cycles with 1035 granted, in 12 with 12 granted"), and the bench before the commit passes it
     - fixed for bit 10; the same fault on another bit of the remaining grant (256, 512, 2,048 or 4,096), or in the compare against two, slows the port only where the count passes that value, which the bench does in parts that it does not time, so such a mutant would survive if the check drew it
