Timing model against the block
==============================

Run 9's timing models (commit af46d1d) missed the block by 7 to 43 ps at
the ports that ``scripts/model_check.tcl`` samples, and the check failed as
a listed miss. These trials rebuilt the models from run 9's final database
and extraction, in scratch folders, and compared them with the same check.
The flow's views step now writes the models this way
(``flow/model_arcs.tcl``).

Causes
------

We traced four causes in the path reports of both sides.

1. ``write_timing_model`` sets the session's derates aside while it writes,
   so its setup and hold arcs are nominal. The block signs off with 5% OCV,
   which at SS moves an input's margin by 5% of its data delay plus capture
   latency, 15 to 30 ps.
2. The model counts the clock port's driving cell into every arc, and the
   top adds its own driver at the pin again. ``set_drive 0`` on the clock
   ports before writing, which the views step used, does not remove a
   driving cell: the block's report still showed ``reg_clk (in)`` at
   18.45 ps after it.
3. The hand-off SDC folded the reference register's early arrival into an
   output's ``-max`` delay and its late arrival into ``-min``. The block's
   sign-off timing uses the late arrival for ``-max`` (required time
   10,070.61 ps at ``reg_ack``, the late arrival being 70.61 ps) and the
   early one for ``-min``, so the outputs were 11.6 ps off on ``reg_clk``
   and 39 ps on ``clk`` at SS.
4. A Liberty arc has one table for the late and the early analysis, and the
   block's own nominal early arrivals lie 5 to 6% below the late ones,
   because the cells' pin capacitances have ranges (``reg_ack``: 232.66 ps
   late, 218.92 ps early, rising). OpenSTA also keeps only the first of two
   equal arcs, so a second timing group for the early case is not read.

The clock-to-output tables of ``write_timing_model`` also stood 13.8 ps above
the block's own nominal arrival at ``reg_ack`` at the same load and with the
same clock, once the driver was left out. We did not trace that offset. The
tables are now moved to the block's arrivals instead.

Fix
---

After ``write_timing_model``, the views step replaces each clocked input's
setup and hold value with the block's derated margin, taken from the path to
the worst endpoint of each input edge and counted from the first load of the
port and of the clock pin, after their driving cells. It moves each
clock-to-output table so that at the specification's 5 fF load it equals the
block's nominal arrival from the clock pin, the latest arrival in the late
view (``wkv_engine_<corner>.lib``) and the earliest in the early view
(``wkv_engine_<corner>_early.lib``). The clock tree arcs lose the driver's
delay too. The top's own derates apply to the clock-to-output arcs. The
hand-off SDCs now fold the reference register's late arrival into ``-max``
and its early arrival into ``-min`` for outputs as for inputs. The resets and
``scan_en``, bounded by a maximum delay and not by a clock, keep the tool's
nominal arcs (8 values).

The model side of the check reads the late view with ``-max``, the early
view with ``-min``, and the specification's global 5% derates from the
hand-off SDC, as a top level would.

Results
-------

Model slack less block slack, in ps, over the 42 sampled checks (21 ports,
setup and hold) at SS, and at FF for the last row. A positive figure means
the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Models
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - run 9 (nominal, clock driver counted, old SDC folding)
     - +15.2 to +37.4
     - -4.1 to +19.7
     - -31.8 to -43.4
     - +19.9 to +40.9
   * - derated checks, top derates, new folding
     - -0.2 to +11.6
     - -14.4 to -2.6
     - -23.6 to -33.4
     - +37.6 to +49.2
   * - as above, clock driver left out
     - -12.4 to -4.8
     - +7.6 to +13.3
     - -7.3 to -10.0
     - +14.5 to +35.3
   * - arcs from the block's own timing, late and early views (SS)
     - +1.0 to +2.0
     - +0.3 to +1.2
     - +0.2 to +0.9
     - +0.9 to +1.6
   * - the same at FF
     - -0.1 to +0.9
     - +0.1 to +1.1
     - +0.2 to +1.0
     - -0.2 to +0.5

The last two rows are within the check's 5 ps everywhere, so the
``timing_model`` row leaves the pending list. What is left, up to 2 ps, is
the top's driver at the model's pins, whose capacitance is one figure where
the block's nets have ranges, and the wire of each port's net, which the
margins count from its first load.

The check was seen to fail on the run 9 models above (40 of 42 checks over
5 ps at SS). No worst sampled path passes a macro, so none of these figures
rests on the macros' typical-only views.
