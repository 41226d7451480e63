// Weighted key-value time-mix engine for one 64-channel slice of the model.
// The token-shift unit writes each layer's INT8 inputs, the projection array
// multiplies them by the streamed weights, and the back end turns the projections
// into gated WKV results on the output stream. Four root-gated clock groups serve
// scan, and the register port runs on its own clock.
module wkv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [79:0]  act_data,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] wgt_tdata,
  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic         wgt_tlast,
  output logic [63:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic [1:0]   scan_group
);

  // Clock groups
  // Group 0 is the token shift, dequantizer, output, sequencer and registers.
  // Groups 1 and 2 are the low and high array halves with their banks, and 1
  // also takes the register port, 2 the recurrence's v-phase. Group 3 is the
  // k-phase of the recurrence.
  logic [3:0] group_clk;

  wkv_clock u_clock (
    .clk        (clk),
    .scan_en    (scan_en),
    .group_clk  (group_clk),
    .scan_group (scan_group)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 16'd0;

  // Resets
  logic core_rst;
  logic reg_rst;
  logic reg_rst_core;

  // The core stays in reset through shift and for two group 3 edges after
  // it, and the memories hold while it does. The scan data in the flops
  // would otherwise enable a memory at the first functional edge and
  // overwrite a word that the sequence still needs.
  wkv_reset_sync u_core_reset (
    .clk      (group_clk[3]),
    .clear    (scan_en),
    .rst_n_in (rst_n),
    .rst      (core_rst)
  );

  wkv_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .clear    (1'b0),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  wkv_reset_sync u_reg_core_reset (
    .clk      (group_clk[3]),
    .clear    (1'b0),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst_core)
  );

  logic memory_hold;

  assign memory_hold = scan_en | core_rst;

  // Register port and registers
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        pause;
  logic        layer_begin;
  logic        layer_end;
  logic        weight_stall;
  logic        output_stall;
  logic        err_tlast_early;
  logic        err_tlast_late;
  logic        err_bad_layer;

  wkv_reg_port u_reg_port (
    .clk          (group_clk[1]),
    .core_rst     (core_rst),
    .reg_rst_core (reg_rst_core),
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata)
  );

  wkv_regs u_regs (
    .clk             (group_clk[0]),
    .rst             (core_rst),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .layer_begin     (layer_begin),
    .layer_end       (layer_end),
    .weight_stall    (weight_stall),
    .output_stall    (output_stall),
    .err_tlast_early (err_tlast_early),
    .err_tlast_late  (err_tlast_late),
    .err_bad_layer   (err_bad_layer),
    .pause           (pause)
  );

  // Sequencer
  logic        expect_header;
  logic        beat_valid;
  logic [37:0] beat_fields;
  logic        weight_layer_done;
  logic [15:0] ctx_scale;
  logic [4:0]  ctx_layer;
  logic        ctx_empty;
  logic        ctx_write_state;
  logic        ctx_half;
  logic        wb_allow;

  wkv_sequencer u_sequencer (
    .clk               (group_clk[0]),
    .rst               (core_rst),
    .pause             (pause),
    .act_valid         (act_valid),
    .act_ready         (act_ready),
    .expect_header     (expect_header),
    .beat_valid        (beat_valid),
    .beat_fields       (beat_fields),
    .layer_end         (layer_end),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .output_stall      (output_stall),
    .weight_layer_done (weight_layer_done),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_late    (err_tlast_late),
    .layer_begin       (layer_begin),
    .err_bad_layer     (err_bad_layer),
    .ctx_scale         (ctx_scale),
    .ctx_layer         (ctx_layer),
    .ctx_empty         (ctx_empty),
    .ctx_write_state   (ctx_write_state),
    .ctx_half          (ctx_half),
    .wb_allow          (wb_allow)
  );

  // Token shift and input memories
  logic         inputs_written;
  logic [2:0]   input_read;
  logic [7:0]   input_read_addr;
  logic [127:0] input_word;

  wkv_token_shift u_token_shift (
    .clk             (group_clk[0]),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .memory_hold     (memory_hold),
    .act_data        (act_data),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .expect_header   (expect_header),
    .input_half      (ctx_half),
    .beat_valid      (beat_valid),
    .beat_fields     (beat_fields),
    .inputs_written  (inputs_written),
    .input_read      (input_read),
    .input_read_addr (input_read_addr),
    .input_word      (input_word)
  );

  // Weight buffer
  logic         weight_ready;
  logic         weight_take;
  logic [255:0] weight_beat;
  logic [1:0]   param_wr_en;
  logic [6:0]   param_wr_addr;
  logic [63:0]  param_wr_data;

  wkv_weight_buffer u_weight_buffer (
    .clk_lo          (group_clk[1]),
    .clk_hi          (group_clk[2]),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .memory_hold     (memory_hold),
    .wgt_tdata       (wgt_tdata),
    .wgt_tvalid      (wgt_tvalid),
    .wgt_tlast       (wgt_tlast),
    .wgt_tready      (wgt_tready),
    .beat_ready      (weight_ready),
    .beat_take       (weight_take),
    .beat_data       (weight_beat),
    .param_wr_en     (param_wr_en),
    .param_wr_addr   (param_wr_addr),
    .param_wr_data   (param_wr_data),
    .layer_done      (weight_layer_done),
    .err_tlast_early (err_tlast_early),
    .err_tlast_late  (err_tlast_late)
  );

  // Projection
  logic         proj_hold;

  logic         last_pass_hold;
  logic         pass_done;
  logic [255:0] pass_acc;
  logic [1:0]   pass_matrix;
  logic [2:0]   pass_group;

  wkv_projection #(
    .LANES (8)
  ) u_projection (
    .clk_lo          (group_clk[1]),
    .clk_hi          (group_clk[2]),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .start           (inputs_written),
    .input_half      (ctx_half),
    .proj_hold       (proj_hold),
    .last_pass_hold  (last_pass_hold),
    .weight_ready    (weight_ready),
    .weight_take     (weight_take),
    .weight_beat     (weight_beat),
    .input_read      (input_read),
    .input_read_addr (input_read_addr),
    .input_word      (input_word),
    .pass_done       (pass_done),
    .pass_acc        (pass_acc),
    .pass_matrix     (pass_matrix),
    .pass_group      (pass_group),
    .weight_stall    (weight_stall)
  );

  // Parameter memories, one per layer-order half
  // The weight ingress writes the half of the layer it receives while the
  // back end reads the half of the layer in progress. The read port is
  // clocked with the k-phase, which makes most of the reads.
  logic        param_rd_en;
  logic [6:0]  param_rd_addr;
  logic [63:0] param_rd_data;
  logic [63:0] param_half_data [2];

  for (genvar half = 0; half < 2; half++) begin : params
    wkv_mem_128x64 u_param (
      .read_clk  (group_clk[3]),
      .write_clk (group_clk[1]),
      .hold      (memory_hold),
      .rd_en     (param_rd_en & (ctx_half == 1'(half))),
      .rd_addr   (param_rd_addr),
      .rd_data   (param_half_data[half]),
      .wr_en     (param_wr_en[half]),
      .wr_addr   (param_wr_addr),
      .wr_data   (param_wr_data),
      .wr_mask   ({64{1'b1}})
    );
  end

  assign param_rd_data = ctx_half ? param_half_data[1] : param_half_data[0];

  // Back end
  wkv_backend u_backend (
    .clk             (group_clk[0]),
    .key_phase_clk   (group_clk[3]),
    .value_phase_clk (group_clk[2]),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .memory_hold     (memory_hold),
    .pass_done       (pass_done),
    .pass_acc        (pass_acc),
    .pass_matrix     (pass_matrix),
    .pass_group      (pass_group),
    .ctx_scale       (ctx_scale),
    .ctx_layer       (ctx_layer),
    .ctx_empty       (ctx_empty),
    .ctx_write_state (ctx_write_state),
    .wb_allow        (wb_allow),
    .layer_begin     (layer_begin),
    .param_rd_en     (param_rd_en),
    .param_rd_addr   (param_rd_addr),
    .param_rd_data   (param_rd_data),
    .proj_hold       (proj_hold),
    .last_pass_hold  (last_pass_hold),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .layer_end       (layer_end)
  );

endmodule
