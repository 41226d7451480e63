Runs 13 and 14: the gated design's second power attempt
=======================================================

Run 12 left five sign-off failures (``run12_gated.rst``). Commits a928b22
and fd1eb34 addressed the shift workload, the die and ``rtl``. Run 13 was
``make signoff`` in a clean clone of commit 9a6836b, which holds both.
It was stopped in detailed routing, once the analysis below had found the
causes of the power miss, the clock slew and the crossings entry, and
commit 65c51a3 changed the tree stage and the ``scan_en`` tree for them.
Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
65c51a3, beside the project, with an empty build folder, on 8 threads.

Causes and fixes
----------------

**Power.** Signoff's per-instance report of run 12 puts only 0.135 mW in
leakage, so a change of threshold voltage gains nothing. The clock tree's
5.92 mW lies in three places. The ungated leaves (138 BUFx8 cells) take
1.68 mW. The builder's trees below the 117 unit gates hold 1,141 buffers
for 6,779 gated registers, about six registers a buffer, and take 2.1 mW,
1.66 mW of it in the lanes, whose gates are open 85% of the time. The
builder's 103 balance buffers (BUFx12f) take 0.89 mW. Swapping the balance
buffers for BUFx4 or BUFx2 on run 12's database saved 0.47 or 0.59 mW but
raised the insertion at SS to 459 or 422 ps, so that was dropped.

The tree stage now replaces the builder's tree below a gate by one level of
BUFx8 leaf buffers, each at the centre of a cluster of at most 25 registers
and 40 um, driven by the gate, where the gate's registers fit in at most
twelve clusters. On the tree stage of run 13's placement (run 12's
activity, typical corner, placement parasitics) the clock tree's estimate
fell from 6.07 to 4.88 mW, with the same insertion and skew.

**Clock slew.** ``u_reg_port.read_hold[11]`` hung alone on a builder
branch net (``clknet_2_3_0``, ten leaf buffers over about 100 um), so its
clock pin saw 88 ps at the typical corner. The tree stage now moves a
register left on a branch net to the nearest leaf of that branch. On run
12's tree it moved that register to a leaf 2.4 um away. In run 14 the
builder left no register on a branch net.

**Crossings.** The sign-off modes hold ``scan_en`` at the scan flops' SE
pins by case analysis, and the crossings check took every load of those
nets as held. The root gates' enables, the unit gates' test enables, the
memory enables and the core reset synchronizer shared the ``scan_en``
tree's leaf nets with scan flops, so the static entry matched nothing. The
tree's leaves now drive SE pins alone, and the other loads hang on the
tree's upper nets. On run 13's placed database ``signoff run --only
crossings`` then passed, with ``scan_en`` found at the root gates'
enables, the rotation counter, both stages of the core reset
synchronizer, the memory enables and every unit gate's test enable.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Run 13 (9a6836b)
     - Run 14 (65c51a3)
   * - gates rebuilt with leaf clusters
     - none
     - 112 of 117, 1,087 builder cells replaced by 287 leaf buffers
   * - latest register clock, groups 0 to 3
     - 359.1, 311.2, 345.8, 325.0 ps
     - 359.1, 311.2, 345.8, 328.5 ps
   * - skew window cells after repair
     - 17
     - 9
   * - setup, hold slack
     - +0.07 ps, +10.02 ps
     - +0.07 ps, +10.00 ps
   * - cell area
     - 25,201 um2
     - 25,029 um2

The five gates that keep the builder's tree are the token-shift datapath,
the recurrence's k-phase compute stage and v-phase stage 2, and the weight
buffer's two read-register gates. Their registers need more than twelve
clusters.

Routing and the ECO stage
-------------------------

Global routing ended without overflow (M2 to M7, 13.3% of the resources
used), at -43.2 ps of setup before repair and +0.01 ps after it, with
hold at +3.7 ps. Detailed routing took 42.5 minutes, with 13,165, 1,227,
691, 27, 2, 2 and 0 violations after its seven passes. The flow's
extraction of the routed block then gave +25.7 ps of setup and one hold
miss of -0.23 ps at SS::

    Startpoint: scan_in[14] (input port clocked by clk)
    Endpoint: u_backend.u_recurrence.u_sigmoid.magnitude[15]$_SDFF_PN0_
    242.1 v scan_in[14] (in)
    274.3 v input6948/Y (BUFx2_ASAP7_75t_L)
    300.1 v u_backend.u_recurrence.u_sigmoid.magnitude[15]$_SDFF_PN0_/SI
    300.3   data required time
     -0.2   slack (VIOLATED)

