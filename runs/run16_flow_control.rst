Run 16: the flow-control RTL to GDS, and the clock tree mended by ECO
=====================================================================

Run 16 took the RTL of commit 7612882 (``act_ready`` and ``wgt_tready``
stay high until a transfer, and the layer's last value pass waits for the
v-phase) to GDS in a clean clone beside the project, with an empty build
folder, on 8 threads. The clone was made at 70f15c7 with the six RTL files
of 7612882 copied in, so that the flow could start while the bench and the
documents were written. Every later step ran in the same clone checked out
at a commit, and ``make`` rebuilt only what the content of its inputs
required.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 15 (RTL before the mends)
   * - synthesis
     - 57,285 cells, 1 minute
     - 57,112 cells
   * - placement
     - -17.9 ps, 24,464 um2, 50%, 6 minutes
     - not recorded
   * - tree stage
     - 113 gates rebuilt, 3 wide leaves split with 6 buffers, 51 window
       cells, -0.12 ps setup, +10.0 ps hold, 24,987 um2, 8 minutes
     - 112 gates, 3 leaves split, 30 window cells, +0.07 ps, +10.0 ps
   * - global route
     - no overflow, -38.0 ps, repaired to +0.11 ps, hold +17.7 ps, 21
       minutes
     - -49.7 ps, repaired to -0.9 ps, hold +19.1 ps
   * - detailed route
     - 13,348, 1,161, 464, 17, 1, 0 violations, 40.5 minutes
     - 13,179 to 0 in seven passes, 42.4 minutes
   * - after routing (flow's extraction)
     - +31.4 ps setup, -1.03 ps hold, 131 pins over their slew limit
     - +28.5 ps, +4.3 ps, 170 pins

The new port paths (``act_valid`` into the ``act_ready`` register,
``wgt_tvalid`` into ``wgt_tready``) did not show among the worst paths at
any stage, and the sign-off's port budgets passed.

First ECO and sign-off
----------------------

The ECO stage moved one cell to a slower threshold voltage for the hold
miss, and ``repair_design`` put four buffers on three nets for the slew
misses, so the block was routed again from the guides::

    ECO: _100323_ OAI21x1_ASAP7_75t_L to OAI21x1_ASAP7_75t_R
    ECO: 1 cells to a slower threshold voltage, hold 0.21876944787654667, setup 31.41631412025884
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    ECO: 86 nets to route again

That route ended clean in 41.6 minutes (13,544, 1,144, 502, 12, 0
violations), with +31.8 ps of setup and +0.23 ps of hold in the flow's
extraction. It is the first clean run through the ECO route from the
guides.

``make signoff SIGNOFF_FLAGS=--record`` at 963910f then passed 28 checks,
among them bench, gatesim, coverage, mutants, equiv, rtl, crossings,
slack, electrical, lvs, drc, power, ir, goals and faults, and failed
``clocks``::

    fail port_skew/func/SS/clk: 0.060302 ns (at most 0.05555), u_backend.u_output.out_data[40]$_DFFE_PP_/CLK at 0.3264, mean 0.2661; 55 of 445 port registers over
    fail slew/func/TT: 62.2 ps (at most 60), u_backend.u_recurrence.slots[2].held_earc[39]$_DFF_P_/CLK; 8 of 9237 pins over
    fail slew/shift/TT: 62.2 ps (at most 60), u_backend.u_recurrence.slots[2].held_earc[39]$_DFF_P_/CLK; 8 of 9237 pins over

The project's clock report failed too, in the functional mode at SS (the
other three reports did not run, because the Makefile stopped at the
first failure)::

    Mode   Clock       Sinks      Max      Min     Skew
    func   clk          9188    350.9    245.4    105.5
    FAIL: func slow clk: insertion 350.9 ps above 350
    FAIL: func slow clk: skew 105.5 ps above 80

Setup was +31.8 ps, hold +0.23 ps (functional mode at FF), and the
standard cells took 18.04 mW of the functional workload.

Cause
-----

Sorted by arrival, the 9,188 sinks ran from 245.4 to 329 ps but for one
branch. The output packer's four leaves and one split leaf (107 flops)
came at 339 to 351 ps. Their branch buffer ``clkbuf_1_1_0`` of group 0's
register tree stands at (175.7, 136.1) um and drives eleven leaves, the
packer's over about 118 um of wire to the east edge, and it hangs below
``clkbuf_0``, which adds 27 ps. At the other end the write clock of
parameter memory 0 came at 245.4 ps and a v-phase leaf at 251.7 ps. The
tree stage had judged the tree on placement estimates (latest 361.7 ps,
window 70 ps), and the routed wires moved both ends. The slew miss was one
skew-window BUFx2 driving eight hold-slot flops of the recurrence, at
92 ps of slew at SS.

