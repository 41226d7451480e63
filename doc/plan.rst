wkv_engine specification
========================

wkv_engine is the time-mix (WKV) engine of an RWKV-style language-model
accelerator that carries 32 copies of it. Each copy owns a 64-channel slice
of a 2,048-wide, 24-layer model. For every token and layer it takes the
activation broadcast, interpolates the receptance, key and value inputs,
projects them with INT8 weights streamed from the shared buffer, runs the
WKV recurrence on its 64 channels and sends the receptance-gated results
out. It is one flat block in ASAP7, clocked at 900 MHz, with 13 SRAM
macros and staggered-shift scan.

The ports, stream formats, registers and error rules are given in the
interface specification, and every arithmetic step in "Number formats and
arithmetic" below.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - core clock ``clk``
     - 1,111 ps, setup at SS 0.63 V 100 C, hold at SS and FF
   * - projection work per token-layer
     - 3 matrices x 64 rows x 2,048 inputs = 393,216 INT8 MACs
   * - projection array
     - LANES = 8 lanes of 4 MACs, one 256-bit weight beat a cycle
   * - projection time
     - 3 x 8 passes of 512 cycles = 12,288 cycles
   * - broadcast
     - 1 header beat and 2,048 channel beats
   * - token-layer time
     - about 14,380 cycles, limit 14,400
   * - tail, last weight beat to last output beat
     - 32 cycles planned, limit 40

LANES stays 8. With 7 lanes, ceil(64/7) = 10 groups make 30 passes and
15,360 cycles, and with 6 lanes 16,896. Both miss the 14,400-cycle limit,
so fewer lanes would only be chosen, with the miss listed, if the 8-lane
design were far above its planned size. It is 29% above it, mostly outside
the lanes (see "Size"), so LANES stays 8.

Operation of one token-layer
----------------------------

A token-layer starts when the engine accepts a header. The 2,048 channel
beats follow at one a cycle, and the token-shift unit turns each into three
INT8 inputs that it packs, sixteen at a time, into the receptance, key and
value input memories. The weight stream runs independently. Its 20
parameter beats go to the parameter memory of the layer, and its weight
beats fill a 256-beat buffer ahead of the projection.

When the last input word is written the projection starts. For each group g
of eight output channels (8g to 8g + 7) it runs a receptance pass, a key
pass and a value pass of 512 cycles each. In every cycle the eight lanes
take one weight beat, four INT8 weights each, and the same four INT8 inputs
from the current input memory, and each lane accumulates the row 8g + i of
the current matrix. At the end of a pass the eight sums are copied to
result registers, so the next pass starts without a bubble.

The dequantizer turns each pass's eight sums into Q8.8 values, in output
order, and stores r and k in the results memory. During the value pass of
group g the k-phase of the recurrence reads r, k and the group's state and
prepares everything that does not depend on v, at most 32 cycles a channel.
When the group's v values arrive, the v-phase finishes one channel a cycle.
It forms the gated result and the new numerator, writes the state back and
passes the result to the output unit, which packs four BF16 results into
each 64-bit output beat.

The token-layer ends when its 16th output beat is accepted. Only then is
the next header accepted, so at most one token-layer is in progress.

Token-layer timing
------------------

The header is accepted in cycle 0 and the 2,048 channel beats in cycles 1
to 2,048. The token-shift pipeline (input register, seven stages and the
memory write) writes the last input words in cycle 2,056. The projection
takes its first weight beat in cycle 2,057, and the 24 passes then run back
to back, so the last weight beat is taken in cycle 14,344. The last pass
ends in cycle 14,351 and the last output beat is accepted in cycle 14,370,
30 cycles inside the limit of 14,400. The workload run measures exactly
14,370.

The tail runs from the acceptance of the layer's last weight beat (cycle t)
to the acceptance of its last output beat. It is counted below with
``out_ready`` high. The planned 32 cycles come out as 29.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - t + 1
     - the beat is in the ingress register and completes its pair, which
       goes into its bank's write register
   * - t + 2
     - bank write, and the pair's first beat is taken from the write
       register
   * - t + 3
     - bank read, and the last beat is taken
   * - t + 4
     - the 256-bit read word is registered
   * - t + 5, t + 6
     - the two half-beats reach the lane operand registers
   * - t + 7
     - products registered
   * - t + 8
     - four-way sum registered
   * - t + 9
     - accumulator and result registers loaded
   * - t + 10
     - ``pass_done`` of group 7's value pass
   * - t + 10 to t + 17
     - the dequantizer selects lanes 0 to 7 in turn (scales fetched in
       advance)
   * - t + 18
     - product tree of acc x M for lane 7, with sign and rounding terms
   * - t + 19
     - 49-bit add, split at bit 25
   * - t + 20
     - upper half chosen, shift and saturation. v goes to the v-phase and
       the results memory.
   * - t + 21
     - product trees for e2 x v and f2 x v + fa
   * - t + 22
     - e2 x v shifted, and the new aa added
   * - t + 23
     - product tree for num x rc, and the new aa saturated
   * - t + 24
     - add, keeping bits 48 to 26. The state word of channels 62 and 63 is
       written in the next cycle.
   * - t + 25
     - y saturated, sign split off
   * - t + 26
     - product tree for abs(y) x sr
   * - t + 27
     - add gives abs(o)
   * - t + 28
     - BF16 conversion, the last beat is loaded into the port register
   * - t + 29
     - ``out_valid`` high and the beat accepted

