Timing constraints
==================

The cache has one clock domain, clocked from the port ``clk``.
Each level is constrained in each of its modes by its own SDC, which the sign-off reads on the flat layout of that level with propagated clocks.
The SDC files are kept under ``constraints/vcache`` and ``constraints/vcache_slice``, one file per clock, per group of ports and per mode, and each mode file sources the others in a fixed order.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 30 15 15

   * - clock
     - port
     - period
     - modes
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 714 ps
     - ``func``, ``func_sw_off`` and the slice's ``func``
     - 21 ps
     - 8 ps
   * - ``shift_clk``
     - ``clk``
     - 10 ns
     - ``scan_shift`` at both levels
     - 21 ps
     - 8 ps

The two clocks are never defined together, because each mode has exactly one, so no path between them exists.
The clock port is driven by ``BUFx2_ASAP7_75t_R`` like every other input.

On-chip variation is set in the SDC as a derate of 5% early and late on every cell and net.
The SRAMs (``fakeram_256x128``) and register files (``fakeregfile_128x64``, ``fakeregfile_64x64``) have a typical view only, so their cell delays take 10% early and late.
The macros' timing figures are estimates for the same reason.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - mode
     - clock
     - held by case analysis
   * - ``func``
     - ``core_clk``
     - ``scan_en`` = 0
   * - ``func_sw_off`` (top only)
     - ``core_clk``
     - ``scan_en`` = 0, and the paths from slices 2 and 3 into the top false
   * - ``scan_shift``
     - ``shift_clk``
     - ``scan_en`` = 1

In ``func_sw_off`` slices 2 and 3 are switched off and ``vc_config`` holds their clamps set, so their outputs reach the boundary registers only as idle values.
Every path through an output pin of ``u_slice2`` or ``u_slice3`` other than the engine outputs is false in this mode.
The clamp registers, the boundary registers and the boundary clock gates stay timed, and the engine outputs, which pass no clamp, keep their budgets.
A case analysis on the clamp registers would be closer to the hardware, but it stops the boundary clock gates and leaves their 2,919 registers unclocked, which sign-off counts as unconstrained endpoints.
The false path is checked by the power-cycling netlist bench (``make power-x-netlist``), which reports an error in any cycle in which an unknown from a switched slice reaches an always-on register, clock gate or scan output while the slice is off or drained.
Paths into slices 2 and 3 stay timed in this mode.

The flow optimizes with a separate file for each level (``flow.sdc``).
It holds the ``func`` constraints but leaves ``scan_en`` free with an input delay, so that repair builds the ``scan_en`` tree and fixes hold on the shift paths.
At the top, ``scan_en`` is timed from the clock edge (input delay 0), because it opens the slice chains to ``scan_out`` through the AND gate in ``vc_boundary`` and the path from ``scan_en`` to ``scan_out`` would otherwise carry two budgets in one cycle.
The slice's timing views are written from ``views.sdc``, which is ``flow.sdc`` without the ``set_driving_cell`` line, because a driving cell on ``clk`` would be counted into every arc of the view.

Port budgets of ``vcache``
--------------------------

Every budget counts from the mean clock arrival at the level's own registers, which the sign-off's Tcl procedure ``at_mean_arrival`` gives as a reference pin once the clock tree is built.
Before the tree it gives the clock edge itself, so the flow must read the SDC again after the tree is built and before timing repair.
The minimum input and output delay is 0 on every port.
Every input is driven by ``BUFx2_ASAP7_75t_R``, and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - interface
     - ports
     - edge
     - input and output delay
   * - attribute port
     - ``attr_req_*``, ``attr_rsp_*``
     - north centre
     - 464 ps
   * - triangle output
     - ``tri_*``
     - north
     - 321 ps
   * - retire input
     - ``ret_*``
     - north
     - 321 ps
   * - engine ports
     - ``engK_*``
     - outer edge of slice K
     - 286 ps
   * - token channel
     - ``tok_*``
     - south
     - 357 ps
   * - scan ports in ``func`` and ``func_sw_off``
     - ``scan_in``, ``scan_out``
     - outer edges and south
     - 286 ps
   * - scan ports in ``scan_shift``
     - ``scan_in``, ``scan_out``
     - outer edges and south
     - 4 ns
   * - functional ports in ``scan_shift``
     - all but ``clk``, ``rst_n`` and ``scan_*``
     - as above
     - 4 ns

