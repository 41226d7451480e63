// Root clock gates of the four scan groups and the shift rotation.
// In functional mode every gate is open. While scan_en is high a two-bit count on
// the ungated clock opens one gate per edge, so the k-th edge after scan_en rises
// clocks group k mod 4. The count is held at zero in functional mode.
module wkv_clock (
  input  logic       clk,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic [1:0] scan_group
);

  // Shift rotation
  logic [1:0] rotation_count;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      rotation_count <= rotation_count + 2'd1;
    end else begin
      rotation_count <= 2'd0;
    end
  end

  assign scan_group = rotation_count;

  // Root gates
  // Each gate holds its enable while clk is high, so the edge that advances
  // the count is still gated by the count's old value.
  logic [3:0] group_enable;

  for (genvar group = 0; group < 4; group++) begin : root
    assign group_enable[group] = !scan_en | (rotation_count == 2'(group));

    wkv_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (1'b0),
      .gated_clk   (group_clk[group])
    );
  end

endmodule
