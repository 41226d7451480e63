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
wrote the hand-off views and ran the project's own checks, which all pass
but the scaled IR drop (a listed miss), and its `signoff` run ended
SIGNOFF FAIL with 21 checks passed. Timing now meets in
both modes at every corner (register setup +28.0 ps at SS, hold +7.1 ps at
FF, the `scan_en` bound by 335.8 ps), DRC, LVS, equiv, gatesim and power
pass. Open are 28 to 30 scan enables over the slew limit (`electrical`)
and static IR drop on VSS (4.79% against 2.4% at the functional
workload); `rtl` failed on register names that synthesis gave two
flattened arrays, and passes on run 7's database since the configuration
lists them (`runs/flow_fixes.rst`). After run 7 the flow
changed again, from trials on run 7's databases (`runs/flow_fixes.rst`):
a power grid that brings that drop to 1.44%, a finer `scan_en` tree, an
ECO stage that only repairs real misses, and the macros' skew delay cells.
Those changes have not been through a full run.

## Targets and results

Figures from run 7 (commit 626797d, `runs/run7_release.rst`) and its
`signoff` run (the bench rows from its bench check, which runs the bench
on the frozen RTL); the IR trial from `runs/flow_fixes.rst`.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| token-layer, weight stream never stalling | at most 14,400 cycles | 14,370 | signoff run 7 (bench, `test=workload`) | met |
| tail, last weight beat to last output beat | at most 40 cycles | 29 | signoff run 7 (bench, `test=workload`) | met |
| core clock at SS, 0.63 V, 100 C | 1,111 ps | +28.0 ps on every register path; the 1 ns bound of `scan_en` met by 335.8 ps | signoff run 7 (slack) | met |
| hold at FF, both modes | no violation | +7.1 ps in func and in shift | signoff run 7 (slack) | met |
| slew | at most 320 ps | 28 scan enables over at SS (347.3 ps), 30 at FF (367.9 ps) | signoff run 7 (electrical) | missed (flow fixed after run 7) |
| clock insertion, both modes | at most 350 ps | 314.7 ps in func and in shift at SS, 185.7 ps at FF | `scripts/clock_report.tcl`, run 7 final | met |
| clock skew, both modes | at most 80 ps | 76.9 ps in func, 40.5 to 71.8 ps on the shift clocks at SS | `scripts/clock_report.tcl`, run 7 final | met |
| macro clock ahead of its registers (plan) | 20 to 40 ps | 8 of 16 pins in the range; high weight banks 42 and 43 ps after, input memory 0 9 ps after, five more under 20 ps ahead | `scripts/clock_report.tcl`, run 7 final | partly met (tree-stage fix after run 7) |
| SLVT share | at most 35% of cells | 1.1% (789 of 73,186) | `scripts/check_floorplan.tcl`, run 7 final | met |
| hold buffers | under 10% of cell area | 4.85% (6,608 buffers) | `scripts/hold_buffers.tcl`, run 7 final | met |
| aspect ratio | 1.5:1 | 1.500 (264.9 x 176.6 um core, 267.0 x 178.7 um die) | `scripts/check_floorplan.tcl`, run 7 final | met |
| utilization | 52% | 54.8% routed | `scripts/check_floorplan.tcl`, run 7 final | see note |
| pin sides, macro orientation | as specified | as specified | `scripts/check_floorplan.tcl`, run 7 final | met |
| scan | 16 chains in four groups | 16 chains, four per group, all shift correctly on the final netlist | `scripts/scan_shift.sh`, run 7 final | met |
| scan group balance (plan) | largest at most 1.3 times smallest | 1.22 (2,099, 2,082, 2,537, 2,447 flops) | flow `5_scan`, run 7 | met |
| signal layers | M1 to M7 | M2 to M7, nothing above | signoff run 7 (routing) | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (56,880 markers in 17 rules that stock blocks break), LVS by connectivity | signoff run 7 | met |
| static IR drop, both modes | at most 3% at 1.25 times the heavier workload | run 7: VSS 4.79% at the functional workload's 82.0 mW (5.98% scaled), 0.69% in shift (5.40% scaled); grid of commit 95dd38c on run 7's database: VDD 1.34%, VSS 1.44% (1.80% scaled) | signoff run 7, `scripts/ir_scaled.tcl`; trial in `runs/flow_fixes.rst` | missed in run 7, met in the trial |
| size | about 51,000 placed cells | 73,186 placed cells, 62,918 synthesized (signoff's counts) | signoff run 7 (size) | 44% over the placed estimate |

The core was sized at 52% utilization with a 6% allowance for scan, the
clock tree and repair. Scan alone took about 7%, so the routed design sits
at 54.8%.

## RTL freeze

The RTL is frozen at commit 29c5054. Later RTL changes need a reason from
a report, a review or a failing test. Run 7 builds that RTL with
`synth -nofsm` (a synthesis setting, not an RTL change) into a
267.0 x 178.7 um die with a 264.9 x 176.6 um core, 54.8% utilization
routed, 62,931 synthesized cells (62,918 by signoff's count) and 73,186
placed cells without fill.

## Closed and open

What is closed: the specification (`doc/`), the bit-exact reference model,
the RTL at LANES = 8 with the scan groups balanced, the self-checking
testbench (eleven runs), coverage (99% of lines, 98% of branches) and
mutants (28 of 30, 20 of 20 in control logic), the four-state reset check,
and `make signoff` from a clean checkout to GDS with the hand-off views
(run 7). In run 7's `signoff`: timing in both modes at every corner, the
`scan_en` bound, clocks, gatesim on the final netlist, equiv, DRC, LVS,
routing, power in both workloads and the shift workload's IR drop; `rtl`
on run 7's database with the `[[retimed]]` entry for two flattened arrays. The
project's own checks on run 7: clock insertion and skew in both modes and
corners, hold buffers, SLVT share, floorplan, four-state reset and the scan
shift through all 16 chains. The ECO stage runs in two sessions and ended
cleanly in run 7 (run 6's single session crashed at its end).

What is open, listed in `signoff/pending` with figures and in `runs/`:

- `electrical`: 28 to 30 scan enables over the 320 ps slew limit under one
  leaf of run 7's `scan_en` tree; the flow now plants finer leaves with a
  slew margin (trial at placement: 255 ps), not yet routed.
- `ir` and the scaled IR check: VSS 4.79% in run 7; the grid of commit
  95dd38c gives 1.44% in a trial on run 7's database, not yet in a full
  run. Both count the fakeram Liberty's own macro power besides the
  specification's SRAM figures, so they are pessimistic estimates.
- `record`: written by the first passing run.
- the plan's macro clock offsets (R5) for eight of 16 pins (the high banks'
  case fixed after run 7), while hold buffers stay at 4.85%;
- utilization 54.8% against 52%, and 73,186 placed cells against the
  51,000 estimate;
- detailed routing time: 82 minutes for the block, and as long again for
  any ECO change.

The block is flat, so no flat-timing check across a hierarchy applies.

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
