Interface of wkv_engine
=======================

The engine is seen from outside through three streams on the core clock
``clk`` (activation in, weights in, results out), a request/acknowledge
register port on its own clock ``reg_clk``, two resets and the scan pins.
Everything a testbench needs to drive the engine and predict every output
beat is given here. The arithmetic behind each result is defined in the
plan (section "Number formats and arithmetic").

Ports
-----

Every output is driven by a register. Every input is captured by a
register on its own clock, and only ``act_valid`` and ``wgt_tvalid`` also
pass through two gates into the ``act_ready`` and ``wgt_tready``
registers. Bit 0 is the least significant bit of every bus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - -
     - core clock, 900 MHz in functional mode, 400 MHz test clock in shift
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``act_data[79:0]``
     - in
     - ``clk``
     - activation beat (header or channel beat)
   * - ``act_valid``, ``act_ready``
     - in, out
     - ``clk``
     - valid/ready pair of the activation stream
   * - ``wgt_tdata[255:0]``
     - in
     - ``clk``
     - weight-stream beat (parameter or weight beat)
   * - ``wgt_tvalid``, ``wgt_tready``
     - in, out
     - ``clk``
     - AXI4-Stream handshake
   * - ``wgt_tlast``
     - in
     - ``clk``
     - marks the last beat of a layer's weight stream
   * - ``out_data[63:0]``
     - out
     - ``clk``
     - four BF16 results
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk``
     - valid/ready pair of the output stream
   * - ``reg_clk``
     - in
     - -
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - register-port reset, active low, synchronized inside
   * - ``reg_req``
     - in
     - ``reg_clk``
     - request, four-phase handshake
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - byte address of a 32-bit register
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - static
     - 1 selects shift mode, changed only while idle with ``clk`` stopped low
   * - ``scan_in[15:0]``
     - in
     - group clock
     - scan-chain inputs, chain ``n`` belongs to group ``n / 4``
   * - ``scan_out[15:0]``
     - out
     - group clock
     - scan-chain outputs
   * - ``scan_group[1:0]``
     - out
     - ``clk``
     - the group whose clock the next ``clk`` edge pulses while ``scan_en`` is high

A transfer on a valid/ready pair happens on a rising ``clk`` edge at which
both valid and ready are high. The engine never makes ``act_ready``,
``wgt_tready`` or ``out_valid`` depend combinationally on an input. Once
``out_valid`` is high it stays high, with ``out_data`` unchanged, until the
beat is taken. The engine places no rule on how the sources drive
``act_valid`` and ``wgt_tvalid``. A source may drop valid or change data
before a transfer, and the engine only ever takes a beat in a cycle where
it shows ready.

Number formats at the ports
---------------------------

Values at the streams are BF16: bit 15 sign, bits 14:7 exponent with bias
127, bits 6:0 fraction. On input, an exponent of 0 (zero or subnormal)
reads as zero, and an exponent of 255 (infinity or NaN) reads as the
largest finite number of that sign. On output the engine writes only zero
(``16'h0000``) or normal numbers, rounded toward zero. The plan gives each
conversion exactly.

Activation stream
-----------------

Every token-layer is one header beat followed by 2,048 channel beats, one
for each input channel in ascending order. After a core reset the first beat
accepted is a header.

Header beat:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``15:0``
     - ``scale``
     - the token scale s (BF16), used by the dequantizer
   * - ``31:16``
     - ``inv_scale``
     - 1/s (BF16), used by the token-shift unit. The engine does not check
       that the two agree.
   * - ``36:32``
     - ``layer``
     - layer index, 0 to 23. A larger value is an error (see Errors).
   * - ``37``
     - ``start``
     - sequence start: the stored state of this layer is taken as empty
   * - ``79:38``
     - reserved
     - ignored

Channel beat ``c``, for input channel c = 0 to 2,047:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``15:0``
     - ``x``
     - current input of channel c (BF16)
   * - ``31:16``
     - ``x_prev``
     - previous token's input of channel c (BF16)
   * - ``47:32``
     - ``mix_r``
     - receptance mix factor (BF16, used in [0, 1])
   * - ``63:48``
     - ``mix_k``
     - key mix factor
   * - ``79:64``
     - ``mix_v``
     - value mix factor

The engine accepts a header only when no token-layer is in progress, that is
after the previous token-layer's last output beat has been accepted (and at
any time after reset). It then accepts the 2,048 channel beats at up to one
per cycle, with no bubbles of its own: ``act_ready`` stays high from the
header until the last channel beat has been taken, whatever the pauses of
the source. ``act_ready`` is low from the cycle after the last channel beat
of a token-layer until the cycle after its last output beat is accepted,
and while ``CONTROL.pause`` is set at a header boundary. With that output
beat accepted at edge T, the next header can be accepted at edge T + 2. A
``pause`` that takes effect in the very cycle a header is accepted delays
channel beat 0 by one cycle, and the header then runs to completion.

