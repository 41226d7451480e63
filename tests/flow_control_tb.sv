// Stream flow control at the edges of a layer: sources that pause, and the tail after an output stall
module wkv_flow_control_tb;

  localparam int CHANNELS = 2048;
  localparam int PARAM_BEATS = 20;
  localparam int WEIGHT_BEATS = 12288;
  localparam int LAYER_BEATS = PARAM_BEATS + WEIGHT_BEATS;
  localparam int OUT_BEATS = 16;
  localparam int TAIL_LIMIT = 40;
  localparam int IDLE_LIMIT = 6000;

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

  wkv_engine dut (.*);

  // Run options
  string  test_name;
  int     phase = 0;
  real    clk_period_ns = 1.111;
  int     clk_half_ps;
  bit     running = 1'b1;
  int     failures = 0;
  longint cycle = 0;
  longint progress_cycle = 0;
  int     layers = 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "act_gap";
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_half_ps = int'(clk_period_ns * 500.0);
  end

  // Clocks
  initial begin
    #1ps;
    while (running) begin
      #(clk_half_ps * 1ps);
      clk = 1'b1;
      #(clk_half_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #3300ps;
    while (running) begin
      reg_clk = 1'b1;
      #5ns;
      reg_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stimulus, fixed per run: data has no bearing on flow control
  logic [79:0]  header_beat [8];
  logic [79:0]  channel_beat [CHANNELS];
  logic [255:0] param_beat [PARAM_BEATS];

  function automatic logic [15:0] small_bf16();
    return {1'($urandom), 8'($urandom_range(127, 119)), 7'($urandom)};
  endfunction

  initial begin
    for (int l = 0; l < 8; l++)
      header_beat[l] = {42'd0, 1'b1, 5'(l), 16'h4280, 16'h3C80};
    for (int c = 0; c < CHANNELS; c++)
      channel_beat[c] = {16'h3F00, 16'h3E80, 16'h3F40, small_bf16(), small_bf16()};
    for (int b = 0; b < PARAM_BEATS; b++)
      for (int j = 0; j < 16; j++)
        param_beat[b][16 * j +: 16] = (b < 4) ? 16'h3F00 : (b < 8) ? 16'h3E00 : 16'h3A80;
  end

  // Stream position
  int     act_layer = 0;
  int     act_index = 0;
  int     wgt_layer = 0;
  int     wgt_index = 0;
  int     out_layer = 0;
  int     out_index = 0;
  longint header_edge [8];
  longint tlast_edge [8];
  longint done_edge [8];
  longint ready_low_edge [8];
  longint stall_end [8];
  bit     stall_armed [8];
  bit     gap_done = 1'b0;

  // Activation source
  // act_gap: channel beat 2,047 comes after one idle cycle, then is offered
  // every other cycle only
  function automatic bit act_present();
    longint since;
    if (act_layer >= layers)
      return 1'b0;
    if (test_name != "act_gap" || act_index != CHANNELS)
      return 1'b1;
    since = cycle + 1 - header_edge[act_layer];
    return since >= CHANNELS + 1 && since % 2 == 1;
  endfunction

  // Weight source
  // param_gap: each layer's parameter beats come every other cycle in the
  // given phase, after idle cycles following the reset
  function automatic bit wgt_present();
    if (wgt_layer >= layers)
      return 1'b0;
    if (test_name != "param_gap" || wgt_index >= PARAM_BEATS)
      return 1'b1;
    return cycle >= 30 && (cycle + 1) % 2 == phase;
  endfunction

  // Output sink
  // tail_stall: out_ready falls after each layer's output beat 10 and rises
  // again at a set edge after its header
  function automatic bit out_accept();
    if (test_name != "tail_stall")
      return 1'b1;
    if (stall_armed[out_layer] && cycle + 1 < header_edge[out_layer] + stall_end[out_layer])
      return 1'b0;
    return 1'b1;
  endfunction

  // Ready rules
  // While a layer's channel beats or parameter beats are due, a ready that
  // was high without a transfer stays high until the transfer.
  bit act_offer_idle = 1'b0;
  bit wgt_offer_idle = 1'b0;

  function automatic void check_ready_rules();
    bit act_due;
    bit param_due;
    act_due = act_layer < layers && act_index > 0 && act_index <= CHANNELS;
    param_due = wgt_layer < layers && wgt_index < PARAM_BEATS;
    if (act_offer_idle && act_due && act_ready !== 1'b1)
      fail($sformatf("act_ready fell without a transfer before channel beat %0d of layer %0d",
                     act_index - 1, act_layer));
    if (wgt_offer_idle && param_due && wgt_tready !== 1'b1)
      fail($sformatf("wgt_tready fell without a transfer before parameter beat %0d of layer %0d",
                     wgt_index, wgt_layer));
  endfunction

  // Drivers and monitors, on the falling edge; a transfer happens at the next rising edge
  always @(negedge clk) begin
    bit act_go;
    bit wgt_go;
    bit out_go;

    if (rst_n && running) begin
      check_ready_rules();

      act_valid = act_present();
      act_data = !act_valid ? '0 : (act_index == 0) ? header_beat[act_layer] : channel_beat[act_index - 1];
      act_go = act_valid && act_ready === 1'b1;
      act_offer_idle = act_ready === 1'b1 && !act_valid;
      if (act_go) begin
        progress_cycle = cycle;
        if (act_index == 0)
          header_edge[act_layer] = cycle + 1;
        if (act_index == CHANNELS && test_name == "act_gap" && !gap_done) begin
          gap_done = 1'b1;
          $display("channel beat %0d taken %0d edges after the header", CHANNELS - 1,
                   cycle + 1 - header_edge[act_layer]);
        end
        act_index++;
        if (act_index > CHANNELS) begin
          act_index = 0;
          act_layer++;
        end
      end

      wgt_tvalid = wgt_present();
      wgt_tlast = wgt_tvalid && wgt_index == LAYER_BEATS - 1;
      wgt_tdata = !wgt_tvalid ? '0 : (wgt_index < PARAM_BEATS) ? param_beat[wgt_index]
                                : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      wgt_go = wgt_tvalid && wgt_tready === 1'b1;
      wgt_offer_idle = wgt_tready === 1'b1 && !wgt_tvalid;
      if (wgt_go) begin
        progress_cycle = cycle;
        if (wgt_tlast)
          tlast_edge[wgt_layer] = cycle + 1;
        wgt_index++;
        if (wgt_index == LAYER_BEATS) begin
          wgt_index = 0;
          wgt_layer++;
        end
      end

      out_ready = out_accept();
      out_go = out_valid === 1'b1 && out_ready;
      if (!out_ready && tlast_edge[out_layer] != 0 && cycle + 1 >= tlast_edge[out_layer])
        ready_low_edge[out_layer] = cycle + 1;
      if (out_go) begin
        progress_cycle = cycle;
        if ($isunknown(out_data))
          fail($sformatf("out_data unknown in beat %0d of layer %0d", out_index, out_layer));
        if (out_index == 10 && test_name == "tail_stall")
          stall_armed[out_layer] = 1'b1;
        out_index++;
        if (out_index == OUT_BEATS) begin
          done_edge[out_layer] = cycle + 1;
          out_index = 0;
          out_layer++;
        end
      end

      if (cycle - progress_cycle > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles (activation layer %0d beat %0d, weight layer %0d beat %0d)",
                       IDLE_LIMIT, act_layer, act_index, wgt_layer, wgt_index));
        running = 1'b0;
      end
    end
  end

  // Scenario
  initial begin
    #1ps;
    if (test_name == "tail_stall") begin
      layers = 4;
      stall_end[0] = 14151;
      stall_end[1] = 14176;
      stall_end[2] = 14240;
      stall_end[3] = 14302;
    end else if (test_name != "act_gap" && test_name != "param_gap") begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end

    repeat (12) @(posedge clk);
    #(clk_half_ps * 1ps);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    progress_cycle = cycle;
    wait (out_layer == layers || !running);
    if (running)
      repeat (4) @(posedge clk);
    running = 1'b0;

    for (int l = 0; l < out_layer; l++) begin
      $display("layer %0d: %0d cycles from the header, tail %0d", l, done_edge[l] - header_edge[l],
               done_edge[l] - tlast_edge[l]);
      if (test_name == "tail_stall") begin
        if (ready_low_edge[l] != 0)
          fail($sformatf("layer %0d: out_ready was low at edge %0d, after the last weight beat; the case is not the one intended",
                         l, ready_low_edge[l]));
        else if (done_edge[l] - tlast_edge[l] > TAIL_LIMIT)
          fail($sformatf("layer %0d: tail of %0d cycles after out_ready rose %0d edges before the last weight beat, over %0d",
                         l, done_edge[l] - tlast_edge[l],
                         tlast_edge[l] - header_edge[l] - stall_end[l], TAIL_LIMIT));
      end
    end
    if (out_layer != layers)
      fail($sformatf("%0d of %0d layers completed", out_layer, layers));
    if (test_name == "act_gap" && !gap_done)
      fail("channel beat 2047 was never taken");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
