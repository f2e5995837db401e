module pvpu_booth_csa
  import pvpu_pkg::*;
(
  input  logic [DATA_W-1:0] multiplicand,
  input  logic [COEF_W-1:0] multiplier,
  input  logic negate,
  output logic [DATA_W+COEF_W:0] sum,
  output logic [DATA_W+COEF_W:0] carry
);

  localparam int DIGITS = COEF_W / 2;
  localparam int PP_W = DATA_W + 1;
  localparam int WIDTH = DATA_W + COEF_W + 1;

  function automatic logic [WIDTH-1:0] carry_of(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [COEF_W:0] recoded;
  logic [DIGITS-1:0] negative;
  logic [PP_W-1:0] selected [DIGITS];
  logic [WIDTH-1:0] rows [DIGITS+1];

  assign recoded = {multiplier, 1'b0};

  // radix-4 booth digits, each one negated when the whole product is
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] triplet;
    logic one;
    logic two;
    logic [PP_W-1:0] multiple;

    assign triplet = recoded[2*k +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[k] = triplet[2] ^ negate;
    assign multiple = one ? {multiplicand[DATA_W-1], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign selected[k] = multiple ^ {PP_W{negative[k]}};
  end

  // partial product rows
  // Sign extension is replaced by constants ({~s, s, s} on row 0, {1, ~s} above it), and the +1 of a
  // negated row rides in the empty low bits of the next row.
  always_comb begin
    for (int k = 0; k <= DIGITS; k++) begin
      rows[k] = '0;
    end
    rows[0][PP_W-1:0] = selected[0];
    rows[0][PP_W] = selected[0][PP_W-1];
    rows[0][PP_W+1] = selected[0][PP_W-1];
    rows[0][PP_W+2] = ~selected[0][PP_W-1];
    for (int k = 1; k < DIGITS; k++) begin
      rows[k][2*k-2] = negative[k-1];
      rows[k][2*k +: PP_W] = selected[k];
      rows[k][2*k+PP_W] = ~selected[k][PP_W-1];
      rows[k][2*k+PP_W+1] = 1'b1;
    end
    rows[DIGITS][2*DIGITS-2] = negative[DIGITS-1];
  end

  // carry-save tree, seven rows to two in four levels
  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [WIDTH-1:0] sum_c;
  logic [WIDTH-1:0] carry_c;
  logic [WIDTH-1:0] sum_d;
  logic [WIDTH-1:0] carry_d;

  assign sum_a = rows[0] ^ rows[1] ^ rows[2];
  assign carry_a = carry_of(rows[0], rows[1], rows[2]);
  assign sum_b = rows[3] ^ rows[4] ^ rows[5];
  assign carry_b = carry_of(rows[3], rows[4], rows[5]);

  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = carry_of(sum_a, carry_a, sum_b);

  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = carry_of(sum_c, carry_c, carry_b);

  assign sum = sum_d ^ carry_d ^ rows[DIGITS];
  assign carry = carry_of(sum_d, carry_d, rows[DIGITS]);

endmodule
