Run 10: the release run
=======================

Run 10 is ``make build/flow/final.gds`` in a fresh clone of commit b52aaf6,
beside the project and with an empty build folder, on 8 threads, followed
in the same clone by ``make signoff SIGNOFF_FLAGS=--release`` once it had
been brought to commit 14f1615. The commits between the two change only
the views step (``flow/views.tcl``, ``flow/model_arcs.tcl``,
``flow/view_constraints.tcl``), the model check, the documents and the
pending list, so ``make`` redid the views and every check, and none of
the flow's stages.

The flow is that of run 9 (commit af46d1d), and its databases came out
bit for bit the same as run 9's at every stage, from the synthesized
netlist to ``final.odb`` and ``final.def`` (the GDS and SPEF files differ
only in their header dates). Every layout, timing, clock, IR and hold
buffer figure of ``run9_release.rst`` and ``handoff_run9.rst`` therefore
holds for run 10 as well, and those records are not repeated here.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result, equal to run 9
   * - synthesis
     - 1.8 min
     - 62,790 cells
   * - floorplan, grid, global placement, scan, placement
     - 11.6 min
     - setup -16.7 ps with ideal clocks, 51% utilization
   * - clock tree
     - 10.7 min
     - setup +0.55 ps, hold +10.0 ps
   * - global route and repair
     - 19.2 min
     - setup -0.33 ps, hold +19.3 ps after repair
   * - detailed route
     - 79.4 min
     - 13,902 violations after the first pass, 0 after the seventh
   * - ECO repair and its route
     - 58.5 min
     - 60 nets, 403 violations after the first pass, 0 after the fourth
   * - fill and GDS
     - 3.3 min
     - the same layout
   * - views, own checks and sign-off
     - 70.6 min
     - see below

The flow took 184.6 minutes from synthesis to GDS.

Views and own checks
--------------------

``make signoff`` ran each of the project's own checks on the final
database, and each passed:

- ``make views``: GDS, LEF, the late and early timing models of SS and FF,
  netlist, SPEF and the four stand-alone SDCs. ``flow/model_arcs.tcl``
  derated 1,516 check values and moved 236 clock-to-output tables in each
  model, and kept the tool's arcs for the 8 check values of ``rst_n``,
  ``reg_rst_n`` and ``scan_en``.
- ``scripts/abstract_report.tcl``: 529 signal pins on their specified
  edges (M5 north and south, M4 west and east), VDD on 18 and VSS on 15 M9
  straps in bundles at a 50 um pitch, obstructions over the outline on
  every layer.
- ``scripts/model_check.tcl``: at SS the models agree with the block
  within +0.2 to +2.0 ps at all 42 sampled checks, at FF within -0.2 to
  +1.1 ps (limit 5 ps), as in ``timing_model.rst``.
- ``scripts/clock_report.tcl`` in both modes at both corners: func at SS
  292.5 ps insertion and 66.9 ps skew over 9,187 sinks; 2 of 16 macro clock
  pins 20 to 40 ps ahead of their registers. ``scripts/hold_buffers.tcl``:
  7,412 buffers, 540.3 um2 of 10,023.7 um2, 5.39%.
- ``make bumps``: 648 VDD and 540 VSS feed points, equal to the committed
  ``signoff/wkv_engine.bumps.toml``.
- ``scripts/xcheck.sh``: no control output unknown after reset.
  ``scripts/scan_shift.sh``: all 9,165 scan flops on the 16 chains (520 to
  635 flops) shift correctly. ``scripts/check_floorplan.tcl``: 52.1%
  routed, core aspect 1.500, SLVT 901 of 74,008 cells (1.2%), pin sides,
  macro orientation and chains as specified.

Sign-off
--------

``signoff run signoff/wkv_engine.toml -j 8 --release`` ran every check
with the release bars, on an empty pending list, and ended after about
38 minutes with::

    SIGNOFF PASS wkv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out. Among its
items: slack 36 of 36 (setup +32.6 ps at SS, hold +6.7 ps at FF), IR
(VDD 1.39%, VSS 1.70% at 82.28 mW, against the block's 2.4%), DRC (0
markers outside the 17 rules that stock blocks break, on 107 of the die's
532 windows as signoff samples them), LVS, routing, goals (14,370 cycles a
token-layer, a tail of 29 cycles, die 50,375 um2, aspect 1.494) and
record, whose 22 figures all lie within 2% of ``runs/signoff.csv``. The
mutants check passed with 28 of 30 caught. Its two survivors, a parameter
memory's read enable stuck at 1 and a lane result gate's clock inverted,
change only power and the timing of one half-cycle path
(``rtl_yosys_reading.rst``).

The shift workload's run (``--only power,ir``) passed at 13.1 mW, VDD
0.18% and VSS 0.21%. ``scripts/ir_scaled.tcl`` then passed with 2.13%
(func) and 1.68% (shift) at 1.25 times the heavier workload, against 3%.
``make signoff`` ended with status 0. What was not checked: DRC on the
other 425 windows of the die, and every figure that rests on the macros'
typical-only timing views, which are estimates.
