Run 17: release 1.1
===================

Run 17 is the release run of 1.1: ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of commit 87eb808 beside the project, with an empty build
folder, on 8 threads. It started at 22:58 and ended after 3 hours and 5
minutes with SIGNOFF PASS under the release bars (30 checks passed, 4 not
applicable, nothing pending), the shift configuration's power and IR
passed, and every one of the project's own checks passed.

Cause and fix
-------------

Run 16's second sign-off missed hold by 2.9 ps at FF at input memory 2's
``addr_in[6]``. Its ECO stage had read the routed misses (hold +0.22 ps
after one threshold-voltage swap) before it mended the clock tree, and ran
hold repair only for a miss found then, so the repair was skipped. The
mend hung a branch of group 0 27 ps higher, put a delay cell before a
macro's clock buffer and sized up a skew-window buffer, and the route of
the changed nets from the guides then moved input memory 2's clock 2.7 ps
later. The flow's extraction of that route already showed the miss (its
slack equalled sign-off's to the picosecond), but nothing ran after it.

Commit 488f7af makes three changes to the ECO stage:

- setup and hold repair run whenever the tree mend changed anything, after
  it, and hold repair has a margin of 4 ps (2 ps before);
- the threshold-voltage swap loop is one procedure of ``flow/config.tcl``;
- a third session (``flow/eco_hold.tcl``) reads the ECO route's extraction
  and swaps threshold voltages on the paths that still miss by less than
  2 ps, which changes no wire.

On run 16's routed database the mended stage put two hold buffers in, one
of them on the ``addr_in[6]`` path::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: after repair, setup 4.845457388035525, hold 4.1732173439388545
    ECO: 98 nets to route again