The packer's paths had 209 ps of setup to spare and the parameter
memory's inputs 86 ps of hold, so moving both ends costs no repair there.

Fix
---

The ECO stage (c062b58) now mends the tree on the routed extraction before
its repair: a branch buffer above sinks later than 335 ps is hung one
buffer higher, sinks more than 76 ps before the resulting latest get a
BUFx2 delay cell in front of their leaf buffer (a macro pin in front of its
clock buffer), and a clock buffer whose sinks see more than 85 ps of slew
at SS is sized up. On run 16's routed database it did exactly the three
changes::

    ECO: clkbuf_1_1_0_group_clk\[0\]_regs hung above clkbuf_0_group_clk\[0\]_regs, about 27.4 ps earlier
    ECO: delay cell before clkbuf_macro_1, whose earliest sink is at 245.4 ps, latest 329.0 ps
    ECO: delay cell before clkbuf_gated_169, whose earliest sink is at 251.7 ps, latest 329.0 ps
    ECO: clkskew_246906 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, sink slew 92.2 ps
    ECO: 94 nets to route again

Second ECO and sign-off
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` at c062b58 in the same clone
reran the ECO stage on run 16's routed database (its inputs had changed)
and everything after it. The route from the guides ended clean in 45.7
minutes (13,424, 1,181, 528, 20, 0 violations). The flow's extraction then
showed +28.0 ps of setup and three hold misses, which the ECO's round had
not seen, since the route lays every wire again::

    u_backend.u_recurrence.result_rd_addr[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  221.71  215.99   -5.72 (VIOLATED)
    u_backend.u_recurrence.slots[0].held_earc[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  191.66  188.54   -3.12 (VIOLATED)
    u_token_shift.memories[2].u_input.u_macro/addr_in[6] (fakeram_256x128)  249.02  246.11   -2.91 (VIOLATED)

The clock tree met every limit in both modes and corners::

    func   clk          9188    328.9    252.9     76.0     (SS)
    func   clk          9188    195.7    141.2     54.5     (FF)
    shift  scan_clk0    2103    327.8    267.9     59.9     (SS)
    shift  scan_clk1    2088    292.1    255.5     36.6
    shift  scan_clk2    2543    317.3    252.9     64.5
    shift  scan_clk3    2454    328.9    263.9     65.0
    Hold buffers 8577, 625.3 um2 of 9569.5 um2 standard cells, 6.53%

Sign-off passed 28 checks, ``clocks`` among them (clock slew at TT 42.6
ps, port skew 39.2 ps against 55.6), and failed ``slack`` on one
endpoint. The scan-path misses are timed only under the flow's
constraints, where ``scan_en`` is free::

    fail hold/func/FF: -0.002911 ns (at least 0), u_projection.input_read_addr[6]$_SDFFE_PP0P_/QN to u_token_shift.memories[2].u_input.u_macro/addr_in[6]; 1 of 20685 endpoints miss, by 0.002911 ns in all

The path runs from the projection's read-address register through a hold
buffer, an inverter and an AO21, all RVT, into input memory 2, whose clock
comes 48.7 ps after the register's at FF (7.2 ps after its launching
registers' mean at SS). Setup moved from +31.8 to +12.6 ps, now on
``out_ready`` into the packer's output register, which the ECO clocks
27 ps earlier::

    0.0126 Startpoint: out_ready (input port clocked by clk) | Endpoint: u_backend.u_output.out_data[6]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (963910f)
     - Second sign-off (c062b58)
   * - insertion, skew (func, SS, own report)
     - 350.9 ps, 105.5 ps
     - 328.9 ps, 76.0 ps
   * - clock slew at TT
     - 62.2 ps on 8 pins
     - 42.6 ps
   * - port skew, func at SS
     - 60.3 ps
     - 39.2 ps
   * - setup, hold (sign-off)
     - +31.8 ps, +0.23 ps
     - +12.6 ps, -2.9 ps
   * - standard-cell power, functional workload
     - 18.04 mW
     - 18.04 mW
   * - IR drop, functional workload
     - VDD 1.38%, VSS 1.69%
     - VDD 1.38%, VSS 1.69%

What was tried, and what was not
--------------------------------

A second round of threshold-voltage swaps after the ECO route, with the
ECO's rule (cells on the failing paths with 50 ps of setup to spare), was
run on the second ECO's database outside the flow. It moved three buffers
from LVT to RVT, which took the two scan-path misses in the flow's view
from -5.72 to -2.04 ps and from -3.12 to +0.18 ps, and left the memory address at
-2.91 ps, since every cell of that path is RVT already. It was not made a
stage, since it does not close sign-off. A hold buffer on that path needs
a route of its net, and the route around the existing wires stopped on
DRT-1231 in runs 14 and 15, so that mend is the next run's work. The
release run was not started.
