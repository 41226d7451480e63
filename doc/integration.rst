Integration of wkv_engine
=========================

``wkv_engine`` is one flat hard block in ASAP7, the time-mix engine that the
chip places 32 times. It takes the activation broadcast from the west, the
weight stream from the shared buffer on the south edge, and sends its results
east. The register port, the resets, the clock and the scan pins sit on the
north edge. These notes give what the chip team needs to place, connect,
clock and power it from the hand-off views, which ``make views`` writes to
``build/flow/views``. The figures come from run 17, the release run of
release 1.1 (run record "Run 17: release 1.1"), where a table or sentence
names it, and otherwise from run 9, whose layout releases 1.0 and 1.0.1
shipped (run records "Run 10: the release run" and "Run 11: release
1.0.1"). The outline, pins, budgets and power grid are the same in both
releases.

==================================================  ============================================
View                                                Content
==================================================  ============================================
``wkv_engine.gds``                                  final layout with filler cells
``wkv_engine.lef``                                  abstract with pins and obstructions
``wkv_engine_slow.lib``, ``wkv_engine_fast.lib``    timing models at SS (0.63 V, 100 C) and FF,
                                                    functional mode, for late (``-max``) timing
``wkv_engine_slow_early.lib``,                      the same for early (``-min``) timing
``wkv_engine_fast_early.lib``
``wkv_engine.v``, ``wkv_engine.spef``               final netlist and its extracted parasitics
``wkv_engine_<mode>_<corner>.sdc``                  stand-alone constraints of each mode and
                                                    corner, from ``flow/view_constraints.tcl``
==================================================  ============================================

Outline and macros
------------------

The core is 272.21 x 181.44 um and the die 274.37 x 183.60 um, with a
1.08 um margin around the core that holds the pins. The die covers about
50,375 um2 at an aspect ratio of 1.494 (the core's is 1.500).
``flow/floorplan.tcl`` sizes the core from the synthesized cell area and
computes the macro positions below from it. A change of the netlist
therefore moves them. All coordinates in these notes are in um from the
lower-left corner of the die, which is the origin of the abstract and the
GDS.

The four weight banks fill a band along the south edge, above a 12 um strip
for the weight ingress registers. They form two mirrored pairs, each facing
a 22 um channel, with the read data at the top toward the projection array.
The two parameter memories close the band in the east. The three input
memories stand in a row in the north-west, 12 um apart, east of an 18 um
strip that holds the token-shift unit beside the activation pins. The three
state memories stand in the north-east, also 12 um apart, west of a 16 um
strip for the output packer, and the results memory lies 24 um west of them
across the recurrence. The projection array lies between the bank tops
(y = 59.9) and the north row (y = 98.4).

.. table:: Macro lower-left corners as computed by flow/floorplan.tcl

   ========================================  ==================  ===========  ======================  ======
   Macro                                     Master              Orientation  x                       y
   ========================================  ==================  ===========  ======================  ======
   weight bank, pair A west (lanes 0 to 3)   fakeram7_64x256     S            13.55                   13.08
   weight bank, pair A east                  fakeram7_64x256     FS           68.80                   13.08
   weight bank, pair B west (lanes 4 to 7)   fakeram7_64x256     S            126.98                  13.08
   weight bank, pair B east                  fakeram7_64x256     FS           182.23                  13.08
   parameter memories 0, 1                   fakeregfile_128x64  FS           232.11, 252.47          26.28
   input memories 0, 1, 2                    fakeram_256x128     FN           19.08, 47.80, 76.52     98.42
   results memory                            fakeregfile_64x64   FN           150.77                  154.42
   state memories 0, 1, 2                    fakeram_256x128     N            183.13, 211.85, 240.57  98.42
   ========================================  ==================  ===========  ======================  ======

``place_macro`` moves each macro onto the next M4 track, and the database can
differ from these figures by up to one track in y.

Pins
----

Signals use M1 to M7, and M8 and M9 carry power only. The signal pins lie on
M5 along the north and south edges and on M4 along the west and east edges
(``pin_layer_vertical`` and ``pin_layer_horizontal`` in ``flow/config.tcl``).
Within each window the pin placer puts a pin next to the logic that it
serves, at least two tracks from its neighbour. The exact positions are
those of the abstract.

=====  =====  ==================================================  =========================
Edge   Layer  Ports                                               Window along the edge
=====  =====  ==================================================  =========================
north  M5     ``clk``                                             x = 137.19, the middle
north  M5     ``reg_clk``, ``reg_rst_n``, ``reg_req``,            x = 123.58 to 150.80
              ``reg_write``, ``reg_addr[15:0]``,
              ``reg_wdata[31:0]``, ``reg_ack``,
              ``reg_rdata[31:0]``, ``rst_n``, ``scan_en``,
              ``scan_group[1:0]``
north  M5     ``scan_in[3:0]``, ``scan_out[3:0]`` (group 0)       x = 14.69 to 55.52
north  M5     ``scan_in[7:4]``, ``scan_out[7:4]`` (group 1)       x = 82.74 to 123.58
north  M5     ``scan_in[11:8]``, ``scan_out[11:8]`` (group 2)     x = 150.80 to 191.63
north  M5     ``scan_in[15:12]``, ``scan_out[15:12]`` (group 3)   x = 218.85 to 259.68
west   M4     ``act_data[79:0]``, ``act_valid``, ``act_ready``    y = 98.52 to 182.52
east   M4     ``out_data[63:0]``, ``out_valid``, ``out_ready``    y = 98.52 to 182.52
south  M5     ``wgt_tdata[127:0]``, under pair A                  x = 13.55 to 102.05
south  M5     ``wgt_tdata[255:128]``, under pair B                x = 126.98 to 215.48
south  M5     ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tready``       anywhere on the edge
=====  =====  ==================================================  =========================

Each group's scan pins sit over that group's logic. The supply pins are
described under "Power".

Clocks
------

``clk`` enters at the middle of the north edge. The four root clock gates of
the scan groups stand next to it behind one port buffer, and the tree spreads
from there on M4 to M7. ``reg_clk`` enters within 14 um of it, among the
register-port pins, and clocks only the port's registers on that side (about
100 flip-flops). In functional mode the four root gates are open and all
registers of the core run on ``clk``. In shift mode the chip drives the
400 MHz test clock on ``clk``, and ``constraints/shift.sdc`` generates
``scan_clk0`` to ``scan_clk3`` at the outputs of the four root gates, each
with a 10 ns period, rising on edges 1, 3, 5 and 7 of ``clk`` (0, 2.5, 5.0
and 7.5 ns).

The chip lands its clock at matched latency, and for that the block's
insertion has to be known at the pin. The specification caps it at 350 ps
with 80 ps of skew in both modes. The figures include the delay of the
SDC's BUFx2 driver at the pin, which the chip's driver replaces.

.. table:: Clock insertion from the clk pin in run 17 (run record "Run 17: release 1.1", section "Sign-off")

   ============  ======================  ==========================  ==========================  ========================
   Mode, corner  Clock                   Max (ps)                    Min (ps)                    Skew (ps)
   ============  ======================  ==========================  ==========================  ========================
   func, SS      ``clk``                 328.6                       252.9                       75.7
   func, FF      ``clk``                 195.6                       141.2                       54.4
   shift, SS     ``scan_clk0`` to ``3``  327.7, 292.2, 315.8, 328.6  268.0, 255.5, 252.9, 263.7  59.8, 36.7, 62.9, 64.9
   shift, FF     ``scan_clk0`` to ``3``  195.6, 169.9, 183.5, 185.2  149.4, 141.2, 141.3, 143.1  46.2, 28.7, 42.2, 42.2
   ============  ======================  ==========================  ==========================  ========================

In release 1.0 (run 9) the insertion was 292.5 ps at SS and 170.9 ps at
FF. The tree of 1.1, built through its unit clock gates, is about 36 ps
longer at SS.

The port budgets below count from the clock at one reference register
of each clock, the register nearest the clock's mean arrival (M). Each
hand-off SDC names that register and its late and early arrival in a
comment above the clock's budgets.

.. table:: Clock arrival M at the reference registers in run 17, late / early (hand-off SDCs)

   =====  =============  ==========================================================  =================  =================
   Mode   Clock          Reference register                                          SS (ps)            FF (ps)
   =====  =============  ==========================================================  =================  =================
   func   ``clk``        ``u_backend.u_recurrence.slots[4].held_fa[7]`` (SS),        286.0 / 244.5      186.8 / 161.6
                         ``u_backend.u_recurrence.slots[4].held_fa[15]`` (FF)
   func   ``reg_clk``    ``u_reg_port.reg_rdata[30]`` (SS),                          66.7 / 55.2        40.0 / 33.9
                         ``u_reg_port.req_armed`` (FF)
   shift  ``scan_clk0``  ``u_token_shift.product_1[0][8]`` (SS),                     293.0 / 249.4      192.0 / 166.6
                         ``u_backend.u_dequant.acc_1[29]`` (FF)
   shift  ``scan_clk1``  ``u_weight_buffer.pair_lo[282]`` (SS),                      275.9 / 234.2      182.0 / 156.4
                         ``u_weight_buffer.in_lo[35]`` (FF)
   shift  ``scan_clk2``  ``u_projection.lanes[7].high.u_lane.product[0][10]`` (SS),  291.0 / 249.3      191.3 / 165.9
                         ``u_weight_buffer.pair_hi[354]`` (FF)
   shift  ``scan_clk3``  ``u_backend.u_recurrence.slots[7].held_earc[31]`` (SS),     284.0 / 243.5      181.6 / 157.4
                         ``u_backend.u_recurrence.p2[6]`` (FF)
   shift  ``clk``        ``u_clock.rotation_count[0]``                               307.2 / 264.9      156.8 / 136.5
   =====  =============  ==========================================================  =================  =================

The reference register is chosen at each corner, so it can differ between
SS and FF. In shift, ``clk`` reaches only the rotation counter, which
drives ``scan_group``.

Port budgets
------------

Each output comes straight from a register, and each input goes straight
into one. Only ``act_valid`` and ``wgt_tvalid`` also pass through two gates
into the ``act_ready`` and ``wgt_tready`` registers. A budget is the chip's share of the cycle, outside the block. It
is the ``-max`` delay of the port, and the ``-min`` delay is 0 on all ports.
The external driver is taken as BUFx2 and the load as 5 fF.

=====================================  ======================================  ===============  ==================================
Interface                              Ports                                   Budget, in/out   Reference clock (func / shift)
=====================================  ======================================  ===============  ==================================
activation                             ``act_*``                               445 ps           ``clk`` / ``scan_clk0``
weight stream, low half and control    ``wgt_tdata[127:0]``, ``wgt_tvalid``,   610 ps           ``clk`` / ``scan_clk1``
                                       ``wgt_tlast``, ``wgt_tready``
weight stream, high half               ``wgt_tdata[255:128]``                  610 ps           ``clk`` / ``scan_clk2``
output                                 ``out_*``                               500 ps           ``clk`` / ``scan_clk0``
register port                          ``reg_req``, ``reg_write``,             4 ns             ``reg_clk`` / ``reg_clk``
                                       ``reg_addr``, ``reg_wdata``,
                                       ``reg_ack``, ``reg_rdata``
scan chains                            ``scan_in[n]``, ``scan_out[n]``         100 ps / 1.0 ns  ``clk`` / group n / 4's clock
shift phase                            ``scan_group[1:0]``                     100 ps / 1.0 ns  ``clk`` / ``clk``
resets, scan enable                    ``rst_n``, ``reg_rst_n``, ``scan_en``   none             asynchronous, 1 ns inside the block
=====================================  ======================================  ===============  ==================================

The 100 ps of the scan pins in functional mode is nominal, because they
carry nothing there. The streams are idle in shift but keep their budgets
against the group clock of the registers behind them.

The mode SDCs (``constraints/func.sdc`` and ``constraints/shift.sdc``) time a
port against the clock at the reference register, not against the edge at
the ``clk`` pin. An input delay of 445 ps thus means that the data reach the
pin 445 ps after the block's registers see the edge. The hand-off SDCs,
one for each mode and corner, carry the same budgets as plain numbers
against the pin. The block's own timing takes the reference register's
late arrival for ``-max`` and its early arrival for ``-min``, on inputs and
outputs alike, so an input delay grows and an output delay shrinks by that
arrival. At SS the activation's inputs become ``-max 445 + M`` and ``-min M``
with the late and early M of that corner, and its output ``act_ready``
becomes ``-max 445 - M`` and ``-min -M``.

For the chip this means that both ends of a port are taken to be clocked by
the same edge at the same time. Take L as the latency at which the chip's
clock reaches the registers at the far end of a port, and T as its arrival
at the block's ``clk`` pin. The block's registers then see the edge at T + M,
and the budget holds as written when T + M = L. The chip clock must
therefore reach the ``clk`` pin M earlier than it reaches the neighbour's
registers, and the top's clock tree should treat the ``clk`` pin as a sink
with an insertion of M. A mismatch d = T + M - L moves time between the two
sides. A block that is clocked late by d gives the outside d more for setup
on its inputs and needs d more minimum delay on them for hold, and on its
outputs it takes d from the outside's setup time. M differs between SS and
FF, so the match has to hold at both corners, and what is left over belongs
to the top's skew budget. The same holds for ``reg_clk`` against its M, and
in shift for each group clock against the test-clock edge that pulses it.

Timing models
-------------

Each corner has two Liberty views of the functional mode. The late one is
read for ``-max`` timing and the early one for ``-min``, for example in
OpenSTA::

    read_liberty -corner ss -max wkv_engine_slow.lib
    read_liberty -corner ss -min wkv_engine_slow_early.lib

The two differ only in their clock-to-output tables. A Liberty arc has one
table for both analyses, and within a corner the block's early arrivals at
its outputs lie about 6% below the late ones (the cells' capacitance ranges),
so a top that reads the late view alone is optimistic for hold at the
block's outputs, by 13 ps at ``reg_ack`` and 19 ps at ``out_data[0]`` at SS
(from the block's nominal arrivals).

The setup and hold arcs of the inputs carry the block's margins with its 5%
OCV derates applied, because the top cannot derate inside the block. The
clock-to-output tables are nominal, and the top's own derates apply to them
as to any cell. Every arc counts from the pin, so the top's driver at the
``clk`` and ``reg_clk`` pins and at the inputs adds to it in the usual way.
The arcs hold for the clock slew that a BUFx2 gives at the clock pins
(25 ps on ``clk`` and 43 ps on ``reg_clk`` at SS). ``rst_n``, ``reg_rst_n``
and ``scan_en`` are bounded by a 1 ns maximum delay inside the block, which a
model cannot carry, and keep the nominal arcs that ``write_timing_model``
gives them. The top should constrain them as the block does.

``scripts/model_check.tcl`` times the views in a wrapper with the hand-off
SDC and the specification's 5% derates, and compares each sampled port
with the block's own timing on the extracted routes. On the final
database of run 17 the two agree within 2.0 ps at SS and 1.0 ps at FF
(2.0 and 1.1 ps in runs 9 and 10, run record "Timing model against the
block").

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both are asynchronous, active low, and enter through two-flop synchronizers,
``rst_n`` on ``clk`` and ``reg_rst_n`` on ``reg_clk``. ``reg_rst_n`` also
passes a synchronizer on ``clk``, because it resets the core side of the
register handshake. Both clocks must run while either reset is low.
``rst_n`` must stay low for at least two ``clk`` cycles and ``reg_rst_n`` for
at least two cycles of the slower clock. Each acts two to three cycles after
its edge, and the 13 memories keep their contents through both.

The two may be released in either order. The interface specification,
section "Resets", gives the outcome of each reset alone and of both, among
them a register request that meets a core reset, which waits and is
performed once after it. After a core reset both streams restart at a layer
boundary, and the host must start a new sequence if a token-layer was
abandoned. At power-up we assert both with the clocks running.
``scan_en`` must be low for at least one ``clk`` edge before it first rises,
because that edge clears the shift rotation.

Scan
----

``scan_en`` selects shift mode and may change only while no token-layer is in
progress and the test clock is stopped low. Its path inside the block is
bounded at 1 ns. After each change the test clock must stay low for that
time plus the chip's delay to the pin. Counting the first ``clk`` edge
after ``scan_en`` rises as edge 0, edge k pulses group k mod 4. The first
edge thus clocks group 0. ``scan_group`` shows the group that the next edge
will clock, and it reads 0 in functional mode. While ``scan_en`` is high, all
memory chip enables are held low and the memories keep their contents.
Shifting overwrites the scanned flip-flops, and ``rst_n`` must be applied
after shift mode and before the next transfer.

There are 16 chains, four in each group, and chain n (``scan_in[n]`` to
``scan_out[n]``) lies in group n / 4. The scan stage (``flow/scan.tcl``) cuts
each group's flip-flops into four strips of equal count and logs each length
in a line ``Chain n (group g): N flops``. Each stage inverts, because the
scan flip-flop's only output is QN, and a chain of odd length inverts its
data end to end. The synchronizers, the rotation counter and the
``reg_clk`` flip-flops are not scanned.

.. table:: Scan groups in run 17 (its scan stage's log)

   =====  ========  =============  ==========  ==================
   Group  Chains    Clock          Flip-flops  Chain lengths
   =====  ========  =============  ==========  ==================
   0      0 to 3    ``scan_clk0``  2,099       524, 525, 525, 525
   1      4 to 7    ``scan_clk1``  2,082       520, 521, 520, 521
   2      8 to 11   ``scan_clk2``  2,538       634, 635, 634, 635
   3      12 to 15  ``scan_clk3``  2,447       611, 612, 612, 612
   =====  ========  =============  ==========  ==================

``scan_in[n]`` and ``scan_out[n]`` have 1.0 ns in and out against the clock
of their group, taken at its mean arrival, and ``scan_group`` has 1.0 ns out
against ``clk``, each against its clock at the reference register above. The chip launches ``scan_in[n]`` from the test-clock edge
that pulses group n / 4, and the block captures it on that group's next
edge, 10 ns later. ``scan_out[n]`` changes after the group's edge and is
captured by the chip on the group's next edge.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk`` (100 MHz, asynchronous to ``clk``), with a 16-bit byte address
and 32-bit data. The requester holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high. The engine performs the
access once in the core domain and raises ``reg_ack``, and read data are
valid while ``reg_ack`` is high. The handshake, its latency and the register
map are given in the interface specification, section "Register port". The
chip's side has 4 ns of the 10 ns cycle in each direction.

Power
-----

The supply pins of the abstract are the block's M9 straps. Each rail runs
in bundles of three 1.8 um vertical straps 4 um apart, centred under its bump
columns, over the height of the core. ``flow/pdn.tcl`` places the bump array
at a 50 um pitch for each rail, centred on the die. VDD and VSS share the
bump rows and alternate along them, with VSS 25 um to the right of VDD. M8
carries both rails at every bump row and halfway between the rows.

.. table:: Bump centres assumed by flow/pdn.tcl

   ====  ==========================================  ==============================  =====
   Rail  x                                           y                               Bumps
   ====  ==========================================  ==============================  =====
   VDD   12.19, 62.19, 112.19, 162.19, 212.19,       16.80, 66.80, 116.80, 166.80    24
         262.19
   VSS   37.19, 87.19, 137.19, 187.19, 237.19        16.80, 66.80, 116.80, 166.80    20
   ====  ==========================================  ==============================  =====

A bump must land on its rail's M9 bundle, and the chip has to place the
block with its bump lattice on these x positions. The IR analysis feeds each
rail at these bumps, along each bump's 16 um pad, and the block's drop
figures hold only for this placement in y as well.

.. table:: Power of the two workloads, runs 10 and 11 (the layout of run 9), signoff's power check at the typical corner, 0.7 V

   =========================================================  ===============  =====================  ================  =====================
   Workload                                                   Standard cells   Kit models' macros     Specification's   Total
                                                                                                      SRAM figures
   =========================================================  ===============  =====================  ================  =====================
   functional, sustained projection (``test=workload``)       24.21 mW         40.68 mW               17.40 mW          82.28 mW (sign-off)
   at the specification's SRAM figures                        24.21 mW                                17.40 mW          41.61 mW
   shift, all 16 chains, all macros idle                      6.46 mW          5.99 mW                0.65 mW           13.10 mW (sign-off)
   at the specification's SRAM figures                        6.46 mW                                 0.65 mW           7.11 mW
   =========================================================  ===============  =====================  ================  =====================

There are two power figures for each workload, and they serve different
ends. ``signoff`` adds the specification's SRAM figures (1.5 mW for each
256x128 or 64x256 macro and 0.8 mW for each 1R1W at full access, 0.05 mW
idle) to the power that the kit's macro models already give. The sign-off
figure counts both, and the IR drop below rests on it, so the drop is
pessimistic. The figure at the specification's SRAM figures replaces the
kit models' macro power by the specification's alone and is the one to
budget the chip with. For 32 engines in the sustained workload that is
about 1.33 W, against 2.63 W from the sign-off figure.

Release 1.1 gates the clocks of the registers that hold and lowers the
standard cells' share. Its figures come from its release run 17
(commit 87eb808, run record "Run 17: release 1.1"), beside release 1.0.1's
run 11.

.. table:: Power of the two workloads, release 1.1 (run 17) beside release 1.0.1 (run 11)

   ====================================  ===============  ===============  ===================  ================
   Workload, release                     Standard cells   Sign-off total   At the               Run
                                                                           specification's
                                                                           SRAM figures
   ====================================  ===============  ===============  ===================  ================
   functional, release 1.1               18.04 mW         76.12 mW         35.44 mW             17
   functional, release 1.0.1             24.21 mW         82.28 mW         41.61 mW             11
   shift, release 1.1                    6.46 mW          13.09 mW         7.11 mW              17
   shift, release 1.0.1                  6.46 mW          13.10 mW         7.11 mW              11
   ====================================  ===============  ===============  ===================  ================

For 32 engines in the sustained workload, release 1.1 comes to about
1.13 W at the specification's SRAM figures, against 1.33 W for 1.0.1.

The split comes from signoff's per-instance power report of the release
run (``power/instances.tsv`` in its output folder). Its 13 macro rows hold
the kit models' internal and leakage power. Everything else in it is
standard cells, fill and taps. The specification's figures are added on
top by the configuration (``signoff/wkv_engine.func.toml`` and
``signoff/wkv_engine.shift.toml``).

The kit models give each register file (the two parameter memories and the
results memory) 4.84 mW of internal power and 0.13 mW of leakage in the
functional workload, 6 times the specification's 0.8 mW, and each 256x128
or 64x256 macro 2.42 mW and 0.13 mW against 1.5 mW. In the sign-off count a
register file therefore draws 5.77 mW, more than a 256x128 macro (4.05 mW)
on a fifth of its area. This is why the worst drop of both rails lies at the
parameter memories in the south-east: 11.91 mV on VSS and 9.70 mV on VDD at
their supply nodes, and 9.07 mV and 7.76 mV at the results memory, where
the ten larger macros see 2.3 to 4.2 mV. More than 20 um from the register
files the worst drop is 7.87 mV on VSS (1.12%) and 5.03 mV on VDD (0.72%),
at standard cells. About 4 mV on VSS and 4.7 mV on VDD of the worst drop,
0.6 to 0.7 points of the 1.70% and 1.39%, is therefore the register files'
own hot spot, and 86% of their current comes from the kit models. Static
drop is linear in current, so at the specification's 0.8 mW the hot spot
would shrink to about a seventh, and the block's worst drop would be set by
the standard cells, at most about 1.1% on VSS and 0.7% on VDD, since the
other macros' currents would fall as well. That last figure is scaled from the
sign-off solution, not solved, because the sign-off command always counts
the kit models' macro power.

The specification allows a static drop of 3% of the supply on each rail at
1.25 times the heavier workload, which is the functional one (section "Power
grid and IR drop"). In a hierarchy the drops of the levels add, and that
limit is shared between them. The block's share is its worst rail's drop at
the functional workload's power times 1.25, since static drop scales with
current. What remains of the 3% is left to the package, the bumps and the
levels above.

.. table:: Static IR drop of the block and what is left to the levels above

   =======================================  ===========  ===========  ======================  ===========
   Grid, run                                VDD          VSS          Block's share (x 1.25)  Left above
   =======================================  ===========  ===========  ======================  ===========
   run 17 (release 1.1)                     1.38%        1.69%        2.12%                   0.88%
   run 9                                    1.39%        1.70%        2.13%                   0.87%
   present grid, trial on run 7's database  1.34%        1.44%        1.80%                   1.20%
   grid of run 7                            2.06%        4.79%        5.98%                   none
   =======================================  ===========  ===========  ======================  ===========

The trial is in the run record "Flow fixes after run 6, and the trials that
decided them", section "After run 7: the grid at the north edge and over the
register files". The grid of run 7 missed the limit on VSS and has changed
since. The block's sign-off holds each workload's drop to 2.4% at that
workload's power, which is the whole 3% at 1.25 times. The chip's share
must come out of it.

Keep-outs and the abstract
--------------------------

Inside the block, rows stop 3 um beside and 2 um above and below each macro,
to keep the macros' M4 pins clear. M8 and M9 carry power only over the whole
block. The abstract is written with ``write_abstract_lef
-bloat_occupied_layers``. It obstructs each layer that the block uses, over
the whole block. The block uses M1 to M9, and no chip wire can cross it.
Feedthroughs must go around it, and the chip connects to it only at its
signal pins and its M9 supply straps.

What is an estimate
-------------------

Every macro has a typical timing view only (clock to output 218 ps, setup
and hold 50 ps), which is read at both SS and FF with a 10% derate. The
figures that rest on it (paths into and out of the macros, the macros' clock
offsets and hold repair) are estimates. No port path passes a macro, and the
port timing of the models does not rest on it. The sign-off SRAM power is the
specification's figures added to the macro power that the kit's models
give, so the sign-off power and IR figures are pessimistic estimates. The
power at the specification's SRAM figures alone is given in section
"Power". The bump positions assume the chip's bump grid as the
specification gives it, a 50 um pitch over the block. The arrangement of the
two rails on it is the block's choice and has to be agreed with the chip's
bump map.
