// Simulation model of the kit's fakeregfile_128x64 register file with one read and one write port
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write
  // The kit's views do not give the mask's polarity. We take 1 as write the bit.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // Read
  // Only a read leaves valid data on rdata_out. A read of the word that is
  // written on the same edge returns X, which assumes rclk and wclk are one net.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
      rdata_out <= 'x;
    end else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Shift
  // Every enable must be low while scan_en is high. The testbench fails a
  // run in which any enabled edge is counted.
  import wkv_macro_pkg::count_shift_access;

  always @(posedge rclk)
    count_shift_access(ren_in);

  always @(posedge wclk)
    count_shift_access(wen_in);

endmodule
