// WKV recurrence of one channel group. The k-phase works channel by channel
// on a fixed 23-step schedule, sharing one exp unit, one reciprocal unit and
// one multiplier, and leaves for each channel the products that do not depend
// on v. The v-phase then takes one channel per cycle, v straight from the
// dequantizer (or from the results macro when it has fallen behind), writes
// the new state back in pairs of channels and hands the gated result to the
// output packer. The k-phase of a group starts only once the v-phase of the
// previous group has issued every channel and written its state back. The
// two phases sit in different scan groups, so each has a clock of its own.
// Registers that hold between their loads run on clock gates of their own
// phase: each k-phase step's registers, each hold slot's field groups, and
// each v-phase stage by the valid of the beat that it loads.
module wkv_recurrence (
  input  logic               key_phase_clk,
  input  logic               value_phase_clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               layer_begin,
  input  logic               pass_done,
  input  logic [4:0]         ctx_layer,
  input  logic               ctx_empty,
  input  logic               ctx_write_state,
  input  logic               wb_allow,
  output logic               proj_hold,
  output logic               last_pass_hold,

  input  logic               value_valid,
  input  logic [1:0]         value_matrix,
  input  logic [2:0]         value_group,
  input  logic [2:0]         value_lane,
  input  logic signed [15:0] value,
  input  logic [4:0]         passes_written,
  input  logic               result_wr_next,
  input  logic [5:0]         result_wr_next_addr,

  output logic               param_request,
  output logic [6:0]         param_addr,
  input  logic               param_grant,
  input  logic [63:0]        param_rd_data,

  output logic               result_rd_en,
  output logic [5:0]         result_rd_addr,
  input  logic [63:0]        result_rd_data,

  output logic [2:0]         state_ce,
  output logic               state_we,
  output logic [7:0]         state_addr,
  output logic [127:0]       state_wdata,
  input  logic [127:0]       state_rdata_0,
  input  logic [127:0]       state_rdata_1,
  input  logic [127:0]       state_rdata_2,

  input  logic               credit,
  output logic               reserve,
  output logic               result_valid,
  output logic [1:0]         result_position,
  output logic               result_negative,
  output logic [15:0]        result_magnitude
);

  // Magnitude of a BF16 value in Q8.8, saturated to 32,767
  function automatic logic [15:0] to_q88_magnitude(input logic [15:0] bf16);
    logic [7:0] exponent;
    logic [7:0] mantissa;
    exponent = bf16[14:7];
    mantissa = {1'b1, bf16[6:0]};
    if (exponent == 8'd255) begin
      exponent = 8'd254;
      mantissa = 8'd255;
    end
    if (exponent == 8'd0) begin
      to_q88_magnitude = 16'd0;
    end else if (exponent >= 8'd134) begin
      to_q88_magnitude = 16'd32767;
    end else if (exponent >= 8'd126) begin
      to_q88_magnitude = 16'(mantissa) << (exponent - 8'd126);
    end else begin
      to_q88_magnitude = 16'(mantissa) >> (8'd126 - exponent);
    end
  endfunction

  // Progress through the layer
  logic [4:0] pass_count;
  logic [3:0] k_group;
  logic [3:0] v_group;
  logic [2:0] v_channel;
  logic       v_busy;

  always_ff @(posedge key_phase_clk) begin
    if (rst || layer_begin) begin
      pass_count <= 5'd0;
    end else if (pass_done) begin
      pass_count <= pass_count + 5'd1;
    end
  end

  // The projection may finish the group after the one in the v-phase, and
  // is held before the r pass of the group after that.
  always_ff @(posedge key_phase_clk) begin
    if (rst) begin
      proj_hold <= 1'b0;
    end else begin
      proj_hold <= 6'(pass_count) >= 6'(v_group) * 6'd3 + 6'd5;
    end
  end

  // The layer's last v pass also waits until the v-phase has issued group 6.
  // The k-phase of group 7 then runs during that pass, as without a stall,
  // and the tail after the last weight beat stays as planned.
  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      last_pass_hold <= 1'b1;
    end else begin
      last_pass_hold <= v_group < 4'd7;
    end
  end

  // k-phase control
  typedef enum logic [1:0] {
    K_IDLE,
    K_ISSUE,
    K_FETCH,
    K_COMPUTE
  } k_state_t;

  k_state_t   k_state;
  logic [2:0] k_channel;
  logic [4:0] step;
  logic       k_group_ready;
  logic       k_collision;
  logic       k_read;
  logic [5:0] k_channel_index;

  assign k_channel_index = {k_group[2:0], k_channel};
  assign k_group_ready   = k_group < 4'd8 && v_group == k_group && !v_busy
                           && 6'(passes_written) >= 6'(k_group) * 6'd3 + 6'd2;
  assign k_collision     = result_wr_next && result_wr_next_addr == k_channel_index;
  assign k_read          = k_state == K_ISSUE && !k_collision;

  // Fetch: results and state words return two cycles after the issue, the
  // decay and bonus words one cycle after each grant.
  logic [1:0]  fetch_delay;
  logic        param_second;
  logic        capture_decay;
  logic        capture_bonus;
  logic        have_words;
  logic        have_decay;
  logic        have_bonus;

  logic signed [15:0] r;
  logic signed [15:0] k;
  logic        [15:0] decay_raw;
  logic        [15:0] bonus_raw;
  logic signed [23:0] aa;
  logic        [23:0] bb;
  logic signed [15:0] pp;

  logic [127:0] state_word;
  logic [63:0]  state_half;

  always_comb begin
    case (ctx_layer[4:3])
      2'd0:    state_word = state_rdata_0;
      2'd1:    state_word = state_rdata_1;
      default: state_word = state_rdata_2;
    endcase
  end

  assign state_half = k_channel[0] ? state_word[127:64] : state_word[63:0];

  always_ff @(posedge key_phase_clk) begin
    if (rst || layer_begin) begin
      k_state       <= K_IDLE;
      k_group       <= 4'd0;
      k_channel     <= 3'd0;
      step          <= 5'd0;
      fetch_delay   <= 2'd0;
      param_request <= 1'b0;
      capture_decay <= 1'b0;
      capture_bonus <= 1'b0;
    end else begin
      fetch_delay   <= {fetch_delay[0], k_read};
      capture_decay <= param_request && param_grant && !param_second;
      capture_bonus <= param_request && param_grant && param_second;

      case (k_state)
        K_IDLE: begin
          if (k_group_ready) begin
            k_state <= K_ISSUE;
          end
        end

        K_ISSUE: begin
          if (!k_collision) begin
            k_state       <= K_FETCH;
            param_request <= 1'b1;
            param_second  <= 1'b0;
            param_addr    <= {3'b000, k_group[2:0], k_channel[2]};
            have_words    <= 1'b0;
            have_decay    <= 1'b0;
            have_bonus    <= 1'b0;
          end
        end

        K_FETCH: begin
          if (param_request && param_grant) begin
            if (param_second) begin
              param_request <= 1'b0;
            end else begin
              param_second <= 1'b1;
              param_addr   <= {3'b001, k_group[2:0], k_channel[2]};
            end
          end
          if (fetch_delay[1]) begin
            have_words <= 1'b1;
          end
          if (capture_decay) begin
            have_decay <= 1'b1;
          end
          if (capture_bonus) begin
            have_bonus <= 1'b1;
          end
          if (have_words && have_decay && have_bonus) begin
            k_state <= K_COMPUTE;
            step    <= 5'd0;
          end
        end

        K_COMPUTE: begin
          step <= step + 5'd1;
          if (step == 5'd22) begin
            k_channel <= k_channel + 3'd1;
            if (k_channel == 3'd7) begin
              k_state <= K_IDLE;
              k_group <= k_group + 4'd1;
            end else begin
              k_state <= K_ISSUE;
            end
          end
        end
      endcase
    end

  end

  // Fetched words
  logic words_clk;
  logic decay_clk;
  logic bonus_clk;

  wkv_clock_gate u_words_gate (
    .clk         (key_phase_clk),
    .enable      (fetch_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  wkv_clock_gate u_decay_gate (
    .clk         (key_phase_clk),
    .enable      (capture_decay),
    .test_enable (scan_en),
    .gated_clk   (decay_clk)
  );

  wkv_clock_gate u_bonus_gate (
    .clk         (key_phase_clk),
    .enable      (capture_bonus),
    .test_enable (scan_en),
    .gated_clk   (bonus_clk)
  );

  // An empty state never reads the state macros, so it starts from zero.
  always_ff @(posedge words_clk) begin
    r  <= result_rd_data[15:0];
    k  <= result_rd_data[31:16];
    aa <= ctx_empty ? 24'd0 : state_half[63:40];
    bb <= ctx_empty ? 24'd0 : state_half[39:16];
    pp <= ctx_empty ? 16'd0 : state_half[15:0];
  end

  always_ff @(posedge decay_clk) begin
    decay_raw <= param_rd_data[16 * k_channel[1:0] +: 16];
  end

  always_ff @(posedge bonus_clk) begin
    bonus_raw <= param_rd_data[16 * k_channel[1:0] +: 16];
  end

  // k-phase step decode
  logic compute;
  logic early_steps;
  logic late_steps;
  logic operand_step;
  logic step_8;
  logic step_9;

  assign compute      = k_state == K_COMPUTE;
  assign early_steps  = compute && step <= 5'd5;
  assign late_steps   = compute && step >= 5'd13 && step <= 5'd16;
  assign operand_step = compute && (step == 5'd9 || step == 5'd10 || step == 5'd11
                                    || step == 5'd12 || step == 5'd16 || step == 5'd18);
  assign step_8       = compute && step == 5'd8;
  assign step_9       = compute && step == 5'd9;

  // Shared units run only while a channel computes. Their pipelines are
  // shorter than the schedule's distance from each operand to its result.
  logic compute_clk;

  wkv_clock_gate u_compute_gate (
    .clk         (key_phase_clk),
    .enable      (compute),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  // Shared units
  logic signed [17:0] exp_operand;
  logic        [16:0] exp_result;
  logic        [24:0] denominator;
  logic        [23:0] reciprocal;
  logic        [16:0] sigmoid;

  wkv_exp u_exp (
    .clk (compute_clk),
    .x   (exp_operand),
    .y   (exp_result)
  );

  wkv_recip u_recip (
    .clk (compute_clk),
    .d   (denominator),
    .y   (reciprocal)
  );

  wkv_sigmoid u_sigmoid (
    .clk (compute_clk),
    .r   (r),
    .y   (sigmoid)
  );

  // Shared multiplier, 25-bit signed by 24-bit unsigned plus an addend,
  // product four cycles after the operands are chosen. The final add is
  // split at bit 25 over two stages.
  logic signed [24:0] multiplicand;
  logic        [23:0] multiplier;
  logic        [48:0] addend;
  logic        [48:0] tree_sum;
  logic        [48:0] tree_carry;
  logic        [48:0] tree_sum_k;
  logic        [48:0] tree_carry_k;
  logic        [25:0] low_product;
  logic        [23:0] high_sum_k;
  logic        [23:0] high_carry_k;
  logic signed [48:0] product;

  wkv_multiplier #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (24),
    .SIGNED             (1'b1),
    .PRODUCT_WIDTH      (49),
    .ADDENDS            (1)
  ) u_k_product (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend_0     (addend),
    .addend_1     (49'd0),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  always_ff @(posedge compute_clk) begin
    tree_sum_k   <= tree_sum;
    tree_carry_k <= tree_carry;
    low_product  <= tree_sum_k[24:0] + tree_carry_k[24:0];
    high_sum_k   <= tree_sum_k[48:25];
    high_carry_k <= tree_carry_k[48:25];
    product      <= {high_sum_k + high_carry_k + 24'(low_product[25]), low_product[24:0]};
  end

  // k-phase schedule
  logic        [15:0] decay_magnitude;
  logic        [15:0] bonus_magnitude;
  logic signed [15:0] decay;
  logic signed [15:0] bonus;
  logic signed [17:0] bonus_key;
  logic signed [17:0] decayed;
  logic signed [17:0] gap_q;
  logic signed [17:0] gap_p2;
  logic               state_leads;
  logic               decayed_leads;
  logic        [16:0] e1;
  logic        [16:0] e2;
  logic        [16:0] f1;
  logic        [16:0] f2;
  logic signed [17:0] p2;
  logic signed [23:0] ea;
  logic        [24:0] b2;
  logic        [23:0] b2_halved;
  logic signed [17:0] pp_next;
  logic        [16:0] f1_kept;

  logic signed [17:0] k_wide;
  logic signed [17:0] pp_wide;
  logic signed [17:0] decay_wide;
  logic signed [17:0] bonus_wide;

  assign k_wide     = k;
  assign pp_wide    = pp;
  assign decay_wide = decay;
  assign bonus_wide = bonus;

  assign f1_kept = b2[24] ? f1 >> 1 : f1;
  assign pp_next = b2[24] ? p2 + 18'sd177 : p2;

  // Per-channel results for the v-phase
  logic        [16:0] hold_e2 [8];
  logic        [16:0] hold_f2 [8];
  logic        [23:0] hold_rc [8];
  logic signed [47:0] hold_earc [8];
  logic        [16:0] hold_sr [8];
  logic signed [23:0] hold_fa [8];
  logic        [23:0] hold_bb [8];
  logic signed [15:0] hold_pp [8];

  // Step gates
  logic early_clk;
  logic step_8_clk;
  logic step_9_clk;
  logic operand_clk;
  logic late_clk;

  wkv_clock_gate u_early_gate (
    .clk         (key_phase_clk),
    .enable      (early_steps),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  wkv_clock_gate u_step_8_gate (
    .clk         (key_phase_clk),
    .enable      (step_8),
    .test_enable (scan_en),
    .gated_clk   (step_8_clk)
  );

  wkv_clock_gate u_step_9_gate (
    .clk         (key_phase_clk),
    .enable      (step_9),
    .test_enable (scan_en),
    .gated_clk   (step_9_clk)
  );

  wkv_clock_gate u_operand_gate (
    .clk         (key_phase_clk),
    .enable      (operand_step),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  wkv_clock_gate u_late_gate (
    .clk         (key_phase_clk),
    .enable      (late_steps),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  // Steps 0 to 5, each register loaded at its own step
  always_ff @(posedge early_clk) begin
    case (step)
      // Decay and bonus in Q8.8
      5'd0: begin
        decay_magnitude <= to_q88_magnitude(decay_raw);
        bonus_magnitude <= to_q88_magnitude(bonus_raw);
      end
      5'd1: begin
        decay <= decay_raw[15] ? -decay_magnitude : decay_magnitude;
        bonus <= bonus_raw[15] ? -bonus_magnitude : bonus_magnitude;
      end
      5'd2: begin
        bonus_key <= bonus_wide + k_wide;
        decayed   <= pp_wide - decay_wide;
      end

      // Exponent arguments, never positive
      5'd3: begin
        gap_q  <= pp_wide - bonus_key;
        gap_p2 <= decayed - k_wide;
      end
      5'd4: begin
        state_leads   <= !gap_q[17];
        decayed_leads <= !gap_p2[17];
        exp_operand   <= gap_q[17] ? gap_q : -gap_q;
        gap_p2        <= gap_p2[17] ? gap_p2 : -gap_p2;
      end
      5'd5: begin
        exp_operand <= gap_p2;
      end
      default: begin
      end
    endcase
  end

  // Exponentials, presented at steps 5 and 6
  always_ff @(posedge step_8_clk) begin
    e1 <= ctx_empty ? 17'd0 : state_leads ? 17'd65536 : exp_result;
    e2 <= ctx_empty ? 17'd65536 : state_leads ? exp_result : 17'd65536;
  end

  always_ff @(posedge step_9_clk) begin
    f1 <= ctx_empty ? 17'd0 : decayed_leads ? 17'd65536 : exp_result;
    f2 <= ctx_empty ? 17'd65536 : decayed_leads ? exp_result : 17'd65536;
    p2 <= ctx_empty ? k_wide : decayed_leads ? decayed : k_wide;
  end

  // Multiplier operands, with e2 and f2 added 20 bits up to form d and b2
  always_ff @(posedge operand_clk) begin
    case (step)
      5'd9: begin
        multiplicand <= {1'b0, bb};
        multiplier   <= 24'(e1);
        addend       <= {12'd0, e2, 20'd0};
      end
      5'd10: begin
        multiplicand <= aa;
        multiplier   <= 24'(e1);
        addend       <= 49'd0;
      end
      5'd11: begin
        multiplicand <= {1'b0, bb};
        multiplier   <= 24'(f1);
        addend       <= {12'd0, f2, 20'd0};
      end
      5'd12: begin
        multiplicand <= {1'b0, bb};
        multiplier   <= 24'(f1 >> 1);
        addend       <= {13'd0, f2[16:1], 20'd0};
      end
      // Halving when bb would reach 16
      5'd16: begin
        multiplicand <= aa;
        multiplier   <= 24'(f1_kept);
        addend       <= 49'd0;
      end
      // Reciprocal of e1 x bb + e2, presented from step 14
      default: begin
        multiplicand <= 25'(ea);
        multiplier   <= reciprocal;
        addend       <= 49'd0;
      end
    endcase
  end

  // Products of steps 13 to 16
  always_ff @(posedge late_clk) begin
    case (step)
      5'd13: begin
        denominator <= product[40:16];
      end
      5'd14: begin
        ea <= product[39:16];
      end
      5'd15: begin
        b2 <= product[40:16];
      end
      default: begin
        b2_halved <= product[39:16];
      end
    endcase
  end

  // Hold slots
  // Each slot's fields load at five steps, and each load step has a gate of
  // its own. One gate for the whole slot would also load the fields of the
  // other steps, and at step 22 hold_fa would take ea x rc. The fields are
  // registers of the slot, not array elements, because Yosys maps no array
  // whose elements are written on different clocks.
  for (genvar slot = 0; slot < 8; slot++) begin : slots
    logic        [16:0] held_e2;
    logic        [16:0] held_f2;
    logic        [23:0] held_rc;
    logic signed [47:0] held_earc;
    logic        [16:0] held_sr;
    logic signed [23:0] held_fa;
    logic        [23:0] held_bb;
    logic signed [15:0] held_pp;

    assign hold_e2[slot]   = held_e2;
    assign hold_f2[slot]   = held_f2;
    assign hold_rc[slot]   = held_rc;
    assign hold_earc[slot] = held_earc;
    assign hold_sr[slot]   = held_sr;
    assign hold_fa[slot]   = held_fa;
    assign hold_bb[slot]   = held_bb;
    assign hold_pp[slot]   = held_pp;

    logic slot_selected;
    logic e2_clk;
    logic bb_clk;
    logic rc_clk;
    logic fa_clk;
    logic earc_clk;

    assign slot_selected = k_channel == 3'(slot);

    wkv_clock_gate u_e2_gate (
      .clk         (key_phase_clk),
      .enable      (step_9 && slot_selected),
      .test_enable (scan_en),
      .gated_clk   (e2_clk)
    );

    wkv_clock_gate u_bb_gate (
      .clk         (key_phase_clk),
      .enable      (compute && step == 5'd17 && slot_selected),
      .test_enable (scan_en),
      .gated_clk   (bb_clk)
    );

    wkv_clock_gate u_rc_gate (
      .clk         (key_phase_clk),
      .enable      (compute && step == 5'd18 && slot_selected),
      .test_enable (scan_en),
      .gated_clk   (rc_clk)
    );

    wkv_clock_gate u_fa_gate (
      .clk         (key_phase_clk),
      .enable      (compute && step == 5'd20 && slot_selected),
      .test_enable (scan_en),
      .gated_clk   (fa_clk)
    );

    wkv_clock_gate u_earc_gate (
      .clk         (key_phase_clk),
      .enable      (compute && step == 5'd22 && slot_selected),
      .test_enable (scan_en),
      .gated_clk   (earc_clk)
    );

    always_ff @(posedge e2_clk) begin
      held_e2 <= e2;
    end

    always_ff @(posedge bb_clk) begin
      held_bb <= b2[24] ? b2_halved : b2[23:0];
      held_f2 <= b2[24] ? f2 >> 1 : f2;
      if (pp_next > 18'sd32767) begin
        held_pp <= 16'sd32767;
      end else if (pp_next < -18'sd32768) begin
        held_pp <= -16'sd32768;
      end else begin
        held_pp <= pp_next[15:0];
      end
    end

    always_ff @(posedge rc_clk) begin
      held_rc <= reciprocal;
    end

    always_ff @(posedge fa_clk) begin
      held_fa <= product[39:16];
    end

    always_ff @(posedge earc_clk) begin
      held_earc <= product[47:0];
      held_sr   <= sigmoid;
    end
  end

  // v-phase issue, one channel per cycle in order. A beat's buffer space is
  // taken when its fourth channel issues.
  logic       v_ready;
  logic       v_room;
  logic       v_forward;
  logic       v_stored;
  logic       issue_forward;
  logic       issue_stored;

  assign v_ready       = k_group > v_group;
  assign v_room        = v_channel[1:0] != 2'd3 || credit;
  assign v_forward     = value_valid && value_matrix == 2'd2
                         && value_group == v_group[2:0] && value_lane == v_channel;
  assign v_stored      = 6'(passes_written) >= 6'(v_group) * 6'd3 + 6'd3;
  assign issue_forward = v_ready && v_room && v_forward;
  assign issue_stored  = v_ready && v_room && !v_forward && v_stored;
  assign reserve       = (issue_forward || issue_stored) && v_channel[1:0] == 2'd3;

  always_ff @(posedge value_phase_clk) begin
    if (rst || layer_begin) begin
      v_group   <= 4'd0;
      v_channel <= 3'd0;
    end else if (issue_forward || issue_stored) begin
      v_channel <= v_channel + 3'd1;
      if (v_channel == 3'd7) begin
        v_group <= v_group + 4'd1;
      end
    end
  end

  // The factors of the next channel are selected a cycle ahead, so stage 1
  // starts from registers. A stored v brings its channel's factors along.
  logic [2:0]  next_channel;
  logic [16:0] next_e2;
  logic [16:0] next_f2;
  logic        stored_2;
  logic [5:0]  stored_index_2;

  always_comb begin
    if (stored_2) begin
      next_channel = stored_index_2[2:0];
    end else if (issue_forward || issue_stored) begin
      next_channel = v_channel + 3'd1;
    end else begin
      next_channel = v_channel;
    end
  end

  always_ff @(posedge value_phase_clk) begin
    next_e2 <= hold_e2[next_channel];
    next_f2 <= hold_f2[next_channel];
  end

  // Stored v: results macro read, data two cycles later
  logic               stored_1;
  logic               stored_3;
  logic [5:0]         stored_index_1;
  logic [5:0]         stored_index_3;
  logic signed [15:0] stored_value;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      stored_1 <= 1'b0;
      stored_2 <= 1'b0;
      stored_3 <= 1'b0;
    end else begin
      stored_1 <= issue_stored;
      stored_2 <= stored_1;
      stored_3 <= stored_2;
    end
    stored_index_1 <= {v_group[2:0], v_channel};
    stored_index_2 <= stored_index_1;
    stored_index_3 <= stored_index_2;
  end

  logic stored_clk;

  wkv_clock_gate u_stored_gate (
    .clk         (value_phase_clk),
    .enable      (stored_2),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_value <= result_rd_data[47:32];
  end

  // Results macro read port, shared by the k-phase fetch and stored v
  always_ff @(posedge key_phase_clk) begin
    if (rst) begin
      result_rd_en <= 1'b0;
    end else begin
      result_rd_en <= k_read || issue_stored;
    end
    result_rd_addr <= k_read ? k_channel_index : {v_group[2:0], v_channel};
  end

  // Stage 1: e2 x v, and f2 x v + fa, in carry-save form
  logic               in_valid;
  logic [5:0]         in_index;
  logic signed [15:0] in_value;

  assign in_valid = issue_forward || stored_3;
  assign in_index = stored_3 ? stored_index_3 : {v_group[2:0], v_channel};
  assign in_value = stored_3 ? stored_value : value;

  logic signed [23:0] in_fa;
  logic        [37:0] fa_shifted;

  assign in_fa      = hold_fa[in_index[2:0]];
  assign fa_shifted = {{2{in_fa[23]}}, in_fa, 12'd0};

  logic [32:0] e2v_sum;
  logic [32:0] e2v_carry;
  logic [37:0] f2v_sum;
  logic [37:0] f2v_carry;

  wkv_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (17),
    .SIGNED             (1'b1),
    .PRODUCT_WIDTH      (33)
  ) u_e2v (
    .multiplicand (in_value),
    .multiplier   (next_e2),
    .addend_0     (33'd0),
    .addend_1     (33'd0),
    .sum          (e2v_sum),
    .carry        (e2v_carry)
  );

  wkv_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (17),
    .SIGNED             (1'b1),
    .PRODUCT_WIDTH      (38),
    .ADDENDS            (1)
  ) u_f2v (
    .multiplicand (in_value),
    .multiplier   (next_f2),
    .addend_0     (fa_shifted),
    .addend_1     (38'd0),
    .sum          (f2v_sum),
    .carry        (f2v_carry)
  );

  logic               valid_1;
  logic [5:0]         index_1;
  logic [32:0]        e2v_sum_1;
  logic [32:0]        e2v_carry_1;
  logic [37:0]        f2v_sum_1;
  logic [37:0]        f2v_carry_1;
  logic [23:0]        rc_1;
  logic               stage_1_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  wkv_clock_gate u_stage_1_gate (
    .clk         (value_phase_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    index_1     <= in_index;
    e2v_sum_1   <= e2v_sum;
    e2v_carry_1 <= e2v_carry;
    f2v_sum_1   <= f2v_sum;
    f2v_carry_1 <= f2v_carry;
    rc_1        <= hold_rc[in_index[2:0]];
  end

  // Stage 2: (e2 x v) >>> 12, and aa' before saturation
  logic [32:0] e2v_total;
  logic [37:0] aa_total;

  assign e2v_total = e2v_sum_1 + e2v_carry_1;
  assign aa_total  = f2v_sum_1 + f2v_carry_1;

  logic               valid_2;
  logic [5:0]         index_2;
  logic signed [20:0] scaled_v;
  logic signed [25:0] aa_wide;
  logic [23:0]        rc_2;
  logic signed [47:0] earc_2;
  logic               stage_2_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  wkv_clock_gate u_stage_2_gate (
    .clk         (value_phase_clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    index_2  <= index_1;
    scaled_v <= e2v_total[32:12];
    aa_wide  <= aa_total[37:12];
    rc_2     <= rc_1;
    earc_2   <= hold_earc[index_1[2:0]];
  end

  // Stage 3: scaled v x rc plus ea x rc in carry-save form, aa' saturated
  logic [48:0] earc_wide;

  assign earc_wide = {earc_2[47], earc_2};

  logic [48:0] term_sum;
  logic [48:0] term_carry;

  wkv_multiplier #(
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (24),
    .SIGNED             (1'b1),
    .PRODUCT_WIDTH      (49),
    .ADDENDS            (1)
  ) u_term (
    .multiplicand (scaled_v),
    .multiplier   (rc_2),
    .addend_0     (earc_wide),
    .addend_1     (49'd0),
    .sum          (term_sum),
    .carry        (term_carry)
  );

  logic               valid_3;
  logic [5:0]         index_3;
  logic [48:0]        term_sum_3;
  logic [48:0]        term_carry_3;
  logic signed [23:0] aa_new;
  logic               stage_3_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  wkv_clock_gate u_stage_3_gate (
    .clk         (value_phase_clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    index_3      <= index_2;
    term_sum_3   <= term_sum;
    term_carry_3 <= term_carry;
    if (aa_wide > 26'sd8388607) begin
      aa_new <= 24'sd8388607;
    end else if (aa_wide < -26'sd8388608) begin
      aa_new <= -24'sd8388608;
    end else begin
      aa_new <= aa_wide[23:0];
    end
  end

  // Stage 4: (num x rc) >>> 26. Only the carry out of the low 26 bits is
  // kept, and both upper sums are formed for stage 5 to pick from.
  logic [26:0] gated_low;

  assign gated_low = term_sum_3[25:0] + term_carry_3[25:0];

  logic        valid_4;
  logic [2:0]  index_4;
  logic        gated_carry;
  logic [22:0] gated_high;
  logic [22:0] gated_high_carried;
  logic        stage_4_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  wkv_clock_gate u_stage_4_gate (
    .clk         (value_phase_clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    index_4            <= index_3[2:0];
    gated_carry        <= gated_low[26];
    gated_high         <= term_sum_3[48:26] + term_carry_3[48:26];
    gated_high_carried <= term_sum_3[48:26] + term_carry_3[48:26] + 23'd1;
  end

  // State write-back, both channels of a word at once. Whether a group is
  // written is decided at its first word.
  logic [63:0] even_half;
  logic        group_writes;
  logic        word_writes;
  logic [2:0]  layer_macro;
  logic [63:0] channel_half;

  assign word_writes  = index_3[2:1] == 2'd0 ? wb_allow && ctx_write_state : group_writes;
  assign layer_macro  = 3'b001 << ctx_layer[4:3];
  assign channel_half = {aa_new, hold_bb[index_3[2:0]], hold_pp[index_3[2:0]]};

  logic even_clk;

  wkv_clock_gate u_even_gate (
    .clk         (value_phase_clk),
    .enable      (valid_3 && !index_3[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_half <= channel_half;
  end

  always_ff @(posedge value_phase_clk) begin
    if (valid_3 && index_3[2:0] == 3'd1) begin
      group_writes <= word_writes;
    end
  end

  // State macro port: k-phase reads and v-phase writes never overlap
  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      state_ce <= 3'b000;
    end else if (k_read) begin
      state_ce <= ctx_empty ? 3'b000 : layer_macro;
    end else if (valid_3 && index_3[0]) begin
      state_ce <= word_writes ? layer_macro : 3'b000;
    end else begin
      state_ce <= 3'b000;
    end
    state_we    <= !k_read;
    state_addr  <= k_read ? {ctx_layer[2:0], k_group[2:0], k_channel[2:1]}
                          : {ctx_layer[2:0], index_3[5:1]};
    state_wdata <= {channel_half, even_half};
  end

  // Stage 5: y saturated to 16 bits, kept as sign and one's complement
  logic [22:0] y_wide;
  logic        y_overflow;
  logic [14:0] y_value;

  assign y_wide     = gated_carry ? gated_high_carried : gated_high;
  assign y_overflow = y_wide[22:15] != {8{y_wide[22]}};
  assign y_value    = y_overflow ? {15{!y_wide[22]}} : y_wide[14:0];

  logic        valid_5;
  logic [1:0]  position_5;
  logic [14:0] y_ones;
  logic        negative_5;
  logic [16:0] sr_5;
  logic        stage_5_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  wkv_clock_gate u_stage_5_gate (
    .clk         (value_phase_clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (stage_5_clk)
  );

  always_ff @(posedge stage_5_clk) begin
    position_5 <= index_4[1:0];
    y_ones     <= y_value ^ {15{y_wide[22]}};
    negative_5 <= y_wide[22];
    sr_5       <= hold_sr[index_4];
  end

  // Stage 6: |y| x sr in carry-save form. For negative y, |o| is
  // (~y x sr + sr + 65535) >> 16, which rounds the magnitude up as the
  // arithmetic shift of y x sr requires.
  logic [32:0] gate_bias;
  logic [32:0] gate_round;

  assign gate_bias  = negative_5 ? 33'(sr_5) : 33'd0;
  assign gate_round = negative_5 ? 33'd65535 : 33'd0;

  logic [32:0] gate_sum;
  logic [32:0] gate_carry;

  wkv_multiplier #(
    .MULTIPLICAND_WIDTH (15),
    .MULTIPLIER_WIDTH   (17),
    .SIGNED             (1'b0),
    .PRODUCT_WIDTH      (33),
    .ADDENDS            (2)
  ) u_gate (
    .multiplicand (y_ones),
    .multiplier   (sr_5),
    .addend_0     (gate_bias),
    .addend_1     (gate_round),
    .sum          (gate_sum),
    .carry        (gate_carry)
  );

  logic        valid_6;
  logic [1:0]  position_6;
  logic [32:0] gate_sum_6;
  logic [32:0] gate_carry_6;
  logic        negative_6;
  logic        stage_6_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  wkv_clock_gate u_stage_6_gate (
    .clk         (value_phase_clk),
    .enable      (valid_5),
    .test_enable (scan_en),
    .gated_clk   (stage_6_clk)
  );

  always_ff @(posedge stage_6_clk) begin
    position_6   <= position_5;
    gate_sum_6   <= gate_sum;
    gate_carry_6 <= gate_carry;
    negative_6   <= negative_5;
  end

  // Stage 7: gated result
  logic [32:0] gate_total;

  assign gate_total = gate_sum_6 + gate_carry_6;

  logic stage_7_clk;

  always_ff @(posedge value_phase_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_6;
    end
  end

  wkv_clock_gate u_stage_7_gate (
    .clk         (value_phase_clk),
    .enable      (valid_6),
    .test_enable (scan_en),
    .gated_clk   (stage_7_clk)
  );

  always_ff @(posedge stage_7_clk) begin
    result_position  <= position_6;
    result_negative  <= negative_6;
    result_magnitude <= gate_total[31:16];
  end

  assign v_busy = stored_1 || stored_2 || stored_3 || valid_1 || valid_2 || valid_3 || valid_4;

endmodule