The fill cap fixes the first three cycles. A beat held longer in the buffer
would add to them one for one, which is why the cap is the smallest that
keeps full rate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``wkv_token_shift``
     - activation skid buffer, header decode, per-channel interpolation and
       INT8 quantization, packing and writes to the three input memories
   * - ``wkv_weight_buffer``
     - weight-stream ingress, framing check, parameter writes, the four
       weight banks and the fill cap
   * - ``wkv_projection``, ``wkv_lane``
     - input read register and its two broadcast copies, eight lanes of
       four multiply-accumulates
   * - ``wkv_dequant``
     - serial conversion of pass results to Q8.8, results memory writes
   * - ``wkv_recurrence``
     - k-phase and v-phase of the WKV update, state memories, with
       ``wkv_exp``, ``wkv_recip`` and ``wkv_sigmoid``
   * - ``wkv_output``
     - BF16 conversion, packing, output skid buffer
   * - ``wkv_backend``
     - the dequantizer, recurrence and output with their memories
   * - ``wkv_sequencer``
     - token-layer tracking, layer matching between the two streams, error
       flags, projection start and pass boundaries
   * - ``wkv_reg_port``, ``wkv_regs``
     - register handshake across ``reg_clk`` and ``clk``, register file
   * - ``wkv_clock``
     - four root clock gates and the shift rotation counter
   * - wrappers
     - ``wkv_mem_256x128``, ``wkv_mem_64x256``, ``wkv_mem_128x64``,
       ``wkv_mem_64x64``, ``wkv_clock_gate``, ``wkv_sync``,
       ``wkv_reset_sync``

Every unit is pipelined for 1,111 ps at the slow corner, with scan flops,
5% OCV derates and 30 ps of uncertainty included. As a rule a stage holds
one arithmetic operation of about 16 bits, one macro access or one long
wire.

Weight buffer
~~~~~~~~~~~~~

The four 64x256 banks are split by array half. Banks 0 and 1 hold the low
128 bits of each beat (lanes 0 to 3) and banks 2 and 3 the high 128 bits
(lanes 4 to 7). A bank word holds the half-beats of two consecutive beats,
and pairs of beats alternate between the two banks of a pair. At full rate
a bank therefore sees one write and one read in four cycles. Where a write
and a read meet in one bank and cycle, the read goes first and the write
waits in a two-entry skid. A read's whole 256-bit word is registered in the
cycle after the read and both half-beats are used from that register,
because a macro's read output is only valid in that cycle. The memory
models drive X on the read output after any cycle that is not a read, so a
design that relied on it would fail the bench.

The ingress decides ``wgt_tready`` for the next cycle from the beat that
the port transfers in the current one, so ``wgt_tvalid`` feeds the
``wgt_tready`` register through two gates. A ready that was high with no
beat offered therefore stays high, which any source pattern needs. With
``wgt_tready`` computed from registers alone, it had to fall after every
high cycle while a parameter beat was due, and a source that offered only
in the low cycles was never served. The sequencer's ``act_ready`` is made
in the same way before the last channel beat.

The buffer holds up to 256 beats, so the weight stream can run ahead while
the broadcast is still arriving. Near a layer's end the fill is capped, so
the last beat is used within a fixed, short time of its acceptance. The cap
is set by the loop from acceptance to use. A beat taken at cycle t sits in
the ingress register at t + 1, its pair is written to the bank at t + 2 (in
the same cycle the projection may take the pair's first beat through the
write register), and the bank is read at t + 3. The cap counts the beats
held between acceptance and use, the one in the ingress register, one
accepted in the current cycle and the new one. At full rate that is
2 + 1 + 1 + 1 = 5, so 5 is the smallest cap that keeps full rate, and it
applies to the last 256 weight beats, from weight beat 12,032. A cap of 4
would cost a fifth of the rate over the last 256 beats and push the
token-layer past 14,400 cycles. Each beat above 5 adds a cycle to the
tail.

