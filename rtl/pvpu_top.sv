module pvpu_top
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic smp_valid,
  input  logic [127:0] smp_data,
  output logic smp_ready,
  input  logic op_valid,
  input  logic [63:0] op_data,
  output logic op_ready,
  output logic res_valid,
  output logic [127:0] res_data,
  input  logic res_ready,
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  pvpu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  pvpu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // APB side
  logic apb_start;
  logic [9:0] apb_start_addr;
  logic handshake_idle;
  logic handshake_done;
  logic req;
  logic req_write;
  logic [9:0] req_addr;
  logic [31:0] req_wdata;
  logic ack;
  logic resp_err;
  logic [31:0] resp_rdata;
  logic done_err;
  logic [31:0] done_rdata;
  logic common_req;
  logic common_ack;
  logic reset_note;
  logic reset_note_ack;

  pvpu_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_rst_n(core_rst_n),
    .reset_note(reset_note),
    .reset_note_ack(reset_note_ack),
    .idle(handshake_idle),
    .done(handshake_done),
    .resp_err(done_err),
    .resp_rdata(done_rdata),
    .start(apb_start),
    .start_addr(apb_start_addr)
  );

  pvpu_handshake_apb u_handshake_apb (
    .pclk(pclk),
    .start(apb_start),
    .start_write(pwrite),
    .start_addr(apb_start_addr),
    .start_wdata(pwdata),
    .idle(handshake_idle),
    .done(handshake_done),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .resp_err(resp_err),
    .resp_rdata(resp_rdata),
    .common_req(common_req),
    .common_ack(common_ack),
    .done_err(done_err),
    .done_rdata(done_rdata)
  );

  // core side of the handshake
  logic access;
  logic busy;
  logic slow;
  logic result_err;
  logic [31:0] result_rdata;

  pvpu_handshake_core u_handshake_core (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .req(req),
    .common_ack(common_ack),
    .reset_note_ack(reset_note_ack),
    .ack(ack),
    .common_req(common_req),
    .reset_note(reset_note),
    .slow(slow),
    .result_err(result_err),
    .result_rdata(result_rdata),
    .access(access),
    .busy(busy),
    .resp_err(resp_err),
    .resp_rdata(resp_rdata)
  );

  // core registers
  logic swap_allowed;
  logic opcode_error;
  logic active;
  logic [EXP_W-1:0] last_exp;
  logic [15:0] blocks_written;
  logic coef_apb_ce;
  logic coef_apb_we;
  logic coef_apb_bank;
  logic [COEF_AW-1:0] coef_apb_addr;
  logic [31:0] coef_apb_wdata;
  logic [31:0] coef_apb_rdata;

  pvpu_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(access),
    .busy(busy),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .slow(slow),
    .result_err(result_err),
    .result_rdata(result_rdata),
    .swap_allowed(swap_allowed),
    .opcode_error(opcode_error),
    .active(active),
    .last_exp(last_exp),
    .blocks_written(blocks_written),
    .coef_ce(coef_apb_ce),
    .coef_we(coef_apb_we),
    .coef_bank(coef_apb_bank),
    .coef_addr(coef_apb_addr),
    .coef_wdata(coef_apb_wdata),
    .coef_rdata(coef_apb_rdata)
  );

  // sample FIFO
  logic smp_push;
  logic smp_pop;
  logic smp_head_valid;
  logic [127:0] smp_head;
  logic [3:0] smp_count;

  assign smp_push = smp_valid && smp_ready;

  pvpu_fifo #(
    .DEPTH(8),
    .WIDTH(128)
  ) u_smp_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(smp_push),
    .push_data(smp_data),
    .pop(smp_pop),
    .head_valid(smp_head_valid),
    .head_data(smp_head),
    .count(smp_count)
  );

  // operation register and decode
  logic op_ready_enable;
  logic op_take_allowed;
  logic op_block_start;
  logic op_loaded;
  logic op_sum;
  logic [7:0] op_taps;
  logic [7:0] op_base;
  logic [CLUSTER_LANES-1:0] op_mask;
  logic [7:0] op_tag;
  logic op_take_legal;

  pvpu_op_decode u_op_decode (
    .clk(clk),
    .rst_n(core_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .ready_enable(op_ready_enable),
    .take_allowed(op_take_allowed),
    .block_start(op_block_start),
    .loaded(op_loaded),
    .sum_kind(op_sum),
    .taps(op_taps),
    .base(op_base),
    .mask(op_mask),
    .tag(op_tag),
    .take_legal(op_take_legal),
    .opcode_error(opcode_error)
  );

  // sequencer
  logic coef_read;
  logic [COEF_AW-1:0] coef_addr;
  logic res_pop;
  logic [EXP_W-1:0] block_exp;
  logic exp_load;
  logic sum_header;
  logic fir_header;
  logic [CLUSTER_LANES-1:0] dump_mask;
  logic [7:0] dump_tag;
  logic dump_sum;
  logic [15:0] dump_block;
  uop_t [PARTS-1:0] hub_uop;
  logic [ELEM_W*LANES-1:0] hub_wdata;
  logic hub_srst_n;

  pvpu_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_count(smp_count),
    .smp_head_valid(smp_head_valid),
    .smp_head(smp_head),
    .smp_pop(smp_pop),
    .op_loaded(op_loaded),
    .op_sum(op_sum),
    .op_taps(op_taps),
    .op_base(op_base),
    .op_mask(op_mask),
    .op_tag(op_tag),
    .op_take_legal(op_take_legal),
    .op_ready_enable(op_ready_enable),
    .op_take_allowed(op_take_allowed),
    .op_block_start(op_block_start),
    .coef_read(coef_read),
    .coef_addr(coef_addr),
    .swap_allowed(swap_allowed),
    .res_pop(res_pop),
    .block_exp(block_exp),
    .exp_load(exp_load),
    .sum_header(sum_header),
    .fir_header(fir_header),
    .dump_mask(dump_mask),
    .dump_tag(dump_tag),
    .dump_sum(dump_sum),
    .dump_block(dump_block),
    .hub_uop(hub_uop),
    .hub_wdata(hub_wdata),
    .hub_srst_n(hub_srst_n)
  );

  // coefficient store
  logic [31:0] hub_coef;

  pvpu_coef_store u_coef_store (
    .clk(clk),
    .scan_en(scan_en),
    .active(active),
    .seq_read(coef_read),
    .seq_addr(coef_addr),
    .apb_ce(coef_apb_ce),
    .apb_we(coef_apb_we),
    .apb_bank(coef_apb_bank),
    .apb_addr(coef_apb_addr),
    .apb_wdata(coef_apb_wdata),
    .apb_rdata(coef_apb_rdata),
    .coef(hub_coef)
  );

  // broadcast strips and partitions
  uop_t [PARTS-1:0] bc_uop;
  logic [PARTS-1:0] part_srst_n;
  logic [PARTS-1:0][31:0] bc_coef;
  logic [PARTS-1:0][ELEM_W*LANES-1:0] bc_wdata;
  logic [PARTS-1:0][ELEM_W*LANES-1:0] part_rdata;
  logic [PARTS-1:0][2*SUM_W-1:0] part_sum;
  logic [PARTS-1:0][EXP_W-1:0] part_exp;
  logic [PARTS-1:0][ELEM_W*LANES-1:0] up_rdata;
  logic [PARTS-1:0][2*SUM_W-1:0] up_sum;
  logic [PARTS-1:0][EXP_W-1:0] up_exp;
  logic [PARTS-1:0] sum_taken;
  logic [PARTS-1:0][63:0] win_in;
  logic [PARTS-1:0][63:0] win_out;
  logic [ELEM_W-1:0] win_wrap;

  // window chain, closed through win_wrap
  assign win_in[0] = {32'b0, win_wrap};
  assign win_in[1] = win_out[0];
  assign win_in[2] = win_out[1];
  assign win_in[3] = win_out[2];

  pvpu_strip u_strip0 (
    .clk(clk),
    .hub_uop(hub_uop[0]),
    .hub_srst_n(hub_srst_n),
    .hub_coef(hub_coef),
    .hub_wdata(hub_wdata),
    .bc_uop(bc_uop[0]),
    .srst_n(part_srst_n[0]),
    .bc_coef(bc_coef[0]),
    .bc_wdata(bc_wdata[0]),
    .part_rdata(part_rdata[0]),
    .part_sum(part_sum[0]),
    .part_exp(part_exp[0]),
    .up_rdata(up_rdata[0]),
    .up_sum(up_sum[0]),
    .up_exp(up_exp[0]),
    .sum_taken(sum_taken[0])
  );

  pvpu_strip u_strip1 (
    .clk(clk),
    .hub_uop(hub_uop[1]),
    .hub_srst_n(hub_srst_n),
    .hub_coef(hub_coef),
    .hub_wdata(hub_wdata),
    .bc_uop(bc_uop[1]),
    .srst_n(part_srst_n[1]),
    .bc_coef(bc_coef[1]),
    .bc_wdata(bc_wdata[1]),
    .part_rdata(part_rdata[1]),
    .part_sum(part_sum[1]),
    .part_exp(part_exp[1]),
    .up_rdata(up_rdata[1]),
    .up_sum(up_sum[1]),
    .up_exp(up_exp[1]),
    .sum_taken(sum_taken[1])
  );

  pvpu_strip u_strip2 (
    .clk(clk),
    .hub_uop(hub_uop[2]),
    .hub_srst_n(hub_srst_n),
    .hub_coef(hub_coef),
    .hub_wdata(hub_wdata),
    .bc_uop(bc_uop[2]),
    .srst_n(part_srst_n[2]),
    .bc_coef(bc_coef[2]),
    .bc_wdata(bc_wdata[2]),
    .part_rdata(part_rdata[2]),
    .part_sum(part_sum[2]),
    .part_exp(part_exp[2]),
    .up_rdata(up_rdata[2]),
    .up_sum(up_sum[2]),
    .up_exp(up_exp[2]),
    .sum_taken(sum_taken[2])
  );

  pvpu_strip u_strip3 (
    .clk(clk),
    .hub_uop(hub_uop[3]),
    .hub_srst_n(hub_srst_n),
    .hub_coef(hub_coef),
    .hub_wdata(hub_wdata),
    .bc_uop(bc_uop[3]),
    .srst_n(part_srst_n[3]),
    .bc_coef(bc_coef[3]),
    .bc_wdata(bc_wdata[3]),
    .part_rdata(part_rdata[3]),
    .part_sum(part_sum[3]),
    .part_exp(part_exp[3]),
    .up_rdata(up_rdata[3]),
    .up_sum(up_sum[3]),
    .up_exp(up_exp[3]),
    .sum_taken(sum_taken[3])
  );

  // scan chains 0 to 7 run through the partitions in order; the flow stitches the top's own
  // flops and the pclk chain
  logic [7:0] scan_link [PARTS+1];

  assign scan_link[0] = scan_in[7:0];
  assign scan_out = {1'b0, scan_link[PARTS]};

  pvpu_part u_part0 (
    .clk(clk),
    .srst_n(part_srst_n[0]),
    .bc_uop(bc_uop[0]),
    .bc_coef(bc_coef[0]),
    .bc_wdata(bc_wdata[0]),
    .up_rdata(part_rdata[0]),
    .up_sum(part_sum[0]),
    .up_exp(part_exp[0]),
    .win_in(win_in[0]),
    .win_out(win_out[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1])
  );

  pvpu_part u_part1 (
    .clk(clk),
    .srst_n(part_srst_n[1]),
    .bc_uop(bc_uop[1]),
    .bc_coef(bc_coef[1]),
    .bc_wdata(bc_wdata[1]),
    .up_rdata(part_rdata[1]),
    .up_sum(part_sum[1]),
    .up_exp(part_exp[1]),
    .win_in(win_in[1]),
    .win_out(win_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2])
  );

  pvpu_part u_part2 (
    .clk(clk),
    .srst_n(part_srst_n[2]),
    .bc_uop(bc_uop[2]),
    .bc_coef(bc_coef[2]),
    .bc_wdata(bc_wdata[2]),
    .up_rdata(part_rdata[2]),
    .up_sum(part_sum[2]),
    .up_exp(part_exp[2]),
    .win_in(win_in[2]),
    .win_out(win_out[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3])
  );

  pvpu_part u_part3 (
    .clk(clk),
    .srst_n(part_srst_n[3]),
    .bc_uop(bc_uop[3]),
    .bc_coef(bc_coef[3]),
    .bc_wdata(bc_wdata[3]),
    .up_rdata(part_rdata[3]),
    .up_sum(part_sum[3]),
    .up_exp(part_exp[3]),
    .win_in(win_in[3]),
    .win_out(win_out[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[4])
  );

  pvpu_win_wrap u_win_wrap (
    .clk(clk),
    .strip_win_op(bc_uop[3].win_op),
    .east_w1(win_out[3][63:32]),
    .wrap(win_wrap)
  );

  // reduction and result FIFO
  logic res_push;
  logic [127:0] res_word;

  pvpu_reduce u_reduce (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .part_exp(up_exp),
    .part_sum(up_sum),
    .part_rdata(up_rdata),
    .sum_taken(sum_taken),
    .exp_load(exp_load),
    .sum_header(sum_header),
    .fir_header(fir_header),
    .dump_mask(dump_mask),
    .dump_tag(dump_tag),
    .dump_sum(dump_sum),
    .dump_block(dump_block),
    .block_exp(block_exp),
    .res_push(res_push),
    .res_word(res_word),
    .last_exp(last_exp),
    .blocks_written(blocks_written)
  );

  assign res_pop = res_valid && res_ready;

  pvpu_fifo #(
    .DEPTH(16),
    .WIDTH(128)
  ) u_res_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(res_push),
    .push_data(res_word),
    .pop(res_pop),
    .head_valid(res_valid),
    .head_data(res_data),
    .count()
  );

endmodule
