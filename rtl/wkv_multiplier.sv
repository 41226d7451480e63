// Carry-save product of a multiplicand and an unsigned multiplier, with up
// to two addends. The multiplier is recoded to radix-4 Booth digits and the
// rows are reduced to two by a tree of 3:2 adders, which the caller adds in
// its next stage. The two rows add up to the result modulo 2^PRODUCT_WIDTH.
module wkv_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 8,
  parameter bit SIGNED             = 1'b1,
  parameter int PRODUCT_WIDTH      = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH,
  parameter int ADDENDS            = 0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [PRODUCT_WIDTH-1:0]      addend_0,
  input  logic [PRODUCT_WIDTH-1:0]      addend_1,
  output logic [PRODUCT_WIDTH-1:0]      sum,
  output logic [PRODUCT_WIDTH-1:0]      carry
);

  localparam int WIDTH   = PRODUCT_WIDTH;
  localparam int OPERAND = MULTIPLICAND_WIDTH + (SIGNED ? 0 : 1);
  localparam int DIGITS  = MULTIPLIER_WIDTH / 2 + 1;
  localparam int ROWS    = DIGITS + 1 + ADDENDS;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Sum of the sign offsets, 2^(OPERAND + 2k) for every digit k
  function automatic logic [WIDTH-1:0] sign_offsets();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (OPERAND + 2 * digit < WIDTH) begin
        total = total + (WIDTH'(1) << (OPERAND + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam int DEPTH = tree_depth();

  logic [WIDTH-1:0] rows [DEPTH+1][ROWS];

  // Multiplicand as a signed number, multiplier with b[-1] and two top zeros.
  // Each row keeps its sign bit inverted, and the offsets this adds cancel in
  // one constant row. A row's negation bit rides in the two free low bits of
  // the next row, and the top digit is never negative.
  logic [OPERAND-1:0]          operand;
  logic [MULTIPLIER_WIDTH+2:0] padded;
  logic [DIGITS-1:0]           negative;

  if (SIGNED) begin : g_signed
    assign operand = multiplicand;
  end else begin : g_unsigned
    assign operand = {1'b0, multiplicand};
  end

  assign padded = {2'b00, multiplier, 1'b0};

  // Partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    logic [2:0]       window;
    logic             one;
    logic             two;
    logic [OPERAND:0] magnitude;
    logic [OPERAND:0] selected;
    logic [WIDTH-1:0] row;

    assign window          = padded[2 * digit +: 3];
    assign one             = window[1] ^ window[0];
    assign two             = (window[2] ^ window[1]) & !(window[1] ^ window[0]);
    assign negative[digit] = window[2];
    assign magnitude       = one ? {operand[OPERAND-1], operand} : two ? {operand, 1'b0} : '0;
    assign selected        = magnitude ^ {(OPERAND + 1){negative[digit]}};
    assign row             = WIDTH'({!selected[OPERAND], selected[OPERAND-1:0]}) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[0][digit] = row;
    end else begin : g_next
      assign rows[0][digit] = row | (WIDTH'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  assign rows[0][DIGITS] = -sign_offsets();

  // Addends
  if (ADDENDS > 0) begin : g_addend_0
    assign rows[0][DIGITS + 1] = addend_0;
  end

  if (ADDENDS > 1) begin : g_addend_1
    assign rows[0][DIGITS + 2] = addend_1;
  end

  // Reduction
  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[level][3 * group];
      assign b = rows[level][3 * group + 1];
      assign c = rows[level][3 * group + 2];

      assign rows[level + 1][2 * group]     = a ^ b ^ c;
      assign rows[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
      assign rows[level + 1][2 * GROUPS + rest] = rows[level][3 * GROUPS + rest];
    end
  end

  assign sum = rows[DEPTH][0];

  if (rows_after(DEPTH) > 1) begin : g_carry
    assign carry = rows[DEPTH][1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
