Scan shift simulation
=====================

``scripts/scan_shift.sh build/flow/5_scan.odb`` on commit 5c1695f traces
each chain from ``scan_in[n]`` to ``scan_out[n]`` in the stitched
database, writes its netlist and shifts a 200-bit pseudo-random pattern
through all 16 chains in Icarus, with ``scan_en`` high and each group
clocked on its own edge of the rotation (2.5 ns test clock). The kit has
Verilog only for its RVT cells, so the LVT cells use run-time copies under
their own names in the build folder.

::

    Scan flops: 9187, on the chains: 9187
    chain  0 group 0 length  273 inverting, found  273,   0 of 200 bits wrong: pass
    chain  4 group 1 length  506  in phase, found  506,   0 of 200 bits wrong: pass
    chain  8 group 2 length  423 inverting, found  423,   0 of 200 bits wrong: pass
    chain 15 group 3 length 1094  in phase, found 1094,   0 of 200 bits wrong: pass
    SCAN PASS

All 16 chains pass (about 100 s). The check was seen to fail on two damaged
copies of the database. With stage 201 of chain 5 exchanged for stage 601
of chain 12 it reports 105 and 92 wrong bits on those two chains, and with
one stitch of chain 9 cut the trace stops before the simulation::

    chain  5 group 1 length  507 inverting, found  506, 105 of 200 bits wrong: FAIL
    chain 12 group 3 length 1093 inverting, found 1092,  92 of 200 bits wrong: FAIL
    SCAN FAIL

Two flops exchanged inside one chain leave a plain shift register, which
no shift test can see. The expected lengths come from the same netlist,
and a skipped flop shows through the flop count. Not run yet on a clock
tree or routed database, and the simulation has no delays (timing is left
to static timing).
