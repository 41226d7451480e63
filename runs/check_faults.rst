Own checks on bad inputs
========================

Each of the project's own checks must be seen to fail once on an input
that a real mistake could produce. Where no earlier record shows this, we
made such an input and ran the check on it and on the good input. This was
done in a clone of commit 0a2cd48, with the synthesis, scan and placement
databases of that commit's build, on 4 threads. No limit was changed. A
check counts as failing when it exits non-zero and prints the fault.

The faults are made by the generators in ``tests/cases/``. The patches
are for ``patch -p1``, and the Tcl scripts read ``FAULT_DB`` and write
``FAULT_OUT``. Each file's first line says that it is a deliberate test
bug and for which check. The bad copies went to a scratch folder outside
the checkout, written ``$scratch`` below. The checks were called directly
with their environment variables, as the Makefile calls them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 11 17 13 22 22 15

   * - Check
     - Bad input
     - Generator
     - Command
     - Printed on the bad input
     - Good input
   * - four-state reset (``scripts/xcheck.sh``)
     - RTL with ``out_valid <= 1'b0`` taken out of the output unit's
       reset branch
     - ``xcheck_out_valid_reset.patch``
     - patch applied in a second clone, then ``bash scripts/xcheck.sh``
       there: exit 1
     - ``out_valid   180 samples,  180 unknown`` and ``XCHECK FAIL``
     - the RTL of 0a2cd48: ``XCHECK PASS``, no unknown sample on any of
       the five outputs, exit 0
   * - floorplan (``scripts/check_floorplan.tcl``)
     - ``5_scan.odb`` with input memory 0 turned to R90
     - ``floorplan_macro_r90.tcl``
     - ``CHECK_DB=$scratch/5_scan_macro_r90.odb openroad -exit -no_init
       scripts/check_floorplan.tcl``: exit 1
     - ``FAIL: macro u_token_shift.memories\[0\].u_input.u_macro is R90,
       expected MY``, a row in its keep-out, and
       ``check_floorplan: FAILED (2)``
     - ``build/flow/5_scan.odb``: ``check_floorplan: passed``
       (utilization 50.6%, aspect 1.500, scan groups 1.22), exit 0
   * - floorplan (``scripts/check_floorplan.tcl``)
     - ``5_scan.odb`` with the ``wgt_tvalid`` pin on the north edge, a
       quarter of the way across
     - ``floorplan_pin_north.tcl``
     - ``CHECK_DB=$scratch/5_scan_pin_north.odb openroad -exit -no_init
       scripts/check_floorplan.tcl``: exit 1
     - ``FAIL: port wgt_tvalid is on the north edge, expected south`` and
       ``check_floorplan: FAILED (1)``
     - as above
   * - scaled IR (``scripts/ir_scaled.tcl``)
     - functional ``report.json`` without the ``ir_drop_pct`` figure of
       signoff's ``ir`` check
     - ``ir_report_no_drop.sh``
     - ``CHECK_IR_REPORTS="func $scratch/func_no_drop/report.json shift
       $scratch/shift/report.json" tclsh scripts/ir_scaled.tcl``: exit 1
     - ``FAIL: func: $scratch/func_no_drop/report.json has no figure
       ir_drop_pct`` and ``ir_scaled: FAIL (1)``
     - not available (see below)
   * - flow and constraints (``scripts/check_flow.tcl``)
     - flow SDC with ``wgt_tlast`` dropped from the weight stream's
       ``set_input_delay`` lists
     - ``flow_sdc_no_tlast_delay.patch``
     - ``CHECK_DB=build/flow/5_scan.odb
       CHECK_SDC=$scratch/flow_no_tlast_delay.sdc CHECK_SCAN_ENABLE=X
       openroad -exit -no_init scripts/check_flow.tcl``: exit 1
     - ``FAIL: ...flow_no_tlast_delay.sdc: Warning: There are 4 input
       ports missing set_input_delay. wgt_tlast`` and
       ``check_flow: ... FAILED (1)``
     - ``constraints/flow.sdc``: ``check_flow: constraints/flow.sdc
       passed``, 9,265 of 9,265 clock pins with a rising edge, exit 0

OpenSTA reports the port without an input delay as an unclocked input,
not as an unconstrained endpoint. Of the four ports that it counts, the
check accepts three because a ``set_max_delay`` bounds them, so only
``wgt_tlast`` is left.

There is no signoff report on this machine, so the scaled IR check has no
good input here. With its default paths it fails with
``FAIL: func: no signoff report at build/signoff/wkv_engine/report.json``.
The bad input was made from a stand-in report that holds only the two
figures that the script reads, at run 7's values (82.0 mW and 4.79% for
the functional workload, 13.0 mW and 0.69% in shift). On the stand-ins
themselves the script prints
``LISTED MISS (ir_drop_scaled): func: 5.988% at 102.50 mW, above 3.0%``
and ``ir_scaled: passed`` and exits 0, because ``ir_drop_scaled`` stands
in the pending list. Run 7 ended the same way, so its record
(run7_release.rst, "signoff on run 7") shows the miss but not a failing
check. While that row stands, a drop over the limit fails only signoff's
own ``ir`` check, not this script.

