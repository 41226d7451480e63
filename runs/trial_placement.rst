Trial placements at 1,111 ps
============================

Runs 1 to 4 took the full-size design from synthesis to detailed placement
with the flow SDC at the slow corner (SS, 0.63 V, 100 C), 5% OCV derates,
30 ps setup uncertainty and ideal clocks. They were made in a scratch copy
while the RTL was still changing, so their figures stand for the RTL of
their time, not for a commit.

Run 1: the scan-enable tree
---------------------------

The first placement failed by 792 ps, all on one path group::

    Startpoint: scan_en (input port)
    Endpoint: u_weight_buffer.index[10]$_SDFF_PN0_
    Path Group: path delay
    ...
         27   37.4   67.1   63.8   67.6 v input23050/Y (BUFx8_ASAP7_75t_R)
         37   49.2   45.1   73.7  141.3 v load_slew23679/Y (BUFx24_ASAP7_75t_R)
    ...
                                                 -791.98   slack (VIOLATED)

The 1 ns bound that the flow SDC put on ``scan_en`` (as an asynchronous
input) reached about 8,800 scan-enable pins, and repair chained twenty
BUFx24 along the wire. No sign-off mode times that path, since both hold
``scan_en`` at the scan flops' enables. The flow SDC now sets a false path
from ``scan_en`` to those pins only. The scan-in paths stay timed, so the
flow still repairs shift hold. Behind it, the first RTL missed by 373 ps in
the dequantizer's lane select and multiply and by 338 ps in the recurrence
products, with most logic mapped to RVT. The back end was rebuilt around
Booth product trees with every carry chain at 25 bits or less a stage, and
synthesis now maps logic to LVT and RVT (about 85% LVT, no SLVT).

Run 3: a reading of the RTL that differed
-----------------------------------------

signoff's mutants check simulates the RTL as Yosys reads it, and with no
mutant on every run failed at the first output beat::

    error run: with no mutant on, run test=workload of wkv_engine_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: cycle 3669: ...
    got bd00bd403b80be78, expected 00003d50bf6240ca

A side-by-side simulation of the RTL and its Yosys reading showed the
input words and weight beats zero in Yosys except for byte 0. A part-select
with a variable offset into an element of an unpacked array (the token
shift's pack words and the weight buffer's pair registers) kept only its
first slot. Synthesis reads the RTL the same way, so the netlists of runs 1
to 3 computed wrong sums. Each byte or half-beat slot is now written under
its own constant select, and the two readings agree on every cycle of the
workload.

Run 4: the current RTL
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - global placement
     - -47
     - -93
     -
   * - detailed placement
     - -71
     - -209
     - 12

The two worst endpoints were ``scan_group[1:0]`` at -71 and -68 ps. The SDC
had given them the shift budget of 1.0 ns against the 1,111 ps functional
clock, which leaves 81 ps for a flop's clock-to-output and the wire. In
functional mode ``scan_group`` is held at 0 (the bench asserts it), so it
now has no outside budget there, like the other scan pins. In shift it
keeps 1.0 ns against the 2.5 ns test clock. The next paths are in the
token shift, from the mix factor to the partial products of the mix
multiply (-23 ps), about 25 logic levels in one stage::

    u_token_shift.partial_high_4[0][59]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1050.24 1073.18 -22.93 (VIOLATED)

That is inside the trial target of -56 ps. The stage is the first
candidate for a split if the tree and routing cost more than expected.

The design placed at 54% utilization (25,074 um2 with macros) with 74,274
instances, 8,601 of them taps. Global placement ended at an overflow of
0.099.
