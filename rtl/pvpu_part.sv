module pvpu_part
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic srst_n,
  input  logic [UOP_W-1:0] bc_uop,
  input  logic [31:0] bc_coef,
  input  logic [32*LANES-1:0] bc_wdata,
  output logic [32*LANES-1:0] up_rdata,
  output logic [83:0] up_sum,
  output logic [5:0] up_exp,
  input  logic [63:0] win_in,
  output logic [63:0] win_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  function automatic logic mac_active(input mac_op_e op);
    return (op == MAC_START) || (op == MAC_ACCUMULATE);
  endfunction

  // the chains are stitched in the layout
  assign scan_out = '0;

  // reset
  // In test mode the port drives the reset directly, so scan capture controls it.
  logic srst_n_reg;
  logic reset_n;

  always_ff @(posedge clk) begin
    srst_n_reg <= srst_n;
  end

  assign reset_n = test_mode ? srst_n : srst_n_reg;

  // input registers, P
  uop_t uop_in;
  logic [1:0] rd_en_p0;
  logic [RF_AW-1:0] rd_addr0_p0;
  logic [RF_AW-1:0] rd_addr1_p0;
  win_op_e win_op_p0;
  logic win_swap_p0;
  mac_op_e mac_op_p0;
  logic dump_p0;
  logic [LANES-1:0] lane_en_p0;
  logic wr_en_p0;
  logic wr_bank_p0;
  logic [RF_AW-1:0] wr_addr_p0;
  logic wr_src_p0;
  logic [LANES-1:0] wr_lanes_p0;
  logic [EXP_W-1:0] exp_p0;
  logic rdo_en_p0;
  logic rdo_bank_p0;
  logic [32*LANES-1:0] sample_word;

  assign uop_in = uop_t'(bc_uop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_en_p0 <= '0;
      win_op_p0 <= WIN_HOLD;
      mac_op_p0 <= MAC_HOLD;
      dump_p0 <= 1'b0;
      wr_en_p0 <= 1'b0;
      rdo_en_p0 <= 1'b0;
    end else begin
      rd_en_p0 <= uop_in.rd_en;
      win_op_p0 <= uop_in.win_op;
      mac_op_p0 <= uop_in.mac_op;
      dump_p0 <= uop_in.dump;
      wr_en_p0 <= uop_in.wr_en;
      rdo_en_p0 <= uop_in.rdo_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr0_p0 <= uop_in.rd_addr0;
    rd_addr1_p0 <= uop_in.rd_addr1;
    win_swap_p0 <= uop_in.win_swap;
    lane_en_p0 <= uop_in.lane_en;
    wr_bank_p0 <= uop_in.wr_bank;
    wr_addr_p0 <= uop_in.wr_addr;
    wr_src_p0 <= uop_in.wr_src;
    wr_lanes_p0 <= uop_in.wr_lanes;
    exp_p0 <= uop_in.exp;
    rdo_bank_p0 <= uop_in.rdo_bank;
  end

  // sample words
  // Only a write of samples reads the sample registers, so their clocks run only for one.
  logic sample_clk;
  logic stage_clk;

  pvpu_clock_gate u_sample_gate (
    .clk,
    .enable(uop_in.wr_en && (uop_in.wr_src == WR_SRC_SAMPLE)),
    .scan_enable(scan_en),
    .gated_clk(sample_clk)
  );

  pvpu_clock_gate u_stage_gate (
    .clk,
    .enable(wr_en_p0 && (wr_src_p0 == WR_SRC_SAMPLE)),
    .scan_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_word <= bc_wdata;
  end

  // coefficient register, P+1 of its step
  // scale[7:4] is reserved as zero and is not registered
  logic [2*COEF_W+3:0] coef_word;

  always_ff @(posedge clk) begin
    coef_word <= bc_coef[2*COEF_W+3:0];
  end

  // micro-op stage P+1
  win_op_e win_op_p1;
  logic win_swap_p1;
  logic wr_en_p1;
  logic wr_bank_p1;
  logic [RF_AW-1:0] wr_addr_p1;
  logic wr_src_p1;
  logic [LANES-1:0] wr_lanes_p1;
  logic rdo_en_p1;
  logic rdo_bank_p1;
  logic [32*LANES-1:0] sample_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_op_p1 <= WIN_HOLD;
      wr_en_p1 <= 1'b0;
      rdo_en_p1 <= 1'b0;
    end else begin
      win_op_p1 <= win_op_p0;
      wr_en_p1 <= wr_en_p0;
      rdo_en_p1 <= rdo_en_p0;
    end
  end

  always_ff @(posedge clk) begin
    win_swap_p1 <= win_swap_p0;
    wr_bank_p1 <= wr_bank_p0;
    wr_addr_p1 <= wr_addr_p0;
    wr_src_p1 <= wr_src_p0;
    wr_lanes_p1 <= wr_lanes_p0;
    rdo_bank_p1 <= rdo_bank_p0;
  end

  always_ff @(posedge stage_clk) begin
    sample_stage <= sample_word;
  end

  // accumulator control, P+1 to P+5
  mac_op_e mac_op_p1;
  mac_op_e mac_op_p2;
  mac_op_e mac_op_p3;
  mac_op_e mac_op_p4;
  logic dump_p1;
  logic dump_p2;
  logic dump_p3;
  logic dump_p4;
  logic dump_p5;
  logic [LANES-1:0] lane_en_p1;
  logic [LANES-1:0] lane_en_p2;
  logic [LANES-1:0] lane_en_p3;
  logic [LANES-1:0] lane_en_p4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mac_op_p1 <= MAC_HOLD;
      mac_op_p2 <= MAC_HOLD;
      mac_op_p3 <= MAC_HOLD;
      mac_op_p4 <= MAC_HOLD;
      dump_p1 <= 1'b0;
      dump_p2 <= 1'b0;
      dump_p3 <= 1'b0;
      dump_p4 <= 1'b0;
      dump_p5 <= 1'b0;
    end else begin
      mac_op_p1 <= mac_op_p0;
      mac_op_p2 <= mac_op_p1;
      mac_op_p3 <= mac_op_p2;
      mac_op_p4 <= mac_op_p3;
      dump_p1 <= dump_p0;
      dump_p2 <= dump_p1;
      dump_p3 <= dump_p2;
      dump_p4 <= dump_p3;
      dump_p5 <= dump_p4;
    end
  end

  always_ff @(posedge clk) begin
    lane_en_p1 <= lane_en_p0;
    lane_en_p2 <= lane_en_p1;
    lane_en_p3 <= lane_en_p2;
    lane_en_p4 <= lane_en_p3;
  end

  // clock gate enables
  logic window_enable;
  logic mac_enable;
  logic scaler_enable;
  logic acc_start;
  logic acc_accumulate;

  assign window_enable = (win_op_p1 != WIN_HOLD);
  assign mac_enable = mac_active(mac_op_p1) | mac_active(mac_op_p2) | mac_active(mac_op_p3) | mac_active(mac_op_p4);
  assign scaler_enable = dump_p4 | dump_p5 | (wr_en_p0 & (wr_src_p0 == WR_SRC_SCALER));
  assign acc_start = (mac_op_p4 == MAC_START);
  assign acc_accumulate = (mac_op_p4 == MAC_ACCUMULATE);

  // register file
  logic [32*LANES-1:0] bank0_data;
  logic [32*LANES-1:0] bank1_data;
  logic [32*LANES-1:0] write_data;
  logic [LANES-1:0][ELEM_W-1:0] lane_result;

  assign write_data = (wr_src_p1 == WR_SRC_SCALER) ? lane_result : sample_stage;

  pvpu_part_rf u_rf (
    .clk,
    .scan_en,
    .read_enable(rd_en_p0),
    .read_address0(rd_addr0_p0),
    .read_address1(rd_addr1_p0),
    .read_data0(bank0_data),
    .read_data1(bank1_data),
    .write_enable(wr_en_p1),
    .write_bank(wr_bank_p1),
    .write_address(wr_addr_p1),
    .write_data,
    .write_lanes(wr_lanes_p1)
  );

  // bank select
  logic [LANES-1:0][ELEM_W-1:0] bank_a;
  logic [LANES-1:0][ELEM_W-1:0] bank_b;

  assign bank_a = win_swap_p1 ? bank1_data : bank0_data;
  assign bank_b = win_swap_p1 ? bank0_data : bank1_data;

  // lanes
  logic [LANES-1:0][ELEM_W-1:0] w0;
  logic [LANES-1:0][ELEM_W-1:0] w1;
  logic [LANES-1:0][ACC_W-1:0] dump_i;
  logic [LANES-1:0][ACC_W-1:0] dump_q;
  logic [EXP_W-1:0] lane_exp [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [ELEM_W-1:0] west_b_element;
    logic [ELEM_W-1:0] west_w0;
    logic [ELEM_W-1:0] west_w1;

    if (j == 0) begin : g_first
      assign west_b_element = win_in[63:32];
      assign west_w0 = win_in[31:0];
      assign west_w1 = win_in[63:32];
    end else begin : g_next
      assign west_b_element = bank_b[j-1];
      assign west_w0 = w0[j-1];
      assign west_w1 = w1[j-1];
    end

    pvpu_lane u_lane (
      .clk,
      .scan_en,
      .window_enable,
      .win_op(win_op_p1),
      .bank_a_element(bank_a[j]),
      .bank_b_element(bank_b[j]),
      .west_b_element,
      .west_w0,
      .west_w1,
      .w0(w0[j]),
      .w1(w1[j]),
      .mac_enable,
      .coef_word,
      .acc_start,
      .acc_accumulate,
      .scaler_enable,
      .dump_load(dump_p4),
      .lane_enable(lane_en_p4[j]),
      .block_exp(exp_p0),
      .dump_i(dump_i[j]),
      .dump_q(dump_q[j]),
      .lane_exp(lane_exp[j]),
      .result(lane_result[j])
    );
  end

  // window link to the east neighbour
  assign win_out[63:32] = (win_op_p1 == WIN_SLIDING) ? bank_b[LANES-1] : w1[LANES-1];
  assign win_out[31:0] = w0[LANES-1];

  // read-out, P+2
  logic readout_clk;

  pvpu_clock_gate u_readout_gate (
    .clk,
    .enable(rdo_en_p1),
    .scan_enable(scan_en),
    .gated_clk(readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    up_rdata <= rdo_bank_p1 ? bank1_data : bank0_data;
  end

  // exponent minimum, P+7
  logic [EXP_W-1:0] exp_min;

  always_comb begin
    exp_min = lane_exp[0];
    for (int j = 1; j < LANES; j++) begin
      if (lane_exp[j] < exp_min) begin
        exp_min = lane_exp[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    up_exp <= exp_min;
  end

  // adder tree, P+6 and P+7
  // The dump registers change only at an edge that ends a cycle with dump_p4 set, so each stage
  // of the tree takes a new value only one edge after the stage before it. These copies have no
  // reset, so that a reset just after a dump cannot leave the tree behind the dump registers.
  logic [1:0] tree_step;

  always_ff @(posedge clk) begin
    tree_step <= {tree_step[0], dump_p4};
  end

  pvpu_adder_tree u_adder_tree (
    .clk,
    .scan_en,
    .pair_enable(tree_step[0]),
    .total_enable(tree_step[1]),
    .dump_i,
    .dump_q,
    .sum_i(up_sum[41:0]),
    .sum_q(up_sum[83:42])
  );

endmodule
