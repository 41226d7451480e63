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

The design is **not signed off**. It has been taken through the whole
flow to GDS once (run 6), through a first full `signoff` run (run A,
SIGNOFF FAIL) and, after an ECO round on the routed database, through a
second run of the layout, logic, timing and power checks (run B). The
routed block has no DRC or router violation, meets setup at SS on every
register path and meets the clock-tree targets. Open are a 9,300-load
`scan_en` buffer chain that misses its 1 ns bound, hold at FF on the input
memories' write data after the ECO round, static IR drop (4.85% on VSS
at the functional workload against 2.4%), and the rotation counter's
clock at the port (fixed in the ECO stage after run 6's round).

## Targets and results

Figures from run 6: the RTL of commit 29c5054 and the flow of commit
e8c386b, routed, then one round of the ECO stage of commit 913b6c2, with
`signoff` runs A (before the ECO round, every check) and B (after it,
layout, logic, timing and power checks), as recorded in
`runs/route_signoff.rst`. The bench rows are from commit ee56df8.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| token-layer, weight stream never stalling | at most 14,400 cycles | 14,370 | bench `test=workload` | met |
| tail, last weight beat to last output beat | at most 40 cycles | 29 | bench `test=workload` | met |
| core clock at SS, 0.63 V, 100 C | 1,111 ps | +22.7 ps on every register path; -970 ps on the 1 ns bound of `scan_en` | signoff run B | open (`scan_en` chain) |
| hold at FF, both modes | no violation | -12.6 ps at FF in both modes at the input memories' write data (294 endpoints); +7.6 ps at SS | signoff run B | open |
| clock insertion, both modes | at most 350 ps | 311.8 ps in func and in shift at SS | `scripts/clock_report.tcl`, run 6 routed, before the ECO round | met |
| clock skew, both modes | at most 80 ps | 76.0 ps in func, 36.9 to 61.8 ps on the shift clocks at SS | `scripts/clock_report.tcl`, run 6 routed, before the ECO round | met |
| SLVT share | at most 35% of cells | 1.0% (the clock tree) | `scripts/check_floorplan.tcl` after the tree | met |
| hold buffers | under 10% of cell area | 2.92% after the tree | `scripts/hold_buffers.tcl` | met |
| aspect ratio | 1.5:1 | 1.50 (264.7 x 176.6 um core, 266.9 x 178.7 um die) | signoff run A | met |
| utilization | 52% | 54.4% routed | signoff run A | see note |
| pin sides, macro orientation | as specified | as specified | `scripts/check_floorplan.tcl` | met |
| scan | 16 chains in four groups | 16 chains, four per group, all shift correctly on the final netlist | `scripts/scan_shift.sh` on run 6 | met |
| scan group balance (plan) | largest at most 1.3 times smallest | 1.22 (2,100, 2,083, 2,537, 2,467 flops) | flow `5_scan` | met |
| signal layers | M1 to M7 | M2 to M7, nothing above | signoff run A (routing) | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (42,701 markers in rules that stock blocks break), LVS by connectivity | signoff run A | met |
| static IR drop, both modes | at most 3% at 1.25 times the heavier workload | 6.06% (func) and 5.56% (shift) scaled to 102.4 mW; 4.85% on VSS at the functional workload's own 81.9 mW, 0.70% in shift at 13.0 mW | signoff power and IR in both workloads after run B, `scripts/ir_scaled.tcl` | missed |
| size | about 51,000 placed cells | 70,131 placed cells, 62,570 synthesized | signoff run A | 37% over the placed estimate |

The core was sized at 52% utilization with a 6% allowance for scan, the
clock tree and repair. Scan alone took about 7%, so the routed design sits
at 54.4%.

## RTL freeze

The RTL is frozen at commit 29c5054. Later RTL changes need a reason from
a report, a review or a failing test. At that commit the block measures a
266.9 x 178.7 um die with a 264.7 x 176.6 um core, 54.4% utilization
routed, 62,570 synthesized cells and 70,131 placed cells besides taps
(run 6).

## Closed and open

What is closed: the specification (`doc/`), the bit-exact reference model,
the RTL at LANES = 8 with the scan groups balanced, the self-checking
testbench (eleven runs), coverage (99% of lines, 98% of branches) and
mutants (28 of 30, 20 of 20 in control logic), the four-state reset check,
the flow to GDS with no DRC or router violation, the clock tree targets on
routed parasitics, and the scan shift simulation through all 16 chains.

What is open is listed in `signoff/pending` and in `runs/`: the `scan_en`
buffer tree, the input memories' hold after the ECO round, the rotation
counter's clock (in the ECO stage since, not yet run), the eleven bench
runs on the ECO netlist, the register matching of the reciprocal unit in
`rtl`, the ECO stage's crash at its end (after writing its results), IR drop
in the functional workload and the scaled IR check, the
hand-off views (`make views`, written but not yet run), a congestion
picture, and the utilization above 52%. The block is flat, so no flat-timing check across a
hierarchy applies.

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
stitched database. From a fresh clone of commit cc0bdac with an empty
HOME, `.ci/run` passed in about 26 minutes while other runs shared the
machine, over the 20 minutes that CI aims at. Most of it is mutants,
synthesis and global placement.

`make place` builds the flow to detailed placement in `build/flow`, and
`make signoff` rebuilds every result to GDS (the ECO stage included),
writes the hand-off views, and runs the project's checks and `signoff` in
both power workloads. Run 6 took about 18 minutes to placement, 7 for the
clock tree, 20 for global routing and repair and 80 for detailed routing
on 8 threads, and `signoff` run A took 76 minutes. A stage is rebuilt when
the content of its scripts or inputs changes.
