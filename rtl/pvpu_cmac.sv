module pvpu_cmac
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic mac_enable,
  input  logic [ELEM_W-1:0] sample,
  input  logic [2*COEF_W+3:0] coef_word,
  input  logic acc_start,
  input  logic acc_accumulate,
  output logic [ACC_W-1:0] acc_i,
  output logic [ACC_W-1:0] acc_q
);

  // one bit above the 28-bit products holds a complex sum of two of them
  localparam int PRODUCT_W = DATA_W + COEF_W + 1;

  function automatic logic [PRODUCT_W-1:0] carry_of(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic mac_clk;

  pvpu_clock_gate u_mac_gate (
    .clk,
    .enable(mac_enable),
    .scan_enable(scan_en),
    .gated_clk(mac_clk)
  );

  // lane coefficient register, P+2
  logic [COEF_W-1:0] coef_i;
  logic [COEF_W-1:0] coef_q;
  logic [3:0] scale_p2;

  always_ff @(posedge mac_clk) begin
    coef_i <= coef_word[COEF_W-1:0];
    coef_q <= coef_word[2*COEF_W-1:COEF_W];
    scale_p2 <= coef_word[2*COEF_W+3:2*COEF_W];
  end

  // stage 1: the four real products as carry-save pairs, P+3
  logic [PRODUCT_W-1:0] ii_sum;
  logic [PRODUCT_W-1:0] ii_carry;
  logic [PRODUCT_W-1:0] qq_sum;
  logic [PRODUCT_W-1:0] qq_carry;
  logic [PRODUCT_W-1:0] iq_sum;
  logic [PRODUCT_W-1:0] iq_carry;
  logic [PRODUCT_W-1:0] qi_sum;
  logic [PRODUCT_W-1:0] qi_carry;

  pvpu_booth_csa u_product_ii (
    .multiplicand(sample[DATA_W-1:0]),
    .multiplier(coef_i),
    .negate(1'b0),
    .sum(ii_sum),
    .carry(ii_carry)
  );

  pvpu_booth_csa u_product_qq (
    .multiplicand(sample[2*DATA_W-1:DATA_W]),
    .multiplier(coef_q),
    .negate(1'b1),
    .sum(qq_sum),
    .carry(qq_carry)
  );

  pvpu_booth_csa u_product_iq (
    .multiplicand(sample[DATA_W-1:0]),
    .multiplier(coef_q),
    .negate(1'b0),
    .sum(iq_sum),
    .carry(iq_carry)
  );

  pvpu_booth_csa u_product_qi (
    .multiplicand(sample[2*DATA_W-1:DATA_W]),
    .multiplier(coef_i),
    .negate(1'b0),
    .sum(qi_sum),
    .carry(qi_carry)
  );

  // Only the bits that an operand can change are registered. Every sum vector has bit 28 set, which
  // cancels in pairs modulo 2^29, and every carry vector has bits 5 and 3:0 clear.
  logic [PRODUCT_W-2:0] ii_sum_p3;
  logic [PRODUCT_W-2:0] qq_sum_p3;
  logic [PRODUCT_W-2:0] iq_sum_p3;
  logic [PRODUCT_W-2:0] qi_sum_p3;
  logic [PRODUCT_W-1:6] ii_carry_high_p3;
  logic [PRODUCT_W-1:6] qq_carry_high_p3;
  logic [PRODUCT_W-1:6] iq_carry_high_p3;
  logic [PRODUCT_W-1:6] qi_carry_high_p3;
  logic [3:0] carry_bit4_p3;
  logic [3:0] scale_p3;

  always_ff @(posedge mac_clk) begin
    ii_sum_p3 <= ii_sum[PRODUCT_W-2:0];
    qq_sum_p3 <= qq_sum[PRODUCT_W-2:0];
    iq_sum_p3 <= iq_sum[PRODUCT_W-2:0];
    qi_sum_p3 <= qi_sum[PRODUCT_W-2:0];
    ii_carry_high_p3 <= ii_carry[PRODUCT_W-1:6];
    qq_carry_high_p3 <= qq_carry[PRODUCT_W-1:6];
    iq_carry_high_p3 <= iq_carry[PRODUCT_W-1:6];
    qi_carry_high_p3 <= qi_carry[PRODUCT_W-1:6];
    carry_bit4_p3 <= {qi_carry[4], iq_carry[4], qq_carry[4], ii_carry[4]};
    scale_p3 <= scale_p2;
  end

  // stage 2: compress each complex part to one pair and add it, P+4
  logic [PRODUCT_W-1:0] ii_pair_sum;
  logic [PRODUCT_W-1:0] ii_pair_carry;
  logic [PRODUCT_W-1:0] qq_pair_sum;
  logic [PRODUCT_W-1:0] qq_pair_carry;
  logic [PRODUCT_W-1:0] iq_pair_sum;
  logic [PRODUCT_W-1:0] iq_pair_carry;
  logic [PRODUCT_W-1:0] qi_pair_sum;
  logic [PRODUCT_W-1:0] qi_pair_carry;

  assign ii_pair_sum = {1'b0, ii_sum_p3};
  assign qq_pair_sum = {1'b0, qq_sum_p3};
  assign iq_pair_sum = {1'b0, iq_sum_p3};
  assign qi_pair_sum = {1'b0, qi_sum_p3};
  assign ii_pair_carry = {ii_carry_high_p3, 1'b0, carry_bit4_p3[0], 4'b0000};
  assign qq_pair_carry = {qq_carry_high_p3, 1'b0, carry_bit4_p3[1], 4'b0000};
  assign iq_pair_carry = {iq_carry_high_p3, 1'b0, carry_bit4_p3[2], 4'b0000};
  assign qi_pair_carry = {qi_carry_high_p3, 1'b0, carry_bit4_p3[3], 4'b0000};

  logic [PRODUCT_W-1:0] re_sum1;
  logic [PRODUCT_W-1:0] re_carry1;
  logic [PRODUCT_W-1:0] re_sum2;
  logic [PRODUCT_W-1:0] re_carry2;
  logic [PRODUCT_W-1:0] im_sum1;
  logic [PRODUCT_W-1:0] im_carry1;
  logic [PRODUCT_W-1:0] im_sum2;
  logic [PRODUCT_W-1:0] im_carry2;

  assign re_sum1 = ii_pair_sum ^ ii_pair_carry ^ qq_pair_sum;
  assign re_carry1 = carry_of(ii_pair_sum, ii_pair_carry, qq_pair_sum);
  assign re_sum2 = re_sum1 ^ re_carry1 ^ qq_pair_carry;
  assign re_carry2 = carry_of(re_sum1, re_carry1, qq_pair_carry);

  assign im_sum1 = iq_pair_sum ^ iq_pair_carry ^ qi_pair_sum;
  assign im_carry1 = carry_of(iq_pair_sum, iq_pair_carry, qi_pair_sum);
  assign im_sum2 = im_sum1 ^ im_carry1 ^ qi_pair_carry;
  assign im_carry2 = carry_of(im_sum1, im_carry1, qi_pair_carry);

  logic signed [PRODUCT_W-1:0] p_re;
  logic signed [PRODUCT_W-1:0] p_im;
  logic [3:0] scale_p4;

  always_ff @(posedge mac_clk) begin
    p_re <= re_sum2 + re_carry2;
    p_im <= im_sum2 + im_carry2;
    scale_p4 <= scale_p3;
  end

  // stage 3: scale shift and accumulate, P+5
  logic signed [PRODUCT_W-1:0] scaled_re;
  logic signed [PRODUCT_W-1:0] scaled_im;
  logic [ACC_W-1:0] base_i;
  logic [ACC_W-1:0] base_q;

  assign scaled_re = p_re >>> scale_p4;
  assign scaled_im = p_im >>> scale_p4;
  assign base_i = acc_start ? '0 : acc_i;
  assign base_q = acc_start ? '0 : acc_q;

  always_ff @(posedge mac_clk) begin
    if (acc_start || acc_accumulate) begin
      acc_i <= base_i + ACC_W'(scaled_re);
      acc_q <= base_q + ACC_W'(scaled_im);
    end
  end

endmodule