A trial of that stage on run 16's database, started beside run 17, was
stopped by the kernel's out-of-memory handling when run 17's detailed
route began (two detailed routes need about 55 GB together). Run 17's
routed database equals run 16's to the figures, so its own ECO stage gave
the same lines, and it is the record of the change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17
     - Run 16
   * - synthesis
     - 57,285 cells, 1 minute
     - the same
   * - placement
     - -17.9 ps, 24,464 um2, 50%, 5 minutes with floorplan, grid and scan
     - the same
   * - tree stage
     - -0.12 ps setup, +10.0 ps hold, 24,987 um2, 8 minutes
     - the same
   * - global and detailed route
     - -38.0 ps at global route, repaired to +0.11 ps, hold +17.7 ps; 13,348,
       1,161, 464, 17, 1, 0 violations (39.9 minutes); 62 minutes in all
     - the same violations, 40.5 minutes of detailed route
   * - after routing (flow's extraction)
     - +31.4 ps setup, -1.03 ps hold, 131 pins over their slew limit
     - the same
   * - ECO repair
     - one swap, the tree mend, 4 slew buffers, 2 hold buffers, 98 nets
     - one swap, the tree mend, 4 slew buffers, 94 nets
   * - ECO route from the guides
     - 13,406, 1,181, 522, 12, 1, 1, 0 violations, 41.5 minutes; +30.6 ps
       setup, -5.74 ps hold in the flow's extraction
     - 45.7 minutes; +28.0 ps, -5.72 ps
   * - ECO hold session
     - 3 buffers from LVT to RVT, hold -2.07 ps in the flow's constraints
       (a scan input path, see below)
     - not a stage
   * - finish, views and own checks
     - 1 minute, 4 minutes, all passed
     - all passed
   * - sign-off, then the shift configuration and the scaled IR
     - about 35 minutes, then about 20 minutes
     - about 40 minutes

After the ECO route the flow's constraints, in which ``scan_en`` is free,
still showed one scan path under its hold::

    u_backend.u_recurrence.result_rd_addr[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  221.63  219.56   -2.07 (VIOLATED)
    u_backend.u_recurrence.slots[0].held_earc[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  190.96  191.23    0.27 (MET)
    u_token_shift.memories[2].u_input.u_macro/addr_in[7] (fakeram_256x128)  248.90  253.04    4.15 (MET)

Sign-off's modes time the scan ports with their own budget and with
``scan_en`` held by case analysis, and found every hold at least +4.1 ps
(the worst item, at a memory address). The ECO's repair had estimated this path
above its 4 ps margin on global-route parasitics of the changed clock
nets, and the route put it 10 ps lower. The ``addr_in[6]`` endpoint is
no longer among the flow's 40 worst hold endpoints (all above +5.1 ps
after the first eight).

Sign-off
--------

``SIGNOFF PASS wkv_engine: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``, with the release bars. The worst items::

    pass setup/func/SS 0.01455 ns (at least 0), out_ready to u_backend.u_output.out_data[6]$_DFFE_PP_/D
    pass hold/func/FF 0.004148 ns (at least 0), u_projection.input_read_addr[7]$_DFFE_PP_/QN to u_token_shift.memories[2].u_input.u_macro/addr_in[7]
    pass hold/shift/FF 0.004392 ns (at least 0), u_token_shift.packing[1].pack[68]$_DFFE_PP_/QN to u_token_shift.memories[1].u_input.u_macro/wd_in[68]
    pass slew/func/TT 42.526 ps (at most 60), u_backend.u_recurrence.earc_2[28]$_DFF_P_/CLK; 0 of 9237 pins over
    pass port_skew/func/SS/clk 0.039369 ns (at most 0.05555), u_backend.u_output.out_data[40]$_DFFE_PP_/CLK at 0.3046, mean 0.2652; 0 of 445 port registers over
    pass drop/VDD 1.3766 % (at most 2.4), 9.64 mV at params[0].u_param.u_macro (236.286, 42.936)
    pass drop/VSS 1.6923 % (at most 2.4), 11.8 mV at params[1].u_param.u_macro (256.646, 43.32)
    pass standard_cell_power_mw 18.036 (at most 19)
    pass all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)

With the release bars the coverage and mutants count the main bench
alone: lines 99.12%, branches 98.33%, mutants 29 of 30 (survivor 29, see
the README) and 20 of 20 in control. The ``record`` check compared the
figures with ``runs/signoff.csv`` of run 16 and passed all 23.

The project's own checks::

    func   clk          9188    328.6    252.9     75.7     (SS)
    func   clk          9188    195.6    141.2     54.4     (FF)
    shift  scan_clk0    2103    327.7    268.0     59.8     (SS)
    shift  scan_clk1    2088    292.2    255.5     36.7
    shift  scan_clk2    2543    315.8    252.9     62.9
    shift  scan_clk3    2454    328.6    263.7     64.9
    Hold buffers 8579, 625.4 um2 of 9569.7 um2 standard cells, 6.54%
    Utilization 51.2%, core 272.2 x 181.4 um, aspect 1.500
    SLVT cells 1126 of 69446, 1.6%
    func        76.12      1.692        2.115
    shift       13.09      0.213        1.551
    ir_scaled: passed

``XCHECK PASS``, ``SCAN PASS`` (16 chains, no memory enabled in shift),
``check_floorplan: passed``, ``abstract_report: passed``, and the timing
models passed against the block at both corners. Four of the 16 macro
clock pins come 20 to 40 ps ahead of their launching registers, as in
run 16. ``scripts/power_split.py`` on sign-off's per-instance power gives
flops 5.94, clock tree 4.61 and logic 7.48 mW of the 18.04 mW of standard
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16, second sign-off (c062b58)
     - Run 17 (87eb808, release bars)
   * - setup at SS
     - +12.6 ps
     - +14.6 ps
   * - hold at FF, func and shift
     - -2.9 ps, +4.7 ps
     - +4.1 ps, +4.4 ps
   * - insertion, skew (func, SS, own report)
     - 328.9 ps, 76.0 ps
     - 328.6 ps, 75.7 ps
   * - hold buffers
     - 8,577, 6.53%
     - 8,579, 6.54%
   * - standard-cell power, functional workload
     - 18.04 mW
     - 18.04 mW
   * - IR drop, functional workload
     - VDD 1.38%, VSS 1.69%
     - VDD 1.38%, VSS 1.69%

What was not checked
--------------------

The flow-only scan-path miss above was not mended, since sign-off's modes
pass it. The ECO's full route from the guides was kept (41.5 minutes), so
the stage still costs a detailed route whenever it changes a net. The DRC
deck ran on 107 of the die's 532 windows, as signoff draws them.
