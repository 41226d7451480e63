// Projection array of LANES lanes, each multiplying one weight row by four input
// channels a cycle. A token-layer is 24 passes of 512 beats in the order group,
// matrix (r, k, v), beat. Each beat taken from the weight buffer meets its four
// INT8 inputs, which the input read register passes to a broadcast register in
// each array half. The input memory is read one word ahead, in the cycle that
// takes the last beat of the current word, so a pass never waits for its inputs.
module wkv_projection #(
  parameter int LANES = 8
) (
  input  logic                  clk_lo,
  input  logic                  clk_hi,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  input_half,
  input  logic                  proj_hold,
  input  logic                  last_pass_hold,
  input  logic                  weight_ready,
  output logic                  weight_take,
  input  logic [LANES*32-1:0]   weight_beat,
  output logic [2:0]            input_read,
  output logic [7:0]            input_read_addr,
  input  logic [127:0]          input_word,
  output logic                  pass_done,
  output logic [LANES*32-1:0]   pass_acc,
  output logic [1:0]            pass_matrix,
  output logic [2:0]            pass_group,
  output logic                  weight_stall
);

  localparam int LOW_LANES = LANES / 2;
  localparam logic [2:0] LAST_GROUP = 3'((64 + LANES - 1) / LANES - 1);

  // Pass sequence
  logic       running;
  logic [8:0] beat;
  logic [1:0] matrix;
  logic [2:0] group;
  logic       beat_first;
  logic       beat_last;
  logic       pass_held;
  logic       layer_last;
  logic [1:0] next_matrix;
  logic [2:0] next_group;

  assign beat_first = beat == 9'd0;
  assign beat_last = beat == 9'd511;
  assign layer_last = (group == LAST_GROUP) & (matrix == 2'd2);
  assign next_matrix = (matrix == 2'd2) ? 2'd0 : matrix + 2'd1;
  assign next_group = (matrix == 2'd2) ? group + 3'd1 : group;

  // A held pass waits at its first beat, never inside a pass.
  assign pass_held = beat_first & (proj_hold | (layer_last & last_pass_hold));
  assign weight_take = running & weight_ready & !pass_held;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      running <= 1'b0;
      beat <= 9'd0;
      matrix <= 2'd0;
      group <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      beat <= 9'd0;
      matrix <= 2'd0;
      group <= 3'd0;
    end else if (weight_take) begin
      beat <= beat + 9'd1;
      if (beat_last) begin
        matrix <= next_matrix;
        group <= next_group;
        running <= !layer_last;
      end
    end
  end

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      weight_stall <= 1'b0;
    end else begin
      weight_stall <= running & !weight_ready & !pass_held;
    end
  end

  // Input memory reads
  // The first word of a layer is read on start. After that the next word is
  // read when the last beat of the current one is taken, which is also where
  // a pass moves to the next matrix.
  logic       read_ahead;
  logic       read_next_pass;

  assign read_ahead = weight_take & (beat[1:0] == 2'd3);
  assign read_next_pass = beat_last & !layer_last;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      input_read <= 3'b000;
    end else if (start) begin
      input_read <= 3'b001;
    end else if (read_ahead & read_next_pass) begin
      input_read <= 3'b001 << next_matrix;
    end else if (read_ahead & !beat_last) begin
      input_read <= 3'b001 << matrix;
    end else begin
      input_read <= 3'b000;
    end
  end

  always_ff @(posedge clk_lo) begin
    if (start | (read_ahead & beat_last)) begin
      input_read_addr <= {input_half, 7'd0};
    end else if (read_ahead) begin
      input_read_addr <= {input_half, beat[8:2] + 7'd1};
    end
  end

  // Input read register
  logic         input_load;
  logic [127:0] input_reg;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      input_load <= 1'b0;
    end else begin
      input_load <= |input_read;
    end
  end

  logic input_clk;

  wkv_clock_gate u_input_gate (
    .clk         (clk_lo),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_reg <= input_word;
  end

  // Beat pipeline
  // Stage n holds the beat taken n cycles earlier. The buffer presents the
  // weights at stage 3, when the broadcast register holds the matching inputs,
  // and the lanes add the beat's sum at stage 6.
  logic [5:1] stage_valid;
  logic [5:1] stage_first;
  logic [5:1] stage_last;
  logic [1:0] quarter_1;
  logic [1:0] quarter_2;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], weight_take};
    end
  end

  always_ff @(posedge clk_lo) begin
    stage_first <= {stage_first[4:1], beat_first};
    stage_last <= {stage_last[4:1], beat_last};
    quarter_1 <= beat[1:0];
    quarter_2 <= quarter_1;
  end

  // Broadcast registers, one per array half
  logic [31:0] broadcast_lo;
  logic [31:0] broadcast_hi;

  always_ff @(posedge clk_lo) begin
    broadcast_lo <= input_reg[32 * quarter_2 +: 32];
  end

  always_ff @(posedge clk_hi) begin
    broadcast_hi <= input_reg[32 * quarter_2 +: 32];
  end

  // Accumulate controls, one copy per array half
  logic accumulate_lo;
  logic first_lo;
  logic last_lo;
  logic accumulate_hi;
  logic first_hi;
  logic last_hi;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      accumulate_lo <= 1'b0;
    end else begin
      accumulate_lo <= stage_valid[5];
    end
  end

  always_ff @(posedge clk_lo) begin
    first_lo <= stage_first[5];
    last_lo <= stage_last[5];
  end

  always_ff @(posedge clk_hi) begin
    if (rst) begin
      accumulate_hi <= 1'b0;
    end else begin
      accumulate_hi <= stage_valid[5];
    end
  end

  always_ff @(posedge clk_hi) begin
    first_hi <= stage_first[5];
    last_hi <= stage_last[5];
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    if (lane < LOW_LANES) begin : low
      wkv_lane u_lane (
        .clk           (clk_lo),
        .scan_en       (scan_en),
        .weight        (weight_beat[32 * lane +: 32]),
        .operand       (broadcast_lo),
        .load_weights  (stage_valid[3]),
        .load_products (stage_valid[4]),
        .load_sum      (stage_valid[5]),
        .accumulate    (accumulate_lo),
        .first         (first_lo),
        .last          (last_lo),
        .result        (pass_acc[32 * lane +: 32])
      );
    end else begin : high
      wkv_lane u_lane (
        .clk           (clk_hi),
        .scan_en       (scan_en),
        .weight        (weight_beat[32 * lane +: 32]),
        .operand       (broadcast_hi),
        .load_weights  (stage_valid[3]),
        .load_products (stage_valid[4]),
        .load_sum      (stage_valid[5]),
        .accumulate    (accumulate_hi),
        .first         (first_hi),
        .last          (last_hi),
        .result        (pass_acc[32 * lane +: 32])
      );
    end
  end

  // Pass results
  // The pass that ends is noted when its last beat is taken and shown with
  // the results, since the next pass's beats are already on their way.
  logic [1:0] ending_matrix;
  logic [2:0] ending_group;

  always_ff @(posedge clk_lo) begin
    if (weight_take & beat_last) begin
      ending_matrix <= matrix;
      ending_group <= group;
    end
  end

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= accumulate_lo & last_lo;
    end
  end

  always_ff @(posedge clk_lo) begin
    if (accumulate_lo & last_lo) begin
      pass_matrix <= ending_matrix;
      pass_group <= ending_group;
    end
  end

endmodule
