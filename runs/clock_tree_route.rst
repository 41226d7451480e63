Clock tree and global routing
=============================

These runs started from run 4's placement (the RTL of 45b0987, before the
``scan_group`` budget change) in a scratch folder, at the slow corner with
M5 clock wires, on 4 to 6 threads while other runs shared the machine.

What the first tree got wrong
-----------------------------

The first tree (record "First clock tree") reached 411 to 599 ps of latency
(645 ps on a falling edge) against the 350 ps limit. Its reports showed
five causes:

- Each macro clock pin has 25 fF of input load and hung directly on a
  branch. One branch carried 85 fF, and its leaf buffer took 175 ps.
- The builder balanced the two rotation-counter flops on the ungated clock
  to the gated groups with a chain of 27 delay buffers.
- The builder moves the root gates from the ``clk`` pin to the root of each
  group's tree, and the ICGx1 gates of synthesis drove their branches with
  85 ps of slew.
- The SDC's BUFx2 driving cell on ``clk`` drove the 90 um wire to the
  tree's root (77 ps at the pin).
- Group 3 was clustered ten flops to a leaf, which gave six levels.

Fixes in ``flow/cts.tcl``
-------------------------

The root and unit gates become LVT ICGx4, the counter flops come off the
tree and return to the clock port after it, leaf clusters take up to 25
flops within 50 um, a BUFx12f stands at the ``clk`` pin, and each macro
clock pin gets its own BUFx8 hung on the net two buffers above its nearest
register, so the macro is clocked about a buffer ahead of the registers
that launch into it.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Delay buffers
   * - first
     - 411 to 599
     - -86 / -168 (scan_group)
     - +8.7
     - 3,755
     - 58
   * - trial 1 (gates, counter, clusters, port buffer)
     - flops 320 to 492
     - -1.5 / -2.6
     - +6.3
     - 4,133
     - 18
   * - trial 2 (macro buffer one level up)
     - flops 301 to 365, macros 339 to 379
     - -3.4 / -3.9
     - +8.0
     - 4,316
     - 16
   * - trial 3, adopted (two levels up)
     - flops 301 to 376, macros 315 to 350
     - -0.4 / -0.6
     - +8.6 fast, +28.3 slow
     - 1,988
     - 16

Latencies are the mean of early and late arrival. For trial 3 the spread
across all flops and macro pins is about 75 ps, inside the 80 ps limit on
that measure, while ``report_clock_skew`` gives 200 ps for setup and 102 ps
for hold because it counts the clock-gate checks and the derates. At the
slow corner with the 5% late derate the largest insertion is 405 ps (rise)
and 416 ps (fall), at token-shift flops, so insertion still misses 350 ps.
What is left is the ungated trunk from the pin to the four root gates
(about 130 ps) and four or five buffer levels below each gate. Shift mode
was not measured. The insertion and skew script of the project is not
written yet, so these figures come from the tool's reports.

Global and detailed routing
---------------------------

``flow/route.tcl`` routes globally and stops on any overflow, repairs
setup and hold on the global routes, and only then routes in detail.

.. list-table::
   :header-rows: 1

   * -
     - first tree
     - trial-3 tree
   * - global-route overflow
     - 0 (usage 13.2%, M2 26.9%, M3 22.9%)
     - 0 (13.0%)
   * - setup WNS / TNS before repair (ps)
     - -49.7 / -874
     - -43.5 / -849
   * - hold WNS / TNS before repair (ps)
     - -37.8 / -1,694
     - +2.2
   * - setup WNS / TNS after repair (ps)
     - -4.5 / -16
     - -12.8 / -24.9
   * - hold WNS after repair (ps), hold buffers
     - +8.2, 709
     - +10.0, 53

Detailed routing ran only on the first tree. Its first pass took 39
minutes on a loaded machine and left 16,415 violations, and the second
pass was at 11,620 when it was stopped so that this work could land. The
violation types were not yet written. So there is no routed database, no
GDS and no routed picture yet, and ``flow/finish.tcl`` (fill, final
database, DEF, netlist and the GDS through KLayout) has run only on an
unrouted test layout, where it streamed the GDS with no orphan cells. The
kit's fakeram and fakeregfile macros have no GDS and stay empty boxes.
