Flow fixes after run 6, and the trials that decided them
=======================================================

Run 6 and its sign-off runs A and B left these faults in the flow (see
route_signoff.rst). Each fix below was tried on its own on run 6's
databases, in scratch build folders, before it went into the flow that
run 7 builds from a clean checkout.

scan_en tree (flow/place.tcl, constraints/flow.sdc)
---------------------------------------------------

Cause: the flow SDC declared ``scan_en`` to the scan enables a false path,
so no repair saw the net, and ``repair_design`` buffered its 9,300 loads as
a chain of twenty buffers (1.97 ns against the 1 ns bound).

Fix: the false path is gone, so the 1 ns bound on ``scan_en`` reaches the
scan enables in the flow too, and the placement stage plants a tree before
``repair_design``: a BUFx12f for each occupied tile of a 12 x 8 grid over
the core, a BUFx16f for each tile of a 3 x 2 grid and a BUFx24 at the root,
each at the mean of its loads.

Trial, on run 6's scan database (4 threads, 2 minutes): 9,190 pins on the
port buffer's net, 79 leaf buffers, 6 branch buffers, 1 root buffer;
``repair_design`` then fixed 26 slew nets elsewhere as before, and setup
at placement stayed at -38.8 ps. On the rehearsal of the new flow
(synthesis to placement of this commit's scripts), the worst path from
``scan_en`` arrives at 720.6 ps, +217.6 ps against the bound; it ends on a
root gate's enable through logic (``place_scan_en.txt`` in the stage's
reports). The latest of the 9,165 scan enables is reached at 553.6 ps,
+354.9 ps, through root, branch and leaf and two slew buffers that
``repair_design`` added below a leaf.

Power grid and bumps (flow/pdn.tcl, scripts/bump_sources.tcl)
--------------------------------------------------------------

Cause: run 6's functional workload dropped 3.10% (VDD) and 4.85% (VSS)
against 2.4%. Each rail had one 1.6 um strap on M8 and on M9 under its
bumps, and VSS, offset by 25 um in both directions, had three bump rows
against VDD's four (15 bumps against 24), so the top and bottom 40 um of the
core were far from any VSS bump.

Fix: both rails share the bump rows and alternate along them, VSS 25 um to
the right of VDD (24 VDD and 20 VSS bumps on this die, each rail at 50 um
pitch), and M8 and M9 carry each rail in bundles of three 1.8 um straps
4 um apart. The deck allows at most 2 um of width on M8 and M9. The feed
points are now taken on every strap of the rail under each bump's 16 um pad
(648 for VDD, 540 for VSS).

Trial of the grid stage on run 6's floorplan: with the straps 3 um apart
(1.2 um gap, above the deck's 1 um), pdngen dropped the middle strap of
each bundle without a message; at 4 um apart it keeps all three. Every
shape on VDD and VSS is connected (PSM-0040). The drop itself is only known
from signoff on the routed block (run 7).

Global routing layer adjustment (flow/route.tcl)
------------------------------------------------

Cause: detailed routing took 80 minutes, and most of its 16,830 first-pass
violations were on M2, which global routing had filled to 26% against 3% on
M5.

Trial: global routing only, on run 6's tree database, 4 threads, 24 s each.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - Wire length
     - Setup before repair
   * - 0.25 on M2 to M7 (run 6)
     - 227,248
     - 254,701
     - 95,936
     - 28,614
     - 528,399 um
     - -51.4 ps
   * - 0.5 / 0.4 / 0.2
     - 180,301
     - 236,023
     - 133,843
     - 47,193
     - 528,358 um
     - -38.9 ps
   * - 0.6 / 0.5 / 0.15 (taken)
     - 147,257
     - 225,472
     - 163,319
     - 59,757
     - 529,435 um
     - -40.4 ps

No layer overflowed in any of the three. The last moves 35% of M2's demand
up at the same wire length. Its effect on detailed routing time is only
known from run 7.

Margins at global route (flow/route.tcl) and the ECO stage (flow/eco.tcl)
-------------------------------------------------------------------------

Cause: run 6's routed database had six pins over the slew limit and hold at
-1.2 ps in the flow's own extraction, so the ECO stage inserted 21 buffers
and then spent 74 minutes in detailed routing, which works over the whole
block whatever the size of the change.

Fix: repair at global route now runs ``repair_design`` with 15% slew and
10% capacitance margin and hold repair with 20 ps of margin (was none and
10 ps). The ECO stage keeps 2 ps of hold margin (was 5). Where the ECO
stage changes nothing, the routed database and its extraction pass on
unchanged, with no detailed route.

The ECO stage is split in two sessions, repair (flow/eco.tcl) and routing
with extraction (flow/eco_route.tcl), because run 6's single session ended
in a segmentation fault after writing all its outputs. Trial of the repair
session on run 6's routed database (3 threads, 5 minutes): it moved the
three input memories' clocks, added nine counter delay cells and 19 hold
buffers, marked 1,522 nets for routing and ended with status 0.

Rotation counter and macro pins in the tree stage (flow/cts.tcl)
----------------------------------------------------------------

The rotation counter's delay cells, first written for the ECO stage, now go
in at the tree stage, after the skew window, on estimated parasitics. The
ECO stage checks the counter again on routed parasitics. In the skew window
a macro clock pin now gets a delay cell only while the cell (about 25 ps)
still leaves it ahead of the register that it hangs beside, so that no
delay cell clocks a macro after the registers that launch into it; run 6
had left the high banks and the first state memory about 43 ps after
theirs.

Trial of the tree stage on the placement of the scan_en trial (4 threads):
ten counter delay cells, the counter at 278.5 ps against a register mean of
300.9 ps; setup -0.33 ps and hold +8.1 ps after the stage's repair.

On the rehearsal of the new flow, a first form of the rule (a delay cell
only while the macro stays 20 ps plus the cell ahead of its register) kept
the two high banks at 256.5 and 254.5 ps, 28 and 31 ps ahead of their
registers but 82 and 84 ps before the latest sink (338.9 ps), over the
80 ps skew limit. The rule now lets the cell in while the macro stays ahead
of its register at all.

Run 7's tree stage (commit 626797d) then put the two high banks' delay cells
in front of their clock pins, where a BUFx2 driving the pin's 25 fF took
86 ps at SS: ``scripts/clock_report.tcl`` on run 7's tree database showed
the high banks at 327.0 and 325.0 ps, 42 ps after the mean of their 264
launching registers. The tree stage now puts a macro's delay cell in front
of the macro's own BUFx8 clock buffer instead. Trial of the tree stage with
that change on run 7's placement (4 threads, 11 minutes): the high banks at
290.7 and 289.8 ps, 8.7 and 9.5 ps after their registers' mean; every other
figure of the stage equal to run 7's (setup +0.85 ps, hold +8.86 ps,
insertion 342.9 ps, skew 73.0 ps in func at SS). This change came after run
7 and has not been routed.

