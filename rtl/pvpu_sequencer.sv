module pvpu_sequencer
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // sample port and FIFO
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [3:0] smp_count,
  input  logic smp_head_valid,
  input  logic [ELEM_W*LANES-1:0] smp_head,
  output logic smp_pop,

  // operation decode
  input  logic op_loaded,
  input  logic op_sum,
  input  logic [7:0] op_taps,
  input  logic [7:0] op_base,
  input  logic [CLUSTER_LANES-1:0] op_mask,
  input  logic [7:0] op_tag,
  input  logic op_take_legal,
  output logic op_ready_enable,
  output logic op_take_allowed,
  output logic op_block_start,

  // coefficient store
  output logic coef_read,
  output logic [COEF_AW-1:0] coef_addr,
  output logic swap_allowed,

  // results
  input  logic res_pop,
  input  logic [EXP_W-1:0] block_exp,
  output logic exp_load,
  output logic sum_header,
  output logic fir_header,
  output logic [CLUSTER_LANES-1:0] dump_mask,
  output logic [7:0] dump_tag,
  output logic dump_sum,
  output logic [15:0] dump_block,

  // hub registers, edge 3
  output uop_t [PARTS-1:0] hub_uop,
  output logic [ELEM_W*LANES-1:0] hub_wdata,
  output logic hub_srst_n
);

  localparam int SAMPLE_DEPTH = 8;
  localparam int RESULT_DEPTH = 16;
  localparam int FIR_WORDS = 5;
  localparam int SUM_WORDS = 2;
  localparam int RING_AHEAD = 4;
  localparam logic [RF_AW-1:0] RESULT_ADDRESS = RF_AW'(RF_DEPTH - 1);

  // reset pipeline to the partitions
  always_ff @(posedge clk) begin
    hub_srst_n <= rst_n;
  end

  // register-file clear
  // The count starts at -3, so the first of the 256 writes is issued 4 cycles after reset,
  // once the partitions have left it.
  logic [8:0] clear_count;
  logic clear_done;
  logic clear_done_next;
  logic clear_write;

  assign clear_write = !clear_done && !clear_count[8];
  assign clear_done_next = clear_done || (clear_count == 9'h0ff);
  assign op_ready_enable = clear_done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'h1fd;
      clear_done <= 1'b0;
    end else begin
      clear_count <= clear_done ? clear_count : clear_count + 1'b1;
      clear_done <= clear_done_next;
    end
  end

  // sample port
  logic [3:0] smp_count_next;

  assign smp_count_next = smp_count + 4'(smp_valid && smp_ready) - 4'(smp_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= clear_done_next && (smp_count_next < 4'(SAMPLE_DEPTH));
    end
  end

  // block loop
  logic block_run;
  logic block_drain;
  logic [7:0] step;
  logic [COEF_AW-1:0] coef_next;
  logic [RF_AW-1:0] read_group;
  logic [4:0] block_cycles;
  logic [RF_AW-1:0] next_group;
  logic [2:0] groups_ahead;
  logic group_last_edge;
  logic [4:0] free_words;

  logic last_step;
  logic [4:0] block_words;
  logic room;
  logic accum_free;
  logic group_ready;
  logic step_issue;
  logic start_issue;
  logic finish_issue;
  logic dump_issue;

  assign last_step = (step == op_taps);
  assign block_words = op_sum ? 5'(SUM_WORDS) : 5'(FIR_WORDS);
  assign room = free_words >= block_words;
  assign accum_free = !block_run && (!block_drain || block_cycles[4]);
  assign group_ready = groups_ahead > 3'(group_last_edge);
  assign step_issue = block_run && (!last_step || room);
  assign start_issue = op_loaded && accum_free && group_ready && ((op_taps != '0) || room);
  assign finish_issue = (step_issue && last_step) || (start_issue && (op_taps == '0));
  assign dump_issue = block_drain && block_cycles[4];

  assign op_take_allowed = !block_run || (step_issue && last_step);
  assign op_block_start = start_issue;
  assign swap_allowed = op_take_legal || (!op_loaded && !block_run);

  // Blocks shorter than 16 steps wait for block_cycles to saturate, which keeps dumps at
  // least 16 cycles apart for the exponent loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_run <= 1'b0;
      block_drain <= 1'b0;
      block_cycles <= 5'd16;
      next_group <= '0;
    end else begin
      block_run <= start_issue ? (op_taps != '0) : (block_run && !(step_issue && last_step));
      block_drain <= finish_issue || (block_drain && !dump_issue);
      block_cycles <= start_issue ? 5'd1 : (block_cycles[4] ? block_cycles : block_cycles + 1'b1);
      next_group <= next_group + RF_AW'(start_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (start_issue) begin
      step <= 8'd1;
      coef_next <= op_base + 1'b1;
      read_group <= next_group - 1'b1;
    end else if (step_issue) begin
      step <= step + 1'b1;
      coef_next <= coef_next + 1'b1;
      read_group <= (step[3:0] == 4'd0) ? read_group - 1'b1 : read_group;
    end
  end

  // result FIFO room
  // Words are reserved at the last step of a block and freed as the consumer takes them.
  // Both outcomes of the reservation are formed ahead, so the late issue decision only selects.
  logic [4:0] free_kept;
  logic [4:0] free_taken;

  assign free_kept = free_words + 5'(res_pop);
  assign free_taken = free_kept - block_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words <= 5'(RESULT_DEPTH);
    end else begin
      free_words <= finish_issue ? free_taken : free_kept;
    end
  end

  // coefficient of the step
  assign coef_read = start_issue || step_issue;
  assign coef_addr = block_run ? coef_next : op_base;

  // window loads, W0 from group g and W1 from group g - 1 in the other bank
  logic window_load;
  logic [RF_AW-1:0] load_group;
  logic [RF_AW-2:0] group_address;
  logic [RF_AW-2:0] w1_address;

  assign window_load = start_issue || (step_issue && (step[3:0] == 4'd0));
  assign load_group = block_run ? read_group : next_group;
  assign group_address = load_group[RF_AW-1:1];
  assign w1_address = load_group[0] ? group_address : group_address - 1'b1;

  // finished and dumped blocks
  logic [CLUSTER_LANES-1:0] finish_mask;
  logic [7:0] finish_tag;
  logic finish_sum;

  always_ff @(posedge clk) begin
    if (finish_issue) begin
      finish_mask <= op_mask;
      finish_tag <= op_tag;
      finish_sum <= op_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_issue) begin
      dump_mask <= finish_mask;
      dump_tag <= finish_tag;
      dump_sum <= finish_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_block <= 16'hffff;
    end else if (dump_issue) begin
      dump_block <= dump_block + 1'b1;
    end
  end

  // exponent loop, counted from the dump at the hub
  logic [3:0] since_dump;
  logic writeback_issue;
  logic readout_due;
  logic readout_pending;
  logic readout_issue;

  assign exp_load = (since_dump == 4'd10);
  assign sum_header = (since_dump == 4'd11) && dump_sum;
  assign readout_due = (since_dump == 4'd12) && !dump_sum;
  assign readout_issue = readout_pending && !window_load;

  // The writeback slot is decoded a cycle early, since the sample writes that yield to it
  // also pop the sample FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_dump <= 4'd15;
      writeback_issue <= 1'b0;
      readout_pending <= 1'b0;
    end else begin
      since_dump <= dump_issue ? 4'd0 : ((since_dump == 4'd15) ? since_dump : since_dump + 1'b1);
      writeback_issue <= (since_dump == 4'd10) && !dump_sum;
      readout_pending <= readout_due || (readout_pending && !readout_issue);
    end
  end

  // sample ring writes, word w of a group into partition w
  // groups_ahead counts the complete groups from the next block on. A group finished at the
  // last edge is not yet counted for a start, which keeps its first read two cycles after
  // its last write.
  logic [RF_AW-1:0] write_group;
  logic [1:0] write_word;
  logic group_complete;
  logic ring_room;
  logic sample_issue;
  logic [RF_AW-1:0] sample_address;

  assign ring_room = groups_ahead < 3'(RING_AHEAD);
  assign sample_issue = clear_done && !writeback_issue && smp_head_valid && ring_room;
  assign sample_address = {1'b0, write_group[RF_AW-1:1]};
  assign group_complete = sample_issue && (write_word == 2'd3);
  assign smp_pop = sample_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_group <= '0;
      write_word <= '0;
      groups_ahead <= '0;
      group_last_edge <= 1'b0;
    end else begin
      write_word <= write_word + 2'(sample_issue);
      write_group <= write_group + RF_AW'(group_complete);
      groups_ahead <= groups_ahead + 3'(group_complete) - 3'(start_issue);
      group_last_edge <= group_complete;
    end
  end

  // hub micro-op register
  logic [1:0] hub_rd_en;
  logic [RF_AW-1:0] hub_rd_addr0;
  logic [RF_AW-1:0] hub_rd_addr1;
  win_op_e hub_win_op;
  logic hub_win_swap;
  mac_op_e hub_mac_op;
  logic hub_dump;
  logic [CLUSTER_LANES-1:0] hub_lane_en;
  logic [PARTS-1:0] hub_wr_en;
  logic hub_wr_bank;
  logic [RF_AW-1:0] hub_wr_addr;
  logic hub_wr_src;
  logic [CLUSTER_LANES-1:0] hub_wr_lanes;
  logic [EXP_W-1:0] hub_exp;
  logic hub_rdo_en;
  logic hub_rdo_bank;
  logic [PARTS-1:0] wr_en_next;

  for (genvar p = 0; p < PARTS; p++) begin : g_write_enable
    assign wr_en_next[p] = clear_write
                        || (writeback_issue && (dump_mask[LANES*p +: LANES] != '0))
                        || (sample_issue && (write_word == 2'(p)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_rd_en <= '0;
      hub_win_op <= WIN_HOLD;
      hub_mac_op <= MAC_HOLD;
      hub_dump <= 1'b0;
      hub_wr_en <= '0;
      hub_rdo_en <= 1'b0;
    end else begin
      hub_rd_en <= window_load ? 2'b11 : (readout_issue ? {dump_block[0], !dump_block[0]} : 2'b00);
      hub_win_op <= window_load ? WIN_SLIDING : (step_issue ? WIN_SHIFT : WIN_HOLD);
      hub_mac_op <= start_issue ? MAC_START : (step_issue ? MAC_ACCUMULATE : MAC_HOLD);
      hub_dump <= dump_issue;
      hub_wr_en <= wr_en_next;
      hub_rdo_en <= readout_issue;
    end
  end

  always_ff @(posedge clk) begin
    hub_rd_addr0 <= window_load ? {1'b0, group_address} : RESULT_ADDRESS;
    hub_rd_addr1 <= window_load ? {1'b0, w1_address} : RESULT_ADDRESS;
    hub_win_swap <= load_group[0];
    hub_lane_en <= finish_mask;
    hub_wr_bank <= clear_write ? clear_count[7] : (writeback_issue ? dump_block[0] : write_group[0]);
    hub_wr_addr <= clear_write ? clear_count[6:0] : (writeback_issue ? RESULT_ADDRESS : sample_address);
    hub_wr_src <= writeback_issue ? WR_SRC_SCALER : WR_SRC_SAMPLE;
    hub_wr_lanes <= writeback_issue ? dump_mask : '1;
    hub_exp <= block_exp;
    hub_rdo_bank <= dump_block[0];
  end

  // The sample word travels with its micro-op, and the register-file clear writes zeros.
  always_ff @(posedge clk) begin
    hub_wdata <= sample_issue ? smp_head : '0;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_uop
    assign hub_uop[p].rd_en = hub_rd_en;
    assign hub_uop[p].rd_addr0 = hub_rd_addr0;
    assign hub_uop[p].rd_addr1 = hub_rd_addr1;
    assign hub_uop[p].win_op = hub_win_op;
    assign hub_uop[p].win_swap = hub_win_swap;
    assign hub_uop[p].mac_op = hub_mac_op;
    assign hub_uop[p].dump = hub_dump;
    assign hub_uop[p].lane_en = hub_lane_en[LANES*p +: LANES];
    assign hub_uop[p].wr_en = hub_wr_en[p];
    assign hub_uop[p].wr_bank = hub_wr_bank;
    assign hub_uop[p].wr_addr = hub_wr_addr;
    assign hub_uop[p].wr_src = hub_wr_src;
    assign hub_uop[p].wr_lanes = hub_wr_lanes[LANES*p +: LANES];
    assign hub_uop[p].exp = hub_exp;
    assign hub_uop[p].rdo_en = hub_rdo_en;
    assign hub_uop[p].rdo_bank = hub_rdo_bank;
  end

  // FIR header, sent as the strips take the read-out, five edges after its micro-op
  logic [3:0] rdo_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_delay <= '0;
    end else begin
      rdo_delay <= {rdo_delay[2:0], hub_rdo_en};
    end
  end

  assign fir_header = rdo_delay[3];

endmodule
