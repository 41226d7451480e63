Run 9: make signoff on the new outline
======================================

Run 9 is ``make signoff`` in a fresh clone of commit af46d1d, with an empty
build folder, on 8 threads. It is the first full run of the outline sized
from run 7's measured growth, the tree stage that hangs the macros against
their launching registers and applies the skew window twice, the grid with
M8 straps at every bump row and M5 straps over the register files, the
finer ``scan_en`` leaves, and the synthesis that keeps per-element register
names. The trials that decided these are in ``closure_trials.rst`` and
``flow_fixes.rst``.

Stages
------

Times are wall-clock times between the stage databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 1.8 min
     - 62,790 cells, 23,483.9 um2 (8,379 um2 of standard cells by outline)
   * - floorplan, grid, global placement, scan, placement
     - 12.1 min
     - core 272.21 x 181.44 um, die 274.37 x 183.60 um; setup -16.7 ps at
       placement with ideal clocks, 51% utilization; scan groups 2,099 /
       2,082 / 2,537 / 2,447 flops (1.22), chains of 520 to 635 flops
   * - clock tree
     - 11.2 min
     - setup +0.55 ps, hold +10.0 ps; skew window 45 cells, 3 more after the
       repair; skew 69.4 ps at SS on estimated wires
   * - global route and repair
     - 21.0 min
     - no overflow (M2 34.3%, M3 28.8%, M4 17.9% of the adjusted tracks);
       setup -36.5 ps and hold -0.15 ps before repair, -0.33 ps and
       +19.3 ps after it (22 slew buffers, 2,147 hold buffers)
   * - detailed route
     - 76.7 min, 29.0 GB at most
     - 13,902 violations after the first pass, 1,206, 604, 22, 1, 1, 0;
       426,778 um of wire after the first pass
   * - extraction (flow's own)
     - 2 min
     - setup +32.6 ps, hold -1.2 ps; 84 scan enables over the slew limit
   * - ECO repair
     - 2 min
     - ``repair_design`` 2 buffers on 2 nets, hold repair 2 buffers;
       60 nets to route
   * - ECO routing
     - 59 min (detailed route 54.0 min, 27.9 GB at most)
     - 403 violations after the first pass, 130, 105, 1, 0; setup +32.6 ps,
       hold +6.7 ps in the flow's extraction
   * - finish (fill, GDS)
     - 2 min
     - no orphan cells

Detailed routing
----------------

The first pass's violations by rule and layer, from the router's own
table (run 7 had 14,517 after its first pass):

.. list-table::
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
     - others
   * - end-of-line keep-out
     - 4,374
     - 198
     - 193
     - 6
   * - recheck
     - 3,661
     - 2,164
     - 424
     - 55
   * - short
     - 732
     - 122
     - 124
     - 59
   * - metal spacing
     - 240
     - 559
     - 91
     - 111
   * - end-of-line spacing
     - 546
     - 46
     - 37
     - 2
   * - cut spacing
     - 0
     - 0
     - 0
     - 158

About 9,500 of the 13,902 are on M2, most of them end-of-line keep-outs
at the cells' pins and rechecks. The router writes its marker report from
the second pass on (``-drc_report_iter_step 1`` gives none for the first),
so the places come from the 1,206 markers left after the second pass
(``scripts/drc_summary.tcl`` on ``route_drc.rpt-1.rpt``):

.. list-table::
   :header-rows: 1

   * - Part of the floorplan
     - Markers
   * - north band, between the north macros (token shift, sequencer, register port, recurrence)
     - 621
   * - centre band (projection array)
     - 397
   * - bank band (channels and gaps)
     - 140
   * - ingress strip
     - 27
   * - at a macro's pin edge
     - 21

Macro pin access is not the cause: 21 markers lie within 3 um of a
macro's pin edge. The wider channels and ingress strip moved the hot
spots out of the south band (``runs/congestion_run9.png``, red at 40% of a
layer's tracks: 30 tiles of 2.5 um over 50% on M4 and 11 on M5, none over
70%, against 37, 37 and 3 in run 7). What is left is pin access on M2
in the densest standard-cell regions, the recurrence between the state
and results memories and the token shift. The time stayed at run 7's
(76.7 against 82.5 minutes). A cell padding at detailed placement in
those regions is the next fix to try. It was not tried in this session.

The ECO stage destroys the wires of the touched nets only, but
OpenROAD's detailed router has no incremental mode: it repeats pin access
for every cell and works through the whole die in its first pass, so 60
nets cost 54 minutes of detailed routing (run 7: 59 minutes for 6 nets).

Checks on the routed database before the ECO round
--------------------------------------------------

``scripts/clock_report.tcl`` with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Max insertion (ps)
     - Min (ps)
     - Skew (ps)
   * - func, SS
     - 291.4
     - 225.5
     - 65.9
   * - func, FF
     - 170.8
     - 126.4
     - 44.3
   * - shift, SS (scan_clk0 to 3)
     - 279.6, 280.1, 270.9, 291.4
     - 225.5, 229.8, 229.6, 239.7
     - 54.1, 50.2, 41.2, 51.7
   * - shift, FF (scan_clk0 to 3)
     - 170.8, 170.5, 158.7, 169.5
     - 126.4, 132.0, 130.2, 131.3
     - 44.3, 38.5, 28.5, 38.3

Macro clock pins against the mean clock of their launching registers,
func at SS (positive: the macro is ahead; the plan wants 20 to 40 ps):

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Ahead (ps)
   * - parameter memories, write clocks
     - 39.6, 35.3
   * - parameter memories, read clocks
     - -31.5, -38.0
   * - results memory, write and read clocks
     - 6.4, 19.5
   * - state memories 0, 1, 2
     - 0.2, 8.8, -8.9
   * - input memories 0, 1, 2
     - -17.1, 14.6, -10.7
   * - weight banks, low halves
     - 4.3, -1.0
   * - weight banks, high halves
     - -3.4, -5.2

Two of the 16 pins lie in the plan's range. Why the range and the skew
limit cannot both be met with this tree is in ``closure_trials.rst``,
section "Tree stage: skew and macro clocks". The range exists to keep
hold repair at the macro inputs small. Hold at the macro inputs is met at
every corner (worst +6.7 ps at FF in the flow's view, on a weight bank's
write data), and the hold buffers that serve macro inputs are about half
of all, at 5.39% of the cell area in total.

Hold buffers (``scripts/hold_buffers.tcl``), by repair stage and the kind
of endpoint that each buffer's fan-out reaches:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Tree stage
     - Routing stage
     - Routed database
   * - macro inputs only
     - 2,903
     - 749
     - 3,652
   * - macro inputs and data or scan inputs
     - 539
     - 351
     - 890
   * - flop data pins only (functional paths)
     - 1,325
     - 311
     - 1,636
   * - scan inputs only (shift paths)
     - 495
     - 729
     - 1,224
   * - flop data and scan inputs
     - 1
     - 7
     - 8
   * - all
     - 5,263 (3.89%)
     - 2,147
     - 7,410, 540.2 um2 of 10,022.7 um2, 5.39%

The routing stage repairs hold with 20 ps of margin on global-route
parasitics, which found 2,008 endpoints under the margin while the worst
hold slack was -0.15 ps, so its 2,147 buffers buy margin. Run 7 lost
16 ps of hold between the global-route estimate and its extraction, and
this run lost 20.5 ps (+19.3 to -1.2 ps). The margin is therefore
needed, and its cost is 0.7% of the cell area.

Other checks on the routed database: utilization 52.1% (core
272.2 x 181.4 um, aspect 1.500), SLVT 901 of 74,004 cells (1.2%), pin
sides, macro orientations, bank channels of 22.0 um and scan balance 1.22
(``scripts/check_floorplan.tcl``, passed).

``signoff`` on the routed database before the ECO round (``--only
slack,clocks,electrical,power,ir``, in a worktree of af46d1d whose
``final.odb`` was that database): clocks passed (clock slew 58.9 ps
against 60, port skew 24.0 ps at SS against 55.6), power passed
(82.3 mW in the functional workload), IR drop VDD 1.39% and VSS 1.70%
against 2.4% (both at the parameter memories), setup +32.6 ps at SS.
Hold missed by 4.5 ps at SS on one path, ``scan_in[6]`` to a lane
accumulator's scan input in func, and 84 scan enables of the dequantizer
were over the slew limit (415.5 ps at SS), all loads of one ``scan_en``
leaf (a BUFx12f with 111 loads).

Sign-off
--------

``make signoff`` went on from the GDS to the hand-off views (14 minutes
for the four sessions, the stand-alone SDCs and their checks) and the
project's checks on the final database, which all passed:

- ``scripts/abstract_report.tcl``: 529 signal pins on their specified
  edges (M5 north and south, M4 west and east), none on M8 or M9; VDD on
  18 and VSS on 15 M9 straps under the bump columns.
- ``scripts/model_check.tcl``: the timing model differs from the block by
  more than 5 ps at most sampled ports, a listed miss (``timing_model``)
  whose cause is given below.
- ``scripts/clock_report.tcl`` in both modes at both corners (figures in
  ``handoff_run9.rst``) and ``scripts/hold_buffers.tcl`` (7,412 buffers,
  5.39%).
- ``make bumps``: 648 VDD and 540 VSS feed points, equal to the committed
  ``signoff/wkv_engine.bumps.toml``.
- ``scripts/xcheck.sh`` (no control output unknown after reset),
  ``scripts/scan_shift.sh`` on the final netlist (all 9,165 scan flops on
  the 16 chains shift correctly), ``scripts/check_floorplan.tcl``
  (52.1%, 1.500, SLVT 1.2%).

Its own ``signoff`` run was stopped at its start: the pending list of
commit af46d1d still held the IR row, which run 9's routed database had
already passed, so that run could only end in FAIL, and its eight
threads were needed for the run below. The shift workload's ``signoff``
run that follows it in ``make signoff`` ran to its end.

``signoff`` was then run on run 9's results from worktrees of later
commits whose ``build`` folder is run 9's:

- Commit 9914a53 (pending list without the IR rows), stopped once 14 of
  its checks had ended: size, structure, design, bench, equiv, coverage, placement,
  grid, LVS, parasitics, slack (36 of 36, setup +32.6 ps at SS, hold
  +6.7 ps at FF and +17.9 ps at SS) and corners passed. ``electrical``
  passed on all its items (worst slew 304.6 ps, 0 pins over), so its
  pending row had nothing under it and failed. ``crossings`` failed on
  ``scan_en`` reaching the rotation counter and the root gates' enables
  with no ``[[crossing]]`` entry; run 7's configuration had none either.
- Commit d368fde lists ``scan_en`` as a static crossing (it may change
  only while ``clk`` is stopped low, interface specification, section
  "Scan"), drops the electrical and record rows and runs with
  ``--record``. Size, structure, design, bench, crossings, coverage,
  equiv, LVS, electrical, parasitics, slack, corners, placement, grid,
  power, gatesim (22 of 22), macros, exceptions, clocks, constrained, sdc,
  IR (VDD 1.39%, VSS 1.70% at 82.3 mW) and mutants (28 of 30, 20 of 20 in
  control) passed. ``rtl`` failed: 18 registers of the token shift's
  ``product_1`` differed, all fed by 16 RTL registers that synthesis
  removes as constants (``inverse_mantissa[7]`` and low bits of four
  carry-save sums in the recurrence), which had no partner and started
  free. DRC passed (0 violations outside the 17 rules that stock blocks
  break too, 65,254 markers there; the deck ran on 107 of the die's 532
  windows, as signoff samples them), routing passed (0 opens, shorts or
  violations, nothing above M7) and the goals passed (die 50,375 um2,
  aspect 1.494, 14,370 cycles a token-layer, a tail of 29 cycles). The
  verdict: SIGNOFF FAIL, 26 checks passed, ``rtl`` failed (37.8 minutes,
  10 threads). ``--record`` wrote ``runs/signoff.csv`` in that worktree,
  which is not committed, since the run did not pass.
- Commit f824bfb lists those 16 registers under ``[[retimed]]`` with that
  reason. ``signoff --only rtl`` on run 9's final database then passed:
  9,010 of 9,573 registers' next states proved, the other 563 compare
  points with no difference in 64 random runs of 20,000 cycles.
- Commit 7e0bed8 (configuration of f824bfb, pending list holding only the
  own ``timing_model`` row) in a worktree beside the project, so that the
  lock was compared, with ``--record`` on 12 threads: every check ran, and
  the run ended in 32.9 minutes with::

    SIGNOFF PASS wkv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  ``record`` wrote ``runs/signoff.csv`` (20 figures, among them setup
  +32.6 ps, hold +6.7 ps, 82.28 mW, 62,777 cells in signoff's count),
  committed with b52aaf6.

The shift workload's run on the final database: 13.1 mW, VDD 0.18%, VSS
0.21%; its only failure is the IR pending row of commit af46d1d.
``scripts/ir_scaled.tcl`` in ``make signoff`` failed because the
functional run's report was missing (that run was stopped). Run with
``CHECK_IR_REPORTS`` on the functional report of the routed database
before the ECO round (1.702% against the final database's 1.701%) and
the shift run's, it passed: 2.13% (func) and 1.68% (shift) at 1.25 times
82.3 mW, against 3%.

The timing model
----------------

At SS the model reads the activation and weight inputs 11 to 30 ps
optimistic in setup and hold, the outputs 32 to 43 ps pessimistic in setup
and 10 to 41 ps optimistic in hold, and at FF 7 to 23 ps. The register
port's inputs agree within 4 ps in hold. The stand-alone SDCs now count
each budget from the reference register's late or early arrival, which
removed the 24 ps that the first form (the mean arrival, on stand-in
views) added. What is left scales with the clock tree's latency (about
255 ps on ``clk`` against 71 ps on ``reg_clk`` at SS), which is the 5% OCV
of the block's own tree: ``write_timing_model`` keeps one clock latency
for each arc, so the early and late spread of the tree inside the block
is lost. A top that applies its own OCV to the model's arcs recovers most
of it. The difference stayed listed after this run. ``timing_model.rst``
traces it to four causes and gives the fix, with which the models agree
with the block within 2 ps.
