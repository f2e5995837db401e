module pvpu_reduce
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // strip registers
  input  logic [PARTS-1:0][EXP_W-1:0] part_exp,
  input  logic [PARTS-1:0][2*SUM_W-1:0] part_sum,
  input  logic [PARTS-1:0][ELEM_W*LANES-1:0] part_rdata,
  input  logic [PARTS-1:0] sum_taken,

  // sequencer
  input  logic exp_load,
  input  logic sum_header,
  input  logic fir_header,
  input  logic [CLUSTER_LANES-1:0] dump_mask,
  input  logic [7:0] dump_tag,
  input  logic dump_sum,
  input  logic [15:0] dump_block,
  output logic [EXP_W-1:0] block_exp,

  // result FIFO
  output logic res_push,
  output logic [127:0] res_word,

  // BEXP register
  output logic [EXP_W-1:0] last_exp,
  output logic [15:0] blocks_written
);

  // block exponent register, H + 11
  // The six comparisons run side by side after the long wires from the strips, and the
  // lowest partition wins a tie, so exactly one is picked.
  logic [PARTS-1:0] pick;
  logic [EXP_W-1:0] exp_min;

  always_comb begin
    pick = '1;
    for (int i = 0; i < PARTS; i++) begin
      for (int j = 0; j < PARTS; j++) begin
        if (j < i && part_exp[j] <= part_exp[i]) begin
          pick[i] = 1'b0;
        end
        if (j > i && part_exp[j] < part_exp[i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    exp_min = '0;
    for (int i = 0; i < PARTS; i++) begin
      exp_min = exp_min | (pick[i] ? part_exp[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (exp_load) begin
      block_exp <= exp_min;
    end
  end

  // block of the words being sent, taken with the exponent
  logic [CLUSTER_LANES-1:0] send_mask;
  logic [7:0] send_tag;
  logic send_sum;
  logic [15:0] send_block;

  always_ff @(posedge clk) begin
    if (exp_load) begin
      send_mask <= dump_mask;
      send_tag <= dump_tag;
      send_sum <= dump_sum;
      send_block <= dump_block;
    end
  end

  // final sum, H + 11 and H + 12
  // The first stage only compresses the four partition sums into sum and carry words, which
  // leaves the long wires from the strips a short path; the carry-propagate add is the second.
  logic [TOTAL_W-1:0] part_i [PARTS];
  logic [TOTAL_W-1:0] part_q [PARTS];
  logic [TOTAL_W-1:0] save_i [2];
  logic [TOTAL_W-1:0] save_q [2];
  logic [TOTAL_W-1:0] total_i;
  logic [TOTAL_W-1:0] total_q;

  for (genvar p = 0; p < PARTS; p++) begin : g_part_sum
    assign part_i[p] = {{(TOTAL_W-SUM_W){part_sum[p][SUM_W-1]}}, part_sum[p][SUM_W-1:0]};
    assign part_q[p] = {{(TOTAL_W-SUM_W){part_sum[p][2*SUM_W-1]}}, part_sum[p][2*SUM_W-1:SUM_W]};
  end

  function automatic logic [2*TOTAL_W-1:0] compress(
    input logic [TOTAL_W-1:0] a,
    input logic [TOTAL_W-1:0] b,
    input logic [TOTAL_W-1:0] c,
    input logic [TOTAL_W-1:0] d
  );
    logic [TOTAL_W-1:0] sum1;
    logic [TOTAL_W-1:0] carry1;
    logic [TOTAL_W-1:0] sum2;
    logic [TOTAL_W-1:0] carry2;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    return {carry2, sum2};
  endfunction

  // Each stage of the final sum takes a new value only one edge after the strips take new sums.
  logic total_enable;
  logic save_clk;
  logic total_clk;

  always_ff @(posedge clk) begin
    total_enable <= |sum_taken;
  end

  pvpu_clock_gate u_save_gate (
    .clk,
    .enable(|sum_taken),
    .scan_enable(scan_en),
    .gated_clk(save_clk)
  );

  pvpu_clock_gate u_total_gate (
    .clk,
    .enable(total_enable),
    .scan_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge save_clk) begin
    {save_i[1], save_i[0]} <= compress(part_i[0], part_i[1], part_i[2], part_i[3]);
    {save_q[1], save_q[0]} <= compress(part_q[0], part_q[1], part_q[2], part_q[3]);
  end

  // The carry-propagate add is a Kogge-Stone prefix network written out, because synthesis
  // builds a plain 44-bit add as a ripple of about 26 levels that uses the whole period.
  function automatic logic [TOTAL_W-1:0] prefix_add(
    input logic [TOTAL_W-1:0] a,
    input logic [TOTAL_W-1:0] b
  );
    logic [TOTAL_W-1:0] propagate;
    logic [TOTAL_W-1:0] group_generate;
    logic [TOTAL_W-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < TOTAL_W; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return propagate ^ (group_generate << 1);
  endfunction

  always_ff @(posedge total_clk) begin
    total_i <= prefix_add(save_i[0], save_i[1]);
    total_q <= prefix_add(save_q[0], save_q[1]);
  end

  // result words
  // A FIR block sends its header as the strips capture the read-out, then one data word of
  // each partition. A SUM block sends its header with the final sum and the sum after it.
  logic [127:0] header;
  logic [PARTS-1:0] data_step;
  logic sum_step;
  logic [127:0] data_word;
  logic [127:0] sum_word;

  always_comb begin
    header = '0;
    header[EXP_W-1:0] = block_exp;
    header[8] = send_sum;
    header[31:16] = send_block;
    header[39:32] = send_tag;
  end

  always_comb begin
    data_word = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int j = 0; j < LANES; j++) begin
        if (data_step[p] && send_mask[LANES*p + j]) begin
          data_word[ELEM_W*j +: ELEM_W] = part_rdata[p][ELEM_W*j +: ELEM_W];
        end
      end
    end
  end

  assign sum_word[63:0] = {{(64-TOTAL_W){total_i[TOTAL_W-1]}}, total_i};
  assign sum_word[127:64] = {{(64-TOTAL_W){total_q[TOTAL_W-1]}}, total_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_step <= '0;
      sum_step <= 1'b0;
    end else begin
      data_step <= {data_step[PARTS-2:0], fir_header};
      sum_step <= sum_header;
    end
  end

  assign res_push = fir_header || sum_header || (data_step != '0) || sum_step;

  always_comb begin
    if (fir_header || sum_header) begin
      res_word = header;
    end else if (sum_step) begin
      res_word = sum_word;
    end else begin
      res_word = data_word;
    end
  end

  // BEXP, updated with the last word of each block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_exp <= '0;
      blocks_written <= '0;
    end else if (data_step[PARTS-1] || sum_step) begin
      last_exp <= block_exp;
      blocks_written <= send_block + 1'b1;
    end
  end

endmodule
