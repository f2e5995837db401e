`timescale 1ns/1ps

module pvpu_tb;

  localparam int IMAGE_WORDS = 16384;
  localparam logic [31:0] MAGIC = 32'h5056_5055;
  localparam int CLEAR_CYCLES = 259;

  // a port may still answer for four edges after its reset pin falls, while the synchronizer and the
  // output register catch up
  localparam int RESET_ACTS = 5;
  localparam int COMMAND_LIMIT = 100000;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam longint RUN_LIMIT = 64'd3000000;

  // case commands
  localparam logic [7:0] CMD_END = 8'h00;
  localparam logic [7:0] CMD_EPOCH = 8'h01;
  localparam logic [7:0] CMD_RELEASE = 8'h02;
  localparam logic [7:0] CMD_WAIT_RESULTS = 8'h03;
  localparam logic [7:0] CMD_WAIT = 8'h04;
  localparam logic [7:0] CMD_APB = 8'h05;
  localparam logic [7:0] CMD_APB_SYNC = 8'h06;
  localparam logic [7:0] CMD_CORE_RESET = 8'h07;
  localparam logic [7:0] CMD_APB_RESET = 8'h08;
  localparam logic [7:0] CMD_STALL = 8'h09;
  localparam logic [7:0] CMD_FIGURE = 8'h0a;
  localparam logic [7:0] CMD_CLOCK = 8'h0b;
  localparam logic [7:0] CMD_TEST_MODE = 8'h0c;

  // apb command flags
  localparam int APB_WRITE = 0;
  localparam int APB_POST = 1;
  localparam int APB_ZERO_WAIT = 6;
  localparam int APB_ONE_WAIT = 7;
  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_ERROR = 2'd1;
  localparam logic [1:0] RESPONSE_EITHER = 2'd2;
  localparam logic [1:0] READ_EXACT = 2'd0;
  localparam logic [1:0] READ_EITHER = 2'd1;
  localparam logic [1:0] READ_BY_FLAG = 2'd2;
  localparam logic [1:0] READ_NONE = 2'd3;

  // clocks and resets
  real period_ns = 0.8138;
  real pclk_phase_ns = 1.0;
  logic clk = 1'b0;
  bit clk_stopped = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ports
  logic smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  wire smp_ready;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  wire op_ready;
  wire res_valid;
  wire [127:0] res_data;
  logic res_ready = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  pvpu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case image
  logic [127:0] image [0:IMAGE_WORDS-1];
  int command_base = 1;
  int sample_base = 0;
  int op_base = 0;
  int result_base = 0;
  int command_count = 0;
  int sample_count = 0;
  int op_count = 0;
  int result_count = 0;
  string test_name = "";
  string case_path = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  int command_index = 0;
  bit script_done = 1'b0;

  // bookkeeping
  int errors = 0;
  longint cycle = 0;
  bit finished = 1'b0;
  bit core_hold = 1'b1;
  bit apb_hold = 1'b1;
  int core_low_run = 0;
  int core_high_run = 0;
  int apb_low_run = 0;
  bit core_reset_acted = 1'b0;
  bit apb_reset_acted = 1'b0;
  int res_cycle [0:IMAGE_WORDS-1];

  // streams of the current epoch
  int smp_next = 0;
  int smp_limit = 0;
  int smp_end = 0;
  int op_next = 0;
  int op_limit = 0;
  int op_end = 0;
  int res_next = 0;
  int res_end = 0;

  // stall patterns: chance in 256 per cycle of an idle burst
  // a chance of 256 paces the port instead, with exactly the shortest gap after every free cycle
  int stall_chance [0:3] = '{0, 0, 0, 0};
  int stall_shortest [0:3] = '{0, 0, 0, 0};
  int stall_longest [0:3] = '{0, 0, 0, 0};
  int stall_left [0:3] = '{0, 0, 0, 0};
  logic [31:0] random_state [0:4] = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5};

  // apb request from the script
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_request_mask = '0;
  logic [31:0] apb_request_alternate = '0;
  logic [1:0] apb_request_response = '0;
  logic [1:0] apb_request_check = '0;
  bit apb_request_zero_wait = 1'b0;
  bit apb_request_one_wait = 1'b0;
  int apb_request_flag = 0;
  bit apb_flag [0:15];
  int apb_state = 0;
  int apb_wait = 0;

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (command %0d, time %0.1f ns, clk cycle %0d)", test_name, message, command_index, $realtime, cycle);
    $error("%s", message);
  endtask

  function automatic logic [31:0] next_random(input int port);
    logic [31:0] state;
    state = random_state[port];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[port] = state;
    return state;
  endfunction

  // one cycle of a port's stall pattern; returns 1 while the port idles
  function automatic bit stalled(input int port);
    logic [31:0] draw;
    int span;
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b1;
    end
    if (stall_chance[port] == 0) begin
      return 1'b0;
    end
    if (stall_chance[port] > 255) begin
      stall_left[port] = stall_shortest[port];
      return 1'b0;
    end
    draw = next_random(port);
    if (int'(draw[7:0]) >= stall_chance[port]) begin
      return 1'b0;
    end
    span = stall_longest[port] - stall_shortest[port] + 1;
    stall_left[port] = stall_shortest[port] + int'({8'h0, draw[31:8]} % span) - 1;
    return 1'b1;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8138;
    end
    // a stopped core clock rests low
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_phase_ns = 1.0 + real'((phase_seed * 7919) % 8000) / 1000.0;
    #(pclk_phase_ns);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // reset monitor and cycle count
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
    if (core_low_run >= RESET_ACTS) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_acted) begin
      if ($isunknown({smp_ready, op_ready, res_valid})) begin
        fail("smp_ready, op_ready or res_valid unknown after reset");
      end
      if (core_low_run >= RESET_ACTS || (rst_n && core_high_run <= CLEAR_CYCLES)) begin
        if (smp_ready || op_ready || res_valid) begin
          fail($sformatf("port ready during core reset or register-file clear (smp_ready %b op_ready %b res_valid %b, %0d cycles after release)",
                         smp_ready, op_ready, res_valid, core_high_run));
        end
      end
    end
    if (cycle > RUN_LIMIT && !finished) begin
      fail("watchdog: run limit reached");
      $finish;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_run++;
    end else begin
      apb_low_run = 0;
    end
    if (apb_low_run >= RESET_ACTS) begin
      apb_reset_acted = 1'b1;
    end
    if (apb_reset_acted && $isunknown(pready)) begin
      fail("pready unknown after reset");
    end
    if (apb_low_run >= RESET_ACTS && pready) begin
      fail("pready high during APB reset");
    end
  end

  // sample port
  always @(posedge clk) begin
    bit idle;
    if (smp_valid && smp_ready) begin
      smp_next++;
    end
    idle = stalled(0);
    if (core_hold) begin
      smp_valid <= 1'b0;
    end else if (smp_valid && !smp_ready) begin
      smp_valid <= 1'b1;
    end else if (smp_next < smp_limit && !idle) begin
      smp_valid <= 1'b1;
      smp_data <= image[sample_base + smp_next];
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // operation port
  always @(posedge clk) begin
    bit idle;
    if (op_valid && op_ready) begin
      op_next++;
    end
    idle = stalled(1);
    if (core_hold) begin
      op_valid <= 1'b0;
    end else if (op_valid && !op_ready) begin
      op_valid <= 1'b1;
    end else if (op_next < op_limit && !idle) begin
      op_valid <= 1'b1;
      op_data <= image[op_base + op_next][63:0];
    end else begin
      op_valid <= 1'b0;
    end
  end

  // result port
  logic [127:0] res_held = '0;
  bit res_waiting = 1'b0;

  always @(posedge clk) begin
    bit idle;
    if (core_reset_acted && rst_n && core_high_run > 1) begin
      if (res_waiting && (!res_valid || res_data !== res_held)) begin
        fail("res_valid or res_data changed before the transfer");
      end
      if (res_valid && $isunknown(res_data)) begin
        fail("res_data unknown while res_valid");
      end
    end
    res_waiting = res_valid && !res_ready && rst_n;
    res_held = res_data;
    if (res_valid && res_ready) begin
      if (res_next >= res_end) begin
        fail($sformatf("unexpected result word %h", res_data));
      end else begin
        if (res_data !== image[result_base + res_next]) begin
          fail($sformatf("result word %0d: seen %h expected %h", res_next, res_data, image[result_base + res_next]));
        end
        res_cycle[res_next] = int'(cycle);
      end
      res_next++;
    end
    idle = stalled(2);
    res_ready <= !core_hold && !idle;
  end

  // between transfers the bus carries values that the slave must ignore
  task automatic idle_bus();
    logic [31:0] draw;
    draw = next_random(4);
    pwrite <= draw[0];
    paddr <= draw[1] ? draw[13:2] : {7'h0, draw[4:2], 2'b00};
    pwdata <= next_random(4);
  endtask

  // apb master
  always @(posedge pclk) begin
    bit idle;
    idle = stalled(3);
    if (apb_hold) begin
      psel <= 1'b0;
      penable <= 1'b0;
      if (apb_state != 0) begin
        $display("APB %s 0x%03h abandoned by the APB reset", access_name(apb_request_write), apb_request_address);
        apb_state = 0;
        apb_request = 1'b0;
      end
    end else begin
      case (apb_state)
        0: begin
          if (apb_request && !idle) begin
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= apb_request_write;
            paddr <= apb_request_address;
            pwdata <= apb_request_write ? apb_request_data : 32'h0;
            apb_state = 1;
          end else begin
            idle_bus();
          end
        end
        1: begin
          penable <= 1'b1;
          apb_state = 2;
          apb_wait = 0;
        end
        default: begin
          if (pready) begin
            if (apb_request_one_wait && apb_wait != 1) begin
              fail($sformatf("APB access to 0x%03h took %0d wait states instead of one", apb_request_address, apb_wait));
            end
            apb_check();
            psel <= 1'b0;
            penable <= 1'b0;
            idle_bus();
            apb_state = 0;
            apb_request = 1'b0;
          end else begin
            if (apb_wait == 0 && apb_request_zero_wait) begin
              fail($sformatf("APB access to 0x%03h took a wait state", apb_request_address));
            end
            apb_wait++;
            if (apb_wait > APB_WAIT_LIMIT) begin
              fail($sformatf("watchdog: pready never rose for 0x%03h", apb_request_address));
              psel <= 1'b0;
              penable <= 1'b0;
              apb_state = 0;
              apb_request = 1'b0;
            end
          end
        end
      endcase
    end
  end

  task automatic apb_check();
    logic [31:0] wanted;
    bit matched;
    if ($isunknown({pslverr, prdata})) begin
      fail($sformatf("APB response to 0x%03h unknown", apb_request_address));
      return;
    end
    case (apb_request_response)
      RESPONSE_OKAY: begin
        if (pslverr) begin
          fail($sformatf("APB %s 0x%03h: unexpected pslverr", access_name(apb_request_write), apb_request_address));
        end
      end
      RESPONSE_ERROR: begin
        if (!pslverr) begin
          fail($sformatf("APB %s 0x%03h: pslverr expected", access_name(apb_request_write), apb_request_address));
        end
      end
      RESPONSE_EITHER: begin
        apb_flag[apb_request_flag] = !pslverr;
        if (pslverr) begin
          $display("APB %s 0x%03h near a reset: ended with pslverr", access_name(apb_request_write), apb_request_address);
        end else begin
          $display("APB %s 0x%03h near a reset: carried out", access_name(apb_request_write), apb_request_address);
        end
      end
      default: begin
        fail("case asks for an unknown APB response");
      end
    endcase
    if (apb_request_write) begin
      return;
    end
    if (pslverr) begin
      if (prdata !== 32'h0) begin
        fail($sformatf("APB read 0x%03h with pslverr returned %h instead of zero", apb_request_address, prdata));
      end
      return;
    end
    case (apb_request_check)
      READ_EXACT: begin
        matched = (prdata & apb_request_mask) == (apb_request_data & apb_request_mask);
        wanted = apb_request_data;
      end
      READ_EITHER: begin
        matched = (prdata & apb_request_mask) == (apb_request_data & apb_request_mask) ||
                  (prdata & apb_request_mask) == (apb_request_alternate & apb_request_mask);
        wanted = apb_request_data;
        if ((prdata & apb_request_mask) == (apb_request_data & apb_request_mask)) begin
          $display("APB read 0x%03h after a reset: new value", apb_request_address);
        end else begin
          $display("APB read 0x%03h after a reset: old value", apb_request_address);
        end
      end
      READ_BY_FLAG: begin
        wanted = apb_flag[apb_request_flag] ? apb_request_data : apb_request_alternate;
        matched = (prdata & apb_request_mask) == (wanted & apb_request_mask);
      end
      READ_NONE: begin
        matched = 1'b1;
        wanted = prdata;
      end
    endcase
    if (!matched) begin
      fail($sformatf("APB read 0x%03h: seen %h expected %h (mask %h)", apb_request_address, prdata, wanted, apb_request_mask));
    end
  endtask

  // script helpers
  task automatic wait_apb_idle();
    while (apb_request) begin
      @(posedge pclk);
    end
  endtask

  task automatic start_epoch(input logic [127:0] word);
    while (!rst_n && core_low_run < 4) begin
      @(posedge clk);
    end
    smp_next = int'(word[95:80]);
    smp_limit = int'(word[95:80]);
    smp_end = int'(word[79:64]);
    op_next = int'(word[63:48]);
    op_limit = int'(word[63:48]);
    op_end = int'(word[47:32]);
    res_next = int'(word[31:16]);
    res_end = int'(word[15:0]);
    core_hold = 1'b0;
  endtask

  task automatic run_apb(input logic [127:0] word);
    logic [7:0] flags;
    flags = word[119:112];
    wait_apb_idle();
    apb_request_write = flags[APB_WRITE];
    apb_request_response = flags[3:2];
    apb_request_check = flags[5:4];
    apb_request_zero_wait = flags[APB_ZERO_WAIT];
    apb_request_one_wait = flags[APB_ONE_WAIT];
    apb_request_flag = int'(word[111:108]);
    apb_request_address = word[107:96];
    apb_request_mask = word[95:64];
    apb_request_data = word[63:32];
    apb_request_alternate = word[31:0];
    apb_request = 1'b1;
    if (!flags[APB_POST]) begin
      wait_apb_idle();
    end
  endtask

  task automatic core_reset(input bit assert_reset, input bit asynchronous);
    if (!asynchronous) begin
      @(negedge clk);
    end
    if (assert_reset) begin
      rst_n = 1'b0;
      core_hold = 1'b1;
    end else begin
      if (core_low_run < 4) begin
        fail("bench: core reset shorter than four clk cycles");
      end
      rst_n = 1'b1;
    end
  endtask

  task automatic apb_reset(input bit assert_reset, input bit asynchronous);
    if (!asynchronous) begin
      @(negedge pclk);
    end
    if (assert_reset) begin
      presetn = 1'b0;
      apb_hold = 1'b1;
    end else begin
      if (apb_low_run < 4) begin
        fail("bench: APB reset shorter than four pclk cycles");
      end
      presetn = 1'b1;
      apb_hold = 1'b0;
    end
  endtask

  task automatic wait_results(input int index);
    int guard;
    guard = 0;
    if (index > res_end) begin
      fail("case waits for results beyond its epoch");
    end
    while (res_next < index) begin
      @(posedge clk);
      guard++;
      if (guard > COMMAND_LIMIT) begin
        fail($sformatf("watchdog: result word %0d never came (smp %0d/%0d op %0d/%0d sent)", res_next, smp_next, smp_limit, op_next, op_limit));
        $finish;
      end
    end
  endtask

  task automatic figure(input logic [127:0] word);
    int first;
    int last;
    int outputs;
    real per_output;
    first = int'(word[95:64]);
    last = int'(word[63:32]);
    outputs = int'(word[31:0]);
    if (word[119:112] == 8'd2) begin
      if (res_cycle[last] - res_cycle[first] < outputs) begin
        fail($sformatf("result words %0d and %0d came %0d cycles apart, the blocks between them take at least %0d",
                       first, last, res_cycle[last] - res_cycle[first], outputs));
      end
      return;
    end
    if (word[119:112] == 8'd1) begin
      if (word[96]) begin
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
      end else begin
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
      end
      return;
    end
    per_output = real'(res_cycle[last] - res_cycle[first]) / real'(outputs);
    $display("FIGURE cycles_per_output %0.2f", per_output);
    if (word[111:96] != 0 && per_output * 100.0 > real'(word[111:96]) + 0.001) begin
      fail($sformatf("throughput %0.2f cycles per output, the specification's limit is %0.2f", per_output, real'(word[111:96]) / 100.0));
    end
  endtask

  task automatic finish_run();
    wait_apb_idle();
    repeat (300) begin
      @(posedge clk);
    end
    if (smp_next != smp_limit) begin
      fail($sformatf("%0d of %0d released sample words were taken", smp_next, smp_limit));
    end
    if (op_next != op_limit) begin
      fail($sformatf("%0d of %0d released operations were taken", op_next, op_limit));
    end
    if (res_next != res_end) begin
      fail($sformatf("%0d of %0d result words came", res_next, res_end));
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // script
  initial begin : script
    logic [127:0] word;
    logic [7:0] code;
    logic [7:0] sub;
    int index;
    for (int i = 0; i < IMAGE_WORDS; i++) begin
      image[i] = '0;
      res_cycle[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      apb_flag[i] = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int port = 0; port < 5; port++) begin
      random_state[port] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (port + 1);
    end
    case_path = test_name == "random" ? $sformatf("%s/random_s%0d.hex", cases_dir, seed) : $sformatf("%s/%s.hex", cases_dir, test_name);
    $readmemh(case_path, image);
    if (image[0][127:96] != MAGIC) begin
      fail($sformatf("cannot read case file %s", case_path));
      $display("BENCH FAIL %s: no case file", test_name);
      $finish;
    end
    command_count = int'(image[0][95:72]);
    sample_count = int'(image[0][71:48]);
    op_count = int'(image[0][47:24]);
    result_count = int'(image[0][23:0]);
    sample_base = command_base + command_count;
    op_base = sample_base + sample_count;
    result_base = op_base + op_count;
    if (result_base + result_count > IMAGE_WORDS) begin
      fail("case file larger than the image");
      $finish;
    end
    $display("case %s: %0d commands, %0d sample words, %0d operations, %0d result words, seed %0d, clk %0.4f ns",
             case_path, command_count, sample_count, op_count, result_count, seed, period_ns);

    index = 0;
    while (index < command_count && !script_done) begin
      command_index = index;
      word = image[command_base + index];
      index++;
      code = word[127:120];
      sub = word[119:112];
      case (code)
        CMD_END: begin
          finish_run();
          script_done = 1'b1;
        end
        CMD_EPOCH: begin
          start_epoch(word);
        end
        CMD_RELEASE: begin
          if (sub == 0) begin
            if (int'(word[31:0]) > smp_end) begin
              fail("case releases samples beyond its epoch");
            end
            smp_limit = int'(word[31:0]);
          end else begin
            if (int'(word[31:0]) > op_end) begin
              fail("case releases operations beyond its epoch");
            end
            op_limit = int'(word[31:0]);
          end
        end
        CMD_WAIT_RESULTS: begin
          wait_results(int'(word[31:0]));
        end
        CMD_WAIT: begin
          case (sub)
            8'd0: repeat (int'(word[31:0])) @(posedge clk);
            8'd1: repeat (int'(word[31:0])) @(posedge pclk);
            default: #(real'(word[31:0]) / 1000.0);
          endcase
        end
        CMD_APB: begin
          run_apb(word);
        end
        CMD_APB_SYNC: begin
          wait_apb_idle();
        end
        CMD_CORE_RESET: begin
          core_reset(sub[0], word[96]);
        end
        CMD_APB_RESET: begin
          apb_reset(sub[0], word[96]);
        end
        CMD_STALL: begin
          stall_chance[sub[1:0]] = int'(word[95:64]);
          stall_shortest[sub[1:0]] = int'(word[63:32]);
          stall_longest[sub[1:0]] = int'(word[31:0]);
          stall_left[sub[1:0]] = 0;
        end
        CMD_FIGURE: begin
          figure(word);
        end
        CMD_CLOCK: begin
          clk_stopped = sub[0];
        end
        CMD_TEST_MODE: begin
          test_mode = sub[0];
        end
        default: begin
          fail($sformatf("unknown case command %h", word));
          $finish;
        end
      endcase
    end
    if (!script_done) begin
      fail("case ended without its end command");
      $finish;
    end
  end

endmodule
