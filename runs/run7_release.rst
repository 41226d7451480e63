Run 7: make signoff from a clean checkout
=========================================

Run 7 is ``make signoff`` in a fresh clone of commit 626797d (RTL of the
freeze, 29c5054; the flow with the fixes of flow_fixes.rst up to that
commit), with an empty build folder, on 8 threads, while trials of up to 7
more threads shared the machine. It rebuilt every result from synthesis to
GDS, wrote the hand-off views, ran the project's own checks and ``signoff``
in full and in the shift power workload. It is the run that the README's
figures come from.

Stages
------

Times are wall-clock times of each stage's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 1.9 min
     - 62,931 cells, 23,474 um2 (``synth -nofsm``)
   * - floorplan, grid, global placement, scan, placement
     - 14.2 min
     - scan groups 2,099 / 2,082 / 2,537 / 2,447 flops (1.22), setup -26.9 ps at
       placement with ideal clocks, 53% utilization
   * - clock tree
     - 11.6 min
     - setup +0.85 ps, hold +8.86 ps after the stage's repair; ten rotation
       counter delay cells
   * - global route and repair
     - about 29 min (113 min for the whole routing stage)
     - no overflow (M2 36.3%, M3 30.2%, M4 17.6%, M5 5.9% of the adjusted
       tracks); setup -30.8 ps and hold -30.5 ps before repair, +1.14 ps and
       +16.94 ps after it (58 slew buffers, 18 setup buffers, 515 hold
       buffers)
   * - detailed route
     - 82.5 min, 27.0 GB at most
     - 14,517 violations after the first pass, 1,133 after the second, 547,
       17, 0 after the fifth; 420,645 um of wire
   * - extraction (flow's own)
     - 2 min
     - setup +28.0 ps, hold +0.88 ps; 30 scan enables at 368 ps of slew
       against 320 ps
   * - ECO repair
     - 3.2 min
     - ``repair_design`` found the slew miss and changed nothing; hold repair
       with 2 ps of margin added one buffer at +0.88 ps; 6 nets to route
   * - ECO routing
     - 68 min (detailed route 59 min, 26.6 GB at most)
     - 145 violations after the first pass, 124, 0; setup +27.99 ps, hold
       +1.43 ps in the flow's extraction
   * - finish (fill, GDS)
     - 1.5 min
     - no orphan cells
   * - hand-off views, one corner a session
     - 2 min
     - timing models of SS and FF, abstract, netlist, SPEF, mode SDCs

The heavier layer adjustment cut the first pass's violations from 16,830
(run 6) to 14,517, but detailed routing took as long as run 6's (82.5
against 80 minutes). The ECO stage's repair and its detailed route of the
whole block for one buffer at an endpoint that met hold are the faults that
flow_fixes.rst records after run 7.

Project checks on the final database
------------------------------------

All from ``make signoff``; the clock figures use the ECO stage's
extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Max insertion (ps)
     - Min (ps)
     - Skew (ps)
   * - func, slow
     - 314.7
     - 237.8
     - 76.9
   * - func, fast
     - 185.7
     - 131.5
     - 54.1
   * - shift, slow (scan_clk0 to 3)
     - 314.7, 299.5, 300.4, 309.6
     - 242.9, 239.0, 237.8, 269.1
     - 71.8, 60.5, 62.6, 40.5
   * - shift, fast (scan_clk0 to 3)
     - 185.7, 176.6, 179.6, 172.3
     - 133.6, 131.5, 136.9, 145.2
     - 52.1, 45.0, 42.7, 27.2

Insertion by stage on the longest clock path at SS (9 cells): port to
root gate 56.7 ps, root gate 30.5 ps, trunk 169.5 ps, leaf 58.0 ps.

Macro clock pins against the mean clock of the registers that launch into
them, func at SS (positive: the macro is ahead; the plan wants 20 to
40 ps):

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Ahead (ps)
   * - parameter memories, write clocks
     - 30.9, 26.3
   * - parameter memories, read clocks
     - 8.0, 2.7
   * - results memory, write and read clocks
     - 28.2, 27.9
   * - state memories 0, 1, 2
     - 21.3, 20.0, 0.2
   * - input memories 0, 1, 2
     - -9.1, 0.3, 16.3
   * - weight banks, low halves
     - 29.5, 23.6
   * - weight banks, high halves
     - -43.0, -42.0

The high halves of the weight banks come 42 and 43 ps after their
registers because the skew window put a BUFx2 straight in front of their
clock pins (flow_fixes.rst, fixed after this run). Six more pins sit
under 20 ps ahead, one of them (input memory 0) 9 ps after. Eight of the
16 pins lie in the plan's range. The plan's aim behind the range, hold
buffers under 10% of the cell area, is met at 4.85%.

- Hold buffers (``scripts/hold_buffers.tcl``): 6,608 BUFx2, 481.7 um2 of
  9,939.1 um2 of standard cells, 4.85% (limit 10%).
- Floorplan (``scripts/check_floorplan.tcl``): utilization 54.8%, core
  264.9 x 176.6 um, aspect 1.500, SLVT 789 of 73,186 cells (1.1%), pin
  sides, macro orientations and scan balance (1.22) as required.
