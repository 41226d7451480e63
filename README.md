# lytham-wkv

`wkv_engine` is the weighted key-value time-mix engine of an RWKV-style
accelerator that carries 32 of them. Each engine owns a 64-channel slice of
a 2,048-wide, 24-layer model: it interpolates the receptance, key and value
inputs of every token and layer, projects them with INT8 weights streamed
from the shared buffer on an 8-lane array of four multiply-accumulates, runs
the WKV recurrence with all 24 layers' state in its own memories, and sends
the receptance-gated results out in BF16. It is one flat block in ASAP7 at
900 MHz with 13 SRAM macros and staggered-shift scan.

![Routed wkv_engine](runs/final.png)

The design is **not signed off**. Run 7 is `make signoff` from a clean
checkout of commit 626797d: it rebuilt every result from synthesis to GDS,
wrote the hand-off views and ran the project's own checks, all of which
pass; its full `signoff` run had not finished when this README was last
written, so no sign-off figure of run 7 is given here, and run 6's sign-off
runs A and B (`runs/route_signoff.rst`) remain the last finished ones.
After run 7 the flow changed again, from trials on run 7's databases
(`runs/flow_fixes.rst`): a power grid that brings the functional workload's
drop from 4.79% to 1.44% on VSS, a finer `scan_en` tree, a quieter ECO stage
and the macros' skew delay cells. Those changes have not been through a
full run.

## Targets and results

Figures from run 7 (commit 626797d, `runs/run7_release.rst`) where it gave
them; sign-off figures from run 6 (RTL 29c5054, flow e8c386b, ECO stage of
913b6c2) and its `signoff` runs A and B (`runs/route_signoff.rst`); the
bench rows from commit ee56df8; the IR trial from `runs/flow_fixes.rst`.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| token-layer, weight stream never stalling | at most 14,400 cycles | 14,370 | bench `test=workload` | met |
| tail, last weight beat to last output beat | at most 40 cycles | 29 | bench `test=workload` | met |
| core clock at SS, 0.63 V, 100 C | 1,111 ps | flow's extraction of run 7: setup +27.99 ps, hold +1.43 ps; signoff run B (run 6): +22.7 ps on every register path, -970 ps on the 1 ns bound of `scan_en` | run 7 ECO stage; signoff run B | open until run 7's sign-off |
| hold at FF, both modes | no violation | run 6: -12.6 ps at the input memories' write data after the ECO round | signoff run B | open until run 7's sign-off |
| clock insertion, both modes | at most 350 ps | 314.7 ps in func and in shift at SS, 185.7 ps at FF | `scripts/clock_report.tcl`, run 7 final | met |
| clock skew, both modes | at most 80 ps | 76.9 ps in func, 40.5 to 71.8 ps on the shift clocks at SS | `scripts/clock_report.tcl`, run 7 final | met |
| macro clock ahead of its registers (plan) | 20 to 40 ps | 9 of 16 pins in the range; high weight banks 42 and 43 ps after, input memory 0 9 ps after | `scripts/clock_report.tcl`, run 7 final | partly met (tree-stage fix after run 7) |
| SLVT share | at most 35% of cells | 1.1% (789 of 73,186) | `scripts/check_floorplan.tcl`, run 7 final | met |
| hold buffers | under 10% of cell area | 4.85% (6,608 buffers) | `scripts/hold_buffers.tcl`, run 7 final | met |
| aspect ratio | 1.5:1 | 1.500 (264.9 x 176.6 um core, 267.0 x 178.7 um die) | `scripts/check_floorplan.tcl`, run 7 final | met |
| utilization | 52% | 54.8% routed | `scripts/check_floorplan.tcl`, run 7 final | see note |
| pin sides, macro orientation | as specified | as specified | `scripts/check_floorplan.tcl`, run 7 final | met |
| scan | 16 chains in four groups | 16 chains, four per group, all shift correctly on the final netlist | `scripts/scan_shift.sh`, run 7 final | met |
| scan group balance (plan) | largest at most 1.3 times smallest | 1.22 (2,099, 2,082, 2,537, 2,447 flops) | flow `5_scan`, run 7 | met |
| signal layers | M1 to M7 | M2 to M7 | signoff run A (routing) | met in run 6 |
| DRC, LVS | no class of error beyond a stock block's | run 6: 0 violations (42,701 markers in rules that stock blocks break), LVS by connectivity | signoff run A | met in run 6 |
| static IR drop, both modes | at most 3% at 1.25 times the heavier workload | grid of commit 95dd38c on run 7: VDD 1.34%, VSS 1.44% at the functional workload's 81.99 mW, 1.80% at 1.25 times; run 7's own grid: VSS 4.79% | `signoff --only power,ir` trials on run 7 | met in trial, open in a full run |
| size | about 51,000 placed cells | 73,186 standard cells without fill (floorplan check), 62,931 synthesized | run 7 | over the estimate |

