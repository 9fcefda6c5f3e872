Top closure after 32 runs in flight, runs t39 to t47, and the slice of runs s38 to s40
======================================================================================

The merge's run queue grew from seven queued runs to 31 for each engine, with a 16-bit sequence number, and the slice's remaining grant from 12 to 14 bits (commit 05a9822).
The top gained 2,991 registers at synthesis (23,714 in all).
Both levels were laid out again from synthesis.
Figures are the flow's own final report at SS for setup and at FF for hold unless a line names the sign-off command.

The slice
---------

Run s38, the slice flow unchanged, closed in the flow (setup +14.4 ps, hold +5.0 ps at FF) and passed every sign-off check up to IR drop, which read 0.621% on VSS against 0.6% at ``clkbuf_leaf_173_clk``.
That BUFx12f leaf stood 2 um from its VSS stack with a second leaf buffer on the same stack, and between the macros the slice's rails reach a stack only every 43.2 um.
Its whole run was stopped after the IR check, before the constraint audits.

The clock tree stage now moves each clock buffer whose farther rail is over 1 um from a stack along its row, within 8 um, to the free place nearest one.
Done after timing repair (run s39) it moved 273 buffers and left setup at -1.9 ps, on ``tri_position[45]``.
Done after the tree is built and legalized, ahead of repair (run s40), it moved 262 buffers, and the slice closed at setup +4.2 ps and hold +4.5 ps at FF, with sign-off's IR check at 0.377% on VDD and 0.515% on VSS (``--only ir``).

The top
-------

With the new merge every top run missed setup at SS on the attribute port's input paths (``attr_req_valid``, ``attr_req_vertex``, ``attr_rsp_ready``) into ``u_attr``.
The registers of those paths are clocked 25 to 35 ps before the reference register from which the 464 ps input budget counts, and the 5% derates take about 45 ps more on 460 ps of latency, so 70 to 79 ps of the 250 ps are gone before the first cell (``requested[2]``: reference at 486.6 ps late, register at 416.3 ps early).
The sum of setup and hold slack on these endpoints, which no clock shift changes, was 0 to 10 ps on run t42 (-1.0 ps on ``u_attr.req_valid``), and 8.7 to 18.6 ps on the rebuilt run t38.
The same flow and RTL as run t38 rebuilt on this machine (run b38) met setup at +1.3 ps and hold at +2.4 ps, as run t38 had.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14 12

   * - run
     - change from the run before
     - setup at CTS
     - setup, final
     - hold, final
   * - b38
     - commit f4ca3eb rebuilt, the RTL of run t38
     - -39.9 ps
     - +1.3 ps
     - +2.4 ps
   * - t39
     - commit 05a9822, the flow unchanged
     - -34.8 ps
     - -30.2 ps
     - +3.9 ps
   * - t40
     - after the tree, registers on input paths that still miss take a pad buffer on their clock before repair runs again (14 buffers)
     - +1.1 ps
     - -21.8 ps
     - +3.0 ps
   * - t41
     - the attribute, triangle, retire and token inputs' port buffers at least BUFx6f SLVT and kept, with their port nets
     - +0.7 ps
     - -24.1 ps
     - +5.5 ps
   * - t42
     - port buffers kept, no late clock at the tree
     - -31.4 ps
     - -14.6 ps
     - +5.9 ps
   * - t43
     - the ECO moves a load of a shared hold buffer ahead of it where its hold allows (2 loads)
     - -31.4 ps
     - -14.6 ps
     - +4.6 ps
   * - t43b
     - the ECO's late clock at floors of 35 ps launched and 13 ps hold, in place of 60 and 16 (3 buffers)
     - -31.4 ps
     - -14.6 ps
     - +3.5 ps
   * - t44
     - run t43 with a hold margin of 2 ps in place of 5 ps, at the tree and in the ECO
     - -31.4 ps
     - -11.0 ps
     - +1.1 ps
   * - t45
     - run t43 with the attribute port's budget 60 ps tighter until the tree stands, at synthesis and placement
     - -5.7 ps
     - -6.2 ps
     - +2.7 ps
   * - t46
     - run t45 with 70 ps and a hold margin of 2 ps
     - -129.5 ps
     - -12.0 ps
     - +4.2 ps
   * - t47
     - run t45 on slice s40, with the ECO's late clock on registers only and at floors of 33 ps launched and 13 ps hold
     - -31.8 ps
     - -29.3 ps
     - +3.0 ps

