`timescale 1ns/1ps

module pvpu_part_fourstate_tb;
  import pvpu_pkg::*;

  parameter real CLK_PERIOD = 0.8138;
  localparam real RUN_LIMIT_NS = 20000.0;
  localparam int ERROR_LIMIT = 10;

  // window registers load at P + 2, up_exp and up_sum at P + 7 of a dump, up_rdata at P + 2
  localparam int WINDOW_ACTS = 2;
  localparam int DUMP_ACTS = 7;
  localparam int READOUT_ACTS = 2;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  logic srst_n = 1'b0;
  uop_t bc_uop = '0;
  logic [31:0] bc_coef = '0;
  logic [32*LANES-1:0] bc_wdata = '0;
  logic [32*LANES-1:0] up_rdata;
  logic [83:0] up_sum;
  logic [5:0] up_exp;
  logic [63:0] win_in = '0;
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
    .scan_in(8'b0),
    .scan_out
  );

  int errors = 0;
  int window_cycles = 0;
  int dump_cycles = 0;
  int readout_cycles = 0;

  // the run ends after a few failures, since an unknown output repeats in every cycle
  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL %s (%0.3f ns)", message, $realtime);
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("CHECK FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  // edge numbers at which the partition input register takes the first load, dump and read-out
  int edge_count = 0;
  int load_edge = -1;
  int dump_edge = -1;
  int readout_edge = -1;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (dut.reset_n === 1'b1) begin
      if (load_edge < 0 && bc_uop.win_op != WIN_HOLD) load_edge = edge_count;
      if (dump_edge < 0 && bc_uop.dump) dump_edge = edge_count;
      if (readout_edge < 0 && bc_uop.rdo_en) readout_edge = edge_count;
    end
  end

  always @(negedge clk) begin
    if (load_edge >= 0 && edge_count >= load_edge + WINDOW_ACTS) begin
      window_cycles++;
      if ($isunknown(win_out)) fail($sformatf("win_out is unknown after the first window load: %h", win_out));
    end
    if (dump_edge >= 0 && edge_count >= dump_edge + DUMP_ACTS) begin
      dump_cycles++;
      if ($isunknown(up_exp)) fail($sformatf("up_exp is unknown after the first dump: %h", up_exp));
      if ($isunknown(up_sum)) fail($sformatf("up_sum is unknown after the first dump: %h", up_sum));
    end
    if (readout_edge >= 0 && edge_count >= readout_edge + READOUT_ACTS) begin
      readout_cycles++;
      if ($isunknown(up_rdata)) fail($sformatf("up_rdata is unknown after the first read-out: %h", up_rdata));
    end
  end

  // the registers must start unknown, or the run proves nothing
  initial begin
    #(CLK_PERIOD / 4.0);
    if (!$isunknown({up_exp, up_sum, win_out})) fail("the run did not start from unknown registers");
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // one micro-op a cycle; a step's coefficient follows its micro-op by one cycle
  logic [31:0] coef_next = '0;

  task automatic issue(input uop_t uop, input logic [31:0] coef, input logic [32*LANES-1:0] wdata);
    @(posedge clk);
    bc_uop <= uop;
    bc_wdata <= wdata;
    bc_coef <= coef_next;
    coef_next = coef;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) issue('0, '0, '0);
  endtask

  function automatic logic [31:0] coefficient(input int step);
    return {4'b0, 4'(step % 5), 12'(700 - 45 * step), 12'(55 * step - 400)};
  endfunction

  function automatic logic [32*LANES-1:0] samples(input int seed);
    logic [32*LANES-1:0] word;
    for (int j = 0; j < 2 * LANES; j++) begin
      word[16*j +: 16] = 16'(seed * 1237 + j * 4111 - 9000);
    end
    return word;
  endfunction

  task automatic block(input bit first);
    uop_t uop;
    for (int step = 0; step < 16; step++) begin
      uop = '0;
      if (step == 0) begin
        uop.rd_en = 2'b11;
        uop.rd_addr0 = 7'd5;
        uop.rd_addr1 = 7'd4;
        uop.win_op = WIN_SLIDING;
        uop.mac_op = MAC_START;
        uop.dump = !first;
        uop.lane_en = '1;
      end else begin
        uop.win_op = WIN_SHIFT;
        uop.mac_op = MAC_ACCUMULATE;
      end
      issue(uop, coefficient(step), '0);
    end
  endtask

  initial begin
    uop_t uop;
    win_in = {32'h1234_8765, 32'h0f0f_7070};

    // reset, then the register-file clear that the sequencer performs after every core reset
    repeat (6) @(posedge clk);
    srst_n <= 1'b1;
    for (int address = 0; address < 2 * RF_DEPTH; address++) begin
      uop = '0;
      uop.wr_en = 1'b1;
      uop.wr_bank = address[7];
      uop.wr_addr = address[6:0];
      uop.wr_src = WR_SRC_SAMPLE;
      uop.wr_lanes = '1;
      issue(uop, '0, '0);
    end

    // one sample group in each bank
    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_lanes = '1;
    uop.wr_bank = 1'b0;
    uop.wr_addr = 7'd5;
    issue(uop, '0, samples(1));
    uop.wr_bank = 1'b1;
    uop.wr_addr = 7'd4;
    issue(uop, '0, samples(2));
    idle(3);

    // two blocks back to back, the second dumping the first, then the last dump
    block(1'b1);
    block(1'b0);
    uop = '0;
    uop.dump = 1'b1;
    uop.lane_en = '1;
    uop.lane_en[2] = 1'b0;
    issue(uop, '0, '0);
    idle(9);

    // writeback of the dump registers into the result slot, and its read-out
    uop = '0;
    uop.wr_en = 1'b1;
    uop.wr_bank = 1'b0;
    uop.wr_addr = 7'd127;
    uop.wr_src = WR_SRC_SCALER;
    uop.wr_lanes = '1;
    uop.exp = up_exp;
    issue(uop, '0, '0);
    idle(2);
    uop = '0;
    uop.rd_en = 2'b01;
    uop.rd_addr0 = 7'd127;
    uop.rdo_en = 1'b1;
    uop.rdo_bank = 1'b0;
    issue(uop, '0, '0);
    idle(12);

    if (load_edge < 0 || dump_edge < 0 || readout_edge < 0) fail("a window load, dump or read-out was never issued");
    $display("FIGURE window_cycles_checked %0d", window_cycles);
    $display("FIGURE dump_cycles_checked %0d", dump_cycles);
    $display("FIGURE readout_cycles_checked %0d", readout_cycles);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
