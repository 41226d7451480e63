`timescale 1ns/1ps
// Four-state reset check of wkv_engine: no control output may be unknown once the resets have acted
module xcheck_tb;

  // Inputs at known values
  // +float=NAME leaves that input undriven, to show that the check fails.
  string floating = "";

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [79:0]  act_data = '0;
  logic         act_valid = 1'b0;
  logic [255:0] wgt_tdata = '0;
  logic         wgt_tvalid = 1'b0;
  logic         wgt_tlast = 1'b0;
  logic         out_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [6:0] float_pin = '0;

  wire rst_n_pin = float_pin[0] ? 1'bz : rst_n;
  wire reg_rst_n_pin = float_pin[1] ? 1'bz : reg_rst_n;
  wire act_valid_pin = float_pin[2] ? 1'bz : act_valid;
  wire wgt_tvalid_pin = float_pin[3] ? 1'bz : wgt_tvalid;
  wire out_ready_pin = float_pin[4] ? 1'bz : out_ready;
  wire reg_req_pin = float_pin[5] ? 1'bz : reg_req;
  wire scan_en_pin = float_pin[6] ? 1'bz : scan_en;

  logic         act_ready;
  logic         wgt_tready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic [1:0]   scan_group;

  wkv_engine dut (
    .clk        (clk),
    .rst_n      (rst_n_pin),
    .act_data   (act_data),
    .act_valid  (act_valid_pin),
    .act_ready  (act_ready),
    .wgt_tdata  (wgt_tdata),
    .wgt_tvalid (wgt_tvalid_pin),
    .wgt_tlast  (wgt_tlast),
    .wgt_tready (wgt_tready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready_pin),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n_pin),
    .reg_req    (reg_req_pin),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en_pin),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_group (scan_group)
  );

  // Clocks
  always #0.5555 clk = !clk;
  always #5.0 reg_clk = !reg_clk;

  // Checks
  int unknown_samples [5];
  int samples [5];
  string names [5] = '{"act_ready", "wgt_tready", "out_valid", "scan_group", "reg_ack"};
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      samples[0]++;
      samples[1]++;
      samples[2]++;
      samples[3]++;
      if ($isunknown(act_ready)) unknown_samples[0]++;
      if ($isunknown(wgt_tready)) unknown_samples[1]++;
      if ($isunknown(out_valid)) unknown_samples[2]++;
      if ($isunknown(scan_group)) unknown_samples[3]++;
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      samples[4]++;
      if ($isunknown(reg_ack)) unknown_samples[4]++;
    end
  end

  // Sequence
  // Both resets are held for 40 reg_clk cycles and checked from 10 reg_clk
  // cycles after their release, which covers both synchronizers.
  initial begin
    int failures;
    if ($value$plusargs("float=%s", floating)) begin
      if (floating == "rst_n") float_pin[0] = 1'b1;
      else if (floating == "reg_rst_n") float_pin[1] = 1'b1;
      else if (floating == "act_valid") float_pin[2] = 1'b1;
      else if (floating == "wgt_tvalid") float_pin[3] = 1'b1;
      else if (floating == "out_ready") float_pin[4] = 1'b1;
      else if (floating == "reg_req") float_pin[5] = 1'b1;
      else if (floating == "scan_en") float_pin[6] = 1'b1;
      else $fatal(1, "no input %s to leave floating", floating);
      $display("input %s left floating", floating);
    end

    repeat (40) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    checking = 1'b1;
    repeat (20) @(posedge reg_clk);
    checking = 1'b0;

    failures = 0;
    $display("after reset, from 100 ns after release, with every other input driven:");
    $display("  act_ready=%b wgt_tready=%b out_valid=%b scan_group=%b reg_ack=%b",
             act_ready, wgt_tready, out_valid, scan_group, reg_ack);
    foreach (names[i]) begin
      $display("  %-10s %4d samples, %4d unknown", names[i], samples[i], unknown_samples[i]);
      if (samples[i] == 0 || unknown_samples[i] != 0) failures++;
    end
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