Runs t39 to t46 read the slice of run s38 and run t47 that of run s40.

What was learned
----------------

- At the tree, a late clock on single port registers (run t40) raised the setup of their own paths, but hold repair then padded the input's shared stem ahead of all 68 ``attr_rsp_ready`` registers and sized its port buffer down to BUFx2 RVT (41 ps at SS), so the run ended worse than its tree stage suggested.
- Kept port buffers (runs t41 and t42) stopped that sizing down: on run t42 the ``attr_rsp_ready`` registers came within 4.4 ps, with the ``attr_req_valid`` registers left.
- The tighter budget before the tree (run t45) gave the synthesized logic of the port paths the room that the tree later takes: at the tree stage the worst path stood at -5.7 ps, against -31.4 ps on run t42.
- The same settings on the slice of run s40 (run t47) gave -31.8 ps at the tree and -29.3 ps in the end. The slice's timing views feed the top's placement, so the top was placed anew, and from run to run the attribute port's result moved by up to 23 ps with no change to its own logic. That spread is larger than the effect of any one change above, so the table does not rank them.

The flow keeps the kept port buffers, the tighter budget before the tree, the ECO's moves round shared hold buffers and its late clock on registers alone.
The design of record is run t47 (slice s40, commit 3e470bd), which misses setup at SS by 29.3 ps on ``attr_req_valid`` into ``u_attr.requested[1]`` (243.6 ps over all endpoints).
The top's whole sign-off was not run on it.
``signoff run signoff/vcache.toml --only slack,clocks,electrical,ir -j 10`` in a folder of its own, with the slice's whole run of run s40 beside it in the build, gave::

   PASS  electrical   19 of 19 items passed, 670 s
   FAIL  slack        52 of 54 items passed, 672 s
           fail setup/func/SS: -0.029858 ns (at least 0), attr_req_valid to u_attr.requested[1]$_DFF_P_/D; 29 of 54197 endpoints miss, by 0.2322 ns in all
           fail setup/func_sw_off/SS: -0.029858 ns (at least 0), attr_req_valid to u_attr.requested[1]$_DFF_P_/D; 29 of 54197 endpoints miss, by 0.2322 ns in all
   PASS  ir           3 of 3 items passed, 1425 s

The clocks check of that run waits on the constraint audits, which took about four hours on run t38, and it was stopped after 80 minutes without a result, so the top's port register skew in sign-off is not known on run t47 (``make top-port-clocks`` finds 0 of 1,261 beyond 35.7 ps). Hold is +2.4 ps at FF. IR drop is VDD 1.675% at ``u_slice0``, VDD_SW 1.789% at ``u_slice3`` and VSS 1.677% at ``u_slice0``, as on run t38, and the IR sum script on these reports and run s40's gives the cluster 2.053%, 2.167% and 2.191%, each within 2.4%.
On runs t47 and s40 the project's scripts give: flat timing -30.0 ps of setup at SS in both functional modes (390.5 ps over all endpoints) and +2.7 ps of hold at FF, with +7.8 ps and +6.0 ps across the slice edges; 0 of 1,261 port registers beyond 35.7 ps of the mean at SS (worst +30.7 ps); both equivalence jobs EQUIVALENT; the supply and isolation checks, the scan flush of both levels (16 chains of 4,120 bits and 88 chains of 25,144 bits) and the power-cycling and four-state simulations pass.

Left open
---------

The attribute port has too little room for the way the derates meet its clock latency.
A fix that holds from run to run has to come from the clock tree (the port's registers clocked at the reference register's time, the outputs' registers too, since ``attr_rsp_data`` launches from the same group registers) or from a shorter clock latency at the top, whose registers are balanced to the slices' 278 ps insertion.
Neither was tried.
