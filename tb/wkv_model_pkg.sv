// Bit-exact reference model of wkv_engine
package wkv_model_pkg;

  // Every value is widened to longint on purpose
  // verilator lint_off WIDTHEXPAND

  typedef struct packed {
    logic signed [23:0] aa;
    logic        [23:0] bb;
    logic signed [15:0] pp;
  } wkv_state_t;

  typedef struct packed {
    logic [15:0] result;
    wkv_state_t  state;
  } wkv_step_t;

  // The token-layer's arrays are package variables, not arguments, because
  // Icarus takes no unpacked array as a function argument. The testbench fills
  // the inputs, calls token_layer() and reads model_out_beats.
  logic [79:0]  model_channels [2048];
  logic [255:0] model_params [20];
  logic [255:0] model_weights [12288];
  wkv_state_t   model_state [24][64];
  logic [63:0]  model_out_beats [16];

  // Integer helpers
  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint shift_right(input longint value, input longint count);
    if (count > 62)
      count = 62;
    return value >>> count;
  endfunction

  function automatic longint leading_one(input longint value);
    longint position;
    position = -1;
    for (int i = 0; i < 63; i++)
      if (value[i])
        position = i;
    return position;
  endfunction

  // BF16 fields, mantissa 0 for zero
  function automatic longint bf16_mantissa(input logic [15:0] b);
    if (b[14:7] == 0)
      return 0;
    if (b[14:7] == 255)
      return 255;
    return 128 + b[6:0];
  endfunction

  function automatic longint bf16_exponent(input logic [15:0] b);
    if (b[14:7] == 255)
      return 254;
    return b[14:7];
  endfunction

  // Tables
  function automatic longint exp_table(input int f);
    return longint'(32768.0 * 2.0 ** (real'(f) / 256.0));
  endfunction

  function automatic longint recip_table(input int i);
    return longint'(33554432.0 / real'(513 + 2 * i));
  endfunction

  // Input conversions
  function automatic logic signed [19:0] scaled(input logic [15:0] a, input logic [15:0] inv_scale);
    longint a_mantissa;
    longint a_exponent;
    longint i_mantissa;
    longint i_exponent;
    longint product;
    longint shift;
    longint magnitude;

    a_mantissa = bf16_mantissa(a);
    a_exponent = bf16_exponent(a);
    i_mantissa = bf16_mantissa(inv_scale);
    i_exponent = bf16_exponent(inv_scale);
    if (a_mantissa == 0 || i_mantissa == 0)
      return '0;

    product = a_mantissa * i_mantissa;
    shift = a_exponent + i_exponent - 258;
    if (shift > 19)
      magnitude = 524287;
    else if (shift >= 0)
      magnitude = clamp(product << shift, 0, 524287);
    else
      magnitude = shift_right(product, -shift);

    if (a[15] != inv_scale[15])
      magnitude = -magnitude;
    return 20'(magnitude);
  endfunction

  function automatic logic [16:0] to_mix(input logic [15:0] b);
    longint mantissa;
    longint exponent;

    mantissa = bf16_mantissa(b);
    exponent = bf16_exponent(b);
    if (b[15] || mantissa == 0)
      return '0;
    if (exponent >= 127)
      return 17'd65536;
    if (exponent >= 118)
      return 17'(mantissa << (exponent - 118));
    return 17'(shift_right(mantissa, 118 - exponent));
  endfunction

  function automatic logic signed [15:0] to_q88(input logic [15:0] b);
    longint mantissa;
    longint exponent;
    longint shift;
    longint magnitude;

    mantissa = bf16_mantissa(b);
    exponent = bf16_exponent(b);
    shift = exponent - 126;
    if (mantissa == 0)
      magnitude = 0;
    else if (shift >= 8)
      magnitude = 32767;
    else if (shift >= 0)
      magnitude = clamp(mantissa << shift, 0, 32767);
    else
      magnitude = shift_right(mantissa, -shift);

    if (b[15])
      magnitude = -magnitude;
    return 16'(magnitude);
  endfunction

  // Token shift, q of one matrix
  function automatic logic signed [7:0] mix_quant(input logic [15:0] x, input logic [15:0] x_prev,
                                                  input logic [15:0] mix, input logic [15:0] inv_scale);
    longint current;
    longint previous;
    longint difference;
    longint factor;
    longint mixed;

    current = scaled(x, inv_scale);
    previous = scaled(x_prev, inv_scale);
    difference = current - previous;
    factor = to_mix(mix);
    mixed = previous + ((difference * factor) >>> 16);
    return 8'(clamp((mixed + 512) >>> 10, -127, 127));
  endfunction

  // Dequantizer
  function automatic logic signed [15:0] deq(input logic signed [31:0] acc, input logic [15:0] sw,
                                             input logic [15:0] s);
    longint w_mantissa;
    longint w_exponent;
    longint s_mantissa;
    longint s_exponent;
    longint product;
    longint shift;
    longint result;

    w_mantissa = bf16_mantissa(sw);
    w_exponent = bf16_exponent(sw);
    s_mantissa = bf16_mantissa(s);
    s_exponent = bf16_exponent(s);
    if (w_mantissa == 0 || s_mantissa == 0)
      return '0;

    product = acc;
    product = product * (w_mantissa * s_mantissa);
    if (sw[15] != s[15])
      product = -product;
    shift = 6 - (w_exponent + s_exponent - 254);

    // A nonzero product saturates after a left shift of 16 and stays below 2^63
    if (shift > 47)
      result = 0;
    else if (shift > 0)
      result = (product + (longint'(1) << (shift - 1))) >>> shift;
    else
      result = product << clamp(-shift, 0, 16);
    return 16'(clamp(result, -32768, 32767));
  endfunction

  // Exponential, UQ1.16
  function automatic logic [16:0] exp_q(input logic signed [17:0] x);
    longint argument;
    longint y;
    longint n;
    longint f;

    argument = x;
    if (argument >= 0)
      return 17'd65536;

    y = argument + (argument >>> 1) - (argument >>> 4);
    n = y >>> 8;
    f = y & 255;
    if (-n > 16)
      return '0;
    return 17'((2 * exp_table(int'(f))) >> -n);
  endfunction

  // Reciprocal, UQ5.20 in, UQ2.22 out
  function automatic logic [23:0] recip(input logic [24:0] d);
    longint value;
    longint position;
    longint index;

    value = d;
    if (value == 0)
      return 24'hFFFFFF;

    position = leading_one(value);
    if (position >= 8)
      index = (value >> (position - 8)) & 255;
    else
      index = (value << (8 - position)) & 255;
    return 24'(clamp(recip_table(int'(index)) << (26 - position), 0, 2 ** 24 - 1));
  endfunction

  // Piecewise-linear sigmoid, Q8.8 in, UQ1.16 out
  function automatic logic [16:0] sig(input logic signed [15:0] r);
    longint a;
    longint f;

    a = r;
    if (a < 0)
      a = -a;

    if (a >= 1280)
      f = 65536;
    else if (a >= 608)
      f = (a << 3) + 55296;
    else if (a >= 256)
      f = (a << 5) + 40960;
    else
      f = (a << 6) + 32768;

    if (r < 0)
      f = 65536 - f;
    return 17'(f);
  endfunction

  // Q8.8 to BF16, rounded toward zero
  function automatic logic [15:0] to_bf16(input logic signed [15:0] o);
    longint magnitude;
    longint position;
    longint fraction;

    magnitude = o;
    if (magnitude == 0)
      return '0;
    if (magnitude < 0)
      magnitude = -magnitude;

    position = leading_one(magnitude);
    if (position >= 7)
      fraction = (magnitude >> (position - 7)) & 127;
    else
      fraction = (magnitude << (7 - position)) & 127;
    return {o[15], 8'(119 + position), 7'(fraction)};
  endfunction

  // One channel, k-phase and v-phase. Icarus takes no output argument on a
  // function, so the result and the new state are returned together.
  function automatic wkv_step_t channel_step(input logic signed [15:0] r, input logic signed [15:0] k,
                                             input logic signed [15:0] v, input logic signed [15:0] w,
                                             input logic signed [15:0] u, input bit empty,
                                             input wkv_state_t st_in);
    longint aa;
    longint bb;
    longint pp;
    longint key;
    longint value;
    longint sr;
    longint uk;
    longint q;
    longint pw;
    longint p2;
    longint e1;
    longint e2;
    longint f1;
    longint f2;
    longint d;
    longint rc;
    longint ea;
    longint b2;
    longint new_pp;
    longint fa;
    longint num;
    longint new_aa;
    longint y;
    longint o;
    wkv_step_t step;

    aa = st_in.aa;
    bb = st_in.bb;
    pp = st_in.pp;
    key = k;
    value = v;

    // k-phase
    sr = sig(r);
    if (empty) begin
      aa = 0;
      bb = 0;
      pp = 0;
      e1 = 0;
      e2 = 65536;
      f1 = 0;
      f2 = 65536;
      p2 = key;
    end else begin
      uk = u + key;
      q = (pp > uk) ? pp : uk;
      e1 = exp_q(18'(pp - q));
      e2 = exp_q(18'(uk - q));
      pw = pp - w;
      p2 = (pw > key) ? pw : key;
      f1 = exp_q(18'(pw - p2));
      f2 = exp_q(18'(key - p2));
    end

    d = ((e1 * bb) >> 16) + (e2 << 4);
    rc = recip(25'(d));
    ea = (e1 * aa) >>> 16;

    // Halving, 177 is ln 2 in Q8.8
    b2 = ((f1 * bb) >> 16) + (f2 << 4);
    new_pp = p2;
    if (b2 >= 2 ** 24) begin
      f1 = f1 >> 1;
      f2 = f2 >> 1;
      b2 = ((f1 * bb) >> 16) + (f2 << 4);
      new_pp = p2 + 177;
    end
    fa = (f1 * aa) >>> 16;

    // v-phase
    num = ea + ((e2 * value) >>> 12);
    new_aa = fa + ((f2 * value) >>> 12);
    y = clamp((num * rc) >>> 26, -32768, 32767);
    o = (y * sr) >>> 16;

    step.result = to_bf16(16'(o));
    step.state.aa = 24'(clamp(new_aa, -8388608, 8388607));
    step.state.bb = 24'(b2);
    step.state.pp = 16'(clamp(new_pp, -32768, 32767));
    return step;
  endfunction

  // One token-layer over the package arrays
  function automatic void token_layer(input logic [79:0] header);
    logic [15:0] scale;
    logic [15:0] inv_scale;
    int layer;
    bit valid_layer;
    bit empty;
    logic signed [7:0] q [3][2048];
    longint acc [3][64];
    logic [255:0] beat;
    longint weight;
    longint operand;
    logic signed [15:0] rkv [3];
    logic signed [15:0] decay;
    logic signed [15:0] bonus;
    wkv_state_t state_in;
    wkv_step_t step;
    logic [63:0] out_beat;
    int row;

    scale = header[15:0];
    inv_scale = header[31:16];
    layer = header[36:32];
    valid_layer = layer <= 23;
    empty = header[37] || !valid_layer;

    // Token shift
    for (int c = 0; c < 2048; c++)
      for (int m = 0; m < 3; m++)
        q[m][c] = mix_quant(model_channels[c][15:0], model_channels[c][31:16],
                            model_channels[c][32 + 16 * m +: 16], inv_scale);

    // Projection, beats in order g, m, t
    for (int m = 0; m < 3; m++)
      for (int ch = 0; ch < 64; ch++)
        acc[m][ch] = 0;
    for (int g = 0; g < 8; g++)
      for (int m = 0; m < 3; m++)
        for (int t = 0; t < 512; t++) begin
          beat = model_weights[1536 * g + 512 * m + t];
          for (int i = 0; i < 8; i++)
            for (int n = 0; n < 4; n++) begin
              weight = signed'(beat[32 * i + 8 * n +: 8]);
              operand = q[m][4 * t + n];
              acc[m][8 * g + i] += weight * operand;
            end
        end

    // Dequantizer, recurrence and output packing
    for (int ch = 0; ch < 64; ch++) begin
      for (int m = 0; m < 3; m++) begin
        row = 64 * m + ch;
        rkv[m] = deq(32'(acc[m][ch]), model_params[8 + row / 16][16 * (row % 16) +: 16], scale);
      end
      decay = to_q88(model_params[ch / 16][16 * (ch % 16) +: 16]);
      bonus = to_q88(model_params[4 + ch / 16][16 * (ch % 16) +: 16]);

      state_in = '0;
      if (valid_layer)
        state_in = model_state[layer][ch];
      step = channel_step(rkv[0], rkv[1], rkv[2], decay, bonus, empty, state_in);
      if (valid_layer)
        model_state[layer][ch] = step.state;

      out_beat = model_out_beats[ch / 4];
      out_beat[16 * (ch % 4) +: 16] = step.result;
      model_out_beats[ch / 4] = out_beat;
    end
  endfunction

  // verilator lint_on WIDTHEXPAND

endpackage
