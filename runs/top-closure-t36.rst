Top closure, runs t35 and t36, and the slice of run s37
=======================================================

Runs t35 and t36 start from run t29's routed database (commit 7e8e8b0) and redo only the ECO and what follows it.
Run s37 redoes only the slice's final stage of run s36.

Late clock on early port registers (C21)
----------------------------------------

On run t29 the top's one setup miss was ``tok_valid`` into ``u_token.held_count[6]`` (-5.4 ps at SS in sign-off, -7.5 ps in the flow).
The path holds three ``HB1xp67`` hold buffers, and the register's clock arrives 62 ps before that of the reference register from which the input budget counts.
Taking one hold buffer off (run t34) and a second setup repair after hold repair (run t30) each made the path worse.

The ECO now gives such a register a late clock.
After hold repair it searches the setup paths at SS under 20 ps that start at an input port.
A register on such a path takes its clock through one ``BUFx4f`` pad buffer if its worst hold at FF, over all its data pins, is at least 16 ps (the 5 ps hold margin and the buffer's 11 ps at FF), and if the paths that it launches keep at least 60 ps of setup.
Registers on one clock net share one buffer.
The 20 ps window is wide because the ECO's slack, read before its nets are routed again, is optimistic here: on run t35 ``held_count[6]`` stood at +10.2 ps in the ECO and at -5.0 ps in the final report.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - run
     - ECO change
     - result in the flow
   * - t29
     - none
     - setup -7.5 ps at SS, hold +2.2 ps at FF
   * - t35
     - late clock with a 0.6 x 25 ps hold allowance, 1 buffer
     - setup -5.0 ps (``held_count[6]`` kept at 19.4 ps of hold), hold +2.2 ps; the buffer measured 17.8 ps at SS and 10.6 ps at FF on ``held_count[3]``
   * - t36
     - hold allowance set to the measured 11 ps, launched setup floor 60 ps, 3 buffers
     - setup +2.4 ps at SS, hold +2.3 ps at FF

In run t36 one buffer feeds ``u_token.held_count[3]``, ``[5]``, ``[6]`` and ``[7]``, and one each feeds ``u_attr.group_head[6]`` and ``u_attr.group_head[20]``.
The ECO changed 1,687 cells and routed 2,588 nets again, with no router violation and no antenna violation.

Routing guides
--------------

The final stage now drops the routing guides, which no stage reads after detailed routing.
The top's final database went from 347 MB (run t29) to 272 MB (run t36), and the slice's from 310 MB (run s36) to 249 MB (run s37).
The routing, placement and cells are unchanged.
The sign-off command reserves memory by the database's size, so both levels' sign-off runs need less of it.
