// Register file of the engine: identification, control, status and counters.
// Accesses arrive from the register port as one-cycle strobes in the core clock domain,
// and a read returns the value in the cycle of the access. Sticky errors and counter
// clears give way to a new error or keep the counter at zero when both meet in a cycle.
module wkv_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic        layer_begin,
  input  logic        layer_end,
  input  logic        weight_stall,
  input  logic        output_stall,
  input  logic        err_tlast_early,
  input  logic        err_tlast_late,
  input  logic        err_bad_layer,
  output logic        pause
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LAYER_CYCLES = 16'h000C;
  localparam logic [15:0] ADDR_LAYER_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_WEIGHT_STALLS = 16'h0014;
  localparam logic [15:0] ADDR_OUTPUT_STALLS = 16'h0018;

  localparam logic [31:0] ID_VALUE = 32'h574B_5601;

  // Write strobes
  logic write_control;
  logic write_status;
  logic clear;

  assign write_control = acc_valid & acc_write & (acc_addr == ADDR_CONTROL);
  assign write_status = acc_valid & acc_write & (acc_addr == ADDR_STATUS);
  assign clear = write_control & acc_wdata[1];

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      pause <= 1'b0;
    end else if (write_control) begin
      pause <= acc_wdata[0];
    end
  end

  // Status
  logic       busy;
  logic [2:0] errors;
  logic [2:0] error_events;
  logic [2:0] error_clears;

  assign error_events = {err_bad_layer, err_tlast_late, err_tlast_early};
  assign error_clears = write_status ? acc_wdata[10:8] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      errors <= 3'b000;
    end else begin
      busy <= layer_begin | (busy & !layer_end);
      errors <= error_events | (errors & ~error_clears);
    end
  end

  // Layer timing
  // The header's cycle counts as cycle 0, so the timer starts at 1 in the
  // cycle after it and holds the cycle number of the last output beat.
  logic [31:0] layer_timer;
  logic [31:0] layer_cycles;
  logic [31:0] layer_count;

  always_ff @(posedge clk) begin
    if (layer_begin) begin
      layer_timer <= 32'd1;
    end else if (busy) begin
      layer_timer <= layer_timer + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      layer_cycles <= 32'd0;
      layer_count <= 32'd0;
    end else if (layer_end) begin
      layer_cycles <= layer_timer;
      layer_count <= layer_count + 32'd1;
    end
  end

  // Stall counters
  logic [31:0] weight_stalls;
  logic [31:0] output_stalls;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      weight_stalls <= 32'd0;
    end else if (weight_stall && weight_stalls != 32'hFFFF_FFFF) begin
      weight_stalls <= weight_stalls + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      output_stalls <= 32'd0;
    end else if (output_stall && output_stalls != 32'hFFFF_FFFF) begin
      output_stalls <= output_stalls + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (acc_addr)
      ADDR_ID: acc_rdata = ID_VALUE;
      ADDR_CONTROL: acc_rdata = {31'd0, pause};
      ADDR_STATUS: acc_rdata = {21'd0, errors, 7'd0, busy};
      ADDR_LAYER_CYCLES: acc_rdata = layer_cycles;
      ADDR_LAYER_COUNT: acc_rdata = layer_count;
      ADDR_WEIGHT_STALLS: acc_rdata = weight_stalls;
      ADDR_OUTPUT_STALLS: acc_rdata = output_stalls;
      default: acc_rdata = 32'd0;
    endcase
  end

endmodule
