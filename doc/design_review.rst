Design review
=============

Each row is a case that was worked through the plan and broke it, with the
change that the plan now carries and the test or run that covers it. Cases
R1 to R11 were found before design work began, and S1 to S6 in the second
review. Tests are runs of ``wkv_engine_tb`` selected by ``+test=``, and of
the flow-control bench ``wkv_flow_control_tb`` where that is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a sequence start with pp at -128.0 and w = 0.5, pp - w wraps in 16
       bits to about +127.5, so bb becomes 0 and the next token has no
       denominator. u + k = 3.0 + 126.0 wraps to -127.0 and loses the
       current token.
     - high
     - An empty-state flag (start bit or bad layer index) replaces the
       stored words with e1 = 0, e2 = 1, f1 = 0, f2 = 1 and p2 = k, and no
       value of pp stands for empty. Exponent arguments are formed in 18
       bits, where they cannot wrap.
     - ``test=extremes`` (sequence start with extreme u, k and w, and the
       token after it)
   * - R2
     - A bank read is used in two cycles, but a write to the same bank may
       fall in the second one and the macro output changes on every enabled
       edge. Near the layer end the second half-beat would be stale.
     - high
     - The whole 256-bit word is registered in the cycle after the read.
       The project's macro models drive X on the read data after any cycle
       that is not a read.
     - ``test=gaps`` with the X-driving macro models
   * - R3
     - With ``scan_en`` held at 0 every root gate has a constant enable,
       OpenSTA passes no clock edge through it, and the flow would time no
       register in any group.
     - high
     - The flow's SDC leaves ``scan_en`` free, which also lets the flow
       repair shift hold. Only the sign-off modes set it (see S2).
     - CI global placement (fails on an unconstrained endpoint), and
       ``signoff --early`` in both modes
   * - R4
     - A 10 ns core reset while a read is acknowledged clears the core side,
       which then sees the synchronized request still high, performs the
       read again and answers the next request with its data. Every later
       access is one behind.
     - high
     - The core side of the handshake is reset by ``reg_rst_n`` synchronized
       to ``clk``, so a core reset neither repeats nor drops an access. A
       request raised during a core reset is performed once, after it.
     - ``test=reset_core`` and ``test=reset_reg`` (each reset in every
       phase of the handshake, with an access in the first cycle after it)
   * - R5
     - The 2,314 macro input pins need about five hold buffers each against
       55 ps of derated macro hold when the macro clock arrives up to 80 ps
       late. That is about 675 um2, over 10% of the cell area before any
       shift fix.
     - high
     - Macro clock pins were planned 20 to 40 ps before their launching
       registers. The skew limit, which counts the macro pins, leaves room
       for that at only 2 of 16 pins in run 9, so the macros are hung at
       their launching registers' mean, and the core is sized for the
       measured growth, hold buffers included.
     - the project's hold-buffer script after the tree and after routing,
       by endpoint kind (run 9: 7,410 buffers, 5.39% of the cell area,
       about 4,500 of them at macro inputs), and the clock report's macro
       offsets
   * - R6
     - A root gate and a unit gate in series add about 136 ps to a 300 ps
       gate-free tree, giving about 436 ps against the 350 ps insertion
       limit.
     - high
     - Unit gates are used only where a unit idles most of the time, and
       each one replaces a leaf buffer. The budget is 300 ps (60 ps root
       gate, 180 ps trunk on M6 and M7, 60 ps leaves).
     - the project's insertion and skew script, both modes
   * - R7
     - With the weight banks in N or FN, read data leaves at the bottom of
       the pin edge and write data enters above it. About 1,024 nets then
       cross each channel and take about 80% of its vertical tracks.
     - high
     - The left bank of each pair is placed S and the right one FS, with
       the read pins at the top facing the lanes. No macro is rotated by 90
       degrees.
     - floorplan check in CI (orientation and pin sides)
   * - R8
     - With 7 lanes, 10 groups give 30 passes and 15,360 cycles, and 6
       lanes give 16,896, not 8/LANES times 12,288. Both exceed 14,400.
     - medium
     - The plan gives the real formula and keeps LANES at 8. A lower count
       would be taken only with the miss listed.
     - ``test=workload`` (``layer_cycles`` against the specification's
       limit)
   * - R9
     - With ``out_ready`` low and the skid buffer full, group g's v-phase
       stops while the projection goes on. Group g + 1's k-phase needs the
       same storage and at 64 cycles a channel never catches up, so the
       tail grows far past 40 cycles.
     - medium
     - The k-phase takes at most 32 cycles a channel and a group's
       write-back precedes the next group's state read. With the v-phase on
       group g the projection may finish group g + 1 and waits before the
       receptance pass of group g + 2, and the layer's last value pass
       waits until the v-phase has issued group 6, so that group 7's
       k-phase runs during that pass and the tail stays at 29 cycles.
     - ``test=out_stall`` (``out_ready`` low for more than one group, in
       mid-layer and at the layer end), and ``test=tail_stall`` of the
       flow-control bench (stalls that end 39 to 190 cycles before the
       last weight beat)
   * - R10
     - After one lost beat the engine flags the early ``wgt_tlast`` but
       keeps counting, takes the next layer's first parameter beat as a
       weight, and every later layer is off by one with no new error. A
       layer index of 24 addresses a state macro that does not exist.
     - medium
     - The beat count restarts on ``wgt_tlast``, missing weights count as
       zero and extra beats are dropped. An index above 23 runs with an
       empty state and no state access. After a core reset both streams
       restart at a layer boundary.
     - ``test=errors`` (early and late ``wgt_tlast`` and a bad layer index,
       each followed by a clean checked layer), ``test=reset_core``
   * - R11
     - With an 8-beat fill cap and one operation per stage, the last weight
       beat reaches the output register 36 to 39 cycles after it is
       accepted, one stage short of the 40-cycle limit.
     - medium
     - The dequantizer sits beside the recurrence and works in output
       order, v goes straight to the v-phase, and the tail is counted cycle
       by cycle in the plan. The 4-beat fill cap first chosen here was
       replaced by S6.
     - ``test=workload`` (``tail_cycles`` against the specification's limit
       of 40)
   * - S1
     - In a long sequence with little decay bb grows by up to one a token,
       so the 24-bit aa and bb overflow.
     - high
     - When the new bb would reach 16, the k-phase halves f1 and f2 and adds
       ln 2 (177 in Q8.8) to pp. bb is UQ4.20 and aa Q12.12, so the first
       halving comes after about 16 tokens.
     - ``test=extremes`` (bb halving over a long sequence)
   * - S2
     - Case analysis on ``scan_en`` in sign-off would stop the clock at the
       root gates in ``func`` and at the unit gates in ``shift``, leaving
       their registers untimed under a clean-looking report.
     - high
     - In both sign-off modes the case analysis is set on the data loads of
       ``scan_en`` only, never on a clock-gate enable. A script fails if any
       register or macro clock pin has no clock.
     - sign-off timing in ``func`` and ``shift``, and the flow's
       unclocked-register check
   * - S3
     - Two sections of the plan gave different rules for stopping the
       projection while the output is blocked, so the tail after a long
       stall was not defined.
     - medium
     - The plan's recurrence section gives the two rules that remain: with
       the v-phase on group g the projection waits before the receptance
       pass of group g + 2, and the layer's last value pass waits until the
       v-phase has issued group 6.
     - ``test=out_stall`` (the tail after a long stall), and
       ``test=tail_stall`` of the flow-control bench
   * - S4
     - A framing error found late in a layer cannot undo the write-back of
       the groups already written, so the layer's write-back cannot be
       suppressed as a whole.
     - medium
     - Groups written before the error is seen keep their new state, later
       groups keep the old one, and the host must start a new sequence. The
       interface specification states this.
     - ``test=errors``
   * - S5
     - The scan ports are timed to group clocks made inside the block, with
       no clock or phase at the boundary, and the text and the constraints
       counted the group edges differently.
     - medium
     - The first edge after ``scan_en`` rises clocks group 0 in the text
       and in the SDC alike. A new output ``scan_group[1:0]`` shows the
       group of the next edge.
     - the project's scan shift simulation, and the shift-mode SDC
   * - S6
     - A fill cap of 4 beats over the last 256 weight beats cannot keep
       full rate, because the loop from acceptance to use takes about five
       cycles plus a registered ``wgt_tready``. The layer would exceed
       14,400 cycles.
     - high
     - The cap is 8 beats, and the tail was recounted.
     - ``test=workload`` (``layer_cycles`` and ``tail_cycles``)

