`timescale 1ns/1ps

module pvpu_top_fourstate_tb;
  import pvpu_pkg::*;

  parameter real CLK_PERIOD = 0.8138;
  // set by each level's check from the model of the sources under test; unset, the run fails
  parameter logic [31:0] EXPECTED_ID = 32'hxxxx_xxxx;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 1.37;

  // a port register takes its reset at the third edge of its clock after the reset pin falls:
  // two synchronizer stages, then the register
  localparam int RESET_ACTS = 3;
  localparam int WAIT_LIMIT = 5000;
  localparam int ERROR_LIMIT = 10;
  localparam real RUN_LIMIT_NS = 200000.0;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CTRL_ADDRESS = 12'h010;
  localparam logic [11:0] BEXP_ADDRESS = 12'h014;
  localparam logic [11:0] ERROR_ADDRESS = 12'h018;
  localparam logic [11:0] COEF0_ADDRESS = 12'h800;
  localparam logic [11:0] COEF1_ADDRESS = 12'hc00;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // ports
  logic smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic smp_ready;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic op_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [8:0] scan_out;

  pvpu_top dut (
    .clk,
    .rst_n,
    .smp_valid,
    .smp_data,
    .smp_ready,
    .op_valid,
    .op_data,
    .op_ready,
    .res_valid,
    .res_data,
    .res_ready,
    .pclk,
    .presetn,
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .prdata,
    .pready,
    .pslverr,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out
  );

  int errors = 0;
  int core_cycles_checked = 0;
  int apb_cycles_checked = 0;
  int result_words = 0;
  int apb_reads = 0;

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

  // reset watch: edges of each clock since its reset pin last fell
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      core_reset_edges <= (core_reset_edges < RESET_ACTS) ? core_reset_edges + 1 : core_reset_edges;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_seen <= 1'b1;
      apb_reset_edges <= (apb_reset_edges < RESET_ACTS) ? apb_reset_edges + 1 : apb_reset_edges;
    end
  end

  // control outputs, sampled mid-cycle once the reset has acted
  always @(negedge clk) begin
    if (core_reset_seen && core_reset_edges >= RESET_ACTS) begin
      core_cycles_checked++;
      if ($isunknown(smp_ready)) fail("smp_ready is unknown");
      if ($isunknown(op_ready)) fail("op_ready is unknown");
      if ($isunknown(res_valid)) fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data is unknown while res_valid: %h", res_data));
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_seen && apb_reset_edges >= RESET_ACTS) begin
      apb_cycles_checked++;
      if ($isunknown(pready)) fail("pready is unknown");
      if ($isunknown(pslverr)) fail("pslverr is unknown");
      if (psel && penable && !pwrite && pready === 1'b1 && $isunknown(prdata)) begin
        fail($sformatf("prdata is unknown in a read from %h: %h", paddr, prdata));
      end
    end
  end

  // result words
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      result_words++;
    end
  end

  // the registers must start unknown, or the run proves nothing
  initial begin
    if ($isunknown(EXPECTED_ID)) fail("EXPECTED_ID is not set");
    #(CLK_PERIOD / 4.0);
    if (!$isunknown({smp_ready, op_ready, res_valid, pready, pslverr})) fail("the run did not start from unknown registers");
  end

  // watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // APB transfer, with pready awaited in the access phase
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                     output logic error);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no pready for %h", address));
        break;
      end
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    if (!write) begin
      apb_reads++;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write to %h ended with pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h ended with pslverr %b", address, error));
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(smp_ready === 1'b1 && op_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("smp_ready and op_ready never rose after the reset");
        break;
      end
    end
  endtask

  task automatic send_samples(input int words, input int first);
    for (int w = 0; w < words; w++) begin
      smp_valid <= 1'b1;
      for (int s = 0; s < 8; s++) begin
        smp_data[16*s +: 16] <= 16'((first + w) * 523 + s * 97 - 2000);
      end
      do @(posedge clk); while (smp_ready !== 1'b1);
    end
    smp_valid <= 1'b0;
  endtask

  task automatic send_op(input logic [1:0] kind, input int taps, input int base, input logic [15:0] mask,
                         input logic [7:0] tag);
    op_valid <= 1'b1;
    op_data <= {6'b0, tag, mask, 16'd0, 8'(base), 8'(taps - 1), kind};
    do @(posedge clk); while (op_ready !== 1'b1);
    op_valid <= 1'b0;
  endtask

  task automatic wait_results(input int total);
    int waited = 0;
    while (result_words < total) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d result words arrived", result_words, total));
        break;
      end
    end
  endtask

  // short transfer: coefficients into the shadow bank and a swap, two sample groups, a FIR and a SUM block
  task automatic short_transfer(input logic [11:0] shadow, input int expected_words);
    logic [31:0] value;
    apb_read(ID_ADDRESS, value);
    if (value !== EXPECTED_ID) fail($sformatf("ID reads %h, %h expected", value, EXPECTED_ID));
    apb_read(STATUS_ADDRESS, value);
    for (int k = 0; k < 4; k++) begin
      apb_write(shadow + 12'(4 * k), {8'(k), 12'(300 - 70 * k), 12'(100 + 90 * k)});
    end
    apb_read(shadow + 12'd4, value);
    if (value[23:0] !== {12'(230), 12'(190)}) fail($sformatf("coefficient 1 reads back %h", value));
    apb_write(CTRL_ADDRESS, 32'd1);
    apb_read(CTRL_ADDRESS, value);
    send_samples(8, 0);
    send_op(2'd1, 4, 0, 16'hffff, 8'h5a);
    send_op(2'd2, 4, 0, 16'h0ff0, 8'ha5);
    wait_results(expected_words);
    apb_read(BEXP_ADDRESS, value);
    apb_read(ERROR_ADDRESS, value);
    if (value !== 32'h0) fail($sformatf("ERROR reads %h after legal operations and shadow writes", value));
  endtask

  initial begin
    // power-up: both resets together, both clocks running, for six pclk cycles
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    short_transfer(COEF1_ADDRESS, 7);

    // core reset alone, which makes bank 0 active again, then the same transfer
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    short_transfer(COEF1_ADDRESS, 14);

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    begin
      logic [31:0] value;
      apb_read(ID_ADDRESS, value);
      if (value !== EXPECTED_ID) fail($sformatf("ID reads %h after the APB reset, %h expected", value, EXPECTED_ID));
      apb_read(STATUS_ADDRESS, value);
      apb_read(CTRL_ADDRESS, value);
    end
    repeat (4) @(posedge pclk);

    $display("FIGURE core_cycles_checked %0d", core_cycles_checked);
    $display("FIGURE apb_cycles_checked %0d", apb_cycles_checked);
    $display("FIGURE result_words_checked %0d", result_words);
    $display("FIGURE apb_reads_checked %0d", apb_reads);
    $display("FIGURE id_expected %h", EXPECTED_ID);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
