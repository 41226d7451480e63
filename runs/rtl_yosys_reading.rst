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
register port's read-data hold register.

The bench then gained three checks. The ``sequence`` run adds a directed
pair of token-layers on sparse weights, with token and row scales of 2^-4
so that r, k and v equal their sums exactly. Its mix factors have
exponents below 118, which no earlier run produced and which the token
shift's last decoding branch serves, and its v and state values put
e2 x v just below a multiple of 2^12 and num x rc just below a multiple of
2^26, where the inverted carry (always 8 off) reaches the output. The
``reset_core`` run reads ``LAYER_CYCLES`` across a core reset that falls
after the access and before the acknowledge, which must return the value
from before the reset. All three mutants are then caught, and the
bench's power-on reset also clears its own stall counts once the reset has
acted, which random initial flop values had upset.

Re-run on the new bench: mutants 28 of 30 over all modules and 20 of 20 in
control logic, coverage 98.96% of lines and 98.25% of branches. The two
survivors left, the read enable stuck at 1 and the inverted gate clock,
change only power and the timing of one half-cycle path, so no
zero-delay simulation can see them.

Before commit 45b0987 the same check failed with no mutant on, which led to
the RTL change recorded in the trial placements (run 3).
