// Layer sequencer: follows one token-layer from its header to its last output
// beat and holds the layer's context for the other units. It paces the
// activation stream, alternates the input and parameter halves by layer order,
// and matches the k-th weight-stream layer to the k-th header, so an error that
// the weight ingress finds in a layer ahead of the headers is kept for that layer.
module wkv_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        pause,
  input  logic        act_valid,
  output logic        act_ready,
  output logic        expect_header,
  input  logic        beat_valid,
  input  logic [37:0] beat_fields,
  input  logic        layer_end,
  input  logic        out_valid,
  input  logic        out_ready,
  output logic        output_stall,
  input  logic        weight_layer_done,
  input  logic        err_tlast_early,
  input  logic        err_tlast_late,
  output logic        layer_begin,
  output logic        err_bad_layer,
  output logic [15:0] ctx_scale,
  output logic [4:0]  ctx_layer,
  output logic        ctx_empty,
  output logic        ctx_write_state,
  output logic        ctx_half,
  output logic        wb_allow
);

  localparam logic [1:0] WAIT_HEADER = 2'd0;
  localparam logic [1:0] CHANNELS = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  localparam logic [11:0] CHANNEL_BEATS = 12'd2048;

  // Activation beats
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [11:0] channels;
  logic [11:0] channels_next;
  logic        channel_beat;
  logic        act_ready_next;

  assign expect_header = state == WAIT_HEADER;
  assign layer_begin = beat_valid & expect_header;
  assign channel_beat = beat_valid & (state == CHANNELS);
  assign channels_next = layer_begin ? 12'd0 : channels + 12'(channel_beat);

  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (layer_begin) begin
          state_next = CHANNELS;
        end
      end
      CHANNELS: begin
        if (channels_next == CHANNEL_BEATS) begin
          state_next = BUSY;
        end
      end
      default: begin
        if (layer_end) begin
          state_next = WAIT_HEADER;
        end
      end
    endcase
  end

  // A beat reaches the count a cycle after its transfer, so act_ready looks
  // at the port's act_valid to fall right after the transfer of the last
  // channel beat, and only then. This puts act_valid through two gates into
  // the act_ready register, well inside the activation input budget.
  logic last_beat_taken;

  assign last_beat_taken = act_ready & act_valid & (channels_next == CHANNEL_BEATS - 12'd1);

  always_comb begin
    case (state)
      WAIT_HEADER: act_ready_next = layer_begin | !pause;
      CHANNELS: act_ready_next = (channels_next != CHANNEL_BEATS) & !last_beat_taken;
      default: act_ready_next = layer_end & !pause;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_HEADER;
      channels <= 12'd0;
      act_ready <= 1'b0;
    end else begin
      state <= state_next;
      channels <= channels_next;
      act_ready <= act_ready_next;
    end
  end

  // Output stall cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      output_stall <= 1'b0;
    end else begin
      output_stall <= out_valid & !out_ready;
    end
  end

  // Layer context
  logic bad_layer;

  assign bad_layer = beat_fields[36:32] > 5'd23;
  assign err_bad_layer = layer_begin & bad_layer;

  always_ff @(posedge clk) begin
    if (layer_begin) begin
      ctx_scale <= beat_fields[15:0];
      ctx_layer <= beat_fields[36:32];
      ctx_empty <= beat_fields[37] | bad_layer;
      ctx_write_state <= !bad_layer;
    end
  end

  // The first layer after reset uses half 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_half <= 1'b1;
    end else if (layer_begin) begin
      ctx_half <= !ctx_half;
    end
  end

  // Weight-stream errors
  // The weight ingress is either on the layer in progress or one layer ahead,
  // on the layer of the next header. It starts one ahead after reset.
  logic weight_ahead;
  logic weight_error;
  logic next_error;

  assign weight_error = err_tlast_early | err_tlast_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_ahead <= 1'b1;
      next_error <= 1'b0;
      wb_allow <= 1'b1;
    end else begin
      if (weight_layer_done & !layer_begin) begin
        weight_ahead <= 1'b1;
      end else if (layer_begin & !weight_layer_done) begin
        weight_ahead <= 1'b0;
      end

      if (layer_begin) begin
        next_error <= 1'b0;
        wb_allow <= !(next_error | (weight_error & weight_ahead));
      end else begin
        if (weight_error & weight_ahead) begin
          next_error <= 1'b1;
        end
        if (weight_error & !weight_ahead) begin
          wb_allow <= 1'b0;
        end
      end
    end
  end

endmodule
