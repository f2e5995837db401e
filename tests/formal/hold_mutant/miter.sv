module miter (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic presetn,
  input logic test_mode,
`ifdef BENCH_MASTER
  input logic want,
  input logic want_write,
  input logic [11:0] want_addr,
  input logic [31:0] want_data,
`else
  input logic psel,
  input logic penable,
  input logic pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
`endif
  input logic swap_allowed,
  input logic opcode_error,
  input logic [5:0] last_exp,
  input logic [15:0] blocks_written,
  input logic [31:0] coef_rdata
);

`ifdef BENCH_MASTER
  logic psel = 0, penable = 0, pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [1:0] master_state = 0;
  always @(posedge pclk) begin
    if (!presetn) begin
      psel <= 0; penable <= 0; master_state <= 0;
    end else case (master_state)
      0: if (want) begin
           psel <= 1; penable <= 0; pwrite <= want_write; paddr <= want_addr; pwdata <= want_data; master_state <= 1;
         end else begin
           pwrite <= want_write; paddr <= want_addr; pwdata <= want_data;
         end
      1: begin penable <= 1; master_state <= 2; end
      default: if (pready_a) begin psel <= 0; penable <= 0; master_state <= 0;
                 pwrite <= want_write; paddr <= want_addr; pwdata <= want_data; end
    endcase
  end
`endif
  logic core_rst_n, apb_rst_n;
  pvpu_reset_sync u_core_reset_sync (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  pvpu_reset_sync u_apb_reset_sync (.clk(pclk), .rst_in_n(presetn), .test_mode(test_mode), .rst_out_n(apb_rst_n));

  logic start; logic [9:0] start_addr; logic idle, done;
  logic req, req_write; logic [9:0] req_addr; logic [31:0] req_wdata;
  logic ack, common_req, common_ack, reset_note, reset_note_ack, reset_note_ack_b;
  logic resp_err, resp_err_m; logic [31:0] resp_rdata, resp_rdata_m;
  logic [31:0] prdata_a, prdata_b; logic pready_a, pready_b, pslverr_a, pslverr_b;
  logic start_b; logic [9:0] start_addr_b;

  pvpu_apb u_apb (.pclk(pclk), .rst_n(apb_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata_a), .pready(pready_a), .pslverr(pslverr_a), .core_rst_n(core_rst_n),
    .reset_note(reset_note), .reset_note_ack(reset_note_ack), .idle(idle), .done(done), .resp_err(resp_err),
    .resp_rdata(resp_rdata), .start(start), .start_addr(start_addr));
  pvpu_apb u_apb_mutant (.pclk(pclk), .rst_n(apb_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata_b), .pready(pready_b), .pslverr(pslverr_b), .core_rst_n(core_rst_n),
    .reset_note(reset_note), .reset_note_ack(reset_note_ack_b), .idle(idle), .done(done), .resp_err(resp_err_m),
    .resp_rdata(resp_rdata_m), .start(start_b), .start_addr(start_addr_b));

  pvpu_handshake_apb u_handshake_apb (.pclk(pclk), .start(start), .start_write(pwrite), .start_addr(start_addr),
    .start_wdata(pwdata), .idle(idle), .done(done), .req(req), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .ack(ack), .common_req(common_req), .common_ack(common_ack));

  logic access, busy, slow, result_err; logic [31:0] result_rdata;
  logic ack_m, common_req_m, reset_note_m, access_m, busy_m;
  pvpu_handshake_core u_core (.clk(clk), .core_rst_n(core_rst_n), .apb_rst_n(apb_rst_n), .req(req),
    .common_ack(common_ack), .reset_note_ack(reset_note_ack), .ack(ack), .common_req(common_req),
    .reset_note(reset_note), .slow(slow), .result_err(result_err), .result_rdata(result_rdata),
    .access(access), .busy(busy), .resp_err(resp_err), .resp_rdata(resp_rdata));
  pvpu_handshake_core_mutant u_core_mutant (.clk(clk), .core_rst_n(core_rst_n), .apb_rst_n(apb_rst_n), .req(req),
    .common_ack(common_ack), .reset_note_ack(reset_note_ack), .ack(ack_m), .common_req(common_req_m),
    .reset_note(reset_note_m), .slow(slow), .result_err(result_err), .result_rdata(result_rdata),
    .access(access_m), .busy(busy_m), .resp_err(resp_err_m), .resp_rdata(resp_rdata_m));

  logic active, coef_ce, coef_we, coef_bank; logic [7:0] coef_addr; logic [31:0] coef_wdata;
  pvpu_core_regs u_core_regs (.clk(clk), .rst_n(core_rst_n), .access(access), .busy(busy), .req_write(req_write),
    .req_addr(req_addr), .req_wdata(req_wdata), .slow(slow), .result_err(result_err), .result_rdata(result_rdata),
    .swap_allowed(swap_allowed), .opcode_error(opcode_error), .active(active), .last_exp(last_exp),
    .blocks_written(blocks_written), .coef_ce(coef_ce), .coef_we(coef_we), .coef_bank(coef_bank),
    .coef_addr(coef_addr), .coef_wdata(coef_wdata), .coef_rdata(coef_rdata));

`ifdef INTERNAL
  always @* assert (ack == ack_m && busy == busy_m && access == access_m && common_req == common_req_m && reset_note == reset_note_m);
`else
  always @* begin
    assert (prdata_a == prdata_b);
    assert (pslverr_a == pslverr_b);
    assert (pready_a == pready_b);
  end
`endif
`ifdef COVER_HOLD
  always @* cover ((resp_err != resp_err_m) || (resp_rdata != resp_rdata_m));
`endif

`ifdef BENCH_ENV
  // environment that the testbench can produce
  logic [2:0] core_low_edges = 0;
  logic [2:0] apb_low_edges = 0;
  logic rst_past = 0;
  logic presetn_past = 0;
  logic test_mode_past = 0;
  always @(posedge clk) core_low_edges <= rst_n ? 3'd0 : (core_low_edges == 3'd7 ? 3'd7 : core_low_edges + 3'd1);
  always @(posedge pclk) apb_low_edges <= presetn ? 3'd0 : (apb_low_edges == 3'd7 ? 3'd7 : apb_low_edges + 3'd1);
  logic clk_past = 0;
  logic pclk_past = 0;
  always @($global_clock) begin
    clk_past <= clk;
    pclk_past <= pclk;
    rst_past <= rst_n;
    presetn_past <= presetn;
    test_mode_past <= test_mode;
  end
  always @* begin
`ifdef SEPARATE_EDGES
    assume (!(clk && !clk_past && pclk && !pclk_past));
`endif
    if (rst_n && !rst_past) assume (core_low_edges >= 3'd4);
    if (presetn && !presetn_past) assume (apb_low_edges >= 3'd4);
`ifdef NO_TEST_MODE
    assume (!test_mode);
`elsif TEST_MODE_FREE
`else
    // test mode changes only while both resets are held
    if (test_mode != test_mode_past) assume (!rst_n && !presetn && !rst_past && !presetn_past);
`endif
  end
`endif
endmodule