The core was sized at 52% utilization with a 6% allowance for scan, the
clock tree and repair. Scan alone took about 7%, so the routed design sits
at 54.8%.

## RTL freeze

The RTL is frozen at commit 29c5054. Later RTL changes need a reason from
a report, a review or a failing test. Run 7 builds that RTL with
`synth -nofsm` (a synthesis setting, not an RTL change) into a
267.0 x 178.7 um die with a 264.9 x 176.6 um core, 54.8% utilization
routed and 62,931 synthesized cells.

## Closed and open

What is closed: the specification (`doc/`), the bit-exact reference model,
the RTL at LANES = 8 with the scan groups balanced, the self-checking
testbench (eleven runs), coverage (99% of lines, 98% of branches) and
mutants (28 of 30, 20 of 20 in control logic), the four-state reset check,
`make signoff` from a clean checkout to GDS with the hand-off views (run 7),
the clock tree targets on routed parasitics in both modes and corners,
hold buffers, SLVT share, floorplan, and the scan shift simulation through
all 16 chains of run 7's final netlist. The ECO stage now runs in two
sessions and ended cleanly in run 7 (run 6's single session crashed at
its end).

What is open is listed in `signoff/pending` and in `runs/`:
run 7's `signoff` result; the slew of 30 scan enables under one `scan_en`
leaf in run 7 (368 ps against 320 ps, fixed in the flow after run 7); the
IR drop of run 7's own grid (the grid of commit 95dd38c passes in a trial
on run 7, not yet in a full run); the macro clock offsets of the plan
(R5) for the high weight banks (fixed after run 7) and for pins whose
nearest register is not representative; the utilization above 52%; the
placed cells over the 51,000 estimate; and detailed routing time (82
minutes, and as long again for any ECO change, which the ECO stage now
avoids where nothing is missed). The block is flat, so no flat-timing check
across a hierarchy applies.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`, `arithmetic.rst`) and the review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench `wkv_engine_tb`, reference model `wkv_model_pkg`, macro models |
| `tests/` | the four-state reset check's bench |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records |

## Tools

The project needs the tools of the machine image: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. Only a `signoff` run that ends in
SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutants, the
four-state reset check, the flow through global placement and scan, the
flow's constraint and floorplan checks, `signoff`'s early checks on the
placed database in both modes, and the scan shift simulation on the
stitched database. On the landing of commit 5c32508, CI passed in 1,258 s
(21 minutes), just over the 20 minutes that CI aims at. Most of it is
mutants, synthesis and global placement.

`make place` builds the flow to detailed placement in `build/flow`, and
`make signoff` rebuilds every result to GDS (the ECO stage included),
writes the hand-off views, and runs the project's checks and `signoff` in
both power workloads. Run 7 took 16 minutes to placement, 12 for the
clock tree, 113 for global and detailed routing, 3 for the ECO repair
and 68 for its routing, 2 to the GDS and 2 for the views on 8 threads
(`runs/run7_release.rst`). A stage is rebuilt when the content of its
scripts or inputs changes.
