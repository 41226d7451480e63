# lytham-wkv

`wkv_engine` is the weighted key-value time-mix engine of an RWKV-style
accelerator that carries 32 of them. Each engine owns a 64-channel slice of
a 2,048-wide, 24-layer model: it interpolates the receptance, key and value
inputs of every token and layer, projects them with INT8 weights streamed
from the shared buffer on an 8-lane array of four multiply-accumulates, runs
the WKV recurrence with all 24 layers' state in its own memories, and sends
the receptance-gated results out in BF16. It is one flat block in ASAP7 at
900 MHz with 13 SRAM macros, staggered-shift scan and clock gating of the
registers that hold.

![Routed design, run 17](runs/final_run17.png)

**Release 1.1** is commit 87eb808, and the design is **signed off**. Run
17 is its release run: `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of 87eb808 beside the project, with an empty build folder, on 8
threads (3 hours and 5 minutes). It ended SIGNOFF PASS with the release
bars, 30 checks passed and nothing open, and every one of the project's
own checks passed (`runs/run17_release.rst`). The standard cells take
18.04 mW of the functional workload, against the goal of 19.0 mW and
24.21 mW in 1.0.1. The figures below are run 17's, and
`runs/final_run17.png` is its layout. Later commits change only records,
documents and the low-bits proof with its Makefile target (`make
prove-low-bits`), which the flow and sign-off do not use.

**Release 1.0.1** is commit 48e6243, signed off by its release run 11
(`runs/run11_release.rst`).

## Release 1.1: what changes since 1.0.1

Release 1.1 gates the clocks of the registers that hold, to lower the
standard-cell power of the functional workload from 24.21 mW to at most
19.0 mW. The ports and their timing are those of 1.0, and so is every
value seen at them but where the flow-control mends below change what
1.0 did wrong. The testbench is 1.0's, unchanged, and new checks are in
new files.

- RTL: 108 unit clock gates beside the 13 of 1.0 (the recurrence's k-phase
  steps and hold slots, the v-phase and dequantizer stages, the weight
  buffer's read registers, the projection's input register and the lanes'
  stages), each a `wkv_clock_gate` opened by its registers' load condition
  or stage valid, with `test_enable` on `scan_en` (`doc/plan.rst`, section
  "Clock gating"; review cases G1 to G7 in `doc/design_review.rst`). After
  a shift the core reset synchronizer is cleared while `scan_en` is high,
  and every memory's enables are held low while the core is in reset, so
  scan data cannot write a memory at the first functional edge (case G7).
- Clock tree: each unit gate stands at its registers' centre and drives one
  level of BUFx8 leaves (113 of 117 gates in run 16), a register left on a branch net
  moves to a leaf, a leaf wider than 50 um is split, and the `scan_en`
  tree's leaves drive the scan flops' SE pins alone
  (`runs/tree_gated_trials.rst`, `runs/run14_gated.rst`).
- Flow control (7612882): `act_ready` stays high from the header until
  the last channel beat is taken, `wgt_tready` falls after a parameter
  beat only when one was taken, and the layer's last value pass waits
  until the v-phase has issued group 6, so that the tail after an output
  stall stays at 29 cycles. `act_valid` and `wgt_tvalid` now pass through
  two gates into the ready registers (`doc/interface.rst`, `doc/plan.rst`
  sections "Weight buffer" and "Recurrence", review rows R9 and S3). The
  bench `tests/flow_control_tb.sv` fails on the RTL before the mends in
  all four runs and passes after them.
- ECO stage: on the routed extraction, a branch buffer above clock sinks
  later than 335 ps is hung one buffer higher, sinks more than 76 ps
  before the latest get a delay cell, and a clock buffer whose sinks see
  more than 85 ps of slew at SS is sized up (run 16). A hold miss is
  first mended by slower threshold voltages on its own path, which moves
  no wire. After any change to the tree, setup and hold are repaired
  again, hold with a 4 ps margin (488f7af, run 17). Where the ECO changes
  nets, every wire is routed again from the global-route guides (41.6
  and 45.7 minutes in run 16, 41.5 in run 17), and a last session swaps
  threshold voltages on that route's extraction.
- Sign-off: the functional configuration has a goal of at most 19.0 mW on
  `power_mw - macro_power_mw`. The outline is release 1.0's.

Each release is rebuilt from its commit: check out 87eb808 (1.1) or
48e6243 (1.0.1) in a clean clone and run `make signoff
SIGNOFF_FLAGS=--release` (3 hours and 5 minutes on 8 threads in run 17,
111 minutes in run 11).

## Targets and results

Figures of run 17 (`runs/run17_release.rst`), the release run of 1.1,
beside release 1.0.1's release run 11. Status is run 17's.

| Target | Specification | Release 1.1 (run 17) | Release 1.0.1 (run 11) | Where | Status |
|---|---|---|---|---|---|
| standard-cell power, functional workload | at most 19.0 mW (goal of 1.1) | 18.04 mW | 24.21 mW | signoff goals | met |
| token-layer, weight stream never stalling | at most 14,400 cycles | 14,370 | 14,370 | signoff goals (bench `test=workload`) | met |
| tail, last weight beat to last output beat | at most 40 cycles | 29, and 29 after output stalls that end 39 to 190 cycles before the last weight beat | 29 (up to 213 after such stalls) | signoff goals, bench `tests/flow_control_tb.sv` | met |
| core clock at SS, 0.63 V, 100 C | 1,111 ps | +14.6 ps | +32.6 ps | signoff slack | met |
| hold at FF (and SS), both modes | no violation | +4.1 ps in func, +4.4 ps in shift, both at FF | +6.7 ps | signoff slack | met |
| slew, capacitance | at most 320 ps | 284.6 ps worst at SS, 0 pins over | 304.6 ps | signoff electrical | met |
| clock slew at TT | at most 60 ps | 42.5 ps | met | signoff clocks | met |
| clock insertion, both modes | at most 350 ps | 328.6 ps at SS, 195.6 ps at FF | 292.5 ps, 170.9 ps | `scripts/clock_report.tcl` | met |
| clock skew, both modes | at most 80 ps | 75.7 ps in func, 36.7 to 64.9 ps on the shift clocks at SS | 66.9 ps, 41.2 to 54.1 ps | `scripts/clock_report.tcl` | met |
| macro clock ahead of its registers (plan) | 20 to 40 ps | 4 of 16 | 2 of 16 | `scripts/clock_report.tcl` | not met, see `doc/plan.rst` |
| SLVT share | at most 35% of cells | 1.6% (1,126 of 69,446) | 1.2% | `scripts/check_floorplan.tcl` | met |
| hold buffers | under 10% of cell area | 6.54% (8,579) | 5.39% (7,412) | `scripts/hold_buffers.tcl` | met |
| outline | 1.5:1 at 52% utilization (1.1: 51 to 53% routed); die 49,600 to 51,000 um2, aspect 1.48 to 1.52 | die 274.37 x 183.60 um (50,375 um2, 1.494), core 272.2 x 181.4 um (1.500), 51.2% routed | the same die, 52.1% | `scripts/check_floorplan.tcl` and signoff goals | met |
| pin sides, macro orientation | as specified | as specified | as specified | `scripts/check_floorplan.tcl`, `scripts/abstract_report.tcl` | met |
| scan | 16 chains in four groups | 16 chains (520 to 635 flops), all shift on the final netlist | the same | `scripts/scan_shift.sh` | met |
| signal layers | M1 to M7 | M2 to M7, 0 opens, shorts or violations | the same | signoff routing | met |
| static IR drop, both modes | at most 3% at 1.25 times the heavier workload | func 76.12 mW: VDD 1.38%, VSS 1.69%; shift 13.09 mW: 0.18%, 0.21%; scaled 2.12% | func VDD 1.39%, VSS 1.70%; shift 0.18%, 0.21%; scaled 2.13% | signoff ir, `scripts/ir_scaled.tcl` | met |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passed | 0 violations, LVS passed | signoff drc and lvs | met |
| size | about 51,000 placed cells | 69,446 placed cells, 56,990 in signoff's count | 74,008 placed | `scripts/check_floorplan.tcl`, signoff size | 36% over the placed estimate |

## Power

Signoff's power check at the typical corner (0.7 V). The IR drop is signed
off on the sign-off figure, which counts the specification's SRAM figures
on top of the power that the kit's macro models give. The chip budget
should use the figure at the specification's SRAM figures, which takes the
standard cells and the specification's SRAM figures alone
(`doc/integration.rst`, section "Power").

| Workload | Release | Sign-off figure | At the specification's SRAM figures | Standard cells | Kit models' macros | Specification's SRAM figures | Run |
|---|---|---|---|---|---|---|---|
| functional, sustained projection | 1.1 | 76.12 mW | 35.44 mW | 18.04 mW | 40.68 mW | 17.40 mW | 17 |
| functional, sustained projection | 1.0.1 | 82.28 mW | 41.61 mW | 24.21 mW | 40.68 mW | 17.40 mW | 11 |
| shift, half the scan flops toggling | 1.1 | 13.09 mW | 7.11 mW | 6.46 mW | 5.99 mW | 0.65 mW | 17 |
| shift, half the scan flops toggling | 1.0.1 | 13.10 mW | 7.11 mW | 6.46 mW | 5.99 mW | 0.65 mW | 11 |

In run 17 the functional workload's standard cells split into flops
5.94, clock tree 4.61 and logic 7.48 mW (10.23, 5.96 and 8.02 mW in
1.0.1), by `scripts/power_split.py` on signoff's per-instance power.

The kit models give each register file 4.84 mW against the
specification's 0.8 mW, so the worst drop of both rails sits at the
parameter memories (`runs/handoff_run9.rst`, section "Power").

## Hand-off views

`make views` writes them from the final database into `build/flow/views`,
one OpenROAD session for each corner and mode. Nothing of it is committed.

| View | File | Built from |
|---|---|---|
| layout | `wkv_engine.gds` | `final.gds` of `flow/finish.tcl` (fill, then KLayout's stream-out of the final DEF) |
| abstract | `wkv_engine.lef` | `write_abstract_lef -bloat_occupied_layers` on the final database; supply pins are the M9 straps under the bumps |
| timing models, late | `wkv_engine_slow.lib`, `wkv_engine_fast.lib` | `write_timing_model` in func mode on the final database and its extraction, one corner a session; `flow/model_arcs.tcl` then sets the inputs' checks to the block's derated margins and the clock-to-output tables to its latest arrivals, all counted from the pins |
| timing models, early | `wkv_engine_slow_early.lib`, `wkv_engine_fast_early.lib` | the same with the earliest arrivals, to be read with `-min` (`doc/integration.rst`, section "Timing models") |
| netlist | `wkv_engine.v` | `write_verilog` of the final database |
| parasitics | `wkv_engine.spef` | the ECO stage's extraction of the final routes |
| constraints | `wkv_engine_{func,shift}_{slow,fast}.sdc` | `flow/view_constraints.tcl`: the mode SDCs with each port budget's reference register resolved to its measured clock arrival, so that they need nothing but the views |

`make check-abstract` and `make check-model` read the abstract back
(pins by edge and layer, supply pins, obstructions) and compare the
timing model with the block at ports of each interface. `doc/integration.rst`
gives the chip team the outline, pins, clocks, budgets, resets, scan,
register port, power and what is an estimate.

## Closed and open

Releases 1.0.1 and 1.1 are closed: every check of `signoff --release`
and every own check passed in their release runs, run 11
(`runs/run11_release.rst`) and run 17 (`runs/run17_release.rst`). The
pending list (`signoff/pending`) is empty. `runs/signoff.csv` holds the
figures of run 16's second sign-off (`--record`, at c062b58), and run
17's `record` check found all 23 within their bounds.

In run 17 the following passed, on the RTL of 7612882 and the flow of
488f7af: the specification (`doc/`, with the sections "Clock gating",
"Weight buffer" and "Recurrence", and review cases G1 to G7, R9 and S3),
the RTL at LANES = 8, the testbench of 1.0 unchanged (15 of 15 runs on
the RTL and the netlists), coverage with the main bench alone (lines
99.12%, branches 98.33%), mutants with the main bench alone (29 of 30
caught, survivor below, and 20 of 20 in control), equivalence, the `rtl`
check (with the constant registers listed under `[[retimed]]`), LVS, DRC,
crossings, setup and hold in both modes at every corner, slew and
capacitance, the clock tree's slew, port skew and propagation, the
outline, static IR drop of both rails in both workloads, the
standard-cell power goal, and the project's own checks on the final
database: clock insertion and skew in both modes and corners, hold
buffers, SLVT share, floorplan and pin sides, the abstract's pins and
supplies, the timing models against the block, the four-state reset
check, which reads every register in the first access after each reset,
the scan shift through all 16 chains, which also finds no memory enabled
in shift, and the scaled IR drop. The release bars leave the
flow-control bench out of coverage and mutants. It passed its 4 runs in
run 16's `--record` sign-off, with both benches at lines 99.27% and
branches 98.71%, on the same RTL. Each own check has been seen to fail on
a bad input (`runs/check_faults.rst` and the records it names), and every
full `signoff` run plants six of those inputs again.

What stays open, with nothing on the pending list, since none of it is a
sign-off check or a target of the specification:

- the plan's macro clock offsets: 4 of 16 pins 20 to 40 ps ahead of their
  registers in run 17 (2 of 16 in 1.0.1), after three tap rules; the 80 ps
  skew limit, which counts the macro pins, leaves no room for the rest
  while the launching registers arrive 40 to 50 ps before the latest sink.
  Input memory 2's clock comes 7.5 ps after its launching registers, and
  its address inputs hold the block's worst hold slack (`doc/plan.rst`,
  section "Clocks, resets and modes");
- the ECO stage costs a whole detailed route whenever it changes a net
  (41.5 minutes in run 17), since the router has no incremental mode that
  served here. Why the route around the existing wires stopped on
  DRT-1231 in runs 14 and 15 was not found (`runs/run14_gated.rst`,
  `runs/run15_release.rst`). That route moves hold by a few picoseconds,
  so the ECO repairs with a 4 ps margin and swaps threshold voltages
  after it. In run 17 one scan input path that only the flow's
  constraints time (with `scan_en` free) still missed by 2.1 ps after the
  route, where sign-off's modes find at least +4.1 ps;
- detailed routing is most of the flow's time (39.9 minutes in run 17),
  with about 13,000 violations after the first pass (mostly end-of-line
  keep-outs on M2 in the densest cell regions). The fix to try, cell
  padding in the north band, has not been tried;
- the size against the estimate: 69,446 placed cells in run 17 (74,008 in
  1.0.1) against about 51,000;
- mutant survivor 29 of the flow-control RTL's draw (the `all` set, which
  passes its bar with 29 of 30; neither bench catches it): bit 2 of
  `term_sum_3`, a carry-save sum of the v-phase, inverted. Only the carry
  out of that sum's low 26 bits is used, and we find that the inversion
  can never move it from a state that the engine writes, so no test can
  catch it. In every written state bb is at least 1.0 and e1 or e2 is
  1.0, so the reciprocal is a table value shifted left by 2 to 6 bits, and
  it and the addend ea x rc have their two low bits clear. The carry row's
  three low bits are then zero, which `make prove-low-bits` proves with
  Yosys's SAT solver (`runs/check_faults.rst`), so bit 2 of the sum
  carries into nothing. The bound on bb is reasoning, not proved. A probe
  of the main bench's 11 runs on the RTL agrees: the 238 results whose low
  half came within 16 of a carry all lay exactly at it, with bit 2 clear;
- survivor 12 of release 1.0's mutants, a lane result gate's clock pin
  inverted. The gate then pulses in the low phase of `clk`, and the result
  register takes the same value there, so nothing at the ports changes.
  Only a check at the gate's own pins would see it, and `signoff` rejects a
  testbench that binds a checker inside the design. An assertion in the
  wrapper's RTL would not serve either, because `signoff` simulates each
  mutant on a netlist that Yosys writes from the RTL without its
  assertions (`runs/run11_release.rst`). It was not among the mutants
  drawn for 1.1, so it is kept on this list for the 117 unit gates as
  well;
- the resets and `scan_en` keep `write_timing_model`'s nominal arcs in the
  models, because the block bounds them by a maximum delay that a model
  cannot carry (`doc/integration.rst`, section "Timing models").

No script or patch of an earlier layout's ECO is left: the ECO stage is
part of the flow and runs on every build.

The block is flat, so no flat-timing check across a hierarchy applies.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench `wkv_engine_tb`, reference model `wkv_model_pkg`, macro models |
| `tests/` | the flow-control bench, the four-state reset check's and scan shift's benches, the low-bits proof's wrapper, and `cases/`, the deliberately broken inputs that the own checks were seen to fail on |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `scripts/` | the project's own checks and the run records' maps |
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
stitched database. On the landing of commit 124e7c4, CI passed in 1,292 s
(22 minutes), 92 s over the 20 minutes that CI aims at. On the machine
of run 11, `.ci/run` in a clean clone of commit 03b2867, with an empty
home folder, passed in 562 s. In a clean clone of commit 65c51a3, with an
empty home folder and `FLOW_THREADS=4`, it passed in 606 s, and at
commit 7612882, with the flow-control bench, in 666 s, and at commit
87eb808, the release of 1.1, with an empty home folder and
`FLOW_THREADS=4`, in 557 s. Most of it is mutants, synthesis
and global placement.

`make place` builds the flow to detailed placement in `build/flow`, and
`make signoff` rebuilds every result to GDS (the ECO stage included),
writes and checks the hand-off views, and runs the project's checks and
`signoff` in both power workloads; `SIGNOFF_FLAGS=--release` applies the
release bars. Run 11 took 5 minutes to placement, 4 for the clock tree,
10 for global routing and its repair, 29 for detailed routing, 2 for the
ECO repair and 21 for its routing, 2 to the GDS, and 38 for the views, the
own checks and `signoff` with the release bars, 111 minutes in all on 8
threads (`runs/run11_release.rst`). Run 10, on a slower machine, took 255.
Run 12, the gated design, took 71 minutes from synthesis to the GDS, 45 of
them in detailed routing, and needed no ECO round. Run 14 took 5 minutes
to placement, 7 for the clock tree, 66 for routing (42.5 of them in
detailed routing), and 39 for the views, the own checks and `signoff`
with `--record`, beside 32 minutes lost in its failed ECO route. Run 16
took 6 minutes to placement, 8 for the clock tree, 21 for global routing
and its repair, 40.5 for detailed routing, 2 for the ECO and 42 to 46 for
its route from the guides, 6 to the GDS, and about 40 for the views, the
own checks and `signoff` with `--record`. Run 17, the release run of
1.1, took 6 minutes to placement, 8 for the clock tree, 62 for routing
(39.9 of them in detailed routing), 2 for the ECO repair, 45 for its
route from the guides and extraction, 1 for the ECO's threshold-voltage
session, 1 to the GDS, and about an hour for the views, the own checks,
`signoff` with the release bars and the shift workload, 3 hours and 5
minutes in all. A stage is rebuilt when the content of its scripts or
inputs changes.
