Closure trials before run 9
===========================

These trials were made in the working build before run 9 was started, to
judge the new outline and the tree stage before a detailed route was paid
for. Synthesis to placement ran on 8 threads, the tree stage on 6. Run 9
then rebuilt everything from a clean checkout (``run9_release.rst``).

Register names of the token shift
---------------------------------

Yosys turns each small unpacked array of the RTL into a memory, and the
coarse pass merged the write ports of the two elements of ``product_1``
and ``scaled_2`` into one wide word. Its flops were then named after
element 0 with higher bit indices (``product_1[0][23]`` for
``product_1[1][7]``), and signoff's ``rtl`` check could not pair 50 of
them with the RTL, which it reads with ``memory_collect`` and
``memory_map`` right after ``proc``. Synthesis now maps the small arrays
to word registers in the same way before the coarse pass:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Flops of ``product_1``
     - Flops of ``scaled_2``
     - Cells, area
   * - before (commit 833054b)
     - 32 named ``product_1[0][0..31]``
     - 40 named ``scaled_2[0][0..39]``
     - 62,931, 23,474.1 um2
   * - ``memory_map`` before ``synth``
     - 16 each in ``product_1[0]`` and ``product_1[1]``
     - 20 each in ``scaled_2[0]`` and ``scaled_2[1]``
     - 62,790, 23,483.9 um2

The ``[[retimed]]`` entry for these arrays is removed, so the ``rtl``
check of run 9 judges them by name.

Outline
-------

The floorplan now sizes the core from run 7's measured growth
(``doc/plan.rst``, section "Floorplan"): 272.21 x 181.44 um, die
274.37 x 183.60 um (50,375 um2, 1.494 wide), against run 7's 264.9 x
176.6 um core. The added width went to the bank channels (22 um), the
gap between the bank pairs (24.9 um, was 15.8) and the ingress strip
(12 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - This outline
   * - setup at placement (ideal clocks)
     - -26.9 ps
     - -16.7 ps
   * - utilization at placement
     - 53%
     - 51%
   * - global route, M2 / M3 / M4 use (tree stage of commit 042687a)
     - 36.3% / 30.2% / 17.6%
     - 34.3% / 28.8% / 17.9%, no overflow
   * - before the routing stage's repair, setup / hold
     - -30.8 / -30.5 ps
     - -36.6 / -3.0 ps

Tree stage: skew and macro clocks
---------------------------------

The first form of the new tree stage (commit 042687a) took each macro's
tap from the registers that launch into it, but only those of the
macro's own group, before the group balance. ``scripts/clock_report.tcl``
on its database (func, SS, estimated wires) gave a skew of 84.8 ps
against 80. Two causes:

- The skew window left the results memory's read clock 70.5 ps before
  the latest sink, because the rule for macros let no delay cell clock
  a macro after the mean of its launching registers.
- The latest sink moved from 331.2 to 344.7 ps through the stage's
  repair and legalization, after the window had been applied.

The parameter memories' read clocks came 42 and 63 ps after their 15
launching registers, of which only 6 are in the macro's group. Their
mean had been taken before the group balance, which then delayed that
group by about 60 ps.

Commit a23fb92 hangs the macros after the group balance against all
their launching registers, lets the skew limit come first for an early
macro, and applies the window again after the stage's repair. The tree
stage on the same placement then gave:

.. list-table::
   :header-rows: 1

   * - Figure (func, SS, estimated wires)
     - 042687a
     - a23fb92
     - trial: tap by arrival and distance
   * - setup / hold after the stage
     - +0.55 / +7.22 ps
     - +0.55 / +10.00 ps
     - +0.55 / +9.93 ps
   * - insertion max / min, skew
     - 344.7 / 259.9, 84.8 ps
     - 326.5 / 257.1, 69.4 ps
     - 327.0 / 259.4, 67.6 ps
   * - macro clock pins 20 to 40 ps ahead of their launching registers
     - 5 of 16
     - 2 of 16
     - 4 of 16
   * - hold buffers after the stage
     - 4,596 (3.42%)
     - in run 9's record
     - 4,890 (3.63%)

The third column is a trial of choosing the tap register among all of the
macro's group by its arrival against the launchers' mean plus 0.5 ps per
um of distance from the macro. It brought the state memories and the
third input memory into the range, but the first input memory went to
47.8 ps after its registers, and the weight banks stayed 10 ps after to
6 ps ahead. It was not kept.

Why the plan's range is not met: the launching registers of most macros
arrive 40 to 50 ps before the latest sink of the tree (the banks' at
about 280 ps against 326 ps). A macro 20 to 40 ps ahead of them would lie
60 to 90 ps before the latest sink, and the specification's 80 ps skew
limit counts the macro clock pins. The skew window therefore delays the
banks to within a few picoseconds of their registers. Only a tree whose
register arrivals spread by less than about 40 ps would leave room for
both. The range serves to keep hold repair at the macro inputs small, and
run 9's final figures for hold and hold buffers are in its record.

Hold buffers by endpoint
------------------------

``scripts/hold_buffers.tcl`` now follows each hold buffer's fan-out
through logic to the endpoints that it delays. On the tree database of
commit 042687a (before routing):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Buffers
   * - macro inputs only
     - 2,340
   * - macro inputs and flop data pins or scan inputs
     - 292
   * - flop data pins (functional paths)
     - 1,478
   * - scan inputs (shift paths between chain neighbours)
     - 486
   * - all
     - 4,596, 335.0 um2, 3.42% of the standard-cell area

More than half of the buffers sit at macro inputs, about one for each of
the 2,314 macro input pins, the figure that the plan aimed for with its
macro clocks ahead of their registers. In the routing stage the repair
works with a 20 ps hold margin on global-route parasitics, because run 7
lost 16 ps of hold between that estimate and the extracted routes. The
first form's global route found 2,085 endpoints under that margin with a
worst hold slack of only -3.0 ps, so most of the routing stage's buffers
buy margin rather than mend misses. Run 9's record gives the breakdown by
stage from its own databases.

Not done in these trials: detailed routing (only run 9 routes the new
outline), and the tree stage's trial figures are on estimated wires.
