Clock tree insertion and skew
=============================

The reworked tree of the record "Clock tree and global routing" missed the
insertion limit by about 55 ps. These runs found where the time went and
took it out. Each row was measured by ``scripts/clock_report.tcl`` at the
slow corner on placement-estimated wires (M5 resistance for clock nets, no
derate), to every register of the four groups and all 16 macro clock pins.

Where the insertion went
------------------------

The committed flow's own tree (run 5's placement, ``build/flow/7_cts.odb``)
reached 411.9 ps. Its longest path, to a recurrence register, spent 166.5 ps
between the ``clk`` port and the root gate::

    Longest clock path to u_backend.u_recurrence.hold_earc[0][17]$_DFFE_PP_/CLK, 11 cells
      port to root gate  166.5
      root gate           32.5
      trunk              150.3
      leaf                62.6

The tree builder moves a clock gate to the middle of the registers that it
drives, so the four root gates left the ``clk`` pin for the middles of their
groups (for example from the north edge to (155.5, 46.4) for group 2). The
builder then buffered the ungated clock from the pin to a root buffer in the
middle of the core (130.7, 88.0) and out again to the four gates, and added
17 delay buffers to balance them. That is about 190 um of wire and four
buffer levels before any gate.

Fixes, one at a time
--------------------

The root gates were fixed (FIRM) next to the pin after legalization, so the
builder could not move them. It still built a two-level tree and balancing
buffers between the port and the four gates, all within 10 um. ``flow/cts.tcl``
now removes those buffers and their dummy loads after the tree is built,
hangs the gates on the port buffer, and balances the groups itself: each
group's latest register clock is brought up to the slowest group's by
BUFx2 delay cells in front of its root gate. The gates and the tree went
from LVT to SLVT cells (about 140 cells, far below the 35% SLVT limit), and
the rebalanced scan groups (commit 29c5054) made the largest group's tree
smaller.

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement
     - Max insertion (ps)
     - Min (ps)
     - Skew (ps)
     - Port to root gate (ps)
   * - committed flow, LVT
     - run 5
     - 411.9
     - 320.6
     - 91.3
     - 166.5
   * - root gates fixed at the pin
     - run 5
     - 394.8
     - 301.5
     - 93.3
     - 105.1
   * - and port-to-gate buffers removed, groups balanced at the gates
     - run 5
     - 371.9
     - 292.9
     - 79.0
     - 79.0 (about 45 of it delay cells)
   * - and SLVT tree, rebalanced groups
     - run 6
     - 341.2
     - 244.7
     - 96.6
     - 57.0
   * - and skew window of 70 ps
     - run 6
     - 341.2
     - 269.1
     - 72.2
     - 57.0

The fourth row left skew at 96.6 ps, because the builder balanced the
gated and ungated branches of group 0 (the token shift with its own gate,
and the back-end units spread over the north-east) only coarsely. One
dequantizer register hung from a level-two buffer at 244.7 ps. The skew
step in ``flow/cts.tcl`` then gave each net's early sinks a delay cell of
their own: 25 cells in two rounds, after which every register and macro
clock pin lay within 70 ps of the latest. The 10 ps left to the limit are
for the change from estimated to routed wires.

Run 6's tree in both modes (``build/flow/7_cts.odb``, commit e8c386b)::

    func   clk          9209    341.2    269.1     72.2      (slow)
    func   clk          9209    205.4    147.0     58.4      (fast)
    shift  scan_clk0    2104    341.2    272.2     69.0      (slow)
    shift  scan_clk1    2089    323.8    269.1     54.7
    shift  scan_clk2    2542    334.1    273.3     60.8
    shift  scan_clk3    2474    336.6    297.7     38.9
    Longest clock path to u_backend.u_dequant.scale_products[1][7]$_DFFE_PP_/CLK, 8 cells
      port to root gate   57.0
      root gate           36.9
      trunk              186.8
      leaf                60.6

Below the gate the stages now fit the plan's budget of 60, 180 and 60 ps.
The 57 ps in front of the gate are the external driver of the SDC, the port
buffer and its wire, since the slowest group's gate has no delay cell.
Setup after the tree's repair is +0.5 ps and hold +6.7 ps, with 2.92% of
the cell area in hold buffers (``scripts/hold_buffers.tcl``).

Weak points
-----------

- The skew step delayed four macro clock pins past their registers. The
  high weight banks and the first state memory now arrive about 43 ps
  after the mean of the registers that launch into them, and the parameter
  read clocks 21 to 29 ps after, where the plan wants 20 to 40 ps before.
  A BUFx2 in front of a macro pin's 25 fF adds about 70 ps, far more than
  the 18 ps that the banks needed. Hold repair covers the difference
  (hold +6.7 ps), at the cost of more hold buffers at those macros' inputs.
- The token shift's unit clock gate drives a subtree of 1,062 registers
  rather than one leaf cluster, so its registers pass two gate levels.
  The insertion limit is met all the same.
- All figures here rest on placement-estimated clock wires. The routed
  figures are in the record of run 6's routing.