Release 1.1
-----------

The clock gating of release 1.1 (specification, "Clock gating") was
reviewed in the same way against the requirements, the gating plan and the
design of release 1.0. Cases G1 to G5 were found before the RTL changed.
G6 was found while the gates were written, and G7 by run 12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 33 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - One gate for a whole recurrence hold slot, with the slot's
       multiplexers removed. The slot's 187 bits load at steps 9, 17, 18,
       20 and 22, and at step 22 the shared multiplier holds ea x rc, so
       ``hold_fa`` takes it instead of f1 x aa and every aa written back
       is wrong from a sequence's second token on. The dequantizer's scale
       register (low half at fetch step 2, high half at step 3) fails the
       same way.
     - high
     - One gate for each load step of each slot (40 gates) and one for
       each half of the scale register. A gate that is open over a window
       of steps serves only registers that keep their own step select.
     - ``test=sequence`` and ``test=workload`` on the RTL and the netlist
   * - G2
     - A gate opened by a unit's activity window. A beat taken in cycle D
       reaches a lane's operands at D + 3, its products at D + 4, its sum
       at D + 5 and the accumulator at D + 6, while ``running`` falls at
       D + 1, so the last beats of a layer never reach the accumulator.
       The v-phase's look-ahead ``next_e2`` and ``next_f2`` load before the
       k-phase writes the slot, so a window would give channel 8g the
       previous group's values.
     - high
     - Each stage is gated by the valid of the beat that it loads
       (``stage_valid[3]`` to ``[5]`` and ``accumulate`` in the lanes, the
       stage valids in the v-phase and the dequantizer). The look-ahead
       registers stay ungated.
     - ``test=workload``, ``test=stalls``, ``test=out_stall`` and
       ``test=gaps``
   * - G3
     - The planned 18.0 mW is below what the gates can reach. A flop that
       holds costs about 0.54 uW of clock edge in the typical library and
       at most about 0.65 uW of tree, so even a generous count of the
       units gives about 18.3 mW, and 17.3 mW only with the weight
       buffer's write slots and read registers gated by their loads.
     - medium
     - The target is 19.0 mW, a goal of the functional configuration. The
       saving is derived item by item from release 1.0's per-instance
       power (specification, "Clock gating").
     - signoff's power of the release run (goal
       ``standard_cell_power_mw``)
   * - G4
     - A registered enable that holds a gate open during reset is still 1
       in the first cycle after the internal reset falls. A register
       loaded at reset behind it (such as the layer cycle counters) then
       takes the free-running timer in that extra edge, and from a
       four-state start reads X.
     - medium
     - No enable is registered, so the plan's rule for a registered enable
       (its reset term from the reset synchronizer's first stage) has
       nothing to apply to. Every enable comes from registers that the
       reset clears, so every gate is closed from the reset's first edge
       to the first cycle after it, and no gated register has a reset
       term. The register file and sequencer are not gated.
     - ``test=reset_core`` and ``test=reset_reg``, and the four-state run,
       which reads every register as the first access after each reset,
       both resets together and each alone
   * - G5
     - The tree stage places each macro clock tap from the mean arrival of
       the registers that launch into the macro and stops when no ungated
       register does. Gating the dequantizer as a unit leaves the results
       macro's write port with none, and a mean over gated launchers moves
       the tap and the macro-input hold buffers.
     - low
     - No register that launches into a macro port is gated, and no gate
       drives a macro clock pin. The 16 offsets and the macro-input hold
       buffers are measured again on the first tree of 1.1.
     - the clock report and the hold-buffer report of the first 1.1 run,
       against release 1.0's
   * - G6
     - The gating plan lists the weight buffer's write slots for gating by
       their load condition (one load in four cycles). The slots are the
       write-data registers of the four banks, so G5's rule forbids it.
     - low
     - The write slots stay ungated. The saving forgone is about 1.2 mW,
       which leaves about 1 mW of margin under 19.0 mW in the estimate.
     - signoff's power of the release run
   * - G7
     - After a shift the flops hold scan data, and the core reset reaches
       the logic two group 3 edges after ``rst_n`` falls. At the first
       functional edge the scanned memory enables can write a memory
       with scan data. In run 12 the shift workload (4,400 edges) then
       read a wrong state word for channels 16 and 17 of the next token.
       Release 1.0's RTL has the same exposure, and its chain order
       happened to write no word in use.
     - high
     - The core reset synchronizer is cleared while ``scan_en`` is high,
       and every memory's enables are held low while ``scan_en`` is high
       or the core is in reset.
     - the shift workload ``test=scan +shift_edges=4400`` on the netlist:
       it failed on the scan-stitched netlist of commit 46c49ca and passed
       with the fix, and on the final netlist of release 1.1's run 17
       (``BENCH PASS`` in the shift power workload)
