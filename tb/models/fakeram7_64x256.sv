// Simulation model of the kit's fakeram7_64x256 single-port SRAM
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Access
  // A write replaces the word. The kit's own model ORs it into the old word,
  // which the macro does not do. Only a read leaves valid data on rd_out, and
  // an unknown enable or address while enabled corrupts every word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in)) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= memory[addr_in];
    end
  end

  // Shift
  // Every enable must be low while scan_en is high. The testbench fails a
  // run in which any enabled edge is counted.
  import wkv_macro_pkg::count_shift_access;

  always @(posedge clk)
    count_shift_access(ce_in);

endmodule
