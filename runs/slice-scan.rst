Slice: scan chains and scan enable
==================================

These runs are s12 to s24. The scan stage swaps every plain flop for its
scan twin after the floorplan, and the placement stage stitches the chains
by location after global placement, then gives ``scan_en`` a tree of its
own. The clock tree stage orders each chain again by the leaves of the tree.

Swap
----

A flop below an instance of ``vc_sync`` keeps its plain master. The netlist
is flat, so the instance names of the synchronizer module are read from the
RTL, and a flop whose hierarchical name passes through one of them is kept
and marked. The stitch stops if a marked flop has a scan master, so no chain
can start or end on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - swapped
     - kept plain
     - kept
   * - ``vcache_slice``
     - 15,434
     - 0
     -
   * - ``vcache`` (scratch session on its synthesized netlist)
     - 21,263
     - 2
     - ``u_reset.u_sync.stage1``, ``stage2``

Chains
------

The slice has one power domain and one clock. The stitch checks that every
scan flop is on the same supply net, the same clock source (traced back
through buffers and clock gates) and the same edge, and stops otherwise::

   scan: domain VDD clk rising: 15434 flops
   scan: 15434 flops in 16 chains of 964 to 965

Both ends of each chain lie at the west edge, where ``scan_in`` and
``scan_out`` are placed after the stitch. Each ``scan_out`` has a buffer of
its own, because the last flop's QN also drives logic and sign-off wants a
buffer between a port and logic. The later RTL of s24 has 17,973 scan flops,
so its 16 chains hold 1,123 to 1,124 flops, against about 940 in the
specification. The chain list, with the first,
middle and last flop of each chain, is written to
``build/vcache_slice/reports/scan_chains.tsv``.

Order after the clock tree
--------------------------

In s21, 3,302 of the 6,137 hold buffers sat on shift paths, where a flop's
QN drives the next flop's SI with nothing between them and the skew between
two leaves of the tree decides hold. The clock tree stage now stitches each
chain again once the tree is built, keeping every flop in its chain: the
flops of one leaf follow each other, and the leaves follow the chain's path
along its band. Each chain then steps between leaves about 140 times::

   scan: 15434 flops stitched again by clock leaf, 2223 steps between leaves

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - s20, s21
     - s22, order by leaf
     - change
   * - hold buffers, clock tree stage
     - 2,768
     - 1,944
     - -824
   * - hold buffers, global route stage
     - 3,091
     - 2,352
     - -739
   * - hold buffers on shift paths, after global route
     - 3,302
     - 1,362
     - -1,940
   * - cells after global route
     - 108,591
     - 107,238
     - -1,353
   * - cell area after global route (um2)
     - 14,990
     - 14,897
     - -93

Scan enable
-----------

``scan_en`` was on the west edge with the engine pins, while the top drives
it from the south centre. It now sits on the east edge, 0.96 um below
``clk``, on M4.

Timing-driven global placement had built ``scan_en`` into a chain of 5,500
to 7,700 inverters and buffers toward the few clock gates whose enables were
late. The stitch removes them and builds a tree by recursive bisection of
the loads: 512 ``BUFx4f`` leaves of up to 32 loads each, two levels of
``BUFx12f`` (32 and 2), and a root beside the port, 547 buffers in all for
15,567 loads. With the later RTL (s24, 18,195 loads) the cuts keep whole
groups of 32, which gives 556 buffers. The tree's buffers are set
dont_touch, so later repair sizes around them and adds few buffers on their
nets.

The flow constraints time ``scan_en`` at the core clock with the engine
ports' 341 ps, and the paths to the SE pins of the clock gates miss by up to
132 ps after routing, because the gates' clocks arrive about 130 ps before
the mean. Mode ``func`` holds ``scan_en`` at 0 and mode ``scan_shift`` gives
it 10 ns, so sign-off times neither.

Shift simulation
----------------

``make slice-scan-flush`` writes a testbench from the chain list and runs it
on the routed netlist (``FLUSH_NETLIST`` names another) with the kit's cell
models. It holds ``scan_en`` high, shifts a pseudo-random stream into all 16
chains for the longest chain plus 256 cycles, and compares every bit that
has passed the whole chain at ``scan_out``, inverted for a chain of odd
length since each cell passes QN on. It then runs once more with the SI pin
of the middle flop of chain 7 forced low, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - netlist
     - result
   * - s21, placed (``place.v``)
     - passed, 16 chains, 4,118 bits
   * - s21, routed (``final.v``)
     - passed, 16 chains, 4,118 bits
   * - s21, placed, chain 7 broken
     - failed, 135 of 4,118 bits wrong
   * - s24, routed, chains ordered by leaf
     - passed, 16 chains of 1,123 to 1,124 flops, 4,123 bits
   * - s24, routed, chain 7 broken
     - failed, 122 of 4,123 bits wrong

Not checked
-----------

The top's own flow was not run again with the new stitch. A scratch session
on its grid database stitched its 24 chains (886 to 887 flops) in one
domain, with the scan enable tree left off, as the top's placement script
leaves it.
The shift simulation runs without timing (``-nospecify``), so it shows the
chains' connections, not shift timing, which sign-off's mode ``scan_shift``
covers. No capture or ATPG was run.