Still open in the tree stage: a macro hangs two buffers above its nearest
register, and that register is not always representative of those that
launch into the macro. In run 7's tree database the first input memory's
clock arrives 33.2 ps after the mean of its 146 launching registers, and
the parameter memories' read clocks 8 and 10 ps after theirs, though the
plan (R5) wants each macro 20 to 40 ps ahead.

Synthesis: state machines as written (flow/synth.tcl)
-----------------------------------------------------

Cause: signoff's ``rtl`` check in run A matched 66 registers of the
reciprocal unit by name and found them different, while ``equiv`` proved the
final netlist equal to the synthesized one. Yosys had re-encoded the
reciprocal's leading-one state machine (and three others), which renames
and re-counts their registers.

Fix: ``synth -nofsm``. The synthesized netlist grows from 62,570 to 62,931
cells, and setup at placement is -26.9 ps (rehearsal) against -38.8 ps in
run 6. The core is sized from the synthesized area, so the die of run 7 is
0.16 um wider than run 6's, and the bump feed points moved with it.

After run 7: scan_en leaves and the ECO stage's repairs
-------------------------------------------------------

Run 7's routing stage (flow of commit 626797d) ended with 30 scan enables of
the reciprocal unit at 368 ps of slew against the 320 ps limit, all on one
``repair_design`` buffer (BUFx24, 87 enables) below a leaf of the
``scan_en`` tree. At placement, the worst scan enable had 311.5 ps on the
placement estimate, so the leaves of the 12 x 8 grid (about 120 enables
each) had no room for the routed wires. The ECO stage's ``repair_design``
found the miss but could not mend it (no estimate for its own new wires on
a database with a loaded SPEF, EST-0027), and since every repair ran once
any miss was found, its hold repair, with 2 ps of margin, put one buffer at
an endpoint with +0.9 ps. Routing that one buffer again took a detailed
route over the whole block.

Fixes, after run 7 and not yet routed:

- The ``scan_en`` tree's leaves come from a 16 x 12 grid (140 leaves, about
  65 enables each) and its branches from a 4 x 3 grid, and placement's
  ``repair_design`` keeps 20% slew margin. Trial on run 7's scan database:
  the worst scan enable's slew at placement is 255.0 ps (was 311.5 ps) and
  the latest scan enable is reached at 470.4 ps (was 553.6 ps).
- The ECO stage runs each repair only for its own kind of miss on the
  routed parasitics (slew or capacitance, setup, hold), so a margin no
  longer adds cells where nothing is missed.

Trial of the new ECO stage on run 7's routed database and extraction (3
threads, about 6 minutes): routed misses setup +28.0 ps, hold +0.88 ps,
30 slew pins, no capacitance pin; ``repair_design`` changed nothing, no
other repair ran, no net lost its wires, and the routed database passed on
unchanged (status 0).

