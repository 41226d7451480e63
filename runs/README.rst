Runs
====

Each row is one run of the flow. Timing is at the slow corner with the flow
SDC, 5% OCV derates and 30 ps setup uncertainty. Before the clock tree the
clocks are ideal. Runs 1 to 4 were made in a scratch copy while the RTL was
changing. The records below give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - first RTL
     - detailed placement
     - -792
     - -1,428,000
     - not timed
     - 0.0998
     - not routed
     - 25,797
   * - 2
     - back end with product trees
     - detailed placement
     - -94
     - -200
     - not timed
     - not recorded
     - not routed
     - not recorded
   * - 3
     - RTL before the constant-select fix
     - detailed placement
     - -100
     - -1,150
     - not timed
     - not recorded
     - not routed
     - not recorded
   * - 4
     - RTL of 45b0987
     - detailed placement
     - -71
     - -209
     - not timed
     - 0.099 (reported)
     - not routed
     - 25,074
   * - 4 tree
     - run 4
     - clock tree
     - -86
     - not recorded
     - +8.7
     - not routed
     - not routed
     - not recorded
   * - 4 tree 3
     - run 4
     - global route
     - -12.8
     - -24.9
     - +10.0
     - 0 (routing)
     - not routed
     - not recorded
   * - 4 route
     - run 4, first tree
     - detailed route, stopped in its second pass
     - -4.5 (global route)
     - -16 (global route)
     - +8.2 (global route)
     - 0 (routing)
     - 11,620 open violations
     - not recorded
   * - 5
     - commit 7efec68
     - detailed placement
     - -6.8
     - -10.8
     - not timed
     - 0.0995
     - not routed
     - 25,075
   * - 5 tree
     - run 5, commit e51a285 flow
     - clock tree
     - -1.8
     - -1.8
     - +9.9
     - not routed
     - not routed
     - 25,367
   * - 5 route
     - run 5 tree
     - detailed route, stopped after its first pass
     - -7.6 (global route)
     - -10.3 (global route)
     - +10.0 (global route)
     - 0 (routing)
     - 16,622 after the first pass
     - not recorded
   * - 6
     - commit 29c5054, SLVT loaded
     - detailed placement
     - -38.8
     - -245.3
     - not timed
     - not recorded
     - not routed
     - 25,004
   * - 6 tree
     - run 6, commit e8c386b flow
     - clock tree
     - +0.5
     - 0
     - +6.7
     - not routed
     - not routed
     - 25,417
   * - 6 route
     - run 6 tree
     - detailed route, signoff run A
     - +26.1 (registers), -970 (scan_en bound)
     - -13,620 (scan_en bound)
     - -2.3 (func, SS), -174 (shift ports)
     - 0 (routing)
     - 0
     - 9,731 cells, 54.4% utilization

   * - 7
     - commit 626797d, clean checkout
     - detailed placement
     - -26.9
     - -73.6
     - not timed
     - 0.0985
     - not routed
     - 25,011
   * - 7 tree
     - run 7
     - clock tree
     - +0.85
     - 0
     - +8.86
     - not routed
     - not routed
     - 25,456
   * - 7 route
     - run 7
     - detailed route, ECO round, GDS, signoff
     - +28.0 (registers), +335.8 (scan_en bound)
     - 0
     - +7.1 (FF, both modes)
     - 0 (routing)
     - 0
     - 9,939 cells, 54.8% utilization
   * - 9
     - commit af46d1d, new outline
     - detailed placement
     - -16.7
     - -16.7
     - not timed
     - not recorded
     - not routed
     - 25,045 (51%)
   * - 9 tree
     - run 9
     - clock tree
     - +0.55
     - 0
     - +10.0
     - 0 (global route, M2 34.3%)
     - not routed
     - 25,559 (52%)
   * - 9 route
     - run 9
     - detailed route, before the ECO round
     - +32.6 (registers, signoff)
     - 0
     - -4.5 (SS, one scan input path, signoff)
     - 0 (routing)
     - 0 (router)
     - 10,023 cells, 52.1% utilization
   * - 10
     - clean clone of b52aaf6, checks at 14f1615
     - GDS, views, ``signoff --release``
     - +32.6 (registers, signoff)
     - 0
     - +6.7 (FF, both modes, signoff)
     - 0 (routing)
     - 0
     - 10,024 cells, 52.1% utilization
   * - 11
     - clean clone of 48e6243 (release 1.0.1, flow of release 1.0)
     - GDS, views, ``signoff --release``
     - +32.6 (registers, signoff)
     - 0
     - +6.7 (FF, both modes, signoff)
     - 0 (routing)
     - 0
     - 10,024 cells, 52.1% utilization
   * - 12a
     - clean clone of b846a02 (first gated RTL, 1.0's tree stage)
     - clock tree, stopped
     - -10.6 (placement)
     - -10.6
     - not timed
     - not reached
     - not routed
     - 24,577 (placement)
   * - 12b
     - clean clone of 3fd5d07 (tree stage for the gated design)
     - global route, stopped for the group-balance fix
     - -51.4 (global route, before repair)
     - -700
     - -3.6
     - 0
     - not routed
     - 25,172 (tree stage)
   * - 12
     - clean clone of 46c49ca (gated design)
     - GDS, views, ``signoff`` without the release bars
     - +15.8 (registers, signoff)
     - 0
     - +6.9 (signoff)
     - 0 (routing)
     - 0
     - 9,718 cells, 52.9% utilization
   * - 13
     - clean clone of 9a6836b (release 1.0's outline, memories held
       through the core reset)
     - detailed route, stopped for the tree change
     - +0.07 (tree stage)
     - 0
     - +10.0 (tree stage)
     - not recorded
     - not finished
     - 25,201 (tree stage)
   * - 14
     - clean clone of 65c51a3, ECO stage rerun at de260e5
     - GDS, views, ``signoff --record``
     - +20.3 (registers, signoff)
     - 0
     - +5.95 (signoff)
     - 0 (routing)
     - 0
     - 9,624 cells, 51.3% utilization
   * - 15
     - clean clone of 19011e1, ``--release``
     - ECO route, stopped on DRT-1231
     - +28.5 (flow's extraction)
     - 0
     - +4.3 (flow's extraction)
     - 0 (routing)
     - 0 before the ECO
     - 25,026 (tree stage)
   * - 15 trial
     - run 15's clone with the new ``eco_route.tcl``
     - ECO route from the guides, GDS
     - +29.1 (flow's extraction)
     - 0
     - +4.7 (flow's extraction)
     - 0 (routing)
     - 0 (router)
     - not measured
   * - 16
     - clean clone, RTL of 7612882, sign-off at 963910f (``--record``)
     - GDS, sign-off failed ``clocks``
     - +31.8
     - 0
     - +0.23
     - 0 (routing)
     - 0
     - 24,987 (tree stage); 9,569 cells in sign-off
   * - 16 ECO
     - run 16's routed database, ECO stage of c062b58 (``--record``)
     - GDS, sign-off failed ``slack`` (hold)
     - +12.6
     - 0
     - -2.9 (func, FF)
     - 0 (routing)
     - 0
     - 9,570 cells in sign-off
   * - 17
     - clean clone of 87eb808, ECO stage of 488f7af (``--release``)
     - GDS, SIGNOFF PASS with the release bars
     - +14.6
     - 0
     - +4.1 (func, FF)
     - 0 (routing)
     - 0
     - 24,987 (tree stage); 9,570 cells in sign-off

Overflow is the global placer's final density overflow (0.0995 in run 5,
where global placement ended at +21 ps), or the global router's where the
row says so. The route rows of runs 6 and 7 give signoff's figures (run A
for run 6) at SS with extracted parasitics: register paths and the 1 ns
bound of ``scan_en`` apart. Their DRC count is that of the kit's deck
outside the rules that stock blocks break too.

Records:

- trial_placement.rst: runs 1 to 4, the scan-enable tree, the Yosys reading
  of the RTL and the ``scan_group`` budget
- trial_clock_tree.rst: the first clock tree
- rtl_yosys_reading.rst: bench, coverage and mutants on the RTL
- place.rst: run 5, the placement of the committed design, with its worst
  paths and picture
- scan_shift.rst: the scan shift simulation on run 5's stitched database
- clock_tree_route.rst: the reworked clock tree, global routing and the
  unfinished detailed route
- clock_tree_insertion.rst: root gates at the pin, SLVT tree, group balance
  and skew window (runs 5 and 6)
- route_signoff.rst: run 6 to GDS, the first full sign-off and the ECO
  stage
- flow_fixes.rst: the fixes after run 6 and after run 7, with the trials on
  run 6's and run 7's databases that decided them (scan_en tree, power
  grid and bumps, layer adjustment, repair margins, ECO stage, tree stage,
  synthesis of state machines)
- run7_release.rst: ``make signoff`` from a clean checkout of commit
  626797d, its stages, times and checks
- check_faults.rst: the project's own checks on deliberately broken inputs
- closure_trials.rst: register names, the new outline at placement and
  global route, the tree stage's skew and macro clocks, hold buffers by
  endpoint
- run9_release.rst: ``make signoff`` on the new outline (commit af46d1d),
  its stages, routing violations by rule and place, clocks, hold buffers
  and sign-off
- timing_model.rst: the hand-off timing models against the block, four
  causes of their difference and the fix
- run10_release.rst: the release run, ``make signoff`` with the release
  bars from a clean clone, with databases equal to run 9's
- run11_release.rst: release 1.0.1, the same layout rebuilt from a clean
  clone, the mutants that the new memory checks catch and the one they
  cannot, the power split and the six faults that signoff plants
- tree_gated_trials.rst: the tree stage of release 1.1's gated design,
  eight trials on one placed database and the rules that they decided
- run12_gated.rst: run 12, the first gated design to GDS: stages, clocks
  and hold buffers against release 1.0.1, the power split, the shift
  workload's failure and its cause, and the sign-off's failures
- run14_gated.rst: runs 13 and 14, the causes of run 12's power, clock
  slew and crossings failures, the tree stage with one leaf level below
  each unit gate, and run 14 to GDS and sign-off with ``--record``
- run15_release.rst: the release attempt of 1.1 in a clean clone of
  commit 19011e1, its stages and the ECO route that stopped it
- run16_flow_control.rst: run 16, the flow-control RTL to GDS, the routed
  clock tree's failures, the ECO stage that mends the tree, and the hold
  miss that its second route left
- run17_release.rst: run 17, the release run of 1.1, the ECO stage that
  repairs after its tree mend, and the sign-off with the release bars
