Top closure, runs t29 to t34, and the slice of run s36
======================================================

The build folder was empty at the start of these runs, so both levels were built again from synthesis.
The slice (run s36, commit 3c1849c) carries two changes that were waiting for its next build: the landing select of the triangle queue now gives an output at every index (F4), and its stream exits 1 with its message on a DEF without its top cell (C2).
The top (run t29, commit 7e8e8b0) carries three.

Merge stage register (C18)
--------------------------

On run t28 the top's worst setup path ran from the merge's run numbers and output pointer through the window compare, the grant and a 4:1 select of 448 bits into the fetch-ahead buffer's write pins, behind a hold delay cell for the register files' 50 ps of hold (-55.1 ps at SS in sign-off, 43 endpoints).
The granted entry, its index and a valid flag are now registered, and the register files are written from that stage a cycle later.
The entry counts as present from the grant, as before.
In the cycle after the grant the entry exists only in the stage register, so an entry that reaches the output pointer then is issued from the stage register through the bypass register, and the buffer is not read.
Issue timing at the ports is unchanged: the twelve bench runs print the same lines as before the change, cycle counts included, and the RTL assertions (the stage and the engines' heads never both at the pointer, a staged entry always present) held in every run.
The change adds 417 flops to the spine (the 410-bit entry, its 6-bit index and the valid flag).

Register file clock buffers
---------------------------

Each register file's leaf buffer was a copy of the nearest leaf buffer, and the register files' clock pins reached 74.3 ps of slew at TT on run t26 (60 ps allowed).
They are now ``BUFx12f`` of the leaf's threshold voltage.
Sign-off's electrical check passes on run t29 (19 of 19).

Hold left by repair
-------------------

On run t28 one engine input kept -0.9 ps of hold at FF after the ECO.
The ECO now puts a delay cell ahead of any endpoint that hold repair leaves under zero at FF, where setup allows.
On run t29 hold repair left none (0 delay cells), and sign-off's hold passes at +1.9 ps at FF.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - t28
     - t29
     - source
   * - setup at SS, sign-off
     - -55.1 ps, 43 endpoints
     - -5.4 ps, 1 endpoint
     - ``--only slack,electrical``
   * - hold at FF, sign-off
     - -0.3 ps
     - +1.9 ps
     - ``--only slack,electrical``
   * - setup at SS after the ECO, flow
     - -75.2 ps
     - -7.5 ps
     - final report
   * - hold at FF after the ECO, flow
     - -0.9 ps
     - +2.2 ps
     - final report
   * - electrical
     - pass
     - pass
     - sign-off
   * - router violations after the ECO
     - 0
     - 0
     - ECO report

``signoff run signoff/vcache.toml --only slack,electrical`` on run t29::

   PASS  electrical   19 of 19 items passed, 1955 s
   FAIL  slack        52 of 55 items passed, 1962 s
     fail setup/func/SS: -0.005427 ns (at least 0), tok_valid to u_token.held_count[6]$_DFFE_PP_/D;
          1 of 49029 endpoints miss, by 0.005427 ns in all
   figures: period_ns=0.714 setup_slack_ns=-0.005427 hold_slack_ns=0.001949

The remaining path, ``tok_valid`` into ``u_token.held_count[6]``, passes three ``HB1xp67`` hold buffers that earlier stages placed, and its register's clock arrives 62 ps before the reference register of the input budget, which is the 5% derate each way on about 450 ps of latency.
At FF its hold buffers keep 23 to 31 ps of hold slack at their outputs.

Trials that were not kept
-------------------------

Runs t30 to t34 changed only the ECO.

- Run t30 ran setup repair again after hold repair, and hold repair once more: the second hold repair put two ``HB2xp67`` on ``attr_req_vertex[8]``, and setup fell to -31.7 ps in the flow.
- Runs t31 to t33 took the hold buffer with the most hold to spare off each path under the setup margin, before the ECO's detailed route. At that point the global routes gave the path +2.8 ps, so nothing was taken off, and the result was run t29's.
- Run t34 did the same on the extracted detailed routes and took off ``hold46784``, which had 30.6 ps of hold at its output. That buffer had isolated a branch of four loads, and without it the gate ahead drove eight, so the path fell to -11.9 ps in the flow.

The ECO of run t29 was restored, and the build rebuilt from its routed database gave the same figures (-7.5 ps, 1,684 cells changed, 2,582 nets routed again).
