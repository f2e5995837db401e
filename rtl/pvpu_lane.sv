module pvpu_lane
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic window_enable,
  input  win_op_e win_op,
  input  logic [ELEM_W-1:0] bank_a_element,
  input  logic [ELEM_W-1:0] bank_b_element,
  input  logic [ELEM_W-1:0] west_b_element,
  input  logic [ELEM_W-1:0] west_w0,
  input  logic [ELEM_W-1:0] west_w1,
  output logic [ELEM_W-1:0] w0,
  output logic [ELEM_W-1:0] w1,
  input  logic mac_enable,
  input  logic [2*COEF_W+3:0] coef_word,
  input  logic acc_start,
  input  logic acc_accumulate,
  input  logic scaler_enable,
  input  logic dump_load,
  input  logic lane_enable,
  input  logic [EXP_W-1:0] block_exp,
  output logic [ACC_W-1:0] dump_i,
  output logic [ACC_W-1:0] dump_q,
  output logic [EXP_W-1:0] lane_exp,
  output logic [ELEM_W-1:0] result
);

  logic window_clk;
  logic [ACC_W-1:0] acc_i;
  logic [ACC_W-1:0] acc_q;

  pvpu_clock_gate u_window_gate (
    .clk,
    .enable(window_enable),
    .scan_enable(scan_en),
    .gated_clk(window_clk)
  );

  // window registers, P+2
  // Hold cycles close the gate, so only the loads and the shift are decoded here.
  always_ff @(posedge window_clk) begin
    w0 <= (win_op == WIN_SHIFT) ? west_w0 : bank_a_element;
    case (win_op)
      WIN_ALIGNED: w1 <= bank_b_element;
      WIN_SLIDING: w1 <= west_b_element;
      default: w1 <= west_w1;
    endcase
  end

  pvpu_cmac u_cmac (
    .clk,
    .scan_en,
    .mac_enable,
    .sample(w0),
    .coef_word,
    .acc_start,
    .acc_accumulate,
    .acc_i,
    .acc_q
  );

  pvpu_scaler u_scaler (
    .clk,
    .scan_en,
    .scaler_enable,
    .dump_load,
    .lane_enable,
    .acc_i,
    .acc_q,
    .block_exp,
    .dump_i,
    .dump_q,
    .lane_exp,
    .writeback(result)
  );

endmodule
