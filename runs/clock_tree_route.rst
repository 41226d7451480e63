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

The project's clock and hold-buffer checks
------------------------------------------

``scripts/clock_report.tcl`` (one mode and corner a session, propagated
clocks, placement-estimated wires, no derate) and
``scripts/hold_buffers.tcl`` were then run on the trial-3 tree. They count
9,209 sinks: the register clock pins under the four root gates and the 16
macro clock pins.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Max insertion (ps)
     - Min (ps)
     - Skew (ps)
   * - func, slow
     - 404.6
     - 323.1
     - 81.5
   * - func, fast
     - 223.2
     - 177.9
     - 45.3
   * - shift, slow (scan_clk0 to 3)
     - 404.6, 396.0, 385.7, 399.2
     -
     - 35.9, 72.9, 47.4, 36.9
   * - shift, fast (scan_clk0 to 3)
     - 223.2, 221.9, 211.1, 217.2
     -
     - 26.5, 43.9, 31.7, 24.7

On the longest path the stages take 137.6 ps from the port to the root
gate, 43.8 ps in the gate, 163.0 ps of trunk and 60.1 ps at the leaf. The
plan's budget (60, 180 and 60 ps) has nothing before the gate, and those
138 ps are the main part of the insertion miss. Most macro clock pins
arrive 19 to 25 ps ahead of their launching registers at the slow corner,
the low weight banks 38 and 43 ps, input memory 0 12 ps and the parameter
read clocks about 5 ps. At the fast corner the parameter read clocks arrive
6 to 7 ps after their registers. The 1,988 hold buffers take 144.9 um2 of
9,648.4 um2 of standard cells, 1.50% against the 10% limit. Both scripts
were seen to fail on the placed database, where no tree exists, and the
clock report on a skew limit set below the measured 45.3 ps.
