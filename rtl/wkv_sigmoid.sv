// Piecewise-linear sigmoid of a Q8.8 value in UQ1.16, three stages
module wkv_sigmoid (
  input  logic               clk,
  input  logic signed [15:0] r,
  output logic        [16:0] y
);

  // Magnitude
  logic signed [16:0] r_wide;
  logic        [16:0] magnitude;
  logic               negative_1;

  assign r_wide = r;

  always_ff @(posedge clk) begin
    magnitude  <= r[15] ? -r_wide : r_wide;
    negative_1 <= r[15];
  end

  // Segments
  logic [16:0] curve;
  logic        negative_2;

  always_ff @(posedge clk) begin
    if (magnitude >= 17'd1280) begin
      curve <= 17'd65536;
    end else if (magnitude >= 17'd608) begin
      curve <= (magnitude << 3) + 17'd55296;
    end else if (magnitude >= 17'd256) begin
      curve <= (magnitude << 5) + 17'd40960;
    end else begin
      curve <= (magnitude << 6) + 17'd32768;
    end
    negative_2 <= negative_1;
  end

  // Mirror for negative inputs
  always_ff @(posedge clk) begin
    y <= negative_2 ? 17'd65536 - curve : curve;
  end

endmodule
