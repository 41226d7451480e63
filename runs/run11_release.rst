Run 11: release 1.0.1
=====================

Run 11 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 48e6243, beside the project and with an empty build folder, on 8
threads. Release 1.0.1 changes no design input. The RTL, the constraints,
the flow scripts and ``design.json`` are those of release 1.0, so the flow
rebuilt release 1.0's layout. What changed is the testbench's memory models,
two of the project's own checks, the sign-off configuration and the
documents:

- The memory models count every clock edge at which a port is enabled
  while ``scan_en`` is high. The run ``test=scan`` and the scan shift
  simulation fail on any such edge (``doc/plan.rst``, section
  "Verification").
- The deliberately broken inputs moved from ``tests/faults`` to
  ``tests/cases``, with two new ones for the checks above
  (``check_faults.rst``).
- The configuration lists six of those inputs as ``[[fault]]`` entries, so
  that a full ``signoff`` run plants each one and requires its check to
  fail.
- The README, the integration notes and the hand-off record give the power
  at the specification's SRAM figures beside the sign-off figure.

Mutants
-------

``signoff run signoff/wkv_engine.toml -j 4 --only bench,coverage,mutants``
with its own output folder, at commit 48e6243, on the same draw as the
release 1.0 run (the draw follows the RTL's text, which did not change).
It took 5 minutes, and the release run's own mutants check gave the same
result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.0.1 (run 11)
   * - all modules
     - 28 of 30 caught, 2 set aside
     - 29 of 30 caught, 2 set aside
   * - control logic
     - 20 of 20
     - 20 of 20
   * - survivors
     - 11, 12
     - 12
   * - bench, coverage
     - passed
     - passed, 15 of 15 bench items, lines 98.96%, branches 98.25%

Mutant 11 is ``rtl/wkv_mem_128x64.sv:23``, the read enable of parameter
memory 0 stuck at 1 at the macro's ``ren_in``. With it the memory is read
at every edge, in shift too. The parameter memory model now counts each
clock edge with ``ren_in`` or ``wen_in`` high while ``scan_en`` is high, and
``test=scan`` fails when its 64 shift edges leave a count above zero::

    11,all,caught,test=scan,rtl/wkv_mem_128x64.sv:23: params[0].u_param.read_enable stuck at 1 at pin ren_in of params[0].u_param.u_macro

Mutant 12 still survives::

    note: survivor 12 (all): rtl/wkv_clock_gate.sv:9: u_projection.lanes[4].high.u_lane.u_result_gate.clk inverted at pin CLK of u_projection.lanes[5].high.u_lane.u_result_gate.u_cell

With the gate's clock pin inverted, lane 5's result register loads on the
falling edge of ``clk`` that follows the pass's last beat, half a cycle
before the rising edge on which it would load. Its input, the
accumulator's total, is formed from registers that change only at rising
edges, so it takes the same value, and the pass results are read out from
the following cycle on, long before the next load. No port changes in any
cycle, so no testbench that sees only the ports can catch it. The check
that would, a rising edge of the gated clock only while ``clk`` is high,
needs the gate's own pins. A checker bound by module name (eight binds,
the first to the gate cell) was tried, and signoff's ``design`` check
refused it, so it was not kept::

    fail bench/inside: 8 places where the bench reaches inside the design: tb/wkv_pin_checks.svh:47 bind ICGx1_ASAP7_75t_R, ...