Where the plan speaks of a two-entry skid for writes that meet a read, the
design uses one write register for each bank, holding one pair. A read has
priority, and a pair then waits at most one cycle.

Recurrence
~~~~~~~~~~

The k-phase uses one time-shared exponential unit, one reciprocal unit and
one sigmoid unit, and needs 28 cycles a channel, less than half the 64 it
has during a value pass. It can therefore catch up after a stall. Its
results are held for one group. The plan's second set would never be used,
because a group's state write-back must precede the next group's state read
anyway, and dropping it saves about 1,500 flip-flops.

Two rules hold the projection at a pass boundary while the v-phase is
behind (because ``out_ready`` is held low). With the v-phase on group g,
the projection may finish group g + 1 and then waits before the receptance
pass of group g + 2, so that no result still needed in the results memory
is overwritten. The layer's last pass, the value pass of group 7, also
waits until the v-phase has issued every channel of group 6. The k-phase
of group 7 can start only then and takes about 224 cycles, so it runs
during that pass as it does without a stall, and the tail after the last
weight beat is the 29 cycles of the table above whenever ``out_ready`` is
high from the last weight beat on. While the projection waits, the weight
stream can still fill the buffer, which holds less than a pass, so the
layer's last weight beats are accepted only after the wait. A wait at a
pass boundary does not count in ``WEIGHT_STALLS``. After a stall the
v-phase reads v back from the results memory instead of taking it from the
dequantizer.

For example, take ``out_ready`` low from the edge after a layer's output
beat 10 (group 5) up to 14,302 cycles after its header, and high from then
on. The v-phase then waits for output space in group 6, so the value pass
of group 7 waits too. Once the stall ends, the v-phase finishes group 6,
the last pass starts, and its last weight beat is accepted 511 cycles
later. The layer's last output beat follows 29 cycles after that beat, and
the layer takes 14,842 cycles from its header (run ``test=tail_stall`` of
the flow-control bench, ``tests/flow_control_tb.sv``).

The state write-back of a group is allowed or stopped as a whole, by the
framing state at the group's first state word. With an empty state no state
word is read at all.

A sequence start, or a header with a layer index above 23, marks the state
empty. The k-phase then ignores the stored words and uses e1 = 0, e2 = 1,
f1 = 0, f2 = 1 and p2 = k, so the output is sigma(r) x v and the new state
is {v, 1, k}. No sentinel value of pp stands for the empty state.

In a long sequence with little decay, bb grows by up to one a token. When
the new bb would reach 16, the k-phase halves f1 and f2 and adds ln 2 to the
new pp, which leaves the represented state unchanged. aa needs no test of
its own, since aa / bb is a weighted mean of the v values.

.. include:: arithmetic.rst

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Instances
     - Macro
     - Organisation
   * - 3 input (r, k, v)
     - fakeram_256x128
     - two halves of 128 words, alternating by layer order. Word
       ``128h + c/16`` holds channels c to c + 15 of half h, channel c in
       byte ``c mod 16``.
   * - 4 weight banks
     - fakeram7_64x256
     - banks 0 and 1 low half-beats, 2 and 3 high half-beats. A word holds
       the half-beats of two consecutive beats.
   * - 2 parameters
     - fakeregfile_128x64
     - one macro for each layer-order half. Word ``4b + j`` holds bits
       ``64j+63:64j`` of parameter beat b, so w of channel c is in word
       ``c/4``, u in word ``16 + c/4`` and the scale of row R in word
       ``32 + R/4``, each in field ``c mod 4`` or ``R mod 4``.
   * - 1 results
     - fakeregfile_64x64
     - one word a channel, r in bits 15:0, k in 31:16 and v in 47:32,
       written by mask
   * - 3 state
     - fakeram_256x128
     - macro ``layer / 8``, word ``(layer mod 8) x 32 + channel / 2``, the
       even channel in bits 63:0 and the odd one in 127:64. Within a
       channel, aa in bits 63:40, bb in 39:16 and pp in 15:0.

That is 13 macros, 16 macro clock pins and 15,447 um\ :sup:`2` of macro
area. The state exactly fills its three macros (24 x 64 x 64 bits). Every
macro has only a typical timing view (clock to output 218 ps, setup and
hold 50 ps), so it carries a 10% derate and its timing figures are
estimates. The pins of every macro lie on M4 along its left edge, read data
at the bottom, write data in the middle and address and control at the top.
While ``scan_en`` is high every chip enable is held low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Clocks
   * - ``func``
     - ``clk`` 1,111 ps. ``reg_clk`` 10 ns, asynchronous to ``clk``.
   * - ``shift``
     - ``clk`` 2,500 ps (the 400 MHz test clock on the core pin).
       ``scan_clk0`` to ``scan_clk3`` generated at the four root gates,
       period 10 ns, rising edges 2.5 ns apart (edges 1 2 9, 3 4 11,
       5 6 13 and 7 8 15 of ``clk``). ``reg_clk`` 10 ns.