Checks added for release 1.0.1
------------------------------

The memory models count every clock edge at which a port is enabled while
``scan_en`` is high, and two checks read that count: the testbench's run
``test=scan`` and the scan shift simulation. Both were run on a bad input
and on the good one, with the testbench, models and scripts of the release
commit, on the final database of run 10 for the scan shift.

.. list-table::
   :header-rows: 1
   :widths: 11 17 13 22 22 15

   * - Check
     - Bad input
     - Generator
     - Command
     - Printed on the bad input
     - Good input
   * - testbench, ``test=scan``
     - RTL with the parameter memories' read enable tied high
     - ``bench_param_read_in_shift.patch``
     - patch applied in a copy of the checkout, then ``signoff run
       signoff/wkv_engine.toml --only bench`` there: 14 of 15 items
     - ``fail run/test=scan: BENCH FAIL, after: cycle 14520: 32 enabled
       memory clock edges while scan_en was high``
     - the release RTL: 15 of 15 items, all eleven runs ``BENCH PASS``
   * - scan shift (``scripts/scan_shift.sh``)
     - ``final.odb`` with one parameter memory's ``ren_in`` moved to a
       tie-high cell
     - ``scan_shift_param_read_tied.tcl``
     - ``bash scripts/scan_shift.sh $scratch/final_read_tied.odb``: exit 1
     - ``memories: 835 enabled clock edges while scan_en was high`` and
       ``SCAN FAIL``, with all 16 chains shifting correctly
     - ``build/flow/final.odb``: ``memories: 0 enabled clock edges while
       scan_en was high``, ``SCAN PASS``

The signoff mutant that the first check was written for (the read enable
stuck at 1 at the parameter memory's ``ren_in``) is caught by the same run,
in the ``mutants`` check of ``run11_release.rst``.

Low-bits proof of the v-phase term
----------------------------------

``make prove-low-bits`` proves with Yosys's SAT solver that the v-phase
term multiplier gives a carry row whose three low bits are zero, and a sum
whose two low bits are zero, whenever the reciprocal and the addend
ea x rc have their two low bits clear. It was run on the working tree of
the commit that added it, and on a copy with the bad input applied.

.. list-table::
   :header-rows: 1
   :widths: 11 17 13 22 22 15

   * - Check
     - Bad input
     - Generator
     - Command
     - Printed on the bad input
     - Good input
   * - low-bits proof (``make prove-low-bits``)
     - the wrapper with bit 1 of the multiplier left free
     - ``low_bits_multiplier_bit1_free.patch``
     - ``patch -p1`` in a copy of the Makefile, ``rtl/`` and ``tests/``,
       then ``make prove-low-bits`` there: exit 2
     - ``ERROR: Called with -verify and proof did fail!`` and ``SAT proof
       finished - model found: FAIL!``
     - ``SAT proof finished - no model found: SUCCESS!``, exit 0

Planted by signoff
------------------

Since release 1.0.1 the sign-off configuration lists six of these cases as
``[[fault]]`` entries, so that every full ``signoff`` run plants each one in
a copy of the project and its build and requires the check to fail on it:
the testbench patch (caught by ``bench:run/test=scan``), the tied read
enable (``SCAN FAIL``), the four-state reset patch (``XCHECK FAIL``), both
floorplan faults (``check_floorplan: FAILED``) and the flow SDC patch
(``missing set_input_delay. wgt_tlast``). A trial with ``signoff run
--only faults`` on run 10's databases passed all six in 250 s, and the
release run 11 passed them again (run11_release.rst, "Sign-off"). The scaled
IR case is not listed, because it needs the ``report.json`` of the same
signoff run, which does not exist yet when the faults are planted.

Shown by earlier records
------------------------

- Scan shift (``scripts/scan_shift.sh``): scan_shift.rst. Two flops of
  chains 5 and 12 exchanged gave ``SCAN FAIL`` with 105 and 92 wrong bits,
  and a cut stitch of chain 9 stopped the trace. Not run again.
- Clock report (``scripts/clock_report.tcl``) and hold buffers
  (``scripts/hold_buffers.tcl``): clock_tree_route.rst, "The project's
  clock and hold-buffer checks". Both failed on the placed database, which
  has no clock tree. That record quotes no printed lines and used the
  scripts of commit a31a612. The clock report's test for sinks without a
  clock buffer above them and the hold-buffer script's test for a database
  without clock buffers came with that commit and are still there. Not run
  again, so the clock tree database was not used.

Not run
-------

The scan shift, clock report and hold-buffer checks were not run on any
input here. The flow check was run with the flow SDC only, not with the
mode SDCs. The floorplan check was run on the stitched database only, not
on a clock tree or routed one. The scaled IR check was never run on a real
signoff report.
