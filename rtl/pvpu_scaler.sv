module pvpu_scaler
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic scaler_enable,
  input  logic dump_load,
  input  logic lane_enable,
  input  logic [ACC_W-1:0] acc_i,
  input  logic [ACC_W-1:0] acc_q,
  input  logic [EXP_W-1:0] block_exp,
  output logic [ACC_W-1:0] dump_i,
  output logic [ACC_W-1:0] dump_q,
  output logic [EXP_W-1:0] lane_exp,
  output logic [ELEM_W-1:0] writeback
);

  // redundant sign bits
  // A marker bit below the 39 compared bits caps the count at 39 for 0 and -1.
  function automatic logic [EXP_W-1:0] sign_bits(input logic [ACC_W-1:0] value);
    logic [63:0] bits64;
    logic [31:0] bits32;
    logic [15:0] bits16;
    logic [7:0] bits8;
    logic [3:0] bits4;
    logic bit1;
    logic [EXP_W-1:0] count;
    bits64 = {value[ACC_W-2:0] ^ {(ACC_W-1){value[ACC_W-1]}}, 1'b1, {(64-ACC_W){1'b0}}};
    count[5] = ~|bits64[63:32];
    bits32 = count[5] ? bits64[31:0] : bits64[63:32];
    count[4] = ~|bits32[31:16];
    bits16 = count[4] ? bits32[15:0] : bits32[31:16];
    count[3] = ~|bits16[15:8];
    bits8 = count[3] ? bits16[7:0] : bits16[15:8];
    count[2] = ~|bits8[7:4];
    bits4 = count[2] ? bits8[3:0] : bits8[7:4];
    count[1] = ~|bits4[3:2];
    bit1 = count[1] ? bits4[1] : bits4[3];
    count[0] = ~bit1;
    return count;
  endfunction

  // normalise, round half to even, saturate
  // The block exponent is the minimum count over the enabled lanes and a disabled lane holds zero, so
  // the shift never loses a significant bit and only 32767 plus a half or more can overflow.
  // The sticky bit masks the unshifted accumulator, so that it is ready before the shifter's output.
  function automatic logic [DATA_W-1:0] round_half_even(
    input logic [ACC_W-1:0] value,
    input logic [EXP_W-1:0] shift
  );
    logic [ACC_W-1:0] normal;
    logic [ACC_W-DATA_W-2:0] below;
    logic [DATA_W-1:0] upper;
    logic half;
    logic sticky;
    logic increment;
    normal = value << shift;
    upper = normal[ACC_W-1:ACC_W-DATA_W];
    half = normal[ACC_W-DATA_W-1];
    below = {(ACC_W-DATA_W-1){1'b1}} >> shift;
    sticky = |(value[ACC_W-DATA_W-2:0] & below);
    increment = half & (sticky | upper[0]) & (upper != {1'b0, {(DATA_W-1){1'b1}}});
    return upper + DATA_W'(increment);
  endfunction

  logic scaler_clk;

  pvpu_clock_gate u_scaler_gate (
    .clk,
    .enable(scaler_enable),
    .scan_enable(scan_en),
    .gated_clk(scaler_clk)
  );

  // dump registers, P+5
  // A disabled lane dumps zero, so it reports 39, adds nothing to the sum and writes back zero.
  always_ff @(posedge scaler_clk) begin
    if (dump_load) begin
      dump_i <= lane_enable ? acc_i : '0;
      dump_q <= lane_enable ? acc_q : '0;
    end
  end

  // lane exponent, P+6
  logic [EXP_W-1:0] count_i;
  logic [EXP_W-1:0] count_q;

  assign count_i = sign_bits(dump_i);
  assign count_q = sign_bits(dump_q);

  always_ff @(posedge scaler_clk) begin
    lane_exp <= (count_i < count_q) ? count_i : count_q;
  end

  // output register, P+1 of the writeback
  logic [ELEM_W-1:0] result;

  always_ff @(posedge scaler_clk) begin
    result <= {round_half_even(dump_q, block_exp), round_half_even(dump_i, block_exp)};
  end

  // symmetric saturation
  // -32768 is written back as -32767 by setting bit 0 behind the output register, where the path to
  // the register file has the slack for the detection.
  function automatic logic [DATA_W-1:0] symmetric(input logic [DATA_W-1:0] value);
    return {value[DATA_W-1:1], value[0] | (value[DATA_W-1:1] == {1'b1, {(DATA_W-2){1'b0}}})};
  endfunction

  assign writeback = {symmetric(result[ELEM_W-1:DATA_W]), symmetric(result[DATA_W-1:0])};

endmodule
