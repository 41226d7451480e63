Run 15: release attempt of 1.1, stopped in the ECO stage
=========================================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 19011e1, beside the project, with an empty build folder, on 8
threads. The commit adds the split of wide clock leaves to run 14's flow,
updates the planted fault that no longer applied, empties the pending list
and holds run 14's record.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 14
   * - synthesis to placement
     - 57,112 cells, 4 minutes
     - the same
   * - tree stage
     - 112 gates rebuilt, 3 wide leaves split with 9 buffers, 30 window
       cells, +0.07 ps setup, +10.0 ps hold, 25,026 um2
     - 112 gates rebuilt, 9 window cells, +0.07 ps, +10.0 ps, 25,029 um2
   * - global route
     - no overflow, -49.7 ps, repaired to -0.9 ps, hold +19.1 ps
     - no overflow, -43.2 ps, repaired to +0.01 ps, hold +3.7 ps
   * - detailed route
     - 13,179, 1,121, 589, 35, 3, 3, 0 violations, 42.4 minutes
     - 13,165, 1,227, 691, 27, 2, 2, 0, 42.5 minutes
   * - after routing (flow's extraction)
     - +28.5 ps setup, +4.3 ps hold, 170 pins over their slew limit
     - +25.7 ps setup, -0.23 ps hold, no slew miss

ECO stage
---------

With no hold miss the threshold-voltage step swapped nothing. The slew
misses (two nets) started ``repair_design``, which added three buffers,
and legalization then moved cells by 89 um in all::

    ECO: routed misses setup 28.52962322239632 hold 4.284461691450805 slew 170 capacitance 0
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    ECO: 250 nets to route again

The detailed route of the 250 nets, around the existing wires, found 228
violations in its first pass and stopped seven minutes in::

    [ERROR DRT-1231] Pin u_weight_buffer.pair_lo\[202\]$_DFFE_PP_/SE does not have access point

That is the failure of run 14's ECO route (``run14_gated.rst``) on other
nets: the pin's cell and net were not touched. With the Makefile's fix of
de260e5 the run stopped there, without a GDS, so no sign-off ran. Which
nets missed their slew limit was not looked at, and signoff's own
extraction might not have seen them.

Fix
---

The ECO route now removes the wires of every signal and clock net and
routes the whole block again from the global-route guides, which the
ECO's ``global_route -end_incremental`` leaves for every net. It costs
about a full detailed route (42 minutes here) where the incremental route
took 21 in run 11, but the router then starts as it does in the routing
stage, which has not failed.

As a trial, the changed ``eco_route.tcl`` was copied into run 15's clone
and ``make signoff SIGNOFF_FLAGS=--release`` started again there, which
redid the ECO stage on the same routed database. It removed the wires of
72,003 nets and routed the block clean in 41.2 minutes, with 13,074,
1,172, 509, 33, 1, 1 and 0 violations after its seven passes. The flow's
extraction then gave +29.1 ps of setup and +4.7 ps of hold. The run went
on to the GDS; its views, own checks and sign-off had not ended when this
record was written, so they give no figure here. That trial is not a
release run, since its clone held an uncommitted script.
