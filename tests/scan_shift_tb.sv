`timescale 1ns/1ps
// Scan shift of the stitched netlist through all 16 chains
module scan_shift_tb;
  import wkv_macro_pkg::scan_enabled;

  localparam int PATTERN = 200;
  localparam int MAX_LENGTH = 2048;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [1:0]   scan_group;

  logic         act_ready;
  logic         wgt_tready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  wkv_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_data   (80'd0),
    .act_valid  (1'b0),
    .act_ready  (act_ready),
    .wgt_tdata  (256'd0),
    .wgt_tvalid (1'b0),
    .wgt_tlast  (1'b0),
    .wgt_tready (wgt_tready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_group (scan_group)
  );

  always #5.0 reg_clk = !reg_clk;

  // Chains from the netlist
  // +chainN=LENGTH,INVERTING for every chain, as traced from the database
  int length [16];
  bit inverting [16];

  // Pattern and capture
  bit   pattern [16][PATTERN];
  logic captured [16][MAX_LENGTH + PATTERN];
  int   group_edges [4];
  int   group_errors;

  // Test clock
  // One 2.5 ns period per group edge. Each chain's input changes at the
  // falling edge ahead of its own group's edge and holds for four periods.
  task automatic group_edge(input int group);
    for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
      int bit_index = group_edges[group];
      scan_in[chain] = bit_index < PATTERN ? pattern[chain][bit_index] : 1'b0;
    end
    if (scan_group !== 2'(group)) begin
      group_errors++;
    end
    #1.25;
    clk = 1'b1;
    #1.25;
    clk = 1'b0;
    for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
      captured[chain][group_edges[group]] = scan_out[chain];
    end
    group_edges[group]++;
  endtask

  initial begin
    string setting;
    int longest;
    int failures;
    bit [31:0] lfsr;

    // Chain table
    longest = 0;
    for (int chain = 0; chain < 16; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("chain%0d=%%s", chain), setting)
          || $sscanf(setting, "%d,%d", length[chain], parity) != 2
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      inverting[chain] = parity[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // Pattern
    lfsr = 32'hace1_2468;
    for (int chain = 0; chain < 16; chain++) begin
      for (int index = 0; index < PATTERN; index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][index] = lfsr[0];
      end
    end

    // Functional edges
    // The rotation count has no reset and only clears on an edge with
    // scan_en low, so we give it a few before shifting.
    repeat (4) begin
      #1.25 clk = 1'b1;
      #1.25 clk = 1'b0;
    end
    #5 scan_en = 1'b1;
    scan_enabled = 1'b1;
    #5;

    // Shift
    for (int edge_count = 0; edge_count < 4 * (longest + PATTERN); edge_count++) begin
      group_edge(edge_count % 4);
    end
    #5 scan_en = 1'b0;
    scan_enabled = 1'b0;

    // Compare
    // Bit i of the pattern leaves after the chain's group edge i + length,
    // inverted once for every stage. The length found in the capture is
    // printed beside the netlist's.
    failures = group_errors;
    for (int chain = 0; chain < 16; chain++) begin
      int errors;
      int found;
      errors = 0;
      for (int index = 0; index < PATTERN; index++) begin
        if (captured[chain][index + length[chain] - 1] !== (pattern[chain][index] ^ inverting[chain])) begin
          errors++;
        end
      end

      found = 0;
      for (int trial = 1; trial <= longest + 1 && found == 0; trial++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          bit same;
          same = 1'b1;
          for (int index = 0; index < PATTERN && same; index++) begin
            if (captured[chain][index + trial - 1] !== (pattern[chain][index] ^ polarity[0])) begin
              same = 1'b0;
            end
          end
          if (same) found = trial;
        end
      end

      $display("chain %2d group %0d length %4d %s, found %4d, %3d of %0d bits wrong: %s",
               chain, chain / 4, length[chain], inverting[chain] ? "inverting" : "in phase",
               found, errors, PATTERN, errors == 0 ? "pass" : "FAIL");
      if (errors != 0) failures++;
    end

    if (group_errors != 0) begin
      $display("scan_group differed from the rotation before %0d edges", group_errors);
    end
    $display("memories: %0d enabled clock edges while scan_en was high", wkv_macro_pkg::shift_accesses);
    if (wkv_macro_pkg::shift_accesses != 0) failures++;
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
