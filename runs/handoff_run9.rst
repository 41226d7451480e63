Run 9: timing and IR as the top level reads them
================================================

These are run 9's figures for the chip team, from its final database
(commit af46d1d built it, ``run9_release.rst``). Timing is signoff's, with
its own extraction, 5% OCV and the typical-only memory views derated by
10%. Every figure on a path that touches a memory is therefore an
estimate.

Worst paths
-----------

From the ``slack`` check of signoff on the final database (the run at
commit 9914a53 in ``run9_release.rst``, section "Sign-off"):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Path
   * - func, SS
     - setup
     - +32.6
     - ``u_token_shift.mix_3[0][3]`` to ``u_token_shift.partial_low_4[0][27]``
   * - func, SS
     - hold
     - +17.9
     - ``scan_in[13]`` to the scan input of ``u_backend.u_recurrence.result_rd_addr[3]``
   * - func, FF
     - setup
     - +319.8
     - ``out_ready`` to ``u_backend.u_output.out_data[44]``
   * - func, FF
     - hold
     - +6.7
     - ``u_weight_buffer.pair_lo[349]`` to weight bank 1 (low half), ``wd_in[93]``
   * - shift, SS
     - setup
     - +240.5
     - ``scan_en`` to a parameter memory's read enable, against its 1 ns bound
   * - shift, SS
     - hold
     - +29.6
     - ``scan_in[3]`` to the scan input of ``u_regs.layer_timer[5]``
   * - shift, FF
     - setup
     - +550.7
     - ``scan_en``, 1 ns bound, as at SS
   * - shift, FF
     - hold
     - +6.7
     - ``u_weight_buffer.pair_lo[349]`` to weight bank 1 (low half), ``wd_in[93]``

The full reports are signoff's ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of that run; they are not committed.

Port slacks by interface
------------------------

The block's own worst slack through sample ports of each interface in
func mode, with the final database's extraction and ``constraints/func.sdc``
(``scripts/model_check.tcl``, block side). Register-port and scan budgets
are against ``reg_clk`` and ``clk``.

.. list-table::
   :header-rows: 1

   * - Interface, port
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - weight stream, ``wgt_tdata[0]``
     - 282.0
     - 60.7
     - 370.6
     - 19.7
   * - weight stream, ``wgt_tready``
     - 185.3
     - 213.5
     - 325.1
     - 112.1
   * - activation, ``act_valid``
     - 449.7
     - 38.8
     - 532.4
     - 21.1
   * - activation, ``act_ready``
     - 364.5
     - 222.2
     - 501.7
     - 107.5
   * - output, ``out_data[0]``
     - 417.1
     - 131.8
     - 503.2
     - 58.5
   * - output, ``out_ready``
     - 88.4
     - 58.5
     - 319.8
     - 21.2
   * - register port, ``reg_addr[0]``
     - 5,828.4
     - 70.2
     - 5,900.2
     - 25.1
   * - register port, ``reg_rdata[0]``
     - 5,799.3
     - 131.9
     - 5,892.2
     - 60.2
   * - scan, ``scan_in[0]``
     - 811.5
     - 34.9
     - 893.6
     - 9.4
   * - scan, ``scan_out[0]``
     - 811.6
     - 139.2
     - 898.5
     - 62.8

The hand-off timing model reads these ports 7 to 43 ps differently
(``signoff/pending``, row ``timing_model``): write_timing_model keeps one
clock latency for each arc and so loses the block's OCV spread on its
clock tree. The register port, on the short ``reg_clk`` tree, agrees
within 4 ps in hold. The models written since from the same database agree
within 2 ps (``timing_model.rst``), where four causes of the difference are
traced.

Clocks
------

