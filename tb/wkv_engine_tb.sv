// Top-level testbench of wkv_engine, checked beat by beat against wkv_model_pkg
module wkv_engine_tb;
  import wkv_model_pkg::*;

  localparam int CHANNELS = 2048;
  localparam int PARAM_BEATS = 20;
  localparam int WEIGHT_BEATS = 12288;
  localparam int LAYER_BEATS = PARAM_BEATS + WEIGHT_BEATS;
  localparam int OUT_BEATS = 16;
  localparam int LAYER_CYCLES_LIMIT = 14400;
  localparam int TAIL_LIMIT = 40;
  localparam int EXTREME_TOKENS = 20;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LAYER_CYCLES = 16'h000C;
  localparam logic [15:0] ADDR_LAYER_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_WEIGHT_STALLS = 16'h0014;
  localparam logic [15:0] ADDR_OUTPUT_STALLS = 16'h0018;

  localparam logic [31:0] ID_VALUE = 32'h574B5601;
  localparam logic [31:0] CONTROL_PAUSE = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_TLAST_EARLY = 32'h100;
  localparam logic [31:0] STATUS_TLAST_LATE = 32'h200;
  localparam logic [31:0] STATUS_BAD_LAYER = 32'h400;

  localparam int OUT_RANDOM = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_HIGH = 2;

  typedef struct packed {
    int          seq;
    logic        header;
    logic        last;
    logic [7:0]  gap;
    logic [79:0] data;
  } act_item_t;

  typedef struct packed {
    int           seq;
    logic         last;
    logic [7:0]   gap;
    logic [255:0] data;
  } weight_item_t;

  typedef struct packed {
    int          seq;
    int          beat;
    logic [63:0] data;
  } expect_item_t;

  localparam int PLAN_FRESH = 0;
  localparam int PLAN_CARRY = 1;
  localparam int PLAN_EXTREME = 2;
  localparam int PLAN_REPEAT = 3;
  localparam int PLAN_DIRECTED = 4;

  typedef struct packed {
    int kind;
    int data_layer;
    int header_layer;
    bit start;
    int tlast_beat;
    bit check_cycles;
    bit check_tail;
  } plan_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [79:0]  act_data = '0;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [255:0] wgt_tdata = '0;
  logic         wgt_tvalid = 1'b0;
  logic         wgt_tlast = 1'b0;
  logic         wgt_tready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [1:0]   scan_group;

  wkv_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_data   (act_data),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .wgt_tdata  (wgt_tdata),
    .wgt_tvalid (wgt_tvalid),
    .wgt_tlast  (wgt_tlast),
    .wgt_tready (wgt_tready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_group (scan_group)
  );

  // Run options
  string       test_name;
  int unsigned seed;
  real         clk_period_ns;
  real         reg_period_ns;
  int          clk_period_ps;
  int          reg_period_ps;
  bit          running = 1'b1;
  bit          clk_stopped = 1'b0;
  bit          shifting = 1'b0;
  bit          started = 1'b0;
  int          failures = 0;
  longint      cycle = 0;
  longint      reg_cycle = 0;
  longint      max_cycles = 400000;
  longint      progress_cycle = 0;

  // Stimulus and expected results
  act_item_t    act_q [$];
  weight_item_t weight_q [$];
  expect_item_t expect_q [$];
  int           next_seq = 0;
  int           seq_layer [int];
  int           seq_token [int];
  bit           seq_check_cycles [int];
  bit           seq_check_tail [int];
  longint       header_cycle [int];
  longint       tlast_cycle [int];
  longint       done_cycle [int];
  int           weight_count [int];
  int           out_count [int];
  bit           state_known [24];
  int           token_of_layer [24];

  logic [15:0]  gen_scale;
  logic [15:0]  gen_inv_scale;
  logic [79:0]  gen_chan [CHANNELS];
  logic [255:0] gen_params [PARAM_BEATS];
  logic [255:0] gen_weights [WEIGHT_BEATS];
  logic [15:0]  previous_x [24][CHANNELS];
  bit           previous_x_valid [24];

  // Layer plans, generated and modelled by one process in order
  plan_t        plan_q [$];
  int           plan_requests = 0;
  int           plan_served = 0;
  int           added_seq;
  int           halvings = 0;

  // Stream policies
  int act_drop_pct = 0;
  int weight_drop_pct = 0;
  int header_gap_max = 0;
  bit placed_gaps = 1'b0;
  int out_mode = OUT_HIGH;
  int out_ready_pct = 100;
  int out_limit = -1;

  // Monitor state
  bit          act_head_new = 1'b1;
  int          act_gap = 0;
  bit          weight_head_new = 1'b1;
  int          weight_gap = 0;
  int          active_seq = -1;
  int          channel_count = 0;
  int          awaiting_seq = -1;
  bit          pause_set = 1'b0;
  bit          flush_streams = 1'b0;
  bit          core_resetting = 1'b1;
  int          core_low_cycles = 0;
  bit          reset_settling = 1'b1;
  bit          prev_rst_n = 1'b0;
  bit          stall_seen = 1'b0;
  logic        sampled_act_ready;
  logic        sampled_wgt_tready;
  logic        sampled_out_valid;
  logic [63:0] stall_data;
  bit          prev_ready = 1'b0;
  longint      ready_rise_cycle = 0;
  int          layers_completed = 0;
  int          out_beats_total = 0;
  int          out_stall_cycles = 0;
  int          weight_idle_cycles = 0;
  longint      last_layer_cycles = 0;
  longint      max_layer_cycles = 0;
  longint      max_tail_cycles = 0;
  longint      values_checked = 0;
  longint      values_nonzero = 0;

  // Register port state
  int          reg_low_cycles = 0;
  bit          prev_reg_ack = 1'b0;
  bit          prev_reg_req = 1'b0;
  logic [31:0] ack_rdata;
  logic [31:0] background_data;
  bit          background_done = 1'b0;
  int          ack_latency = 0;
  int          ack_latency_min = 1000;
  int          ack_latency_max = 0;
  int          core_reset_pulses = 0;

  // Failure report
  function automatic void fail(input string message);
    failures++;
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic string seq_name(input int seq);
    if (!seq_layer.exists(seq))
      return $sformatf("sequence %0d", seq);
    return $sformatf("layer %0d token %0d (sequence %0d)", seq_layer[seq], seq_token[seq], seq);
  endfunction

  // Random data and BF16 conversions
  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [79:0] random80();
    return {16'($urandom), $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [15:0] bf16(input bit negative, input int exponent, input int fraction);
    return {negative, 8'(exponent), 7'(fraction)};
  endfunction

  function automatic logic [15:0] random_bf16(input int exp_low, input int exp_high, input bit signed_value);
    return {signed_value ? 1'($urandom) : 1'b0, 8'($urandom_range(exp_high, exp_low)), 7'($urandom)};
  endfunction

  function automatic real bf16_to_real(input logic [15:0] b);
    real magnitude;
    int shift;
    if (b[14:7] == 0)
      return 0.0;
    magnitude = real'(128 + int'(b[6:0]));
    shift = int'(b[14:7]) - 134;
    for (int i = 0; i < shift; i++)
      magnitude = magnitude * 2.0;
    for (int i = 0; i > shift; i--)
      magnitude = magnitude / 2.0;
    return b[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] real_to_bf16(input real value);
    logic [63:0] bits;
    int exponent;
    if (value == 0.0)
      return 16'h0000;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent <= 0)
      return {bits[63], 15'h0000};
    if (exponent >= 255)
      return {bits[63], 8'hFE, 7'h7F};
    return {bits[63], 8'(exponent), bits[51:45]};
  endfunction

  // Clocks
  task automatic clock_core();
    int high_ps;
    high_ps = clk_period_ps / 2;
    while (running) begin
      #((clk_period_ps - high_ps) * 1ps);
      wait (!clk_stopped);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic clock_reg();
    int high_ps;
    high_ps = reg_period_ps / 2;
    #3300ps;
    while (running) begin
      reg_clk = 1'b1;
      #(high_ps * 1ps);
      reg_clk = 1'b0;
      #((reg_period_ps - high_ps) * 1ps);
    end
  endtask

  // The memory models count enabled edges while this is high
  always @(scan_en)
    wkv_macro_pkg::scan_enabled = scan_en;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    if (started && cycle - progress_cycle > 40000)
      fail("watchdog: no transfer on any port for 40000 cycles");
  end

  // A second watchdog on reg_clk, in case clk itself stops
  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (reg_cycle > max_cycles * clk_period_ps / reg_period_ps + 2000)
      fail("watchdog: run exceeded its time");
  end

  // Scenario steps run a quarter period after the rising edge, away from both edges
  task automatic tick();
    @(posedge clk);
    #((clk_period_ps / 4) * 1ps);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      tick();
  endtask

  // Layer generation
  function automatic void gen_header_scale();
    gen_scale = bf16(1'b0, $urandom_range(123, 121), $urandom);
    gen_inv_scale = real_to_bf16(1.0 / bf16_to_real(gen_scale));
  endfunction

  function automatic logic [15:0] random_mix();
    int pick;
    pick = $urandom_range(99);
    if (pick < 5)
      return 16'h0000;
    if (pick < 10)
      return 16'h3F80;
    return random_bf16(118, 126, 1'b0);
  endfunction

  function automatic void gen_channels(input int layer, input bit carry_previous);
    logic [15:0] x;
    logic [15:0] x_prev;
    for (int c = 0; c < CHANNELS; c++) begin
      x = ($urandom_range(99) < 3) ? 16'h0000 : random_bf16(119, 128, 1'b1);
      if (carry_previous && previous_x_valid[layer])
        x_prev = previous_x[layer][c];
      else
        x_prev = ($urandom_range(99) < 3) ? 16'h0000 : random_bf16(119, 128, 1'b1);
      gen_chan[c] = {random_mix(), random_mix(), random_mix(), x_prev, x};
      previous_x[layer][c] = x;
    end
    previous_x_valid[layer] = 1'b1;
  endfunction

  // Weights and parameters are a fixed function of the seed and the layer, as in a real model
  function automatic void gen_weights_for(input int key);
    logic [31:0] base;
    base = hash32(seed * 32'h9E3779B9 + key * 32'h85EBCA6B + 32'h1234567);
    for (int b = 0; b < WEIGHT_BEATS; b++)
      for (int i = 0; i < 8; i++)
        gen_weights[b][32 * i +: 32] = hash32(base + 32'(8 * b + i));
  endfunction

  function automatic void gen_params_for(input int key);
    logic [31:0] base;
    logic [31:0] r;
    logic [15:0] value;
    base = hash32(seed * 32'h27D4EB2F + key * 32'h165667B1 + 32'h7654321);
    for (int b = 0; b < PARAM_BEATS; b++)
      for (int j = 0; j < 16; j++) begin
        r = hash32(base + 32'(16 * b + j));
        if (b < 4)
          value = (r[31:27] == 0) ? 16'h0000 : bf16(1'b0, 117 + int'(r[15:8]) % 13, int'(r[6:0]));
        else if (b < 8)
          value = bf16(r[16], 117 + int'(r[15:8]) % 12, int'(r[6:0]));
        else
          value = bf16(r[31:26] == 0, 115 + int'(r[15:8]) % 4, int'(r[6:0]));
        gen_params[b][16 * j +: 16] = value;
      end
  endfunction

  function automatic void gen_regular(input int layer, input bit carry_previous);
    gen_header_scale();
    gen_channels(layer, carry_previous);
    gen_weights_for(layer);
    gen_params_for(layer);
  endfunction

  // Extreme values, identical for every token so that k stays steady
  function automatic logic [15:0] special_bf16();
    case ($urandom_range(7))
      0: return 16'h7F80;
      1: return 16'hFF80;
      2: return 16'h7FC1;
      3: return 16'h0001;
      4: return 16'h8000;
      5: return 16'h4300;
      6: return 16'hC2FF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] special_mix();
    case ($urandom_range(5))
      0: return 16'h4000;
      1: return 16'hBF00;
      2: return 16'h0005;
      3: return 16'h3F80;
      4: return 16'h7F80;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void set_param(input int index, input logic [15:0] value);
    gen_params[index / 16][16 * (index % 16) +: 16] = value;
  endfunction

  function automatic void set_row_scale(input int row, input logic [15:0] value);
    set_param(128 + row, value);
  endfunction

  function automatic void gen_extremes();
    logic [15:0] saturating;
    gen_regular(23, 1'b0);
    for (int c = 0; c < CHANNELS; c++) begin
      if ($urandom_range(99) < 6)
        gen_chan[c][15:0] = special_bf16();
      if ($urandom_range(99) < 6)
        gen_chan[c][31:16] = special_bf16();
      for (int m = 0; m < 3; m++)
        if ($urandom_range(99) < 6)
          gen_chan[c][32 + 16 * m +: 16] = special_mix();
    end
    saturating = 16'h4300;
    for (int c = 0; c < 64; c++) begin
      case (c / 8)
        0: begin
          set_param(c, 16'h0000);
          set_param(64 + c, (c % 2) ? 16'hC2FE : 16'h42FE);
          set_row_scale(64 + c, saturating);
          set_row_scale(128 + c, saturating);
        end
        1: begin
          set_param(c, 16'h0000);
          set_row_scale(128 + c, (c % 2) ? 16'hC300 : saturating);
          set_row_scale(c, saturating);
        end
        2: begin
          set_param(c, 16'h3B80);
        end
        3: begin
          set_param(c, 16'h42FF);
          set_param(64 + c, (c % 2) ? 16'h42FE : 16'hC2FE);
          set_row_scale(64 + c, saturating);
        end
        4: begin
          set_param(c, 16'h7F80);
          set_param(64 + c, (c % 2) ? 16'h7FC0 : 16'hFF80);
          set_row_scale(64 + c, (c % 4 < 2) ? 16'h7F80 : saturating);
        end
        5: begin
          set_param(c, 16'h3F00);
          set_param(64 + c, 16'h4040);
          set_row_scale(64 + c, saturating);
        end
        6: begin
          set_param(c, 16'h0001);
          set_param(64 + c, 16'h8001);
          set_row_scale(c, 16'h0000);
        end
        default: begin
          set_param(c, 16'h4280);
          set_param(64 + c, 16'hC2FF);
          set_row_scale(64 + c, 16'h8000 | gen_params[8 + (64 + c) / 16][16 * ((64 + c) % 16) +: 16]);
          set_row_scale(128 + c, 16'hC300);
        end
      endcase
    end
  endfunction

  // Directed token pair on sparse weights
  // Token and row scales of 2^-4 make each projection equal to its accumulator
  // in Q8.8. Input channel 0 reads 127 and channel 1 reads 1, so two weights
  // set a projection anywhere within about +-63. Each test channel follows one
  // whose mix factors are 1.0, and its x lies far from x_prev.
  localparam int DIRECTED_TESTS = 8;
  localparam int DIRECTED_WEIGHT = 64;
  localparam int DIRECTED_KEY = -180;
  localparam logic [15:0] DIRECTED_SCALE = 16'h3D80;
  localparam logic [15:0] DIRECTED_INV_SCALE = 16'h4180;

  // Mix factors that read as zero or nearly so: tiny, negative or with exponent 0
  localparam logic [15:0] DIRECTED_MIX [DIRECTED_TESTS] = '{16'h0080, 16'h3800, 16'h3AFF, 16'hBAFF, 16'h0001,
                                                            16'h8001, 16'hBF80, 16'h8080};

  int boundary_key [32];
  int boundary_first [32];
  int boundary_second [32];

  function automatic void add_weight(input int matrix, input int row, input int channel, input int weight);
    int beat;
    beat = 1536 * (row / 8) + 512 * matrix + channel / 4;
    gen_weights[beat][32 * (row % 8) + 8 * (channel % 4) +: 8] = 8'(weight);
  endfunction

  function automatic void set_projection(input int matrix, input int row, input int value);
    int coarse;
    coarse = (value + ((value < 0) ? -63 : 63)) / 127;
    add_weight(matrix, row, 0, coarse);
    add_weight(matrix, row, 1, value - 127 * coarse);
  endfunction

  // Channels 0 to 31 of the second token put e2 x v just below a multiple of
  // 2^12 and num x rc just below a multiple of 2^26. The first token leaves
  // pp = 0, bb = 1.0 and aa = 16 v, u is 0 and sig(r) is 1. A small error in
  // either product then moves y, which stays below 1.0 and converts exactly.
  function automatic void find_boundaries();
    longint e2;
    longint rc;
    longint product;
    longint scaled;
    longint period;
    longint y;
    int argument;
    int start_value;
    bit found;

    period = longint'(1) << 26;
    for (int channel = 0; channel < 32; channel++) begin
      argument = -(150 + 41 * channel);
      found = 1'b0;
      while (!found) begin
        e2 = longint'(exp_q(18'(argument)));
        rc = longint'(recip(25'((longint'(1) << 20) + (e2 << 4))));
        start_value = (channel % 2 == 0) ? 64 + 29 * channel : -64 - 29 * channel;
        for (int step = 0; step < 4096 && !found; step++) begin
          product = longint'(start_value + step) * e2;
          if ((product & 4095) >= 4088)
            for (int first = -255; first <= 255 && !found; first++) begin
              scaled = ((longint'(first) <<< 4) + (product >>> 12)) * rc;
              y = scaled >>> 26;
              if (y > -255 && y < 255 && (scaled & (period - 1)) >= period - rc) begin
                found = 1'b1;
                boundary_key[channel] = argument;
                boundary_first[channel] = first;
                boundary_second[channel] = start_value + step;
              end
            end
        end
        argument--;
      end
    end
  endfunction

  // Channels 32 to 63 of the second token read one test channel each, with a
  // weight of 64 in the key row (32 to 47), value row (48 to 55) or
  // receptance row (56 to 63). Their first token leaves aa = 0, bb = 1.0
  // and pp = 0, so e2 is about 0.5 and sig(r) about 0.5 where they are tested.
  function automatic void gen_directed(input bit start);
    int test;
    gen_scale = DIRECTED_SCALE;
    gen_inv_scale = DIRECTED_INV_SCALE;

    for (int c = 0; c < CHANNELS; c++)
      gen_chan[c] = '0;
    gen_chan[0] = {16'h3F80, 16'h3F80, 16'h3F80, 16'h0000, 16'h4100};
    gen_chan[1] = {16'h3F80, 16'h3F80, 16'h3F80, 16'h0000, 16'h3D80};
    for (int t = 0; t < DIRECTED_TESTS; t++) begin
      gen_chan[2 * t + 2] = {16'h3F80, 16'h3F80, 16'h3F80, 16'h0000, 16'h4280};
      gen_chan[2 * t + 3] = {DIRECTED_MIX[t], DIRECTED_MIX[t], DIRECTED_MIX[t], 16'h0000, 16'h4280};
    end

    for (int b = 0; b < PARAM_BEATS; b++)
      gen_params[b] = '0;
    for (int row = 0; row < 192; row++)
      set_row_scale(row, DIRECTED_SCALE);

    for (int b = 0; b < WEIGHT_BEATS; b++)
      gen_weights[b] = '0;
    if (start) begin
      find_boundaries();
      for (int channel = 0; channel < 64; channel++) begin
        set_projection(0, channel, 2048);
        set_projection(2, channel, (channel < 32) ? boundary_first[channel] : 0);
      end
    end else begin
      for (int channel = 0; channel < 64; channel++) begin
        test = 2 * (channel % DIRECTED_TESTS) + 3;
        if (channel < 32) begin
          set_projection(0, channel, 2048);
          set_projection(1, channel, boundary_key[channel]);
          set_projection(2, channel, boundary_second[channel]);
        end else if (channel < 48) begin
          set_projection(0, channel, 2048);
          set_projection(1, channel, DIRECTED_KEY);
          add_weight(1, channel, test, DIRECTED_WEIGHT);
          set_projection(2, channel, 10240);
        end else if (channel < 56) begin
          set_projection(0, channel, 2048);
          set_projection(1, channel, DIRECTED_KEY);
          set_projection(2, channel, 2560);
          add_weight(2, channel, test, DIRECTED_WEIGHT);
        end else begin
          add_weight(0, channel, test, DIRECTED_WEIGHT);
          set_projection(1, channel, DIRECTED_KEY);
          set_projection(2, channel, 2560);
        end
      end
    end
  endfunction

  // Submission: the model runs here, in header order, on what the engine will use
  function automatic logic [7:0] weight_gap_for(input int beat, input int tlast_beat);
    if (!placed_gaps)
      return 8'd0;
    if (beat == tlast_beat)
      return 8'd3;
    if (beat == tlast_beat - 150)
      return 8'd20;
    if (beat <= PARAM_BEATS + 1 && $urandom_range(99) < 40)
      return 8'($urandom_range(5, 1));
    if (beat >= tlast_beat - 300 && $urandom_range(99) < 15)
      return 8'($urandom_range(6, 1));
    return 8'd0;
  endfunction

  function automatic int submit_layer(input int header_layer, input bit start, input int tlast_beat,
                                      input bit check_cycles, input bit check_tail);
    int seq;
    int layer;
    logic [79:0] header;
    logic [255:0] data;

    seq = next_seq;
    next_seq++;
    layer = header_layer;
    header = {42'(random80()), start, 5'(header_layer), gen_inv_scale, gen_scale};

    if (layer <= 23 && !start && !state_known[layer])
      fail($sformatf("bench: layer %0d continued without a known state", layer));

    for (int c = 0; c < CHANNELS; c++)
      model_channels[c] = gen_chan[c];
    for (int b = 0; b < PARAM_BEATS; b++)
      model_params[b] = (b <= tlast_beat) ? gen_params[b] : '0;
    for (int b = 0; b < WEIGHT_BEATS; b++)
      model_weights[b] = (b + PARAM_BEATS <= tlast_beat) ? gen_weights[b] : '0;
    token_layer(header);
    for (int b = 0; b < OUT_BEATS; b++)
      expect_q.push_back('{seq, b, model_out_beats[b]});

    if (layer <= 23) begin
      if (start)
        token_of_layer[layer] = 0;
      else
        token_of_layer[layer]++;
      state_known[layer] = (tlast_beat == LAYER_BEATS - 1);
    end
    seq_layer[seq] = layer;
    seq_token[seq] = (layer <= 23) ? token_of_layer[layer] : 0;
    seq_check_cycles[seq] = check_cycles;
    seq_check_tail[seq] = check_tail;
    weight_count[seq] = 0;
    out_count[seq] = 0;

    act_q.push_back('{seq, 1'b1, 1'b0, 8'($urandom_range(header_gap_max, 0)), header});
    for (int c = 0; c < CHANNELS; c++)
      act_q.push_back('{seq, 1'b0, c == CHANNELS - 1, 8'd0, gen_chan[c]});

    for (int b = 0; b <= tlast_beat; b++) begin
      if (b < PARAM_BEATS)
        data = gen_params[b];
      else if (b < LAYER_BEATS)
        data = gen_weights[b - PARAM_BEATS];
      else
        data = random256();
      weight_q.push_back('{seq, b == tlast_beat, weight_gap_for(b, tlast_beat), data});
    end
    return seq;
  endfunction

  // The model is inlined wherever it is called, so it is called from this process alone
  always begin
    plan_t plan;
    logic [23:0] denominator [64];
    wait (plan_served != plan_requests);
    plan = plan_q.pop_front();
    if (plan.kind == PLAN_EXTREME)
      gen_extremes();
    else if (plan.kind == PLAN_DIRECTED)
      gen_directed(plan.start);
    else if (plan.kind != PLAN_REPEAT)
      gen_regular(plan.data_layer, plan.kind == PLAN_CARRY);
    if (plan.header_layer <= 23)
      for (int c = 0; c < 64; c++)
        denominator[c] = model_state[plan.header_layer][c].bb;
    added_seq = submit_layer(plan.header_layer, plan.start, plan.tlast_beat, plan.check_cycles, plan.check_tail);
    // a halving takes bb from 16 or more to about 8, which no decay step does
    if (plan.header_layer <= 23 && !plan.start)
      for (int c = 0; c < 64; c++)
        if (denominator[c] >= 24'd14 << 20 && model_state[plan.header_layer][c].bb < denominator[c] * 3 / 5) begin
          if (halvings == 0)
            $display("first denominator halving in channel %0d of %s", c, seq_name(added_seq));
          halvings++;
        end
    plan_served++;
  end

  task automatic add_layer(input int kind, input int data_layer, input int header_layer, input bit start,
                           input int tlast_beat, input bit check_cycles, input bit check_tail);
    plan_q.push_back('{kind, data_layer, header_layer, start, tlast_beat, check_cycles, check_tail});
    plan_requests++;
    wait (plan_served == plan_requests);
  endtask

  // Stream drivers and monitors, all on the falling edge
  function automatic void drive_activation();
    act_item_t item;
    bit present;

    if (awaiting_seq >= 0 && act_ready === 1'b1)
      fail($sformatf("act_ready high before the last output beat of %s", seq_name(awaiting_seq)));

    present = 1'b0;
    if (act_q.size() != 0 && !reset_settling) begin
      if (act_head_new) begin
        act_gap = act_q[0].gap;
        act_head_new = 1'b0;
      end
      if (act_gap != 0)
        act_gap--;
      else if (act_drop_pct == 0 || $urandom_range(99) >= act_drop_pct)
        present = 1'b1;
    end
    act_valid = present;
    act_data = present ? act_q[0].data : random80();

    if (present && act_ready === 1'b1) begin
      item = act_q.pop_front();
      act_head_new = 1'b1;
      progress_cycle = cycle;
      if (item.header) begin
        if (pause_set)
          fail($sformatf("header of %s accepted while CONTROL.pause is set", seq_name(item.seq)));
        header_cycle[item.seq] = cycle + 1;
        active_seq = item.seq;
        channel_count = 0;
      end else begin
        channel_count++;
        if (item.last)
          awaiting_seq = item.seq;
      end
    end
  endfunction

  function automatic void drive_weights();
    weight_item_t item;
    bit present;

    present = 1'b0;
    if (weight_q.size() != 0 && !reset_settling) begin
      if (weight_head_new) begin
        weight_gap = weight_q[0].gap;
        weight_head_new = 1'b0;
      end
      if (weight_gap != 0)
        weight_gap--;
      else if (weight_drop_pct == 0 || $urandom_range(99) >= weight_drop_pct)
        present = 1'b1;
    end
    wgt_tvalid = present;
    wgt_tdata = present ? weight_q[0].data : random256();
    wgt_tlast = present ? weight_q[0].last : 1'($urandom);
    if (!present && weight_q.size() != 0)
      weight_idle_cycles++;

    if (present && wgt_tready === 1'b1) begin
      item = weight_q.pop_front();
      weight_head_new = 1'b1;
      progress_cycle = cycle;
      weight_count[item.seq]++;
      if (item.last)
        tlast_cycle[item.seq] = cycle + 1;
    end
  endfunction

  function automatic void finish_layer(input int seq, input longint accept_cycle);
    longint layer_cycles;
    longint tail_cycles;

    layer_cycles = accept_cycle - header_cycle[seq];
    tail_cycles = tlast_cycle.exists(seq) ? accept_cycle - tlast_cycle[seq] : -1;
    $display("%s complete at cycle %0d: %0d cycles from the header, %0d from the last weight beat",
             seq_name(seq), accept_cycle, layer_cycles, tail_cycles);
    if (seq_check_cycles[seq] && layer_cycles > LAYER_CYCLES_LIMIT)
      fail($sformatf("%s took %0d cycles, over the limit of %0d", seq_name(seq), layer_cycles, LAYER_CYCLES_LIMIT));
    if (seq_check_tail[seq] && (tail_cycles < 0 || tail_cycles > TAIL_LIMIT))
      fail($sformatf("%s tail of %0d cycles, over the limit of %0d", seq_name(seq), tail_cycles, TAIL_LIMIT));
    if (seq_check_cycles[seq] && layer_cycles > max_layer_cycles)
      max_layer_cycles = layer_cycles;
    if (seq_check_tail[seq] && tail_cycles > max_tail_cycles)
      max_tail_cycles = tail_cycles;
    last_layer_cycles = layer_cycles;
    done_cycle[seq] = accept_cycle;
    layers_completed++;
    if (awaiting_seq == seq)
      awaiting_seq = -1;
  endfunction

  function automatic void drive_output();
    expect_item_t expected;
    bit ready;

    if (core_resetting || out_mode == OUT_LOW)
      ready = 1'b0;
    else if (out_mode == OUT_HIGH)
      ready = 1'b1;
    else
      ready = $urandom_range(99) < out_ready_pct;
    if (out_limit >= 0 && out_beats_total >= out_limit)
      ready = 1'b0;
    out_ready = ready;
    if (ready && !prev_ready)
      ready_rise_cycle = cycle + 1;
    prev_ready = ready;

    stall_seen = (out_valid === 1'b1) && !ready;
    stall_data = out_data;
    if (stall_seen)
      out_stall_cycles++;

    if (out_valid === 1'b1 && ready) begin
      progress_cycle = cycle;
      out_beats_total++;
      if (expect_q.size() == 0) begin
        fail($sformatf("output beat %h with none expected", out_data));
        return;
      end
      expected = expect_q.pop_front();
      if (!header_cycle.exists(expected.seq))
        fail($sformatf("output beat of %s before its header was accepted", seq_name(expected.seq)));
      if (out_data !== expected.data)
        fail($sformatf("%s output beat %0d (channels %0d to %0d): got %h, expected %h", seq_name(expected.seq),
                       expected.beat, 4 * expected.beat, 4 * expected.beat + 3, out_data, expected.data));
      for (int n = 0; n < 4; n++) begin
        values_checked++;
        if (expected.data[16 * n +: 16] != 16'h0000)
          values_nonzero++;
      end
      out_count[expected.seq]++;
      if (expected.beat == OUT_BEATS - 1)
        finish_layer(expected.seq, cycle + 1);
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    // sources wait until a reset has acted, since the ready outputs are undefined before it
    reset_settling = !rst_n && core_low_cycles < 5;
    if (core_low_cycles >= 5 && (act_ready !== 1'b0 || wgt_tready !== 1'b0 || out_valid !== 1'b0))
      fail("act_ready, wgt_tready or out_valid not low during core reset");
    if (started && !scan_en && scan_group !== 2'd0)
      fail("scan_group not 0 in functional mode");

    if (flush_streams) begin
      foreach (expect_q[i])
        if (seq_layer[expect_q[i].seq] <= 23)
          state_known[seq_layer[expect_q[i].seq]] = 1'b0;
      act_q.delete();
      weight_q.delete();
      expect_q.delete();
      act_head_new = 1'b1;
      weight_head_new = 1'b1;
      awaiting_seq = -1;
      active_seq = -1;
      flush_streams = 1'b0;
    end

    // Output beat held while stalled
    if (stall_seen && rst_n && prev_rst_n && !shifting && (out_valid !== 1'b1 || out_data !== stall_data))
      fail($sformatf("out_valid or out_data changed while out_ready was low (%h to %h)", stall_data, out_data));

    sampled_act_ready = act_ready;
    sampled_wgt_tready = wgt_tready;
    sampled_out_valid = out_valid;
    drive_activation();
    drive_weights();
    drive_output();
    prev_rst_n = rst_n;
  end

  // Ready and valid come from registers, so new inputs must not move them before the next edge
  always @(negedge clk) begin
    #((clk_period_ps / 4) * 1ps);
    if (act_ready !== sampled_act_ready || wgt_tready !== sampled_wgt_tready || out_valid !== sampled_out_valid)
      fail("act_ready, wgt_tready or out_valid changed between clock edges");
  end

  // Register port checks, sampled before the rising edge updates the outputs
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_low_cycles++;
    else
      reg_low_cycles = 0;
    if (reg_low_cycles >= 5 && reg_ack !== 1'b0)
      fail("reg_ack not low during register-port reset");
    if (started && reg_ack === 1'b1 && !prev_reg_ack && !prev_reg_req)
      fail("reg_ack rose without a request");
    if (started && reg_ack === 1'b1 && prev_reg_ack && reg_rdata !== ack_rdata)
      fail("reg_rdata changed while reg_ack was high");
    prev_reg_ack = (reg_ack === 1'b1);
    prev_reg_req = (reg_req === 1'b1);
    ack_rdata = reg_rdata;
  end

  // Register accesses, four-phase, driven on the falling edge of reg_clk
  task automatic reg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    int waited;
    waited = 0;
    ack_latency = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("register access to %h not acknowledged", reg_addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    ack_latency = waited;
    data = reg_rdata;
    progress_cycle = cycle;
  endtask

  // Called on a falling edge of reg_clk
  function automatic void reg_drop();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endfunction

  task automatic reg_wait_release();
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 3000) begin
        fail("reg_ack stuck high after reg_req fell");
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int pulses;
    bit quiet;
    pulses = core_reset_pulses;
    quiet = rst_n && !core_resetting;
    reg_raise(write, address, wdata);
    reg_wait_ack(rdata);

    // acknowledge four to five cycles after the request at the planned ratio, counted from the falling edge
    if (quiet && pulses == core_reset_pulses && rst_n) begin
      if (ack_latency < ack_latency_min)
        ack_latency_min = ack_latency;
      if (ack_latency > ack_latency_max)
        ack_latency_max = ack_latency;
      if (reg_period_ps == 10000 && (ack_latency < 4 || ack_latency > 6))
        fail($sformatf("reg_ack came %0d reg_clk cycles after reg_req", ack_latency));
    end
    reg_drop();
    reg_wait_release();
    if (write && rdata !== 32'h0)
      fail($sformatf("write to %h returned reg_rdata %h, not zero", address, rdata));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic background_read(input logic [15:0] address);
    background_done = 1'b0;
    fork
      begin
        reg_read(address, background_data);
        background_done = 1'b1;
      end
    join_none
  endtask

  // Resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6)
      @(posedge reg_clk);
    wait_cycles(4);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(8);
    repeat (3)
      @(posedge reg_clk);
    tick();
    core_resetting = 1'b0;
    started = 1'b1;
    progress_cycle = cycle;

    // flops start random, so stalls seen before the reset acted don't count
    out_stall_cycles = 0;
    weight_idle_cycles = 0;
  endtask

  task automatic core_reset_begin();
    core_reset_pulses++;
    rst_n = 1'b0;
    core_resetting = 1'b1;
    flush_streams = 1'b1;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    pause_set = 1'b0;
    out_stall_cycles = 0;
    weight_idle_cycles = 0;
    layers_completed = 0;
    last_layer_cycles = 0;
    core_resetting = 1'b0;
  endtask

  // Waits
  task automatic wait_completed(input int count);
    while (layers_completed < count)
      tick();
  endtask

  task automatic wait_channels(input int seq, input int count);
    while (!(active_seq == seq && channel_count >= count))
      tick();
  endtask

  task automatic wait_weights(input int seq, input int count);
    while (weight_count[seq] < count)
      tick();
  endtask

  task automatic wait_outputs(input int seq, input int count);
    while (out_count[seq] < count)
      tick();
  endtask

  task automatic check_counters(input string what);
    reg_expect(ADDR_LAYER_COUNT, 32'(layers_completed), {what, ": LAYER_COUNT"});
    reg_expect(ADDR_LAYER_CYCLES, 32'(last_layer_cycles), {what, ": LAYER_CYCLES"});
    reg_expect(ADDR_OUTPUT_STALLS, 32'(out_stall_cycles), {what, ": OUTPUT_STALLS"});
  endtask

  task automatic check_weight_stalls(input bit expect_some, input string what);
    logic [31:0] data;
    reg_read(ADDR_WEIGHT_STALLS, data);
    $display("%s: WEIGHT_STALLS %0d, %0d cycles with a weight beat held back", what, data, weight_idle_cycles);
    if (data > 32'(2 * weight_idle_cycles))
      fail($sformatf("%s: WEIGHT_STALLS %0d, more than twice the %0d cycles with a weight beat held back", what,
                     data, weight_idle_cycles));
    if (expect_some && data == 0)
      fail($sformatf("%s: WEIGHT_STALLS is zero after weight-stream gaps", what));
  endtask

  // Runs
  task automatic run_workload();
    max_cycles = 60000;
    add_layer(PLAN_FRESH, 0, 0, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    add_layer(PLAN_FRESH, 1, 1, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    add_layer(PLAN_CARRY, 0, 0, 1'b0, LAYER_BEATS - 1, 1'b1, 1'b1);
    power_on_reset();
    $display("FIGURE workload_begin_ns %0d", $time);
    wait_completed(3);
    $display("FIGURE workload_end_ns %0d", $time);
    check_counters("workload");
    check_weight_stalls(1'b0, "workload");
    if (values_nonzero * 2 < values_checked)
      fail($sformatf("workload: only %0d of %0d results nonzero", values_nonzero, values_checked));
  endtask

  task automatic run_stalls();
    max_cycles = 150000;
    act_drop_pct = 25;
    weight_drop_pct = 25;
    header_gap_max = 40;
    out_mode = OUT_RANDOM;
    out_ready_pct = 65;
    power_on_reset();
    add_layer(PLAN_FRESH, 5, 5, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b0);
    add_layer(PLAN_CARRY, 5, 5, 1'b0, LAYER_BEATS - 1, 1'b0, 1'b0);
    add_layer(PLAN_FRESH, 12, 12, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b0);
    wait_completed(3);
    out_mode = OUT_HIGH;
    wait_cycles(10);
    check_counters("stalls");
    check_weight_stalls(1'b1, "stalls");
  endtask

  task automatic run_extremes();
    max_cycles = 64'(EXTREME_TOKENS) * 15500 + 20000;
    power_on_reset();
    for (int token = 0; token < EXTREME_TOKENS; token++)
      add_layer((token == 0) ? PLAN_EXTREME : PLAN_REPEAT, 23, 23, token == 0, LAYER_BEATS - 1, 1'b1, 1'b1);
    $display("extremes: %0d denominator halvings over %0d tokens", halvings, EXTREME_TOKENS);
    if (halvings == 0)
      fail("extremes: the denominator halving never fired");
    wait_completed(EXTREME_TOKENS);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    longint held_cycles;
    bit answered;
    int seq_a;
    int seq_b;
    int seq_c;
    max_cycles = 90000;
    power_on_reset();

    // a completed layer, so that the counters hold values
    add_layer(PLAN_FRESH, 2, 2, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(1);
    check_counters("before the resets");

    // mid-broadcast, with pause set and a request arriving during the reset
    add_layer(PLAN_CARRY, 2, 2, 1'b0, LAYER_BEATS - 1, 1'b0, 1'b0);
    seq_a = added_seq;
    wait_channels(seq_a, 1000);
    reg_write_word(ADDR_CONTROL, CONTROL_PAUSE);
    pause_set = 1'b1;
    wait_channels(seq_a, 1500);
    $display("core reset in mid-broadcast at channel beat %0d", channel_count);
    core_reset_begin();
    wait_cycles(6);
    background_read(ADDR_CONTROL);
    add_layer(PLAN_FRESH, 4, 4, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b0);
    seq_b = added_seq;
    for (int i = 0; i < 80; i++) begin
      tick();
      if (reg_ack === 1'b1)
        fail("register request answered during core reset");
    end
    core_reset_end();
    for (int i = 0; i < 200 && !background_done; i++)
      tick();
    if (!background_done)
      fail("register request raised during core reset not answered after it");
    else if (background_data !== 32'h0)
      fail($sformatf("CONTROL read %h after core reset, expected its reset value 0", background_data));
    for (int i = 0; i < 50 && !header_cycle.exists(seq_b); i++)
      tick();
    if (!header_cycle.exists(seq_b))
      fail("header not accepted after core reset");
    reg_expect(ADDR_LAYER_COUNT, 32'h0, "after core reset: LAYER_COUNT");
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, "after core reset: LAYER_CYCLES");
    reg_expect(ADDR_STATUS, STATUS_BUSY, "after core reset: STATUS");
    reg_expect(ADDR_OUTPUT_STALLS, 32'h0, "after core reset: OUTPUT_STALLS");

    // mid-projection, with a read acknowledged on both sides
    wait_weights(seq_b, 6000);
    $display("core reset in mid-projection at weight beat %0d", weight_count[seq_b]);
    reg_raise(1'b0, ADDR_ID, '0);
    reg_wait_ack(data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read %h", data));
    tick();
    core_reset_begin();
    wait_cycles(6);
    add_layer(PLAN_FRESH, 7, 7, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b0);
    seq_c = added_seq;
    wait_cycles(6);
    core_reset_end();
    wait_cycles(5);
    @(negedge reg_clk);
    reg_drop();
    reg_wait_release();
    reg_expect(ADDR_CONTROL, 32'h0, "first access after a core reset during an acknowledge");
    reg_expect(ADDR_ID, ID_VALUE, "second access after a core reset during an acknowledge");
    reg_expect(ADDR_STATUS, STATUS_BUSY, "after core reset: STATUS");

    // mid-output, with a request pending at the reset edge
    wait_outputs(seq_c, 6);
    out_limit = out_beats_total;
    for (int i = 0; i < 3000 && out_valid !== 1'b1; i++)
      tick();
    wait_cycles(4);
    if (out_valid !== 1'b1)
      fail("no output beat waiting before the mid-output reset");
    reg_read(ADDR_OUTPUT_STALLS, data);
    if (data == 0)
      fail("OUTPUT_STALLS zero while out_ready held low");
    $display("core reset in mid-output after %0d beats", out_count[seq_c]);
    reg_raise(1'b0, ADDR_ID, '0);
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    out_limit = -1;
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    if (data !== ID_VALUE)
      fail($sformatf("request pending at core reset read %h, expected the ID", data));
    reg_expect(ADDR_ID, ID_VALUE, "after core reset: ID");
    reg_expect(ADDR_CONTROL, 32'h0, "after core reset: CONTROL");
    reg_expect(ADDR_STATUS, 32'h0, "after core reset: STATUS");
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, "after core reset: LAYER_CYCLES");
    reg_expect(ADDR_LAYER_COUNT, 32'h0, "after core reset: LAYER_COUNT");
    reg_expect(ADDR_WEIGHT_STALLS, 32'h0, "after core reset: WEIGHT_STALLS");
    reg_expect(ADDR_OUTPUT_STALLS, 32'h0, "after core reset: OUTPUT_STALLS");
    if (out_valid !== 1'b0)
      fail("out_valid high after core reset with no layer in progress");

    // a clean layer
    add_layer(PLAN_FRESH, 7, 7, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(1);
    check_counters("clean layer after the resets");

    // read performed before a core reset and acknowledged during it
    // The reset clears LAYER_CYCLES between the access and the acknowledge,
    // so the read must still return the value held at the access.
    held_cycles = last_layer_cycles;
    if (held_cycles == 0)
      fail("bench: LAYER_CYCLES is zero before the read across a core reset");
    reg_raise(1'b0, ADDR_LAYER_CYCLES, '0);
    repeat (3)
      @(negedge reg_clk);
    core_reset_begin();
    wait_cycles(40);
    answered = (reg_ack === 1'b1);
    core_reset_end();
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    if (!answered)
      fail("bench: read of LAYER_CYCLES not acknowledged during the core reset, so its value could not be checked");
    else if (data !== 32'(held_cycles))
      fail($sformatf("LAYER_CYCLES read %0d when acknowledged during a core reset, expected %0d from its access",
                     data, held_cycles));
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, "after the read across a core reset: LAYER_CYCLES");

    // both resets together, with an access in the first reg_clk cycle after
    reg_write_word(ADDR_CONTROL, CONTROL_PAUSE);
    @(negedge reg_clk);
    core_reset_begin();
    reg_rst_n = 1'b0;
    repeat (4)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high during both resets");
    core_reset_end();
    reg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_req = 1'b1;
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    if (data !== 32'h0)
      fail($sformatf("CONTROL read %h after both resets, expected 0", data));
    reg_expect(ADDR_LAYER_COUNT, 32'h0, "after both resets: LAYER_COUNT");
  endtask

  task automatic reg_reset_hold(input int count);
    repeat (count)
      @(negedge reg_clk);
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    int first;
    max_cycles = 40000;
    power_on_reset();
    add_layer(PLAN_FRESH, 13, 13, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    first = added_seq;
    add_layer(PLAN_CARRY, 13, 13, 1'b0, LAYER_BEATS - 1, 1'b0, 1'b1);
    wait_channels(first, 300);

    // request high, not yet acknowledged, and held until the reset has acted
    reg_raise(1'b0, ADDR_ID, '0);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high one cycle after the request");
    reg_rst_n = 1'b0;
    reg_reset_hold(5);
    reg_drop();
    reg_reset_hold(2);
    reg_write = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_req = 1'b1;
    reg_reset_hold(2);
    reg_drop();
    reg_reset_hold(2);
    reg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_req = 1'b1;
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    if (data !== 32'h0)
      fail($sformatf("first access after a register-port reset before the acknowledge read %h, expected 0", data));
    reg_expect(ADDR_ID, ID_VALUE, "after register-port reset: ID");

    // acknowledge high: the write stays done
    reg_raise(1'b1, ADDR_CONTROL, CONTROL_PAUSE);
    reg_wait_ack(data);
    pause_set = 1'b1;
    reg_rst_n = 1'b0;
    reg_reset_hold(2);
    reg_drop();
    reg_reset_hold(4);
    reg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_req = 1'b1;
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    if (data !== CONTROL_PAUSE)
      fail($sformatf("CONTROL read %h after a register-port reset during the acknowledge of its write", data));

    // request low, acknowledge still high
    pause_set = 1'b0;
    reg_raise(1'b1, ADDR_CONTROL, 32'h0);
    reg_wait_ack(data);
    reg_drop();
    @(negedge reg_clk);
    if (reg_ack !== 1'b1)
      $display("note: reg_ack fell within one reg_clk cycle of reg_req");
    reg_rst_n = 1'b0;
    reg_reset_hold(7);
    reg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_req = 1'b1;
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    if (data !== 32'h0)
      fail($sformatf("CONTROL read %h after a register-port reset with the acknowledge falling", data));
    reg_expect(ADDR_ID, ID_VALUE, "after register-port resets: ID");

    wait_completed(2);
    check_counters("after register-port resets");
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [15:0] unmapped [16];
    int first;
    int second;
    int stalls_at_request;
    int stalls_at_ack;
    longint release_cycle;
    longint raise_cycle;
    int write_latency;
    max_cycles = 60000;
    power_on_reset();

    // identification and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, "reset value of CONTROL");
    reg_expect(ADDR_STATUS, 32'h0, "reset value of STATUS");
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, "reset value of LAYER_CYCLES");
    reg_expect(ADDR_LAYER_COUNT, 32'h0, "reset value of LAYER_COUNT");
    reg_expect(ADDR_WEIGHT_STALLS, 32'h0, "reset value of WEIGHT_STALLS");
    reg_expect(ADDR_OUTPUT_STALLS, 32'h0, "reset value of OUTPUT_STALLS");

    // unmapped addresses, the whole address decoded
    unmapped = '{16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h0104, 16'h1000, 16'h8000, 16'h8004,
                 16'h8008, 16'hFFFC, 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h000B};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    foreach (unmapped[i])
      reg_write_word(unmapped[i], 32'hFFFFFFFF);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writes to unmapped addresses");

    // read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'hFFFFFFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones");
    reg_write_word(ADDR_LAYER_CYCLES, 32'h12345678);
    reg_write_word(ADDR_LAYER_COUNT, 32'h5);
    reg_write_word(ADDR_WEIGHT_STALLS, 32'h7);
    reg_write_word(ADDR_OUTPUT_STALLS, 32'h9);
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, "LAYER_CYCLES after a write");
    reg_expect(ADDR_LAYER_COUNT, 32'h0, "LAYER_COUNT after a write");
    reg_expect(ADDR_WEIGHT_STALLS, 32'h0, "WEIGHT_STALLS after a write");
    reg_expect(ADDR_OUTPUT_STALLS, 32'h0, "OUTPUT_STALLS after a write");

    // pause at an idle engine, timed to aim the collision further down
    reg_raise(1'b1, ADDR_CONTROL, CONTROL_PAUSE);
    raise_cycle = cycle;
    while (act_ready !== 1'b0 && cycle - raise_cycle < 300)
      tick();
    write_latency = int'(cycle - raise_cycle);
    $display("regs: act_ready fell %0d cycles after the pause request", write_latency);
    if (act_ready !== 1'b0)
      fail("act_ready still high after CONTROL.pause was written at an idle engine");
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    reg_write_word(ADDR_CONTROL, 32'h0);
    for (int i = 0; i < 10 && act_ready !== 1'b1; i++)
      tick();
    if (act_ready !== 1'b1)
      fail("act_ready low after CONTROL.pause was cleared at an idle engine");

    // CONTROL fields
    reg_write_word(ADDR_CONTROL, 32'hFFFFFFFD);
    reg_expect(ADDR_CONTROL, CONTROL_PAUSE, "CONTROL after writing ones except clear");
    reg_write_word(ADDR_CONTROL, CONTROL_PAUSE | CONTROL_CLEAR);
    reg_expect(ADDR_CONTROL, CONTROL_PAUSE, "CONTROL after writing pause and clear");

    // pause holds an idle engine
    pause_set = 1'b1;
    out_mode = OUT_RANDOM;
    out_ready_pct = 75;
    add_layer(PLAN_FRESH, 11, 11, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b0);
    first = added_seq;
    add_layer(PLAN_CARRY, 11, 11, 1'b0, LAYER_BEATS - 1, 1'b0, 1'b0);
    second = added_seq;
    for (int i = 0; i < 600; i++) begin
      tick();
      if (act_ready !== 1'b0)
        fail("act_ready high at a header boundary with pause set");
    end
    reg_expect(ADDR_STATUS, 32'h0, "STATUS while paused and idle");
    if (weight_count[first] == 0)
      fail("no weight beat accepted ahead of its header");
    pause_set = 1'b0;
    reg_write_word(ADDR_CONTROL, 32'h0);
    for (int i = 0; i < 50 && !header_cycle.exists(first); i++)
      tick();
    if (!header_cycle.exists(first))
      fail("header not accepted after pause was cleared");
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS during a layer");

    // pause set in mid-layer lets the layer finish
    wait_weights(first, 3000);
    reg_write_word(ADDR_CONTROL, CONTROL_PAUSE);
    pause_set = 1'b1;
    wait_completed(1);
    out_mode = OUT_HIGH;
    for (int i = 0; i < 600; i++) begin
      tick();
      if (act_ready !== 1'b0)
        fail("act_ready high after a layer with pause set");
    end
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the layer");
    check_counters("after the first layer");
    check_weight_stalls(1'b0, "after the first layer");

    // clear while idle
    reg_write_word(ADDR_CONTROL, CONTROL_PAUSE | CONTROL_CLEAR);
    out_stall_cycles = 0;
    weight_idle_cycles = 0;
    reg_expect(ADDR_CONTROL, CONTROL_PAUSE, "CONTROL after clear");
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, "LAYER_CYCLES after clear");
    reg_expect(ADDR_LAYER_COUNT, 32'h0, "LAYER_COUNT after clear");
    reg_expect(ADDR_WEIGHT_STALLS, 32'h0, "WEIGHT_STALLS after clear");
    reg_expect(ADDR_OUTPUT_STALLS, 32'h0, "OUTPUT_STALLS after clear");
    pause_set = 1'b0;
    reg_write_word(ADDR_CONTROL, 32'h0);

    // clear during an output stall, where it meets an increment
    wait_outputs(second, 4);
    out_mode = OUT_LOW;
    for (int i = 0; i < 3000 && out_valid !== 1'b1; i++)
      tick();
    wait_cycles(30);
    stalls_at_request = out_stall_cycles;
    reg_raise(1'b1, ADDR_CONTROL, CONTROL_CLEAR);
    reg_wait_ack(data);
    stalls_at_ack = out_stall_cycles;
    reg_drop();
    reg_wait_release();
    wait_cycles(30);
    out_mode = OUT_HIGH;
    wait_cycles(5);
    reg_read(ADDR_OUTPUT_STALLS, data);
    $display("clear during a stall: OUTPUT_STALLS %0d, between %0d and %0d expected", data,
             out_stall_cycles - stalls_at_ack, out_stall_cycles - stalls_at_request);
    if (data < 32'(out_stall_cycles - stalls_at_ack) || data > 32'(out_stall_cycles - stalls_at_request))
      fail("OUTPUT_STALLS after a clear during a stall outside its bounds");

    // clear near the load of LAYER_CYCLES
    wait_outputs(second, OUT_BEATS - 1);
    out_mode = OUT_LOW;
    for (int i = 0; i < 3000 && out_valid !== 1'b1; i++)
      tick();
    reg_raise(1'b1, ADDR_CONTROL, CONTROL_CLEAR);
    raise_cycle = cycle;
    while (cycle - raise_cycle < write_latency - 3)
      tick();
    out_mode = OUT_HIGH;
    reg_wait_ack(data);
    reg_drop();
    reg_wait_release();
    wait_completed(2);
    release_cycle = done_cycle[second];
    reg_read(ADDR_LAYER_COUNT, data);
    $display("regs: last output beat accepted %0d cycles after the clear request", release_cycle - raise_cycle);
    if (data == 0) begin
      $display("regs: clear met or followed the load of LAYER_CYCLES, both counters zero");
      reg_expect(ADDR_LAYER_CYCLES, 32'h0, "LAYER_CYCLES cleared with LAYER_COUNT");
    end else begin
      $display("regs: clear came before the load of LAYER_CYCLES");
      if (data != 1)
        fail($sformatf("LAYER_COUNT %0d after clear and one layer", data));
      reg_expect(ADDR_LAYER_CYCLES, 32'(last_layer_cycles), "LAYER_CYCLES loaded with LAYER_COUNT");
    end
  endtask

  task automatic run_out_stall();
    int first;
    longint return_cycle;
    longint tail_after_return;
    max_cycles = 50000;
    power_on_reset();
    add_layer(PLAN_FRESH, 6, 6, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b0);
    first = added_seq;
    add_layer(PLAN_CARRY, 6, 6, 1'b0, LAYER_BEATS - 1, 1'b1, 1'b1);

    // longer than one group in mid-layer
    wait_outputs(first, 2);
    out_mode = OUT_LOW;
    wait_cycles(2000);
    $display("out_stall: mid-layer stall of 2000 cycles ended after %0d weight beats", weight_count[first]);
    out_mode = OUT_HIGH;

    // and again at the layer end
    wait_weights(first, LAYER_BEATS - 100);
    out_mode = OUT_LOW;
    wait_cycles(2000);
    out_mode = OUT_HIGH;
    tick();
    return_cycle = ready_rise_cycle;
    wait_completed(1);
    tail_after_return = done_cycle[first] - return_cycle;
    if (tlast_cycle.exists(first) && tlast_cycle[first] < return_cycle) begin
      $display("out_stall: tail after out_ready returned %0d cycles", tail_after_return);
      if (tail_after_return > TAIL_LIMIT)
        fail($sformatf("tail of %0d cycles after out_ready returned, over %0d", tail_after_return, TAIL_LIMIT));
    end else
      $display("note: last weight beat accepted after out_ready returned, tail of %0d cycles not checked",
               tail_after_return);

    wait_completed(2);
    check_counters("out_stall");
    check_weight_stalls(1'b0, "out_stall");
  endtask

  task automatic run_errors();
    max_cycles = 110000;
    power_on_reset();

    // early tlast in group 5, then a clean layer
    add_layer(PLAN_FRESH, 2, 2, 1'b1, PARAM_BEATS + 5 * 1536 + 700, 1'b0, 1'b0);
    add_layer(PLAN_FRESH, 2, 2, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(2);
    reg_expect(ADDR_STATUS, STATUS_TLAST_EARLY, "STATUS after an early tlast");
    reg_write_word(ADDR_STATUS, STATUS_TLAST_LATE | STATUS_BAD_LAYER | STATUS_BUSY);
    reg_expect(ADDR_STATUS, STATUS_TLAST_EARLY, "STATUS after clearing bits that were not set");
    reg_write_word(ADDR_STATUS, STATUS_TLAST_EARLY);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing tlast_early");

    // late tlast, three extra beats, then a clean layer
    add_layer(PLAN_FRESH, 4, 4, 1'b1, LAYER_BEATS + 2, 1'b0, 1'b0);
    add_layer(PLAN_FRESH, 4, 4, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(4);
    reg_expect(ADDR_STATUS, STATUS_TLAST_LATE, "STATUS after a late tlast");

    // bad layer index without the start bit, then a clean layer
    add_layer(PLAN_FRESH, 9, 24 + $urandom_range(7), 1'b0, LAYER_BEATS - 1, 1'b0, 1'b0);
    add_layer(PLAN_FRESH, 9, 9, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(6);
    reg_expect(ADDR_STATUS, STATUS_TLAST_LATE | STATUS_BAD_LAYER, "STATUS after a bad layer index");
    reg_write_word(ADDR_STATUS, STATUS_BAD_LAYER);
    reg_expect(ADDR_STATUS, STATUS_TLAST_LATE, "STATUS after clearing bad_layer");
    reg_write_word(ADDR_STATUS, STATUS_TLAST_LATE);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing tlast_late");
    check_counters("errors");
  endtask

  // The generator parks clk low within two periods
  task automatic stop_clock();
    clk_stopped = 1'b1;
    #(2 * clk_period_ps * 1ps);
  endtask

  task automatic run_scan();
    int shift_edges;

    // The shift power workload asks for enough edges to flush every chain
    if (!$value$plusargs("shift_edges=%d", shift_edges))
      shift_edges = 64;
    max_cycles = 40000 + shift_edges;
    power_on_reset();
    add_layer(PLAN_FRESH, 3, 3, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(1);

    // shift with the engine idle, scan_en changed only with clk stopped low
    core_resetting = 1'b1;
    shifting = 1'b1;
    stop_clock();
    scan_en = 1'b1;
    #(clk_period_ps * 1ps);
    if (scan_group !== 2'd0)
      fail("scan_group not 0 before the first shift edge");
    clk_stopped = 1'b0;
    $display("FIGURE shift_begin_ns %0d", $time);
    for (int edge_count = 1; edge_count <= shift_edges; edge_count++) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      if (scan_group !== 2'(edge_count))
        fail($sformatf("scan_group %0d after %0d shift edges, expected %0d", scan_group, edge_count,
                       edge_count % 4));
    end
    $display("FIGURE shift_end_ns %0d", $time);
    stop_clock();
    scan_en = 1'b0;
    scan_in = '0;
    if (wkv_macro_pkg::shift_accesses != 0)
      fail($sformatf("%0d enabled memory clock edges while scan_en was high", wkv_macro_pkg::shift_accesses));
    #(clk_period_ps * 1ps);
    clk_stopped = 1'b0;

    // the flops now hold shifted data, so both domains are reset, and the state memories must have kept the sequence
    core_reset_begin();
    reg_rst_n = 1'b0;
    repeat (6)
      @(negedge reg_clk);
    shifting = 1'b0;
    core_reset_end();
    reg_rst_n = 1'b1;
    repeat (4)
      @(negedge reg_clk);
    add_layer(PLAN_CARRY, 3, 3, 1'b0, LAYER_BEATS - 1, 1'b1, 1'b1);
    wait_completed(1);
    check_counters("after shift");
  endtask

  task automatic run_gaps();
    max_cycles = 40000;
    placed_gaps = 1'b1;
    power_on_reset();
    add_layer(PLAN_FRESH, 20, 20, 1'b1, LAYER_BEATS - 1, 1'b0, 1'b1);
    add_layer(PLAN_CARRY, 20, 20, 1'b0, LAYER_BEATS - 1, 1'b0, 1'b1);
    wait_completed(2);
    check_counters("gaps");
    check_weight_stalls(1'b1, "gaps");
  endtask

  task automatic run_sequence();
    int layers [3];
    max_cycles = 180000;
    layers = '{0, 9, 17};
    for (int token = 0; token < 3; token++)
      foreach (layers[i]) begin
        add_layer((token == 0) ? PLAN_FRESH : PLAN_CARRY, layers[i], layers[i], token == 0, LAYER_BEATS - 1, 1'b1,
                  1'b1);
      end

    // directed pair on layer 22, mix factor decode and v-phase truncation boundaries
    add_layer(PLAN_DIRECTED, 22, 22, 1'b1, LAYER_BEATS - 1, 1'b1, 1'b1);
    add_layer(PLAN_DIRECTED, 22, 22, 1'b0, LAYER_BEATS - 1, 1'b1, 1'b1);
    power_on_reset();
    wait_completed(11);
    check_counters("sequence");
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    reg_period_ns = (test_name == "regs" || test_name == "reset_reg") ? 10.37 : 10.0;
    clk_period_ps = int'(clk_period_ns * 1000.0);
    reg_period_ps = int'(reg_period_ns * 1000.0);
    void'($urandom(seed));
    $display("wkv_engine_tb: test %s, seed %0d, clk %0d ps, reg_clk %0d ps", test_name, seed, clk_period_ps,
             reg_period_ps);
    fork
      clock_core();
      clock_reg();
    join_none

    if (test_name == "workload")
      run_workload();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "extremes")
      run_extremes();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_reg")
      run_reset_reg();
    else if (test_name == "regs")
      run_regs();
    else if (test_name == "out_stall")
      run_out_stall();
    else if (test_name == "errors")
      run_errors();
    else if (test_name == "gaps")
      run_gaps();
    else if (test_name == "sequence")
      run_sequence();
    else if (test_name == "scan")
      run_scan();
    else
      fail({"unknown test ", test_name});

    // Nothing may be left over or arrive unexpected
    out_mode = OUT_HIGH;
    wait_cycles(100);
    if (act_q.size() != 0 || weight_q.size() != 0 || expect_q.size() != 0)
      fail($sformatf("run ended with %0d activation beats, %0d weight beats and %0d output beats outstanding",
                     act_q.size(), weight_q.size(), expect_q.size()));
    if (test_name == "workload") begin
      $display("FIGURE layer_cycles %0d", max_layer_cycles);
      $display("FIGURE tail_cycles %0d", max_tail_cycles);
    end
    $display("%0d cycles, %0d of %0d result values nonzero", cycle, values_nonzero, values_checked);
    if (ack_latency_max != 0)
      $display("reg_ack seen %0d to %0d reg_clk cycles after reg_req", ack_latency_min, ack_latency_max);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    running = 1'b0;
  end

endmodule
