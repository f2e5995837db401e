`timescale 1ns/1ps

module pvpu_part_tb;
  import pvpu_pkg::*;

  localparam int CYCLE_LIMIT = 200000;

  // clock
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8138;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // device under test
  logic srst_n;
  uop_t bc_uop;
  logic [31:0] bc_coef;
  logic [32*LANES-1:0] bc_wdata;
  logic [32*LANES-1:0] up_rdata;
  logic [83:0] up_sum;
  logic [5:0] up_exp;
  logic [63:0] win_in;
  logic [63:0] win_out;
  logic [7:0] scan_out;

  pvpu_part dut (
    .clk,
    .srst_n,
    .bc_uop,
    .bc_coef,
    .bc_wdata,
    .up_rdata,
    .up_sum,
    .up_exp,
    .win_in,
    .win_out,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out
  );

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic logic [15:0] random_data();
    case (random_below(8))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(random_below(5)) - 16'd2;
      default: return 16'(random_below(65536));
    endcase
  endfunction

  function automatic logic [11:0] random_coef();
    case (random_below(8))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'(random_below(5)) - 12'd2;
      default: return 12'(random_below(4096));
    endcase
  endfunction

  function automatic logic [31:0] random_element();
    return {random_data(), random_data()};
  endfunction

  // reference arithmetic
  function automatic int sign_bits(logic [ACC_W-1:0] value);
    int count;
    count = 0;
    for (int b = ACC_W - 2; b >= 0; b--) begin
      if (value[b] != value[ACC_W-1]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic logic [15:0] scale_result(logic [ACC_W-1:0] value, logic [EXP_W-1:0] shift);
    logic signed [127:0] wide;
    wide = 128'(signed'(value));
    wide = (wide <<< shift) + (128'sd1 <<< 23);
    wide = wide >>> 24;
    if (wide > 128'sd32767) begin
      return 16'h7fff;
    end
    if (wide < -128'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  function automatic logic [2*ACC_W-1:0] product(logic [31:0] element, logic [27:0] coef);
    longint xi;
    longint xq;
    longint ci;
    longint cq;
    longint re;
    longint im;
    xi = longint'(signed'(element[15:0]));
    xq = longint'(signed'(element[31:16]));
    ci = longint'(signed'(coef[11:0]));
    cq = longint'(signed'(coef[23:12]));
    re = (xi * ci - xq * cq) >>> coef[27:24];
    im = (xi * cq + xq * ci) >>> coef[27:24];
    return {ACC_W'(im), ACC_W'(re)};
  endfunction

  // reference model, one update per rising edge
  logic [31:0] memory [2][RF_DEPTH][LANES];
  logic memory_known [2][RF_DEPTH][LANES];
  logic [31:0] read_data [2][LANES];
  logic read_known [2][LANES];
  logic [31:0] model_w0 [LANES];
  logic [31:0] model_w1 [LANES];
  logic w0_known [LANES];
  logic w1_known [LANES];
  logic [27:0] coef_input;
  logic [2*ACC_W-1:0] product_delay [3][LANES];
  logic product_known [3][LANES];
  logic [ACC_W-1:0] acc_i [LANES];
  logic [ACC_W-1:0] acc_q [LANES];
  logic acc_known [LANES];
  logic [ACC_W-1:0] dump_i [LANES];
  logic [ACC_W-1:0] dump_q [LANES];
  logic dump_enabled [LANES];
  logic dump_known [LANES];
  logic sum_known;
  logic [31:0] scaler_out [LANES];
  logic scaler_known [LANES];
  logic [31:0] model_rdata [LANES];
  logic rdata_known [LANES];
  uop_t history [6];
  logic [32*LANES-1:0] history_wdata [6];
  int edge_count;
  logic reset_seen;
  int sum_due;
  logic [5:0] expected_exp;
  logic [83:0] expected_sum;
  int errors;
  int window_checks;
  int readout_checks;
  int sum_checks;

  always @(posedge clk) begin
    uop_t read_uop;
    uop_t window_uop;
    uop_t acc_uop;
    logic [31:0] bank_a [LANES];
    logic [31:0] bank_b [LANES];
    logic a_known [LANES];
    logic b_known [LANES];
    logic [31:0] next_w0 [LANES];
    logic [31:0] next_w1 [LANES];
    logic next_w0_known [LANES];
    logic next_w1_known [LANES];
    logic [41:0] total_i;
    logic [41:0] total_q;
    int minimum;

    read_uop = history[0];
    window_uop = history[1];
    acc_uop = history[4];
    edge_count++;

    begin
      // read-out, P+2
      if (window_uop.rdo_en) begin
        for (int j = 0; j < LANES; j++) begin
          model_rdata[j] = read_data[window_uop.rdo_bank][j];
          rdata_known[j] = read_known[window_uop.rdo_bank][j];
        end
      end

      // window registers, P+2
      for (int j = 0; j < LANES; j++) begin
        bank_a[j] = read_data[window_uop.win_swap][j];
        bank_b[j] = read_data[!window_uop.win_swap][j];
        a_known[j] = read_known[window_uop.win_swap][j];
        b_known[j] = read_known[!window_uop.win_swap][j];
      end
      for (int j = 0; j < LANES; j++) begin
        case (window_uop.win_op)
          WIN_ALIGNED: begin
            next_w0[j] = bank_a[j];
            next_w1[j] = bank_b[j];
            next_w0_known[j] = a_known[j];
            next_w1_known[j] = b_known[j];
          end
          WIN_SLIDING: begin
            next_w0[j] = bank_a[j];
            next_w1[j] = (j == 0) ? win_in[63:32] : bank_b[j-1];
            next_w0_known[j] = a_known[j];
            next_w1_known[j] = (j == 0) ? 1'b1 : b_known[j-1];
          end
          WIN_SHIFT: begin
            next_w0[j] = (j == 0) ? win_in[31:0] : model_w0[j-1];
            next_w1[j] = (j == 0) ? win_in[63:32] : model_w1[j-1];
            next_w0_known[j] = (j == 0) ? 1'b1 : w0_known[j-1];
            next_w1_known[j] = (j == 0) ? 1'b1 : w1_known[j-1];
          end
          default: begin
            next_w0[j] = model_w0[j];
            next_w1[j] = model_w1[j];
            next_w0_known[j] = w0_known[j];
            next_w1_known[j] = w1_known[j];
          end
        endcase
      end
      model_w0 = next_w0;
      model_w1 = next_w1;
      w0_known = next_w0_known;
      w1_known = next_w1_known;

      // register file read, P+1
      for (int bank = 0; bank < 2; bank++) begin
        if (read_uop.rd_en[bank]) begin
          for (int j = 0; j < LANES; j++) begin
            read_data[bank][j] = memory[bank][(bank == 1) ? read_uop.rd_addr1 : read_uop.rd_addr0][j];
            read_known[bank][j] = memory_known[bank][(bank == 1) ? read_uop.rd_addr1 : read_uop.rd_addr0][j];
          end
        end
      end

      // register file write, P+2
      if (window_uop.wr_en) begin
        for (int j = 0; j < LANES; j++) begin
          if (window_uop.wr_lanes[j]) begin
            if (window_uop.wr_src == WR_SRC_SCALER) begin
              memory[window_uop.wr_bank][window_uop.wr_addr][j] = scaler_out[j];
              memory_known[window_uop.wr_bank][window_uop.wr_addr][j] = scaler_known[j];
            end else begin
              memory[window_uop.wr_bank][window_uop.wr_addr][j] = history_wdata[1][32*j +: 32];
              memory_known[window_uop.wr_bank][window_uop.wr_addr][j] = 1'b1;
            end
          end
        end
      end

      // scaler output, P+1 of the writeback
      if (read_uop.wr_en && read_uop.wr_src == WR_SRC_SCALER) begin
        for (int j = 0; j < LANES; j++) begin
          scaler_out[j] = {scale_result(dump_q[j], read_uop.exp), scale_result(dump_i[j], read_uop.exp)};
          scaler_known[j] = dump_enabled[j] && dump_known[j];
        end
      end

      // dump and accumulate, P+5
      if (acc_uop.dump) begin
        minimum = EXP_MAX;
        total_i = '0;
        total_q = '0;
        sum_known = 1'b1;
        for (int j = 0; j < LANES; j++) begin
          dump_i[j] = acc_i[j];
          dump_q[j] = acc_q[j];
          dump_enabled[j] = acc_uop.lane_en[j];
          dump_known[j] = acc_known[j];
          if (acc_uop.lane_en[j] && !acc_known[j]) begin
            sum_known = 1'b0;
          end
          if (acc_uop.lane_en[j] && acc_known[j]) begin
            minimum = (sign_bits(acc_i[j]) < minimum) ? sign_bits(acc_i[j]) : minimum;
            minimum = (sign_bits(acc_q[j]) < minimum) ? sign_bits(acc_q[j]) : minimum;
            total_i = total_i + 42'(signed'(acc_i[j]));
            total_q = total_q + 42'(signed'(acc_q[j]));
          end
        end
        expected_exp = 6'(minimum);
        expected_sum = {total_q, total_i};
        sum_due = sum_known ? edge_count + 2 : -1;
      end
      for (int j = 0; j < LANES; j++) begin
        if (acc_uop.mac_op == MAC_START) begin
          acc_i[j] = product_delay[2][j][ACC_W-1:0];
          acc_q[j] = product_delay[2][j][2*ACC_W-1:ACC_W];
          acc_known[j] = product_known[2][j];
        end else if (acc_uop.mac_op == MAC_ACCUMULATE) begin
          acc_i[j] = acc_i[j] + product_delay[2][j][ACC_W-1:0];
          acc_q[j] = acc_q[j] + product_delay[2][j][2*ACC_W-1:ACC_W];
          acc_known[j] = acc_known[j] && product_known[2][j];
        end
      end

      // products of the step whose window loaded at this edge
      product_delay[2] = product_delay[1];
      product_delay[1] = product_delay[0];
      product_known[2] = product_known[1];
      product_known[1] = product_known[0];
      for (int j = 0; j < LANES; j++) begin
        product_delay[0][j] = product(model_w0[j], coef_input);
        product_known[0][j] = w0_known[j];
      end
      coef_input = bc_coef[27:0];

      for (int k = 5; k > 0; k--) begin
        history[k] = history[k-1];
        history_wdata[k] = history_wdata[k-1];
      end
      history[0] = bc_uop;
      history_wdata[0] = bc_wdata;

      // the partition registers its reset, so the control stages clear one edge after the port
      if (!reset_seen) begin
        for (int k = 0; k < 6; k++) begin
          history[k] = '0;
        end
      end
      reset_seen = srst_n;
    end
  end

  // output checks, half a cycle after each edge
  function automatic void check_outputs();
    uop_t window_uop;
    logic [31:0] expected_high;
    logic high_known;
    window_uop = history[1];
    if (window_uop.win_op == WIN_SLIDING) begin
      expected_high = read_data[!window_uop.win_swap][LANES-1];
      high_known = read_known[!window_uop.win_swap][LANES-1];
    end else begin
      expected_high = model_w1[LANES-1];
      high_known = w1_known[LANES-1];
    end
    window_checks += int'(high_known);
    if (high_known && win_out[63:32] !== expected_high) begin
      $error("edge %0d: win_out[63:32] %h, expected %h", edge_count, win_out[63:32], expected_high);
      errors++;
    end
    if (w0_known[LANES-1] && win_out[31:0] !== model_w0[LANES-1]) begin
      $error("edge %0d: win_out[31:0] %h, expected %h", edge_count, win_out[31:0], model_w0[LANES-1]);
      errors++;
    end
    for (int j = 0; j < LANES; j++) begin
      readout_checks += int'(rdata_known[j]);
      if (rdata_known[j] && up_rdata[32*j +: 32] !== model_rdata[j]) begin
        $error("edge %0d: up_rdata lane %0d %h, expected %h", edge_count, j, up_rdata[32*j +: 32], model_rdata[j]);
        errors++;
      end
    end
    if (edge_count == sum_due) begin
      sum_checks++;
      if (up_exp !== expected_exp) begin
        $error("edge %0d: up_exp %0d, expected %0d", edge_count, up_exp, expected_exp);
        errors++;
      end
      if (up_sum !== expected_sum) begin
        $error("edge %0d: up_sum %h, expected %h", edge_count, up_sum, expected_sum);
        errors++;
      end
    end
  endfunction

  // stimulus
  logic [27:0] next_coef;

  task automatic step(uop_t uop, logic [27:0] coef, logic [32*LANES-1:0] wdata, logic [63:0] west);
    @(negedge clk);
    check_outputs();
    bc_uop = uop;
    bc_wdata = wdata;
    bc_coef = {4'h0, next_coef};
    next_coef = coef;
    win_in = west;
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      step('0, '0, '0, '0);
    end
  endtask

  task automatic write_group(logic bank, logic [6:0] address, logic [32*LANES-1:0] data);
    uop_t uop;
    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_bank = bank;
    uop.wr_addr = address;
    uop.wr_src = WR_SRC_SAMPLE;
    uop.wr_lanes = '1;
    step(uop, '0, data, '0);
  endtask

  task automatic clear_register_file();
    for (int address = 0; address < RF_DEPTH; address++) begin
      write_group(1'b0, 7'(address), '0);
      write_group(1'b1, 7'(address), '0);
    end
    idle(2);
  endtask

  task automatic expect_value(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      $error("%s: %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // window operations, each checked through lane 3 on win_out
  task automatic test_window();
    uop_t uop;
    logic [32*LANES-1:0] group_a;
    logic [32*LANES-1:0] group_b;
    group_a = {32'h0a03_0a03, 32'h0a02_0a02, 32'h0a01_0a01, 32'h0a00_0a00};
    group_b = {32'h0b03_0b03, 32'h0b02_0b02, 32'h0b01_0b01, 32'h0b00_0b00};
    write_group(1'b0, 7'd5, group_a);
    write_group(1'b1, 7'd9, group_b);
    idle(2);

    // aligned load, then three shifts that walk lanes 2 to 0 out of lane 3
    uop = '0;
    uop.rd_en = 2'b11;
    uop.rd_addr0 = 7'd5;
    uop.rd_addr1 = 7'd9;
    uop.win_op = WIN_ALIGNED;
    step(uop, '0, '0, '0);
    uop = '0;
    uop.win_op = WIN_SHIFT;
    step(uop, '0, '0, 64'h1111_1111_2222_2222);
    step(uop, '0, '0, 64'h3333_3333_4444_4444);
    step(uop, '0, '0, 64'h5555_5555_6666_6666);
    expect_value("aligned W0[3], W1[3]", 128'(win_out), 128'({32'h0b03_0b03, 32'h0a03_0a03}));
    uop = '0;
    step(uop, '0, '0, '0);
    expect_value("shift 1", 128'(win_out), 128'({32'h0b02_0b02, 32'h0a02_0a02}));
    step(uop, '0, '0, '0);
    expect_value("shift 2", 128'(win_out), 128'({32'h0b01_0b01, 32'h0a01_0a01}));
    step(uop, '0, '0, '0);
    expect_value("shift 3", 128'(win_out), 128'({32'h0b00_0b00, 32'h0a00_0a00}));
    step(uop, '0, '0, '0);
    expect_value("hold", 128'(win_out), 128'({32'h0b00_0b00, 32'h0a00_0a00}));

    // sliding load with the banks swapped: W0 from bank 1, W1 one lane on from bank 0
    uop = '0;
    uop.rd_en = 2'b11;
    uop.rd_addr0 = 7'd5;
    uop.rd_addr1 = 7'd9;
    uop.win_op = WIN_SLIDING;
    uop.win_swap = 1'b1;
    step(uop, '0, '0, '0);
    uop = '0;
    step(uop, '0, '0, '0);
    step(uop, '0, '0, 64'hcafe_f00d_0000_0000);
    expect_value("sliding link", 128'(win_out), 128'({32'h0a03_0a03, 32'h0a00_0a00}));
    uop.win_op = WIN_SHIFT;
    step(uop, '0, '0, '0);
    expect_value("sliding W0[3], W1[3]", 128'(win_out), 128'({32'h0a02_0a02, 32'h0b03_0b03}));
    step(uop, '0, '0, '0);
    step(uop, '0, '0, '0);
    uop = '0;
    step(uop, '0, '0, '0);
    step(uop, '0, '0, '0);
    step(uop, '0, '0, '0);
    expect_value("sliding W1[0] from win_in", 128'(win_out[63:32]), 128'(32'hcafe_f00d));
  endtask

  // mixed scales and the rounding rule
  task automatic test_arithmetic();
    uop_t uop;
    uop_t readout;
    logic [27:0] coef;

    // two taps of 1024 with scales 0 and 3 on a constant 1000
    write_group(1'b0, 7'd20, {4{32'h0000_03e8}});
    idle(2);
    uop = '0;
    uop.rd_en = 2'b01;
    uop.rd_addr0 = 7'd20;
    uop.win_op = WIN_ALIGNED;
    step(uop, '0, '0, '0);
    uop = '0;
    uop.mac_op = MAC_START;
    step(uop, {4'd0, 12'd0, 12'd1024}, '0, '0);
    uop.mac_op = MAC_ACCUMULATE;
    step(uop, {4'd3, 12'd0, 12'd1024}, '0, '0);
    uop = '0;
    uop.dump = 1'b1;
    uop.lane_en = 4'b0001;
    step(uop, '0, '0, '0);
    idle(9);
    expect_value("mixed scales, one lane", 128'(up_sum), 128'({42'd0, 42'd1152000}));

    // halfway values 2^23, -2^23, 3 * 2^23 and -3 * 2^23 round to 1, 0, 2 and -1
    write_group(1'b0, 7'd22, {32'h0000_3000, 32'h0000_d000, 32'h0000_1000, 32'h0000_f000});
    idle(2);
    uop = '0;
    uop.rd_en = 2'b01;
    uop.rd_addr0 = 7'd22;
    uop.win_op = WIN_ALIGNED;
    step(uop, '0, '0, '0);
    uop = '0;
    uop.mac_op = MAC_START;
    coef = {4'd0, 12'd0, 12'h800};
    step(uop, coef, '0, '0);
    uop = '0;
    uop.dump = 1'b1;
    uop.lane_en = 4'b1111;
    step(uop, '0, '0, '0);
    idle(11);
    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_src = WR_SRC_SCALER;
    uop.wr_bank = 1'b1;
    uop.wr_addr = 7'd127;
    uop.wr_lanes = 4'b1111;
    uop.exp = 6'd0;
    step(uop, '0, '0, '0);
    idle(2);
    readout = '0;
    readout.rd_en = 2'b10;
    readout.rd_addr1 = 7'd127;
    readout.rdo_en = 1'b1;
    readout.rdo_bank = 1'b1;
    step(readout, '0, '0, '0);
    idle(3);
    expect_value("round half up", 128'(up_rdata), 128'({32'h0000_ffff, 32'h0000_0002, 32'h0000_0000, 32'h0000_0001}));

    // 2^31 - 2^15 normalised by 8 is 32767.5, which saturates
    write_group(1'b0, 7'd23, {4{32'h0000_8000}});
    idle(2);
    uop = '0;
    uop.rd_en = 2'b01;
    uop.rd_addr0 = 7'd23;
    uop.win_op = WIN_ALIGNED;
    step(uop, '0, '0, '0);
    uop = '0;
    uop.mac_op = MAC_START;
    for (int k = 0; k < 32; k++) begin
      step(uop, {4'd0, 12'd0, (k == 31) ? 12'h801 : 12'h800}, '0, '0);
      uop.mac_op = MAC_ACCUMULATE;
    end
    uop = '0;
    uop.dump = 1'b1;
    uop.lane_en = 4'b0101;
    step(uop, '0, '0, '0);
    idle(9);
    expect_value("exponent of 2^31 - 2^15", 128'(up_exp), 128'(6'd8));
    idle(2);
    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_src = WR_SRC_SCALER;
    uop.wr_bank = 1'b1;
    uop.wr_addr = 7'd127;
    uop.wr_lanes = 4'b0101;
    uop.exp = 6'd8;
    step(uop, '0, '0, '0);
    idle(2);
    step(readout, '0, '0, '0);
    idle(3);
    expect_value("saturation", 128'({up_rdata[79:64], up_rdata[15:0]}), 128'({16'h7fff, 16'h7fff}));
  endtask

  // every exponent from 39 down to 0, in both signs, through long accumulations
  task automatic test_exponent();
    uop_t uop;
    logic [27:0] coef;
    write_group(1'b0, 7'd40, {32'h7fff_7fff, 32'h7fff_8000, 32'h8000_7fff, 32'h8000_8000});
    idle(2);
    uop = '0;
    uop.rd_en = 2'b01;
    uop.rd_addr0 = 7'd40;
    uop.win_op = WIN_ALIGNED;
    step(uop, '0, '0, '0);
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: coef = {4'd15, 12'h000, 12'hfff};
        1: coef = {4'd15, 12'h7ff, 12'h800};
        default: coef = {4'd0, 12'h7ff, 12'h800};
      endcase
      for (int k = 0; k < 4095; k++) begin
        uop = '0;
        uop.mac_op = (k == 0) ? MAC_START : MAC_ACCUMULATE;
        if (k % 16 == 0) begin
          uop.dump = 1'b1;
          uop.lane_en = (k % 128 == 64) ? 4'b1111 : 4'(1 << ((k / 16) % 4));
        end
        step(uop, coef, '0, '0);
      end
    end
    uop = '0;
    uop.dump = 1'b1;
    uop.lane_en = 4'b1000;
    step(uop, '0, '0, '0);
    idle(8);
  endtask

  // a reset drops the micro-ops in flight and keeps the data
  task automatic test_reset();
    uop_t uop;
    uop_t readout;
    write_group(1'b0, 7'd50, {4{32'h1234_5678}});
    idle(2);

    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_bank = 1'b0;
    uop.wr_addr = 7'd50;
    uop.wr_lanes = 4'b1111;
    uop.mac_op = MAC_START;
    uop.dump = 1'b1;
    uop.lane_en = 4'b1111;
    step(uop, '0, {4{32'hdead_beef}}, '0);
    srst_n = 1'b0;
    idle(4);
    srst_n = 1'b1;

    // first cycle after the reset
    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_bank = 1'b1;
    uop.wr_addr = 7'd51;
    uop.wr_lanes = 4'b0011;
    step(uop, '0, {4{32'h0bad_cafe}}, '0);
    idle(2);
    readout = '0;
    readout.rd_en = 2'b11;
    readout.rd_addr0 = 7'd50;
    readout.rd_addr1 = 7'd51;
    readout.rdo_en = 1'b1;
    readout.rdo_bank = 1'b0;
    step(readout, '0, '0, '0);
    readout.rdo_bank = 1'b1;
    step(readout, '0, '0, '0);
    idle(2);
    expect_value("write dropped by the reset", 128'(up_rdata), 128'({4{32'h1234_5678}}));
    idle(1);
    expect_value("write after the reset", 128'(up_rdata[63:0]), 128'({2{32'h0bad_cafe}}));
    idle(4);
  endtask

  // random micro-ops within the partition's own rules
  task automatic test_random(int cycles);
    uop_t uop;
    int next_dump;
    int writeback_at;
    logic started;
    int cycle;
    next_dump = 0;
    writeback_at = -1;
    started = 1'b0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      uop = '0;
      uop.rd_en = 2'(random_below(4));
      uop.rd_addr0 = (random_below(4) == 0) ? 7'd127 : 7'(random_below(8));
      uop.rd_addr1 = (random_below(4) == 0) ? 7'd127 : 7'(random_below(8));
      uop.win_op = win_op_e'(random_below(4));
      uop.win_swap = random_below(2) == 1;
      uop.mac_op = mac_op_e'(random_below(4));
      if (uop.mac_op == MAC_START) begin
        started = 1'b1;
      end

      // the block-floating-point loop keeps dumps 16 cycles apart and writes back 12 cycles after
      if (started && cycle >= next_dump && random_below(4) == 0) begin
        uop.dump = 1'b1;
        uop.lane_en = (random_below(4) == 0) ? '1 : LANES'(random_below(16));
        next_dump = cycle + 16 + int'(random_below(8));
        writeback_at = (random_below(4) == 0) ? -1 : cycle + 12;
      end
      if (cycle == writeback_at) begin
        uop.wr_en = 1'b1;
        uop.wr_src = WR_SRC_SCALER;
        uop.exp = 6'(random_below(32'(expected_exp) + 1));
      end else if (random_below(3) == 0) begin
        uop.wr_en = 1'b1;
        uop.wr_src = WR_SRC_SAMPLE;
      end
      uop.wr_bank = random_below(2) == 1;
      uop.wr_addr = (random_below(4) == 0) ? 7'd127 : 7'(random_below(8));
      uop.wr_lanes = LANES'(random_below(16));
      uop.rdo_en = random_below(4) == 0;
      uop.rdo_bank = random_below(2) == 1;
      step(uop,
           {4'(random_below(16)), random_coef(), random_coef()},
           {random_element(), random_element(), random_element(), random_element()},
           {random_element(), random_element()});
    end
    idle(16);
  endtask

  // runs
  string test_name;
  int seed;

  initial begin
    errors = 0;
    reset_seen = 1'b0;
    for (int k = 0; k < 6; k++) begin
      history[k] = '0;
    end
    window_checks = 0;
    readout_checks = 0;
    sum_checks = 0;
    edge_count = 0;
    sum_due = -1;
    for (int j = 0; j < LANES; j++) begin
      read_known[0][j] = 1'b0;
      read_known[1][j] = 1'b0;
      w0_known[j] = 1'b0;
      w1_known[j] = 1'b0;
      rdata_known[j] = 1'b0;
      acc_known[j] = 1'b0;
      dump_known[j] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        product_known[k][j] = 1'b0;
      end
    end
    next_coef = '0;
    bc_uop = '0;
    bc_coef = '0;
    bc_wdata = '0;
    win_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);

    srst_n = 1'b0;
    repeat (4) @(negedge clk);
    srst_n = 1'b1;
    idle(2);
    clear_register_file();

    case (test_name)
      "directed": begin
        test_window();
        test_arithmetic();
        test_reset();
      end
      "exponent": begin
        test_exponent();
      end
      "random": begin
        test_random(4000);
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    $display("checked %0d window cycles, %0d read-out elements, %0d dumps", window_checks, readout_checks, sum_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $error("watchdog: no end after %0d cycles", CYCLE_LIMIT);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