``scripts/clock_report.tcl`` on the final database with the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Insertion max / min (ps)
     - Skew (ps)
   * - func, SS
     - ``clk``
     - 292.5 / 225.6
     - 66.9
   * - func, FF
     - ``clk``
     - 170.9 / 126.6
     - 44.3
   * - shift, SS
     - ``scan_clk0`` to ``3``
     - 279.7, 280.3, 270.9, 292.5 / 225.6, 230.0, 229.7, 240.6
     - 54.1, 50.3, 41.2, 51.9
   * - shift, FF
     - ``scan_clk0`` to ``3``
     - 170.9, 170.7, 158.7, 170.2 / 126.6, 132.2, 130.2, 131.8
     - 44.3, 38.5, 28.5, 38.4

The hand-off SDCs give each clock's reference register and its late and
early arrival at that corner (``flow/view_constraints.tcl``).

Static IR drop
--------------

Signoff's ``ir`` check with the bumps at 50 um pitch as the only sources,
on the final database (the functional workload in the run at commit
d368fde, the shift workload in ``make signoff``; ``run9_release.rst``). The
maps are drawn from the routed database before the ECO round, which added
four buffers and moved neither rail's worst drop by more than 0.001%:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD
     - VSS
     - Maps
   * - functional (sustained projection)
     - 82.3
     - 1.39%
     - 1.70%
     - ``ir_vdd_func_run9.png``, ``ir_vss_func_run9.png``
   * - shift, half the scan flops toggling
     - 13.1
     - 0.18%
     - 0.21%
     - ``ir_vdd_shift_run9.png``, ``ir_vss_shift_run9.png``

The worst pins of both rails are at the parameter memories in the
south-east. At 1.25 times the heavier workload the block drops
1.25 x 1.70% = 2.13% of the specification's 3% (``scripts/ir_scaled.tcl``
scales the lighter mode by the ratio of the powers too), which leaves
0.87% to the levels above. Both figures count the fakeram Liberty's own
power besides the specification's memory figures, so they are
pessimistic estimates. The maps are 2.5 um tiles, red at 2.4% of the
supply.

Power
-----

Signoff's ``power`` check at the typical corner (0.7 V), from the release
run 10 (its databases are run 9's), split by its per-instance report
(``power/instances.tsv``): the 13 macro rows hold the kit models' power and
the rest is standard cells. The configuration adds the specification's SRAM
figures to each macro on top. The release run 11 gave the same split.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Kit models' macros
     - Specification's SRAM figures
     - Sign-off figure (IR rests on it)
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

Release 1.1, not yet released, on the same outline and grid (run 14,
commit 65c51a3 with the ECO stage of de260e5, the last full run of the
gated design):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Sign-off figure
     - At the specification's SRAM figures
   * - functional, 1.1
     - 18.38 mW
     - 76.45 mW
     - 35.78 mW
   * - shift, 1.1
     - 6.59 mW
     - 13.23 mW
     - 7.24 mW

Its IR drop is 1.38% on VDD and 1.69% on VSS in the functional workload,
0.18% and 0.21% in shift, and 2.12% scaled (``run14_gated.rst``).

The chip budgets with the last column (about 1.33 W for 32 engines in the
sustained workload). The kit models give each register file 4.84 mW of
internal power and 0.13 mW of leakage, against the specification's 0.8 mW,
so in the sign-off count a register file draws 5.77 mW on a fifth of a
256x128 macro's area. From the ``ir`` check's pin voltages:

.. list-table::
   :header-rows: 1

   * - Place
     - VSS drop
     - VDD drop
   * - parameter memories' supply nodes
     - 11.91 and 8.55 mV
     - 9.70 and 8.29 mV
   * - results memory's supply node
     - 9.07 mV
     - 7.76 mV
   * - the other ten macros' nodes
     - 2.25 to 4.02 mV
     - 2.39 to 4.20 mV
   * - worst node more than 20 um from a register file
     - 7.87 mV (1.12%)
     - 5.03 mV (0.72%)

About 4 mV on VSS and 4.7 mV on VDD of the worst drop is the register
files' own hot spot, and 86% of their current is the kit models'. At the
specification's 0.8 mW that part would fall to about a seventh, by the
linearity of static drop, leaving the worst drop to the standard cells at
no more than about 1.1% on VSS. This is scaled from the sign-off solution,
not solved, because the sign-off command always counts the kit models'
macro power.