In ``scan_shift`` the tester drives and strobes every pin at the shift clock, so the functional ports take the scan ports' budget.
In the functional modes the scan ports sit beside the engine ports and take their budget.
Every scan output is ANDed with ``scan_en``, which case analysis holds at 0 there, so no timing path reaches ``scan_out``.

Attribute port
~~~~~~~~~~~~~~

The attribute port's 464 ps on each side leave 250 ps of the cycle inside the cache, and 216 ps once the setup uncertainty and the late derate are taken off.
The skew of the port's flops to the mean clock arrival and the derates on their unshared clock latency come out of that, and leave 180 ps for cells and wires.
The budget allows 30 ps of skew, which is its own figure and tighter than the sign-off limit on port register skew, 5% of the period (35.7 ps).
The flops that the port's inputs reach hang on a clock tap of their own, whose pads put them about 20 ps earlier against the mean clock arrival at FF than at SS (specification, Clocks, resets and test).
Every input of the port ends at a flop under the north edge, and every output leaves from one, so each path inside the cache is a single stage.
The budget is split by path as below, and the specification (Attribute return) derives the figures of the two longest.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - ports
     - path inside the cache
   * - ``attr_req_valid``, ``attr_req_vertex``
     - the port register, the registered ``attr_req_ready`` and the four outstanding-request flags. ``attr_req_valid`` reaches ``attr_req_ready`` and the flags through one kept ``AO22x1`` select, whose two data inputs are the next states for a cycle with and without a request, built from registers and ``attr_req_vertex``, and ``req_valid`` through one gate
   * - ``attr_rsp_ready``
     - 68 flops, namely the output FIFO's two valid flags, its head pointer, the 64 group copies of the head pointer and ``attr_rsp_valid``. The last gate before each is a kept ``AO22x1`` select, which takes the ready on one input and its complement, from one shared inverter by the pin, on another. The ready passes the port's buffer tree, at most 136 select inputs, the select and the flop's setup.
   * - ``attr_req_ready``, ``attr_rsp_valid``
     - a flop and the port buffer
   * - ``attr_rsp_data``
     - a group copy of the head pointer or an output FIFO entry, one 2:1 select and the port buffer

No clock-gate enable, load enable or data select of the output FIFO's 2,048 data flops is reached by ``attr_rsp_ready``.

``rst_n`` is asynchronous in both directions.
Its only load is the first flop of the two-flop synchronizer in ``vc_reset_sync``, and its path there is bounded by ``set_max_delay -ignore_clock_latency 714`` with the hold check removed (``set_false_path -hold``).
The bound keeps the wire to the synchronizer short, and both the fall and the rise are resolved by the two flops before they reach the reset tree.
The port has an input delay of 0 against the mode's clock only so that the bound has a start point.

Port budgets of ``vcache_slice``
--------------------------------

The slice has no budgets of its own in the specification.
They follow from the top's budgets at the outer edge and from the boundary registers at the inner edge, with the figures below.
The figures are read from the kit's SS Liberty tables (RVT, 0.63 V, 100 C) at the stated loads, with the platform's wire capacitance of 0.17 fF/um, and rounded up to 5 ps.

.. list-table:: Figures at SS
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - load
     - delay
   * - ``SDFHx1`` clock to QN
     - 4 fF
     - 100 ps
   * - ``SDFHx1`` setup
     -
     - 40 ps
   * - top port buffer ``BUFx2`` into a slice pin, 8 um away
     - 2.5 fF
     - 35 ps
   * - top port buffer ``BUFx2`` onto a top output
     - 5 fF
     - 45 ps
   * - ``BUFx4`` driving 100 um of wire
     - 17 fF
     - 85 ps
   * - ``BUFx4`` driving a short wire
     - 4 fF
     - 60 ps
   * - ``AND2x2`` clamp gate
     - 0.5 fF
     - 30 ps
   * - balance between the slice's tree and the top's, allowance
     -
     - 20 ps