Weight stream
-------------

Each layer's weight stream is 20 parameter beats followed by 12,288 weight
beats, 12,308 beats in all, and its last beat carries ``wgt_tlast``. The
k-th layer of the weight stream since reset belongs to the k-th header since
reset.

Parameter beats hold 16 BF16 values each, element ``j`` in bits
``16j+15:16j``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beats
     - Content
   * - 0 to 3
     - decay w of output channel 16b + j (beat b). w is the positive
       per-token decay in natural-log units.
   * - 4 to 7
     - bonus u of output channel 16(b - 4) + j
   * - 8 to 19
     - weight scale of projection row R = 16(b - 8) + j, where rows 0 to 63
       are the receptance matrix, 64 to 127 the key matrix and 128 to 191
       the value matrix

Weight beats follow in this order: for output-channel group g = 0 to 7, for
matrix m = receptance, key, value, for t = 0 to 511, one beat. Beat (g, m, t)
holds INT8 weights (two's complement) for input channels 4t to 4t + 3 of
rows 8g to 8g + 7 of matrix m. Row 8g + i lies in bits ``32i+31:32i``, and
within it input channel 4t + n lies in bits ``8n+7:8n`` of that field.

The engine accepts weight beats whenever its buffer has room, including
before the matching header and during the previous layer's tail. Parameter
beats are taken at most one every four cycles. After a parameter beat
``wgt_tready`` is low for three cycles, and once high it stays high until a
beat is taken. From weight beat 12,032 of a layer on (the last 256), the
engine holds at most 5 beats between acceptance and use, so that the
layer's last beat is used three cycles after its acceptance at full rate.

Output stream
-------------

Each token-layer gives 16 output beats. Beat b carries the results of output
channels 4b to 4b + 3, channel 4b + n in bits ``16n+15:16n``, beats in
ascending order. The result of a channel is the receptance-gated WKV value
of the plan, converted to BF16. A token-layer's outputs are complete when
its 16th beat has been accepted.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and
holds all four stable while ``reg_req`` is high. The engine performs the
access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from
the edge at which ``reg_ack`` rises until ``reg_ack`` falls. For a write,
``reg_rdata`` reads zero. The requester then drops ``reg_req``, and the
engine drops ``reg_ack``. A new request may be raised once ``reg_ack`` has
been seen low. At the planned clock ratio, ``reg_ack`` rises at the fourth
to sixth ``reg_clk`` edge after the edge at which ``reg_req`` is first seen
high, and falls at the fourth to sixth ``reg_clk`` edge after the edge at
which ``reg_req`` is first seen low.

Registers are 32 bits wide at byte addresses that are multiples of four. The
whole 16-bit address is decoded. A read of an unmapped address returns zero
and a write to one is ignored. Both are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x574B5601``
     - identification
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``pause``: while set, no new header is accepted. Bit 1
       ``clear``: writing 1 clears ``LAYER_CYCLES``, ``LAYER_COUNT`` and
       both stall counters. It reads 0. Other bits read 0.
   * - ``0x0008``
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``busy`` (RO): a token-layer is in progress. Bit 8
       ``tlast_early``, bit 9 ``tlast_late``, bit 10 ``bad_layer``: sticky
       errors, each cleared by writing 1 to it.
   * - ``0x000C``
     - ``LAYER_CYCLES``
     - RO
     - 0
     - cycles from the acceptance of the last completed token-layer's
       header to the acceptance of its last output beat, wrapping at 2^32
   * - ``0x0010``
     - ``LAYER_COUNT``
     - RO
     - 0
     - token-layers completed, wrapping at 2^32
   * - ``0x0014``
     - ``WEIGHT_STALLS``
     - RO
     - 0
     - cycles from the ninth cycle after the token-layer's last channel
       beat to the third cycle after its last weight beat is accepted, in
       which the projection could take a weight beat and none was in the
       buffer (a wait at a pass boundary for the recurrence does not
       count), saturating
   * - ``0x0018``
     - ``OUTPUT_STALLS``
     - RO
     - 0
     - cycles with ``out_valid`` high and ``out_ready`` low, saturating

``busy`` is set by the acceptance of a header and cleared by the acceptance
of the token-layer's last output beat. ``LAYER_CYCLES`` is loaded in the
cycle of that last beat, with the count of cycles since the header (header
in cycle 0, so a token-layer whose last output is accepted 14,370 cycles
after its header reads 14,370).

Requests that meet
~~~~~~~~~~~~~~~~~~

- A register access during a token-layer is performed at once. A write of
  ``pause`` takes effect at the next header boundary: a header already
  accepted runs to completion.
- A write of 1 to a ``STATUS`` error bit in the same cycle as a new error of
  that kind leaves the bit set.
- A ``clear`` in the same cycle as a counter increment or a ``LAYER_CYCLES``
  load leaves the counter at zero.
- A read of a counter returns its value in the cycle of the access.
  Counters are not frozen between two reads.

Errors
------

The weight stream is checked against the layer's fixed length.

- An early ``wgt_tlast`` (on beat n of the layer, n < 12,307, counting the
  parameter beats) sets ``tlast_early``. The layer's remaining parameters
  and weights count as zero, and the next beat starts the next layer. The
  engine writes the missing parameter words and weight beats as zeros at
  the pace of its buffer. The beat after the one with ``wgt_tlast`` can
  still be accepted, in the cycle after it for a weight beat and four
  cycles after it for a parameter beat, and waits in the engine.
  ``wgt_tready`` then stays low until the fill is done, which can take up
  to about 12,300 cycles.
- A late ``wgt_tlast`` is seen when beat 12,307 arrives without it. That
  beat is used as the layer's last, ``tlast_late`` is set, and every
  following beat up to and including the next one with ``wgt_tlast`` is
  accepted and dropped.
- A header whose layer index is above 23 sets ``bad_layer``. The
  token-layer is computed as a sequence start (empty state) and writes no
  state.

Each error bit is set within five cycles of the acceptance of the header or
beat that shows the error, or, for a beat that waited for a zero fill,
within five cycles of the cycle in which ``wgt_tready`` rises after that
fill. An error found on a weight layer that runs ahead of its header is
kept until that header arrives, and the token-layer then starts with its
state write-back already stopped. Its ``STATUS`` bit is set when the error
is found.

A token-layer with a weight-stream error still produces all 16 output
beats, computed from the weights as received (zeros after an early
``wgt_tlast``). Its state write-back stops at the moment of detection: the
state of every channel group whose write-back happened before the error
was seen keeps its new value, and every later group keeps its old value.
For a late ``wgt_tlast`` that means all groups but the last. After a
weight-stream error the host must apply ``rst_n`` and restart both streams
at a layer boundary, because the error can leave later headers paired with
another layer's weights (a late ``wgt_tlast`` drops the whole next layer).
After ``bad_layer`` a new sequence is enough.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each is synchronized by two ``clk`` or ``reg_clk`` flip-flops, so it acts two
to three cycles after its edge, and the logic behind it is reset
synchronously. The clocks must run during a reset. ``rst_n`` must stay low
for at least two ``clk`` cycles, and ``reg_rst_n`` for at least two cycles
of the slower of the two clocks, since it also resets the core side of the
handshake. The contents of the 13 memories survive both resets. Outside a
reset either clock may be stopped low. The engine then waits, and no
transfer or access is lost or repeated.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The token-layer in progress is abandoned, and its outputs not yet
       accepted are lost. ``act_ready``, ``wgt_tready`` and ``out_valid``
       are low during reset. Registers return to their reset values. State
       words already written by the abandoned token-layer keep their new
       values, so the host must start a new sequence. After reset both
       streams restart at a layer boundary: the first activation beat is a
       header and the first weight beat is a layer's first parameter beat.
       A register request that is pending or arrives during the reset is
       not answered during it and is performed once, after it. A request
       already answered is not repeated.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` falls and stays low during reset, and a request raised
       during it is ignored. A request that is still high from before the
       reset is ignored until it has been dropped and raised again. A
       request raised in the cycle in which ``reg_rst_n`` rises, or later,
       is taken and performed once the reset has acted. A
       request not yet performed when the reset acts is dropped. An access
       that the core had already performed is not undone, and its
       acknowledge can still appear in the two to three cycles before the
       reset acts. The registers keep their values, and the streams are
       not affected.
   * - both
     - as both of the above

Scan
----

With ``scan_en`` high the engine shifts its 16 scan chains, four in each of
four clock groups. Each rising ``clk`` edge clocks exactly one group, in
rotation: the first edge after ``scan_en`` rises clocks group 0, the next
group 1, then 2, 3, 0 and so on. ``scan_group`` shows the group that the
next edge will clock. Chain n (``scan_in[n]`` to ``scan_out[n]``) lies in
group n / 4. A chain's output changes after the edges of its group. Every
memory's chip enable is held low while ``scan_en`` is high, so the
memories keep their contents. ``scan_en`` may change only while ``clk`` is
stopped low and no token-layer is in progress, and after power-up it must
be low for at least one ``clk`` edge before it first rises, since that edge
clears the rotation. After ``scan_en`` falls, ``scan_group`` keeps its
value until the next ``clk`` edge and reads 0 from then on. Shifting
overwrites every
scanned flip-flop, so ``rst_n`` must be applied after shift mode and before
the next transfer. The core is held in reset while ``scan_en`` is high and
for two further edges of group 3 after it falls, and every memory's chip
enable is held low as long as the core is in reset, so the scan data left
in the flops cannot write a memory. The memories keep their contents
through shift and the reset, so a sequence may continue after it.
