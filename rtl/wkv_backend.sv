// Back end: dequantizer, recurrence, output packer and their macros
module wkv_backend (
  input  logic         clk,
  input  logic         key_phase_clk,
  input  logic         value_phase_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         memory_hold,

  input  logic         pass_done,
  input  logic [255:0] pass_acc,
  input  logic [1:0]   pass_matrix,
  input  logic [2:0]   pass_group,
  input  logic [15:0]  ctx_scale,
  input  logic [4:0]   ctx_layer,
  input  logic         ctx_empty,
  input  logic         ctx_write_state,
  input  logic         wb_allow,
  input  logic         layer_begin,

  output logic         param_rd_en,
  output logic [6:0]   param_rd_addr,
  input  logic [63:0]  param_rd_data,

  output logic         proj_hold,
  output logic         last_pass_hold,
  output logic [63:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         layer_end
);

  // Dequantizer
  logic               dequant_rd_en;
  logic [6:0]         dequant_rd_addr;
  logic               result_wr_en;
  logic [5:0]         result_wr_addr;
  logic [63:0]        result_wr_data;
  logic [63:0]        result_wr_mask;
  logic               result_wr_next;
  logic [5:0]         result_wr_next_addr;
  logic               value_valid;
  logic [1:0]         value_matrix;
  logic [2:0]         value_group;
  logic [2:0]         value_lane;
  logic signed [15:0] value;
  logic [4:0]         passes_written;

  wkv_dequant u_dequant (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .layer_begin         (layer_begin),
    .pass_done           (pass_done),
    .pass_acc            (pass_acc),
    .pass_matrix         (pass_matrix),
    .pass_group          (pass_group),
    .ctx_scale           (ctx_scale),
    .param_rd_en         (dequant_rd_en),
    .param_rd_addr       (dequant_rd_addr),
    .param_rd_data       (param_rd_data),
    .result_wr_en        (result_wr_en),
    .result_wr_addr      (result_wr_addr),
    .result_wr_data      (result_wr_data),
    .result_wr_mask      (result_wr_mask),
    .result_wr_next      (result_wr_next),
    .result_wr_next_addr (result_wr_next_addr),
    .value_valid         (value_valid),
    .value_matrix        (value_matrix),
    .value_group         (value_group),
    .value_lane          (value_lane),
    .value               (value),
    .passes_written      (passes_written)
  );

  // Parameter read port, the dequantizer first
  logic       recurrence_request;
  logic [6:0] recurrence_addr;
  logic       recurrence_grant;

  assign param_rd_en      = dequant_rd_en || recurrence_request;
  assign param_rd_addr    = dequant_rd_en ? dequant_rd_addr : recurrence_addr;
  assign recurrence_grant = recurrence_request && !dequant_rd_en;

  // Results macro, one word per channel with fields r, k and v
  // Each port is clocked by the scan group of the registers that drive it.
  logic        result_rd_en;
  logic [5:0]  result_rd_addr;
  logic [63:0] result_rd_data;

  wkv_mem_64x64 u_results (
    .read_clk  (key_phase_clk),
    .write_clk (clk),
    .hold      (memory_hold),
    .rd_en     (result_rd_en),
    .rd_addr   (result_rd_addr),
    .rd_data   (result_rd_data),
    .wr_en     (result_wr_en),
    .wr_addr   (result_wr_addr),
    .wr_data   (result_wr_data),
    .wr_mask   (result_wr_mask)
  );

  // State macros, eight layers each
  logic [2:0]   state_ce;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [127:0] state_wdata;
  logic [127:0] state_rdata_0;
  logic [127:0] state_rdata_1;
  logic [127:0] state_rdata_2;

  wkv_mem_256x128 u_state_0 (
    .clk     (value_phase_clk),
    .hold    (memory_hold),
    .ce      (state_ce[0]),
    .we      (state_we),
    .addr    (state_addr),
    .wdata   (state_wdata),
    .rdata   (state_rdata_0)
  );

  wkv_mem_256x128 u_state_1 (
    .clk     (value_phase_clk),
    .hold    (memory_hold),
    .ce      (state_ce[1]),
    .we      (state_we),
    .addr    (state_addr),
    .wdata   (state_wdata),
    .rdata   (state_rdata_1)
  );

  wkv_mem_256x128 u_state_2 (
    .clk     (value_phase_clk),
    .hold    (memory_hold),
    .ce      (state_ce[2]),
    .we      (state_we),
    .addr    (state_addr),
    .wdata   (state_wdata),
    .rdata   (state_rdata_2)
  );

  // Recurrence
  logic        credit;
  logic        reserve;
  logic        result_valid;
  logic [1:0]  result_position;
  logic        result_negative;
  logic [15:0] result_magnitude;

  wkv_recurrence u_recurrence (
    .key_phase_clk       (key_phase_clk),
    .value_phase_clk     (value_phase_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .layer_begin         (layer_begin),
    .pass_done           (pass_done),
    .ctx_layer           (ctx_layer),
    .ctx_empty           (ctx_empty),
    .ctx_write_state     (ctx_write_state),
    .wb_allow            (wb_allow),
    .proj_hold           (proj_hold),
    .last_pass_hold      (last_pass_hold),
    .value_valid         (value_valid),
    .value_matrix        (value_matrix),
    .value_group         (value_group),
    .value_lane          (value_lane),
    .value               (value),
    .passes_written      (passes_written),
    .result_wr_next      (result_wr_next),
    .result_wr_next_addr (result_wr_next_addr),
    .param_request       (recurrence_request),
    .param_addr          (recurrence_addr),
    .param_grant         (recurrence_grant),
    .param_rd_data       (param_rd_data),
    .result_rd_en        (result_rd_en),
    .result_rd_addr      (result_rd_addr),
    .result_rd_data      (result_rd_data),
    .state_ce            (state_ce),
    .state_we            (state_we),
    .state_addr          (state_addr),
    .state_wdata         (state_wdata),
    .state_rdata_0       (state_rdata_0),
    .state_rdata_1       (state_rdata_1),
    .state_rdata_2       (state_rdata_2),
    .credit              (credit),
    .reserve             (reserve),
    .result_valid        (result_valid),
    .result_position     (result_position),
    .result_negative     (result_negative),
    .result_magnitude    (result_magnitude)
  );

  // Output packer and port registers
  wkv_output u_output (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .layer_begin      (layer_begin),
    .reserve          (reserve),
    .credit           (credit),
    .result_valid     (result_valid),
    .result_position  (result_position),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .layer_end        (layer_end)
  );

endmodule
