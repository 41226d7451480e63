// The v-phase term multiplier of wkv_recurrence, with the two low bits of
// the multiplier (the reciprocal) and of the addend (ea x rc) held clear, as
// they are in every state that the engine writes
module wkv_multiplier_low_bits (
  input  logic [20:0] multiplicand,
  input  logic [21:0] multiplier_high,
  input  logic [46:0] addend_high,
  output logic        low_bits_clear
);

  logic [48:0] sum;
  logic [48:0] carry;

  wkv_multiplier #(
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (24),
    .SIGNED             (1'b1),
    .PRODUCT_WIDTH      (49),
    .ADDENDS            (1)
  ) u_term (
    .multiplicand (multiplicand),
    .multiplier   ({multiplier_high, 2'b00}),
    .addend_0     ({addend_high, 2'b00}),
    .addend_1     (49'd0),
    .sum          (sum),
    .carry        (carry)
  );

  assign low_bits_clear = carry[2:0] == 3'd0 && sum[1:0] == 2'd0;

endmodule