After run 7: the grid at the north edge and over the register files
-------------------------------------------------------------------

``signoff run --only power,ir`` of the functional workload on run 7's
routed database (finished without the ECO stage's one buffer, in a scratch
checkout of commit 626797d) gave VDD within the limit and VSS at 4.79%
(33.5 mV) at the results memory, near the north edge. ``scripts/ir_map.py``
and the branch currents in ``ir/VSS.current.csv`` showed two causes: the
register files are 8.36 um wide, so one core M5 strap of each rail crossed
them (24 vias for the results memory's VSS), and the M8 bundles of VSS lay
only halfway between the bump rows, so the top row's VSS bumps reached M8
25 um down the thin M9, while VDD's M8 bundle lay under that row.

Two trials, each with the power grid taken off run 7's final database and
built again by a copy of the grid stage's commands (cells and signal wires
unchanged; the new grid's spacing to signal wires was not checked), then
``signoff run --only power,ir`` on it (81.99 mW in each):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - run 7 (M8 bundles of VDD under the bump rows, VSS halfway)
     - at most 2.4% (signoff passed the item; 2.06% by ``scripts/ir_map.py``)
     - 4.79%
     - results memory
   * - plus M5 straps over the register files at 1.08 um pitch
     - at most 2.4%
     - 4.06%
     - results memory
   * - plus two M8 straps of each rail beside every bump row and halfway
     - 1.34%
     - 1.44%
     - results memory (VDD), second parameter memory (VSS)

``runs/ir_vss_trial_grid.png`` is the VSS drop of the last trial by
``scripts/ir_map.py`` (2.5 um tiles, red at 2.4% of the supply): the worst
tiles are at the parameter memories' supply pins, at 1.44%.

At the last grid, 1.25 times the functional workload's own drop is 1.80%,
under the specification's 3%. Both changes are in flow/pdn.tcl after run 7:
the register files get a macro grid of their own with M5 straps tied to the
core grid's M6, and M8 carries two 1.8 um straps of each rail at every bump
row (VDD 6 and 2 um below, VSS 2 and 6 um above) and the same again halfway.
They have not been through routing and sign-off in a full run.

All fixes together, to global route (run 8, partial)
----------------------------------------------------

Commit 95dd38c, which holds every fix above, was built in a clean clone on
6 threads through the tree stage (``make cts``) and then through global
routing and its repair only (the routing stage's script up to detailed
routing), to judge the fixes together before a full run:

- placement: 140 leaf and 12 branch buffers in the ``scan_en`` tree, setup
  -26.9 ps with ideal clocks;
- tree: setup +0.85 ps, hold +8.85 ps, ten rotation-counter delay cells;
- global route with the new grid (M5 straps over the register files): no
  overflow (M2 36.1%, M3 30.1%, M4 17.4%, M5 6.0% of the adjusted tracks);
- repair at global route: 21 slew buffers in 11 nets (run 7: 58 in 28),
  no pin over the slew or capacitance limit afterwards, setup +0.88 ps,
  hold +16.97 ps, with 2,341 hold buffers where run 7 took 515. The hold
  repair started from the same misses (2,231 endpoints and -30.5 ps,
  against 2,105 and -30.5 ps in run 7) and grew the cell area by 0.7%
  against 0.6%, so the buffers are more but smaller; why the resizer chose
  so differently is not known. The hold-buffer check after routing will
  show the share against the 10% limit (run 7: 4.85%).

Detailed routing, the ECO stage and sign-off of run 8 have not been run.

After run 7: the rtl check's register names
-------------------------------------------

``points.txt`` of run 7's ``rtl`` check lists the token shift's
``product_1`` and ``scaled_2`` registers twice: bits of the second element
as "only in the RTL" (``product_1[1][7]`` to ``[15]``, ``scaled_2[1][0]``
to ``[19]``) and bits of the first element above its width as "only in the
final netlist" (``product_1[0][23]`` to ``[31]``, ``scaled_2[0][20]`` to
``[39]``). Both are two-element unpacked arrays (``logic [15:0] product_1
[2]``), which synthesis flattens into one wire each; the flops, named after
that wire, carry the second element under the first element's name with
higher indices. The 50 registers whose next states differed are those
that they feed (``difference_3`` and others).

Fix: a ``[[retimed]]`` entry in ``signoff/wkv_engine.toml`` lists the two
arrays with that reason, so what they feed rests on the check's random
runs. ``signoff run --only rtl`` on run 7's final database with it: all
items pass (the only failure left was the pending row, now removed); 714
of 30,761 compare points rest on 20,000 random cycles, the rest are
proved. The other RTL registers without a partner (low bits of four
recurrence sums, one bit of ``inverse_mantissa``) are constant bits that
synthesis removed and fail nothing.