The ECO stage's hold repair put two buffers beside the scan inputs' port
buffers in the top row (this miss and ``scan_in[13]``, +0.5 ps, inside the
2 ps margin), and legalization moved three cells there. The whole-block
detailed route of those nine nets found 473 M1 and M2 spacing violations
in its first pass, kept all of them through the second, and stopped in the
third after 32 minutes::

    [ERROR DRT-1231] Pin u_projection.broadcast_hi\[19\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_backend.u_recurrence.gated_high\[5\]$_DFF_P_/SI does not have access point

Neither pin's cell or net had been touched. The Makefile's recipe then ran
on into the GDS step, which stopped for want of the ECO database, because
the route's exit sat in a subshell inside the recipe's ``if``.

Commit de260e5 makes the ECO stage try a slower threshold voltage first on
each path within 2 ps of a hold miss, where the cell keeps 50 ps of setup
slack. The flavours share one layout, so no wire changes and nothing is
routed again. On run 14's routed database it swapped the two port buffers
``input6947`` and ``input6948`` from LVT to RVT, and hold rose to +5.6 ps
with setup unchanged at +25.7 ps. The stage was rerun in the same clone at
de260e5 (its stages up to routing are those of 65c51a3, unchanged), and the
run went on from there. Why the ECO route could not mend the spacing
violations around two new buffers was not found, and removing the wires
of the nets whose pins lost their access points before routing again was
not tried.

Clocks and hold buffers
-----------------------

``scripts/clock_report.tcl`` and ``scripts/hold_buffers.tcl`` on the final
database with its extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 12
   * - insertion and skew at SS, func (limits 350 and 80 ps)
     - 341.3 ps, 70.7 ps
     - 339.3 ps, 74.9 ps
   * - insertion and skew at FF, func
     - 208.9 ps, 57.3 ps
     - 203.0 ps, 55.5 ps
   * - shift clocks at SS, skew
     - 56.5 to 65.0 ps, insertion up to 341.3 ps
     - 49.9 to 73.8 ps
   * - macro clock pins 20 to 40 ps ahead of their registers (plan)
     - 7 of 16
     - 6 of 16
   * - macro pins behind their registers
     - 1 (input memory 0, 6.0 ps)
     - 1 (input memory 2, 2.0 ps)
   * - hold buffers
     - 9,143, 6.93% of the standard-cell area
     - 8,017, 6.01%
   * - utilization routed, SLVT share
     - 51.3%, 1,032 of 70,279 cells (1.5%)
     - 52.9%, 2.6%

The hold buffers went up by 1,126. Of the repaired endpoints, 3,173 are
fed by a scan input alone, 2,123 by a macro alone and 2,855 by data
alone, and the rest by mixes of these. Where the rise comes from was not
broken down against run 12. The utilization fell by 1.6 points with the smaller
tree and synthesis, and stays within the plan's 51 to 53%.

Power
-----

Signoff's power check in the run, typical corner:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run 14
     - Run 12
     - Run 11 (1.0.1)
   * - flops and latches
     - 5.93
     - 5.97
     - 10.23
   * - clock tree
     - 4.67
     - 5.92
     - 5.96
   * - logic
     - 7.77
     - 7.47
     - 8.02
   * - standard cells, functional (goal 19.0)
     - 18.38
     - 19.36
     - 24.21
   * - sign-off total, functional
     - 76.45
     - 77.43
     - 82.28
   * - at the specification's SRAM figures, functional
     - 35.78
     - 36.76
     - 41.61
   * - standard cells, shift
     - 6.59
     - not measured
     - 6.46
   * - sign-off total, shift
     - 13.23
     - not measured
     - 13.10

The clock tree fell by 1.25 mW, close to the tree stage's estimate of
1.19 mW. The logic rose by 0.30 mW, which was not broken down. The goal of 19.0 mW is met with 0.62 mW
to spare.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF FAIL wkv_engine (not signed off): 25 passed; failed: crossings,
    goals, faults, record; open: clocks

Three of the failures were pending rows under which nothing failed any
more (``crossings``, ``goals`` for the power and the die, and ``record``,
which wrote the new record to ``runs/signoff.csv``). The shift power
workload passed, with 0.18% and 0.21% of drop and 2.12% scaled by
``scripts/ir_scaled.tcl``. The functional drop was 1.38% on VDD and 1.69%
on VSS. Setup was +20.3 ps and hold +5.95 ps in signoff's own timing, and
the mutants check caught 30 of 30 (20 of 20 in control). Two failures were
new:

- ``clocks``: four clock pins at 60.4 ps of slew at the typical corner
  against 60 ps, all on ``clknet_leaf_16_group_clk[0]_regs``. Group 0 has
  few ungated registers left, and the builder joined ten dequantizer
  registers (x 154 to 163 um) and seven output registers (x 267 to 272 um)
  on one leaf, with its BUFx8 between them. A search of run 14's tree
  found three more leaves over 50 um (65, 66 and 77 um), which passed.
  Commit 19011e1 splits every leaf whose registers span more than 50 um.
- ``faults``: the planted fault ``bench_param_read_in_shift`` did not
  apply, because commit a928b22 renamed the term that blocks the parameter
  memories' enables from ``scan_en`` to ``hold``. With the patch updated,
  ``signoff run --only faults`` on run 14's database passed 6 of 6.

The own checks passed: the clock report in both modes and corners, hold
buffers, the floorplan check, the four-state reset check, the scan shift
through all 16 chains with no memory enabled in shift, the abstract and
the timing models.