Four root clock gates sit at the clock root, one for each scan group. In
functional mode all four are open. While ``scan_en`` is high, a two-bit
counter on the ungated clock opens exactly one gate for each test-clock
edge. The first edge after ``scan_en`` rises pulses group 0, the next group
1, and so on, and the counter is brought out as ``scan_group`` so that the
chip's scan controller sees the phase at the boundary.

Unit clock gates stop the registers that hold: 117 of them, among them
the token-shift datapath gate and one on each lane's result register (see
"Clock gating"). Their test enables are tied to ``scan_en``, so they pass
every edge of their group in shift. Every gated clock, root or unit, rises
only at a rising edge of ``clk``, because a gate's latch holds its enable
while ``clk`` is high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Contents
   * - 0
     - token-shift unit, dequantizer, output, sequencer, register file, the
       three input memories and the write port of the results memory
   * - 1
     - lanes 0 to 3, weight banks 0 and 1, low half of the weight buffer,
       core side of the register port, write ports of the parameter
       memories
   * - 2
     - lanes 4 to 7, weight banks 2 and 3, high half of the weight buffer,
       v-phase of the recurrence and the state memories
   * - 3
     - k-phase of the recurrence with its exponential, reciprocal and
       sigmoid units, and the read ports of the results and parameter
       memories

There are 16 chains, four in each group, and a chain never leaves its
group, so every shift path launches and captures on the same group clock.
No chain ends on a synchronizer, and the synchronizers, the reset
synchronizers and the two counter flops are not scanned. Neither are the
register-port flops on ``reg_clk``.

Insertion delay is at most 350 ps and skew at most 80 ps in both modes,
measured to every flop of the four groups and to all 16 macro clock pins.
The plan was 300 ps of insertion: about 60 ps for the root gate, 180 ps of
trunk and branches on M6 and M7 in LVT buffers, and 60 ps at the leaves.
An LVT tree reached 395 ps at the slow corner, so the tree is built from
SLVT buffers and SLVT root gates (about 140 cells). The root gates stand
next to the ``clk`` pin, behind one port buffer, with nothing else between
the pin and the gates. The groups are balanced against each other by delay
cells in front of the faster groups' root gates, and leaves that arrive
more than 70 ps before the latest register get a delay cell of their own.
The tree as built is described in the run record "Clock tree insertion and
skew".