The balance allowance is a rule on the top's clock tree.
The mean clock arrival at each slice's registers must lie within 20 ps of the mean at the top's own registers, because the slice's budgets count from its own mean and the top's from the top's.

Outer edge
~~~~~~~~~~

The engine and scan pins of a slice lie on its outer edge, 8 um inside the die edge, and connect to the top's ports through one port buffer of the top.
A slice input therefore sees the top's input delay plus that buffer plus the balance allowance, and a slice output must leave the top's output delay plus the output buffer and the allowance.
``scan_out`` also passes the AND gate with ``scan_en`` in ``vc_boundary``, which is counted for every slice because the slice is one block.

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - ports
     - mode
     - sum
     - delay at the slice
   * - ``eng_*`` inputs, ``scan_in``
     - ``func``
     - 286 + 35 + 20
     - 341 ps
   * - ``eng_*`` outputs
     - ``func``
     - 286 + 45 + 20
     - 351 ps
   * - ``scan_out``
     - ``func``
     - 286 + 45 + 30 + 20
     - 381 ps
   * - ``eng_*`` inputs, ``scan_in``
     - ``scan_shift``
     - 4,000 + 35 + 20
     - 4,055 ps
   * - ``eng_*`` outputs
     - ``scan_shift``
     - 4,000 + 45 + 20
     - 4,065 ps
   * - ``scan_out``
     - ``scan_shift``
     - 4,000 + 45 + 30 + 20
     - 4,095 ps

The slice's view constraints, which the flow constraints also read, give ``scan_en`` an input delay of 0 and a maximum delay of 5 ns, and leave it free so that repair builds its tree.

Inner edge
~~~~~~~~~~

Every inner-edge output of a slice is driven from a flop and captured in the top by a boundary register at the slice edge, behind the clamp gate on slices 2 and 3.
Every inner-edge input (``rst_n``, ``grant_*``, ``tri_ready``, ``attr_req_*``, ``ret_*``) comes from a flop in the top and is captured by an input register of the slice.
Each of these paths is one cycle from register to register across the slice pin, and the cycle of 714 ps is split in half at the pin, with the 21 ps of uncertainty on the slice's side.
The slice takes an input and an output delay of 357 ps on the inner edge in ``func``, and 5 ns, half the shift cycle, in ``scan_shift``.

.. list-table:: Inner edge in func
   :header-rows: 1
   :widths: 28 36 18 18

   * - path
     - side and its delays
     - needs
     - has
   * - slice output register to boundary register
     - slice: clock to QN 100, output buffer 60; ``tri_*`` also passes the landing select, 242 ps from ``read_entry`` to the pin in run s32
     - 160 ps (``tri_*`` about 250 ps)
     - 336 ps
   * -
     - top: wire 10, clamp 30, setup 40, balance 20
     - 100 ps
     - 357 ps
   * - top flop to slice input register
     - top: clock to QN 100, two ``BUFx4`` across the spine 85 and 60, balance 20
     - 265 ps
     - 357 ps
   * -
     - slice: input buffer 35, three buffer levels from ``tri_ready`` to the 409 output flops 150 (estimate), setup 40
     - 225 ps
     - 336 ps

The attribute request crosses the spine in a stage of its own before it reaches a slice, so a path from a top flop to a slice input crosses about 100 um of spine at most.

Exceptions
----------

No path has a multicycle exception, and only ``func_sw_off`` has false paths on data between registers, those through the outputs of the switched-off slices.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``, ``func_sw_off``
     - ``scan_en`` is low in functional operation
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``scan_shift``
     - ``scan_en`` is high throughout the shift
   * - ``set_false_path -through`` the output pins of ``u_slice2`` and ``u_slice3`` other than the engine outputs
     - ``func_sw_off``
     - slices 2 and 3 are off and clamped, so no path through their outputs into the top carries data; checked by ``make power-x-netlist``
   * - ``set_max_delay 714`` and ``set_false_path -hold`` from ``rst_n``
     - all
     - ``rst_n`` is asynchronous and is synchronized by two flops