- Four-state reset check (``scripts/xcheck.sh``): no control output unknown
  after reset.
- Scan shift (``scripts/scan_shift.sh`` on the final netlist): all 16
  chains shift 200 bits with none wrong.
- Bump feed points (``make bumps``): 648 for VDD and 540 for VSS, equal to
  the committed ``signoff/wkv_engine.bumps.toml``.

Routed track usage (``scripts/congestion_map.py`` on the final DEF, 2.5 um
tiles, ``runs/congestion.png`` with red at 40% of a layer's tracks): M2
6.4%, M3 10.0%, M4 7.5%, M5 3.7%, M6 6.5%, M7 0.1% over the die; 37 tiles
over 50% on M4 and on M5, 3 over 70% on M5, none over 90%. The hot tiles
lie in the channels beside the weight banks, where the weight stream
enters from the south.

signoff on run 7
----------------

``signoff run signoff/wkv_engine.toml -j 8`` in the clone (its slowest
check, drc, took 33 minutes; everything after the GDS took 58 minutes),
then the shift workload's power and IR as a configuration
variant and ``scripts/ir_scaled.tcl``. The pending list of the run was
commit 626797d's, written after run 6, so four checks failed only on rows
that nothing failed under any more (the tool then asks for the row to go).
``make signoff`` failed on its last line for the failures below, after
every step had run; the whole run took 4 hours 32 minutes.

SIGNOFF FAIL: 21 passed; failed gatesim, slack, clocks (stale pending rows
only) and electrical; open rtl, ir and record; not applicable lock (the
clone has no lock to compare), frozen, antenna, rebuilt, levels, faults.

- Passed: size (73,186 placed cells, 62,918 synthesized by signoff's
  count), structure, design, bench, crossings, placement (utilization
  54.8%), equiv, coverage, grid, LVS (by connectivity), parasitics,
  corners, power (82.0 mW), exceptions, constrained, sdc, macros, routing,
  DRC (no violation; 56,880 markers in 17 rules that stock blocks break,
  on 98 of 486 windows), mutants, goals.
- gatesim: all eleven runs pass on the final netlist (22 of 23 items; the
  23rd is the stale row).
- slack: every path meets in both modes and at all three corners: register
  setup +28.0 ps at SS (token shift's mix multiply), hold +7.1 ps at FF
  (input memory 2's write data), the 1 ns bound of ``scan_en`` met by
  335.8 ps (run 6: -970 ps).
- clocks: 28 of 29 items pass (the 29th is the stale row), clock skew
  69.2 ps and port skew 37.6 ps by signoff's count; the rotation counter
  now sits within the port budget (run 6: 224 ps off).
- electrical: 28 scan enables at SS and TT, 30 at FF, over the 320 ps
  slew limit (347.3 ps at SS, 367.9 ps at FF), the fault described in
  flow_fixes.rst.
- rtl: 50 registers' next states differ by name matching (see
  signoff/pending).
- ir: functional workload VSS 4.79% at the results memory, VDD within
  2.4%; shift workload 0.69% (passes; its check failed on the stale row).
  ``scripts/ir_scaled.tcl``: 5.98% (func) and 5.40% (shift) at 1.25 times
  82.0 mW, listed misses.
- record: no passing run yet.

Power counts each macro's own power from the kit's fakeram Liberty and adds
the specification's SRAM figures (``power.macro_mw``, which signoff adds to
each instance), so the SRAM power, and with it the drop, is above what the
specification's figures alone give. The fakeram views are typical-only
models, so power and IR drop are estimates.

Worst paths (signoff's reports, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Path
     - Slack (ps)
   * - func, SS, setup (registers)
     - ``u_token_shift.mix_3[0][27]`` to ``u_token_shift.partial_high_4[0][59]``
     - +28.0
   * - func, SS, 1 ns bound
     - ``scan_en`` to ``u_clock.root[0].u_gate.u_cell`` enable
     - +335.8
   * - func, FF, hold
     - ``u_token_shift.packing[2].pack[63]`` to input memory 2's write data
     - +7.1
   * - shift, SS, setup (scan_clk2)
     - ``u_weight_buffer.index[11]`` to ``u_weight_buffer.pair_hi[421]``
     - +1,484.6
   * - shift, FF, hold (scan_clk0)
     - ``u_token_shift.packing[2].pack[63]`` to input memory 2's write data
     - +7.1
   * - shift, FF, hold (scan_clk2)
     - ``u_weight_buffer.bank_addr_hi[0][2]`` to high bank 0's address
     - +9.0

IR maps by ``scripts/ir_map.py`` (2.5 um tiles, red at 2.4% of the
supply): ``runs/ir_vss_run7.png`` for run 7's own grid (worst 4.79% at
the results memory, 3,566 of 7,704 tiles above 1.2%; VDD's worst 2.06% at
the same pin, 54 tiles above 1.2%) and ``runs/ir_vss_trial_grid.png`` for
the grid of the flow since (flow_fixes.rst).