The plan placed the macro clock pins 20 to 40 ps before the registers
that launch into them, inside the skew window, so that hold repair at the
2,314 macro input pins (50 ps of hold, 55 ps derated) stays near one
buffer each. Each macro clock pin has its own buffer, hung on the tree two
levels above a register of its group whose clock arrives near the mean of
the registers that launch into the macro, after the groups are balanced.
The skew limit comes first, because it counts the macro clock pins too.
The launching registers of most macros arrive 40 to 50 ps before the
latest sink, so a macro 20 to 40 ps ahead of them would lie 60 to 90 ps
before the latest sink, and the skew window delays it. Measured on run
9's routed database (func, SS), two of the 16 pins lie in the range (the
parameter memories' write clocks, 39.6 and 35.3 ps ahead). The weight
banks and state memories lie within 9 ps of their registers, the input
memories 17 ps after to 15 ps ahead, and the parameter memories' read
clocks 32 and 38 ps after their 15 registers. Hold at every macro input
is met, and the hold buffers at the macro inputs are about 4,500 of 7,410,
at 5.39% of the cell area in all (run record "Run 9: make signoff on the
new outline").

There are three SDC files. The sign-off modes ``func`` and ``shift`` hold
``scan_en`` at 0 or 1 at its data loads (the scan flops' scan enables and
the memories' chip-enable gating), never at the clock gates' enables. In
OpenSTA a clock gate whose enable is held at 1 passes no rising edge, so a
case analysis on the port would leave the gated registers untimed with a
clean report. The flow's SDC leaves ``scan_en`` free, which also makes the
flow repair shift hold.

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain,
each through its own two-flop synchronizer, and everything behind them is
reset synchronously. The core synchronizer is also cleared while
``scan_en`` is high, and the memories' enables are held low while the core
is in reset, so the scan data left in the flops after a shift cannot write
a memory before the reset has reached the logic (review case G7). The core-side flops of the register handshake are
reset by ``reg_rst_n`` (synchronized to ``clk``), not by ``rst_n``. A core
reset alone therefore neither repeats nor loses a register access. The
effect of each reset is given in the interface specification, section
"Resets".

Size
----

The first synthesis of the full design gave 68,895 cells, and the present
RTL gives 62,654 (8,360 um2 of standard cells, 9,258 flip-flops), after
the back end was rebuilt around Booth product trees. Placed, with scan
flops and repair buffers but before the clock tree, the design holds 65,660
cells besides 8,601 taps, about 29% above the planned 51,000. The first
clock tree and its hold repair add about 6,000 more. The largest parts are
the recurrence (3,305 flip-flops, most of them the per-channel values that
the k-phase hands to the v-phase), the weight buffer (1,976) and the eight
lanes (1,744). All are within the specification's ceiling of 102,000
cells. LANES stays at 8, because with 6 or 7 lanes the token-layer would
take 16,896 or 15,360 cycles against the limit of 14,400, and the lanes are
not the main excess.

Floorplan
---------

The core is sized from the synthesized cell area, grown by what run 7
measured between synthesis and the routed design, at 52% utilization and
1.5:1 wide. The plan's first allowance of 6% was spent by scan alone. In
run 7 the standard cells (cell outlines) grew from 8,376 um2 after
synthesis to 9,939 um2 routed, 19%, through scan flops, repair, the clock
tree and hold buffers, and taps and end caps took 0.54% of the core. With
the present synthesis (8,379 um2) that gives
(15,447 + 1.19 x 8,379) / (0.52 - 0.0054) = 49,394 um2, a core of
272.2 x 181.4 um and, with the 1.08 um margin that holds the pins, a die
of 274.4 x 183.6 um (50,375 um2, 1.494 wide). The specification's goals
for the outline are 49,600 to 51,000 um2 of die and an aspect of 1.48 to
1.52.

Against run 7's core of 264.9 x 176.6 um the new one is 7.3 um wider and
4.8 um taller. Run 7's routed track usage (runs/congestion.png) was
highest at the weight banks' pin edges, in their channels, and in the
ingress strip between the two bank pairs, where the weight stream enters
from the south. The south-west and south-east corners held almost no wires.
So each bank channel grows from 20 to 22 um, the ingress strip from 10 to
12 um, and the width that the south band leaves is shared 3:6:4:3 by the
west margin, the gap between the pairs, the gap before the parameter
macros and the east margin, where run 7 shared it equally. The gap between
the pairs grows from 15.8 to 24.9 um and each corner shrinks by about
3 um. The rest of the height goes to the centre band that holds the
projection array.

The floorplan follows the data. The weight stream enters along the south
edge, the activations in the west, the results leave in the east, and the
register port, scan pins, resets and clock sit on the north edge with
``clk`` at its middle.

- **South band.** A standard-cell strip of 12 um along the south edge holds
  the weight ingress. Above it the four banks form two mirrored pairs, each
  facing a 22 um channel: the left bank of a pair is S and the right one FS,
  so the read-data pins are at the top, toward the lanes, and the write
  data run south past only the control pins. With N or FN banks about
  1,024 nets would cross each channel. Pair A (banks 0 and 1) lies under
  lanes 0 to 3, pair B under lanes 4 to 7, and bits 0 to 127 of the weight
  pins enter under pair A and the rest under pair B. The two parameter
  macros stand at the east end of the band, near the ingress and the
  dequantizer.
- **Centre.** The projection array lies north of the channels, lanes 0 to 3
  over pair A and 4 to 7 over pair B. The input read register and its two
  broadcast copies sit at the array's west end.
- **North-west.** The three input macros stand in a row at the north edge,
  12 um apart, turned FN so that their pins face east toward the array. An
  18 um strip west of them holds the token-shift unit beside the
  activation pins.
- **North-east.** The three state macros stand in a row at the north edge
  with their pins facing west. The recurrence fills the 24 um gap between
  them and the results macro, whose pins face it. A 16 um strip at the east
  edge holds the output packer.

No macro is turned by 90 degrees, which would turn its M4 pins across the
M4 direction. Rows stop 3 um beside and 2 um above and below each macro to
keep its pins clear, and taps stand every 25 um, inside the kit's 30 um.
The scan pins of each group sit on the north edge over that group's logic.

Scan groups
-----------

The recurrence alone holds about 3,300 flip-flops, more than any group
should, so no assignment of whole units could bring the groups within 1.3
of each other. We therefore split it at the hand-over between its two
phases. The k-phase (control, fetch, the shared multiplier, exponential,
reciprocal and sigmoid units, and the per-channel values that it leaves
for the v-phase) is clocked by group 3, and the v-phase pipeline with the
state write-back by group 2. The cut only changes the clock of existing
registers, so it adds no logic, and in functional mode all group clocks
are the same clock. The dequantizer, output packer, sequencer and register file moved
to group 0, and the core side of the register port to group 1.

A memory is clocked by the group of the registers that drive its address
and data. The state memories follow the state port in group 2. The results
memory and the parameter memories have separate read and write clocks, so
each port takes the group of the unit that drives it. The dequantizer and
the k-phase share the parameter read port, and its clock follows the
k-phase, which reads two words a channel against the dequantizer's two a
pass.

Counted from the RTL before synthesis (flip-flops after Yosys's ``proc``,
``memory`` and ``opt``, without the synchronizers, the rotation counter and
the ``reg_clk`` flops), groups 0 to 3 hold 2,168, 2,109, 2,578 and 2,527
flip-flops, a ratio of 1.22. These are estimates until the flow's scan
stage counts the synthesized netlist. The same count on the unsplit
assignment gave 1,148, 2,025, 1,694 and 4,518, where the scan stage found
1,093, 2,026, 1,694 and 4,374, so it runs a few percent high on the back
end.

The 16 chains are stitched by location, four to a group, and each
chain inverts at every stage because the scan flop's only output is QN.

Clock gating
------------

Most registers of the block hold most of the time. Of the 14,370 cycles of
a token-layer the lanes work 12,288, the k-phase of the recurrence 23 steps
for each of the 64 channels, the v-phase one cycle a channel, and the
dequantizer a few cycles at each pass end. In release 1.0 only 13 clock
gates existed (the four root gates, the eight lane result gates and the
token-shift datapath gate), and the functional workload spent 24.21 mW in
standard cells: 10.23 mW in flip-flops and latches, 5.96 mW in the clock
tree and 8.02 mW in logic (run 11, signoff's per-instance power at the
typical corner). Release 1.1 adds 108 unit gates and changes nothing else.
The ports, their timing and every value seen at them are those of 1.0.

Rules
~~~~~

- A gate serves the flops that load on one condition and hold otherwise,
  at least 16 of them after synthesis, and those flops lose their enable
  multiplexers. A hold slot of the recurrence loads its fields at five
  k-phase steps, so it has five gates, and the dequantizer's scale
  register has one for each half. The packer's three channel registers
  keep their multiplexers, since synthesis leaves 15 flops in each.
- A few gates are open over a short window of k-phase steps (steps 0 to 5,
  the multiplier operands, steps 13 to 16). Inside such a window each
  register keeps its own step select, so no register loads at a step
  other than its own.
- A pipeline stage is enabled by the valid of the beat that it loads,
  never by a unit's activity window, which would cut off the last beats of
  a pass. The v-phase's look-ahead registers (``next_e2``, ``next_f2``)
  load before their slot is written and stay ungated.
- Every gate is a ``wkv_clock_gate`` on its unit's group clock with
  ``test_enable`` tied to ``scan_en``, so it passes every edge of its group
  in shift. A gate and its flops are in one scan group, and no flop changed
  group.
- Every enable is formed from registers through at most five levels of
  logic (valids, the k-phase state, step and channel, the dequantizer's
  fetch step, the weight buffer's read flags). No enable is registered.
  Every register that an enable comes from is cleared by the reset, so
  every gate is closed from the reset's first edge to the first cycle
  after it. No gated register has a reset term.
- No gate drives a macro clock pin, and no register that launches into a
  macro port is gated: the state port registers, the results port (the
  dequantizer's last stage and the read address), the parameter ports, the
  weight banks' controls and write slots, and the input memories' write
  registers. The tree stage places each macro clock tap from those
  registers' arrival.
- The sequencer, register file and port registers stay ungated. Their
  counters load every cycle, and the port registers set the port timing.
  A lane's operand register also stays on the lane clock: all lanes of a
  half load the same broadcast, so synthesis keeps one copy a half, where
  a gate in each lane would keep eight (192 more flops).

Gated groups
~~~~~~~~~~~~

Flops are counted in release 1.0's netlist, which holds the same registers.

.. list-table::
   :header-rows: 1
   :widths: 28 36 10 8 8

   * - Registers
     - Enable
     - Flops
     - Group
     - Gates
   * - recurrence hold slots, fields of steps 9, 17, 18, 20 and 22
     - k-phase step and channel
     - 1,472
     - 3
     - 40
   * - k-phase fetched words (r, k, aa, bb, pp), decay and bonus words
     - fetch delay, capture flags
     - 128
     - 3
     - 3
   * - k-phase registers of steps 0 to 5, 8, 9 and 13 to 16, multiplier
       operands
     - k-phase step
     - 403
     - 3
     - 5
   * - shared multiplier pipeline, exponential, reciprocal and sigmoid
     - k-phase computing
     - 403
     - 3
     - 1
   * - v-phase stages 1 to 7, even half-word, stored v
     - stage valids
     - 633
     - 2
     - 9
   * - dequantizer scale halves, mantissa products, row products
     - fetch step
     - 286
     - 0
     - 11
   * - dequantizer stages 1 to 3
     - stage valids
     - 268
     - 0
     - 3
   * - output skid entry
     - push
     - 60
     - 0
     - 1
   * - weight buffer read registers
     - read load flags
     - 512
     - 1, 2
     - 2
   * - projection input read register
     - input load flag
     - 128
     - 1
     - 1
   * - lane weight, product, sum and accumulator stages
     - stage valids 3 to 5, accumulate
     - 1,168
     - 1, 2
     - 32

Clock tree
~~~~~~~~~~

Each unit gate is moved to the centre of the registers that it clocks
before the tree is built. The tree builder then gives every gated net a
small tree of its own, at about six registers a buffer, so a gated
register sees the clock through its gate and one to three buffers more
than an ungated register of its group. Where a gate's registers fit in at
most twelve clusters of at most 25 registers and 40 um, that tree is
replaced by one level of BUFx8 leaf buffers, each at its cluster's centre
and driven by the gate, as the ungated leaves are. In run 14 this held for 112 of
the 117 unit gates. The other five (the token-shift datapath, the
recurrence's k-phase compute stage and v-phase stage 2, and the weight
buffer's two read-register gates) have more registers or a wider spread
and keep the builder's tree. In
the first trial of 1.1 the latest gated registers came about 180 ps after
the ungated ones, and the skew window, which delays every early sink to
within 70 ps of the latest, added about 3,000 delay cells and still left
sinks outside. Each unit gate is therefore hung higher on its group's
tree, one buffer level for about every 25 ps that its registers trail the
group's ungated registers, but never on the root gate's own net, whose
driver stands at the clock pin. The same rule now limits the macro clock
taps, one of which had climbed onto a root net and came 150 ps late. The
group balance, the macro taps and the skew window then work as in 1.0. Run 12
came out at 339.3 ps of insertion and 74.9 ps of skew at SS, against 350
and 80 ps (``runs/run12_gated.rst``).

Saving
~~~~~~

A flop that holds costs about 1.06 uW at 900 MHz in the typical library
(the median of the hold slots in run 11, which load eight times a
token-layer), and its share of the leaf clock buffers is 0.47 uW (run 11's
431 buffers that drive flops directly take 4.31 mW for 9,252 flops). A
gated flop saves both in every cycle that its gate is closed. Only the
clock part of a flop's power is counted, so the data power of the lanes
stays. The table is printed by ``scripts/power_split.py`` from run 11's
per-instance report.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12

   * - Group
     - Flops
     - 1.0 power (mW)
     - Gate open
     - Saving (mW)
   * - recurrence hold slots
     - 1,472
     - 1.549
     - 0.06%
     - 2.233
   * - k-phase fetched words
     - 128
     - 0.132
     - 0.45%
     - 0.191
   * - k-phase steps and operands
     - 403
     - 0.422
     - 0.45 to 2.67%
     - 0.597
   * - k-phase shared units
     - 403
     - 0.425
     - 10.24%
     - 0.550
   * - v-phase stages
     - 633
     - 0.661
     - 0.45%
     - 0.952
   * - dequantizer
     - 554
     - 0.566
     - 0.17 to 2.17%
     - 0.814
   * - output skid entry
     - 60
     - 0.060
     - 0.11%
     - 0.088
   * - weight buffer read registers
     - 512
     - 0.715
     - 42.76%
     - 0.447
   * - projection input register
     - 128
     - 0.153
     - 21.38%
     - 0.153
   * - lane stages
     - 1,168
     - 2.167
     - 85.51%
     - 0.258
   * - all gated flops
     - 5,461
     -
     -
     - 6.283

That takes the standard cells from 24.21 to about 17.9 mW. The new gates
themselves cost little: run 11's lane result gates, closed most of the
time, took 0.5 uW each. Logic behind the gated registers also stops
toggling, which is not counted here. We therefore expect about 18 mW
against the target of 19.0 mW, a margin of about 1 mW for the gates, the
tree below them and the error of the estimate.

Run 12 measured 19.36 mW, 0.36 mW over the target. The flops saved
4.27 mW, as estimated, but the clock tree saved nothing: the builder's
trees below the gates held 1,141 buffers for 6,779 registers and took
2.1 mW, 1.7 mW of it in the lanes, whose gates are open 85% of the time
(``runs/run12_gated.rst``, section "Power"). With one leaf level below
each gate the tree stage's estimate of the clock power falls by 1.2 mW.

The plan's bound of 17.3 mW also counts the weight buffer's write slots
(1,024 flops that load once in four cycles, about 1.2 mW by the same
count). They are not gated, because they launch into the banks' write-data
pins (design review, case G6).

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails in the rows, M5 and M6 straps over the core and across the
macros' M4 supply pins, M7 straps, and M8 and M9 straps aligned under a bump
array with a 50 um pitch for each rail. The IR analysis feeds each rail at
its bump positions on M9, never over all the top straps, because a grid fed
everywhere shows almost no drop.

The static drop must stay within 3% of the supply on each rail at 1.25
times the heavier of two workloads: the sustained projection run
(``test=workload``) and full shift with half the scan flops toggling.
Static drop scales with current, so the limit is 2.4% at each workload's
own power. Our own check also scales the lighter mode's drop by the ratio of
the two powers and holds that to 2.4%. The block's limit is the whole 3%
only while no drop is budgeted to the chip above it. The chip's share must
come out of it, since the drops add.

SRAM power is taken as 1.5 mW for each 256x128 or 64x256 macro and 0.8 mW
for each 1R1W macro at full access, and 0.05 mW when idle. All macros are
idle in shift.

Verification
------------

The reference model is a SystemVerilog package of functions
(``wkv_model_pkg``) that follows "Number formats and arithmetic" bit for
bit. The testbench ``wkv_engine_tb`` drives the ports as the interface
specification states and compares every output beat and register read with
the model, so every run is self-checking with no vector files. The macro
models drive X on a read output after any cycle that is not a read. They
also count every clock edge at which a port is enabled while ``scan_en``
is high, and the ``scan`` run fails unless that count is zero. A model sees
only its own pins, so the testbench copies ``scan_en`` into a package that
the models read (``wkv_macro_pkg``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - sustained token-layers, weight stream never stalling, ``out_ready``
       high. Prints ``FIGURE layer_cycles N`` and ``FIGURE tail_cycles N``
       and gives the activity for the functional power figure.
   * - ``stalls``
     - random stalls on every valid/ready pair
   * - ``extremes``
     - sequence start with extreme u, k and w and the token after it, and
       a long sequence with little decay in which bb is halved
   * - ``reset_core``
     - ``rst_n`` alone in mid-broadcast, mid-projection and mid-output, and
       during register accesses (among them a read performed before the
       reset and acknowledged during it), with a beat and an access in the
       first cycle after it
   * - ``reset_reg``
     - ``reg_rst_n`` alone in every phase of the handshake, with an access
       in the first cycle after it
   * - ``regs``
     - the register map at an awkward clock ratio
   * - ``out_stall``
     - ``out_ready`` low for more than one group, in mid-layer and at the
       layer end
   * - ``errors``
     - early and late ``wgt_tlast`` and a bad layer index, each followed by
       a clean layer
   * - ``gaps``
     - weight-stream gaps near the layer end and around the parameter beats
   * - ``sequence``
     - state carried over several tokens and layers, and a directed pair
       of token-layers on sparse weights (mix-factor decoding cases and
       rounding boundaries of the v-phase products)
   * - ``scan``
     - 64 shift edges with the engine idle, ``scan_group`` checked at every
       edge and no memory enabled, then both resets and a token-layer that
       continues the sequence from the state memories

A second testbench, ``wkv_flow_control_tb`` (``tests/flow_control_tb.sv``),
drives sources that pause at the edges of a layer and checks two rules at
every edge: while channel beats or parameter beats are due, a ready that
was high without a transfer is still high, and every layer completes. It
checks no values, which ``wkv_engine_tb`` does.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``act_gap``
     - channel beats 0 to 2,046 at full rate, one idle cycle, then channel
       beat 2,047 offered every other cycle
   * - ``param_gap``
     - parameter beats offered every other cycle after the reset, in each
       phase (``+phase=0`` and ``+phase=1``)
   * - ``tail_stall``
     - four token-layers, each with ``out_ready`` low from the edge after
       its output beat 10 until 14,151, 14,176, 14,240 or 14,302 cycles
       after its header. Each tail must be at most 40 cycles.

``signoff`` runs it in its coverage and mutant checks, where every run must
pass, but not with the release bars, which take the main testbench alone.

``signoff`` runs the main testbench on the RTL and on both netlists,
measures coverage and mutants, and makes the equivalence, crossing, timing,
layout and deck checks. The project's own scripts cover what it does not: a
scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset and every register, read as the
first access after each reset (both resets together and each alone),
returns its known reset value, and the targets of the floorplan, clock
tree, threshold-voltage mix, hold buffers and scaled IR drop. The block is
flat, so no timing across a hierarchy is needed.

No run checks the clock-gate rule above. A gate with its clock pin inverted
would pulse in the low phase of ``clk``, and a lane's result register would
still take the same value there, since its inputs change only at rising
edges. Only a check at the gate's own pins would see it, and ``signoff``
does not accept a testbench that reaches inside the design.
