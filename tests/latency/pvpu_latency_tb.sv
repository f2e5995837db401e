`timescale 1ns/1ps

module pvpu_latency_tb;
  import pvpu_pkg::*;

  parameter real CLK_PERIOD = 0.8138;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 2.9;
  localparam real RUN_LIMIT_NS = 100000.0;
  localparam int WAIT_LIMIT = 5000;
  localparam int ERROR_LIMIT = 10;

  // edges from the accepting edge to the partition input register, and from the coefficient
  // store's read to the lane coefficient registers
  localparam int OP_EDGES = 4;
  localparam int COEF_EDGES = 4;
  localparam int FOUND_LIMIT = 32;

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

  logic smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic smp_ready;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic op_ready;
  logic res_valid;
  logic [127:0] res_data;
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
    .res_ready(1'b1),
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

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL %s (%0.3f ns)", message, $realtime);
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("CHECK FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // probes: partition input registers and lane coefficient registers
  mac_op_e part_mac_op [PARTS];
  logic [2*COEF_W+3:0] lane_coef [PARTS][LANES];

  assign part_mac_op[0] = dut.u_part0.mac_op_p0;
  assign part_mac_op[1] = dut.u_part1.mac_op_p0;
  assign part_mac_op[2] = dut.u_part2.mac_op_p0;
  assign part_mac_op[3] = dut.u_part3.mac_op_p0;

  for (genvar j = 0; j < LANES; j++) begin : g_probe
    assign lane_coef[0][j] = {dut.u_part0.g_lane[j].u_lane.u_cmac.scale_p2,
                              dut.u_part0.g_lane[j].u_lane.u_cmac.coef_q,
                              dut.u_part0.g_lane[j].u_lane.u_cmac.coef_i};
    assign lane_coef[1][j] = {dut.u_part1.g_lane[j].u_lane.u_cmac.scale_p2,
                              dut.u_part1.g_lane[j].u_lane.u_cmac.coef_q,
                              dut.u_part1.g_lane[j].u_lane.u_cmac.coef_i};
    assign lane_coef[2][j] = {dut.u_part2.g_lane[j].u_lane.u_cmac.scale_p2,
                              dut.u_part2.g_lane[j].u_lane.u_cmac.coef_q,
                              dut.u_part2.g_lane[j].u_lane.u_cmac.coef_i};
    assign lane_coef[3][j] = {dut.u_part3.g_lane[j].u_lane.u_cmac.scale_p2,
                              dut.u_part3.g_lane[j].u_lane.u_cmac.coef_q,
                              dut.u_part3.g_lane[j].u_lane.u_cmac.coef_i};
  end

  // coefficient word of each address, all different in the bits that the lanes keep
  function automatic logic [31:0] coef_word(input int address);
    return {4'b0, 4'(address % 16), 12'(address * 29 + 7), 12'(2047 - address * 13)};
  endfunction

  function automatic logic [2*COEF_W+3:0] lane_value(input logic [31:0] word);
    return word[2*COEF_W+3:0];
  endfunction

  // inputs change after a rising edge, so a look at mid-cycle shows what the next edge samples and
  // what the last edge loaded
  int edge_count = 0;
  int accept_edge = -1;
  bit op_open [PARTS];
  int op_count = 0;
  int op_min [PARTS];
  int op_max [PARTS];
  int read_edge [$];
  logic [2*COEF_W+3:0] read_value [$];
  bit read_found [$][PARTS][LANES];
  int coef_reads = 0;
  int coef_min [PARTS];
  int coef_max [PARTS];

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      op_open[p] = 1'b0;
      op_min[p] = 1 << 30;
      op_max[p] = -1;
      coef_min[p] = 1 << 30;
      coef_max[p] = -1;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  always @(negedge clk) begin
    int latency;

    // operation: accepting edge to the first micro-op in each partition input register
    for (int p = 0; p < PARTS; p++) begin
      if (op_open[p] && part_mac_op[p] == MAC_START) begin
        latency = edge_count - accept_edge;
        op_open[p] = 1'b0;
        op_min[p] = (latency < op_min[p]) ? latency : op_min[p];
        op_max[p] = (latency > op_max[p]) ? latency : op_max[p];
        if (latency != OP_EDGES) begin
          fail($sformatf("operation %0d reached u_part%0d after %0d edges", op_count, p, latency));
        end
      end
    end
    if (op_valid && op_ready === 1'b1) begin
      for (int p = 0; p < PARTS; p++) begin
        if (op_open[p]) fail($sformatf("operation %0d never reached u_part%0d", op_count, p));
        op_open[p] = 1'b1;
      end
      accept_edge = edge_count + 1;
      op_count++;
    end

    // coefficient: the store's read edge to the first load of that word in every lane
    for (int r = 0; r < read_edge.size(); r++) begin
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 0; j < LANES; j++) begin
          if (!read_found[r][p][j] && edge_count > read_edge[r] && lane_coef[p][j] === read_value[r]) begin
            latency = edge_count - read_edge[r];
            read_found[r][p][j] = 1'b1;
            coef_min[p] = (latency < coef_min[p]) ? latency : coef_min[p];
            coef_max[p] = (latency > coef_max[p]) ? latency : coef_max[p];
            if (latency != COEF_EDGES) begin
              fail($sformatf("coefficient read at edge %0d reached u_part%0d lane %0d after %0d edges",
                             read_edge[r], p, j, latency));
            end
          end
        end
      end
    end
    while (read_edge.size() > 0 && edge_count - read_edge[0] > FOUND_LIMIT) begin
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 0; j < LANES; j++) begin
          if (!read_found[0][p][j]) fail($sformatf("coefficient read at edge %0d never reached u_part%0d lane %0d", read_edge[0], p, j));
        end
      end
      void'(read_edge.pop_front());
      void'(read_value.pop_front());
      void'(read_found.pop_front());
    end
    if (dut.u_coef_store.seq_read === 1'b1) begin
      bit none [PARTS][LANES];
      read_edge.push_back(edge_count + 1);
      read_value.push_back(lane_value(coef_word(int'(dut.u_coef_store.seq_addr))));
      read_found.push_back(none);
      coef_reads++;
    end
  end

  int result_words = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1) result_words++;
  end

  // APB write, pready awaited in the access phase
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b1;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no pready for %h", address));
        break;
      end
    end while (pready !== 1'b1);
    if (pslverr !== 1'b0) fail($sformatf("write to %h ended with pslverr", address));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_samples(input int words);
    for (int w = 0; w < words; w++) begin
      smp_valid <= 1'b1;
      for (int s = 0; s < 8; s++) begin
        smp_data[16*s +: 16] <= 16'(w * 311 + s * 1013 - 4000);
      end
      do @(posedge clk); while (smp_ready !== 1'b1);
    end
    smp_valid <= 1'b0;
  endtask

  // an operation is sent with the sequencer idle and its sample groups written
  task automatic run_op(input logic [1:0] kind, input int taps, input int base, input int blocks, input int words);
    int waited = 0;
    int expected;
    expected = result_words + blocks * words;
    op_valid <= 1'b1;
    op_data <= {6'b0, 8'h3c, 16'hffff, 16'(blocks - 1), 8'(base), 8'(taps - 1), kind};
    do @(posedge clk); while (op_ready !== 1'b1);
    op_valid <= 1'b0;
    while (result_words < expected) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("operation %0d gave %0d of %0d result words", op_count, result_words, expected));
        break;
      end
    end
    wait_cycles(40);
  endtask

  initial begin
    int waited = 0;

    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // coefficients of the three operations into bank 1, then the swap that makes it active
    for (int address = 16; address < 36; address++) apb_write(12'hc00 + 12'(4 * address), coef_word(address));
    for (int address = 48; address < 53; address++) apb_write(12'hc00 + 12'(4 * address), coef_word(address));
    apb_write(12'hc00 + 12'(4 * 64), coef_word(64));
    apb_write(12'h010, 32'd1);

    while (!(smp_ready === 1'b1 && op_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("smp_ready and op_ready never rose");
        break;
      end
    end
    send_samples(16);
    wait_cycles(40);

    run_op(2'd1, 20, 16, 2, 5);
    run_op(2'd2, 5, 48, 1, 2);
    run_op(2'd1, 1, 64, 1, 5);
    wait_cycles(FOUND_LIMIT + 2);

    for (int p = 0; p < PARTS; p++) begin
      if (op_open[p]) fail($sformatf("operation %0d never reached u_part%0d", op_count, p));
      $display("FIGURE op_edges_part%0d %0d-%0d over %0d operations", p, op_min[p], op_max[p], op_count);
    end
    for (int p = 0; p < PARTS; p++) begin
      $display("FIGURE coef_edges_part%0d %0d-%0d over %0d reads and %0d lanes", p, coef_min[p], coef_max[p],
               coef_reads, LANES);
    end
    if (op_count != 3 || coef_reads != 46) fail($sformatf("%0d operations and %0d coefficient reads seen, 3 and 46 sent", op_count, coef_reads));
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
