# lytham-wkv

`wkv_engine` is the weighted key-value time-mix engine of an RWKV-style
accelerator that carries 32 of them. Each engine owns a 64-channel slice of
a 2,048-wide, 24-layer model: it interpolates the receptance, key and value
inputs of every token and layer, projects them with INT8 weights streamed
from the shared buffer on an 8-lane array of four multiply-accumulates, runs
the WKV recurrence with all 24 layers' state in its own memories, and sends
the receptance-gated results out in BF16. It is one flat block in ASAP7 at
900 MHz with 13 SRAM macros and staggered-shift scan.

![Placed wkv_engine](runs/place.png)

The design is **not signed off**. The RTL, the reference model, the
testbench and the flow through detailed placement are complete at full
size. A reworked clock tree and global routing have run; detailed routing,
GDS and the full sign-off run are open.

## Targets and results

Figures from commit 7efec68 (bench and flow) unless a row says
otherwise. Timing at placement uses ideal clocks and estimated wires, so it
is a trial figure, not a sign-off one.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| token-layer, weight stream never stalling | at most 14,400 cycles | 14,370 | bench `test=workload` | met |
| tail, last weight beat to last output beat | at most 40 cycles | 29 | bench `test=workload` | met |
| core clock at SS, 0.63 V, 100 C | 1,111 ps | WNS -6.8 ps at placement, TNS -10.8 ps | flow `6_place` | open (not routed) |
| hold at FF, both modes | no violation | +10.0 ps on global routes after repair (func, flow estimate) | `runs/clock_tree_route.rst` | open (not signed off) |
| clock insertion, both modes | at most 350 ps | 404.6 ps in func and in shift at SS (137.6 ps before the root gate) | `scripts/clock_report.tcl` on the trial tree | missed |
| clock skew, both modes | at most 80 ps | 81.5 ps in func at SS, 35.9 to 72.9 ps on the shift clocks | `scripts/clock_report.tcl` on the trial tree | missed by 1.5 ps in func |
| SLVT share | at most 35% of cells | 0% | flow `6_place` | met |
| hold buffers | under 10% of cell area | 1.50% (1,988 buffers, 144.9 um2) after the tree | `scripts/hold_buffers.tcl` on the trial tree | met before routing |
| aspect ratio | 1.5:1 | 1.50 (264.8 x 176.6 um core) | flow `2_floorplan` | met |
| utilization | 52% | 53.4% placed | flow `6_place` | see note |
| pin sides, macro orientation | as specified | as specified | `scripts/check_floorplan.tcl` | met |
| scan | 16 chains in four groups | 16 chains, four per group, all shift correctly | flow `5_scan`, `scripts/scan_shift.sh` | met on the placed database |
| scan group balance (plan) | largest at most 1.3 times smallest | 4.0 | flow `5_scan` | missed |
| signal layers | M1 to M7 | global routing on M2 to M7 with no overflow; detailed routing unfinished | `runs/clock_tree_route.rst` | open |
| static IR drop, both modes | at most 3% at 1.25 times the heavier workload | not run yet | | open |
| size | about 51,000 placed cells | 65,652 placed cells, taps aside | flow `6_place` | 29% over |

The core was sized at 52% utilization with a 6% allowance for scan, the
clock tree and repair. Scan alone took about 7%, so the placed design sits
above 52%.

What is closed: the specification (`doc/`), the bit-exact reference model,
the RTL at LANES = 8, the self-checking testbench (eleven runs, 24 s),
coverage (99% of lines, 98% of branches) and mutants (28 of 30, 20 of 20
in control logic), the four-state reset check, the constraints of both
modes with `signoff`'s early checks passing on the placed database, the
flow through placement with the trial timing target (WNS no worse than
-56 ps) met, and the scan shift simulation through all 16 chains of the
placed database. What is open is listed in `signoff/pending` and in
`runs/`: the clock tree targets, detailed routing, GDS, the hand-off views,
IR drop, the full sign-off in both modes and the scan group balance. The
clock-tree figures come from a trial tree on run 4's placement, measured
on placement-estimated wires.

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
flow's constraint and floorplan checks, and `signoff`'s early checks on the
placed database in both modes, and the scan shift simulation on the
stitched database. From a fresh clone of commit cc0bdac with an empty
HOME, `.ci/run` passed in about 26 minutes while other runs shared the
machine, before the scan shift simulation (about 2 minutes) joined it. That
is over the 20 minutes that CI aims at. Most of it is mutants (about 6
minutes), synthesis and global placement.

`make place` builds the flow to detailed placement in `build/flow`, and
`make signoff` (open) will rebuild every result to GDS and run the full
sign-off. A stage is rebuilt when the content of its scripts or inputs
changes.
