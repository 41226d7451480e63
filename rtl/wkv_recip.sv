// Reciprocal of a UQ5.20 value in UQ2.22 by leading-one normalization and a table, four stages
module wkv_recip (
  input  logic        clk,
  input  logic [24:0] d,
  output logic [23:0] y
);

  // Leading one
  logic [4:0]  lead_next;
  logic [24:0] operand;
  logic [4:0]  lead;
  logic        zero_1;

  always_comb begin
    lead_next = 5'd0;
    for (int position = 0; position < 25; position++) begin
      if (d[position]) begin
        lead_next = 5'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    operand <= d;
    lead    <= lead_next;
    zero_1  <= d == 25'd0;
  end

  // Normalization
  // The result shift is 26 - lead. From a shift of 9 up, every table entry
  // (at least 32,800) passes 24 bits, so those cases saturate.
  logic [24:0] normalized;
  logic [7:0]  index;
  logic [3:0]  shift_2;
  logic        saturate_2;

  assign normalized = operand << (5'd24 - lead);

  always_ff @(posedge clk) begin
    index      <= normalized[23:16];
    shift_2    <= 4'(5'd26 - lead);
    saturate_2 <= zero_1 || lead <= 5'd17;
  end

  // Table, R[i] = round(2^25 / (513 + 2i))
  logic [15:0] table_values [256];

  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign table_values[entry] = 16'((2 ** 26 + 513 + 2 * entry) / (1026 + 4 * entry));
  end

  logic [15:0] mantissa;
  logic [3:0]  shift_3;
  logic        saturate_3;

  always_ff @(posedge clk) begin
    mantissa   <= table_values[index];
    shift_3    <= shift_2;
    saturate_3 <= saturate_2;
  end

  // Scale
  always_ff @(posedge clk) begin
    y <= saturate_3 ? 24'hFFFFFF : 24'(mantissa) << shift_3;
  end

endmodule
