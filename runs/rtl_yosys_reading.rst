Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/wkv_engine.toml --only lock,design,bench,coverage,mutants``
on commit 45b0987:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs pass, 60 s with the build. bench_layer_cycles 14370,
       bench_tail_cycles 29.
   * - coverage
     - pass (lines and branches at least 90%)
   * - mutants
     - pass. 5 survivors of 50 drawn.

The survivors were a carry bit of the e2 x v product tree, the parameter
memory's read enable stuck at 1, a lane result gate's clock inverted, the
mix factor's zero condition in the token shift, and the enable of the
register port's read-data hold register. The second and third change only
power or timing in a zero-delay simulation. Better tests for the other
three are listed as open where they are not yet in the bench.

Before commit 45b0987 the same check failed with no mutant on, which led to
the RTL change recorded in the trial placements (run 3).