The gate is a kit cell, whose simulation model signoff takes from the kit,
so no project model can hold the check either. Nor can an assertion in
the wrapper's RTL. Signoff builds each mutant's testbench on
``mutants/mutated.v``, which Yosys writes from the mutated design with
``write_verilog`` and which holds no assertion, as the check's own
description in ``signoff help function`` says (a mutant is drawn "in the
RTL as Yosys reads it (without delays or assertions)"). Besides, any RTL
change reruns synthesis and every stage after it, and this release keeps
release 1.0's layout. The mutant stays listed as a survivor in the README.
The mutants check passes with it, at 29 of 30 against a bar of 26.

Stages
------

Times are wall-clock times between the stage databases. Every result in
the last column is the one that run 10's record gives for the same point,
down to the violation count after each detailed-routing pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10
     - Run 11
     - Result, equal in both runs
   * - synthesis
     - 1.8 min
     - 0.7 min
     - 62,790 cells
   * - floorplan, grid, global placement, scan, placement
     - 11.6 min
     - 4.5 min
     - setup -16.7 ps with ideal clocks, 51% utilization, chains of 520
       to 635 flops
   * - clock tree
     - 10.7 min
     - 4.3 min
     - setup +0.55 ps, hold +10.0 ps, 52% utilization
   * - global route and repair
     - 19.2 min
     - 9.9 min
     - setup -36.5 ps and hold -0.15 ps before repair, -0.33 ps and
       +19.3 ps after it
   * - detailed route
     - 79.4 min
     - 29.3 min
     - 13,902 violations after the first pass, then 1,206, 604, 22, 1, 1
       and 0
   * - ECO repair and its route
     - 58.5 min
     - 22.9 min
     - 60 nets, 403 violations after the first pass, 0 at the end;
       setup +32.6 ps, hold +6.7 ps
   * - fill and GDS
     - 3.3 min
     - 1.5 min
     - the same layout
   * - views, own checks and sign-off
     - 70.6 min
     - 37.7 min
     - see below

The flow took 73 minutes from synthesis to GDS and ``make signoff`` 111
minutes in all, against 184.6 and 255 minutes for run 10. The work was the
same, so the difference is the machine's, and the detailed route's share
of the flow stayed about 40%. Run 10's databases are no longer on this
machine, so they were not compared byte for byte. These are the checksums
of run 11's, for the next rebuild to compare with::

    760c8991cff288b484ad283e266d07d6  1_synth.v
    4b68f275193178ab32af7e6fe84cb3ad  6_place.odb
    e684de31203e9e038d0bdfcec790c6cc  7_cts.odb
    d1b17829a7409bd6b5fe366f61bf66ba  8_route.odb
    d2e0d748c2f186ecdf1ecb5f87fcc94c  8_eco.odb
    3202518a8096df81e243c21011f14e3b  final.odb
    5dcbef3eed77fbe2506a9a77323fa485  final.def
    5d8d46602598d5d2561042f9e92aafb0  final.v

Own checks
----------

``make signoff`` ran the project's checks on the final database, and each
passed with the figures of run 10: the views and ``abstract_report.tcl``
(529 signal pins on their edges, VDD on 18 and VSS on 15 M9 straps),
``model_check.tcl`` (within +0.2 to +2.0 ps at SS and -0.2 to +1.1 ps at
FF), ``clock_report.tcl`` (func at SS 292.5 ps insertion and 66.9 ps skew
over 9,187 sinks, the shift clocks 41.2 to 54.1 ps, 2 of 16 macro clock
pins 20 to 40 ps ahead of their registers), ``hold_buffers.tcl`` (7,412
buffers, 5.39%), ``make bumps`` (648 VDD and 540 VSS feed points, equal to
the committed list), ``xcheck.sh`` (``XCHECK PASS``),
``check_floorplan.tcl`` (52.1%, aspect 1.500, SLVT 901 of 74,008 cells)
and the scan shift, which now also reads the memory models' count::

    Scan flops: 9165, on the chains: 9165
    memories: 0 enabled clock edges while scan_en was high
    SCAN PASS

``scripts/ir_scaled.tcl``::

    Mode     Power mW     Drop %   At 1.25x %
    func        82.28      1.701        2.127
    shift       13.10      0.214        1.682
    ir_scaled: passed

Power
-----

From the per-instance reports of both workloads' ``power`` checks
(``power/instances.tsv`` in each output folder), with the 13 rows of
``fake*`` cells counted as the kit models' macro power and every other row
as standard cells. The specification's SRAM figures are what the
configuration adds on top.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Kit models' macros
     - Specification's SRAM figures
     - Sign-off figure
     - At the specification's SRAM figures
   * - functional
     - 24.21 mW
     - 40.68 mW
     - 17.40 mW
     - 82.28 mW
     - 41.61 mW
   * - shift
     - 6.46 mW
     - 5.99 mW
     - 0.65 mW
     - 13.10 mW
     - 7.11 mW

These equal run 10's split, which the README, the integration notes and
``handoff_run9.rst`` give. The kit models give each register file 4.84 mW
of internal and 0.13 mW of leakage power, and each 256x128 or 64x256 macro
2.42 to 2.43 mW and 0.13 mW. The worst drop of both rails is again at the
parameter memories (VDD 9.7 mV at ``params[0]``, VSS 11.9 mV at
``params[1]``).

Sign-off
--------

``signoff run signoff/wkv_engine.toml -j 8 --release`` ran every check
with the release bars, on an empty pending list, and ended with::

    PASS  faults       6 of 6 items passed, 142 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wkv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``faults`` check is new in this release. It planted each of the six
``[[fault]]`` entries in a copy and required its check to fail, and each
did:

.. list-table::
   :header-rows: 1

   * - Entry
     - What signoff read
   * - ``bench_param_read_in_shift``
     - caught by ``bench:run/test=scan``: ``BENCH FAIL, after: cycle
       14520: 32 enabled memory clock edges while scan_en was high``
   * - ``param_read_tied``
     - exit 1 and ``SCAN FAIL``
   * - ``xcheck_out_valid_reset``
     - exit 1 and ``XCHECK FAIL``
   * - ``floorplan_macro_r90``, ``floorplan_pin_north``
     - exit 1 and ``check_floorplan: FAILED``
   * - ``flow_sdc_no_tlast_delay``
     - exit 1 and ``missing set_input_delay. wgt_tlast``

Every figure that the ``record`` check compares equals the one in
``runs/signoff.csv`` (setup +32.6 ps at SS, hold +6.7 ps at FF, 82.284 mW,
die 50,375 um2 at 1.4944, 14,370 cycles, a tail of 29), so that file was
not written again. The mutants check passed with 29 of 30 and 20 of 20
caught, with survivor 12 as above, and IR with VDD 1.39% and VSS 1.70%.
The shift workload's run (``--only power,ir``) passed at 13.1 mW, VDD
0.18% and VSS 0.21%. ``make signoff`` ended with status 0.

What was not checked: DRC on the other 425 windows of the die (the deck
ran on 107 of 532), and every figure that rests on the macros'
typical-only timing and power views, which are estimates. No check looks
at the clock-gate rule of the plan, as the mutants section says.
