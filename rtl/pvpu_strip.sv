module pvpu_strip
  import pvpu_pkg::*;
(
  input  logic clk,

  // from the hub
  input  uop_t hub_uop,
  input  logic hub_srst_n,
  input  logic [31:0] hub_coef,
  input  logic [ELEM_W*LANES-1:0] hub_wdata,

  // to the partition
  output uop_t bc_uop,
  output logic srst_n,
  output logic [31:0] bc_coef,
  output logic [ELEM_W*LANES-1:0] bc_wdata,

  // from the partition
  input  logic [ELEM_W*LANES-1:0] part_rdata,
  input  logic [2*SUM_W-1:0] part_sum,
  input  logic [EXP_W-1:0] part_exp,

  // to the hub
  output logic [ELEM_W*LANES-1:0] up_rdata,
  output logic [2*SUM_W-1:0] up_sum,
  output logic [EXP_W-1:0] up_exp,
  output logic sum_taken
);

  // broadcast, edge 4 for the micro-op and its sample word, edge 5 for the coefficient
  always_ff @(posedge clk) begin
    bc_uop <= hub_uop;
    srst_n <= hub_srst_n;
    bc_wdata <= hub_wdata;
    bc_coef <= hub_coef;
  end

  // up path, H + 10 of the exponent loop
  // The partition holds up_rdata between read-outs, so the copy here stays valid while the
  // hub sends it.
  always_ff @(posedge clk) begin
    up_sum <= part_sum;
    up_exp <= part_exp;
    up_rdata <= part_rdata;
  end

  // The partition's sum registers change only at the seventh edge after a dump reaches it, and the
  // copy here at the eighth. This copy of the dump bit tells the final reduction when its operands
  // change. It has no reset, since an extra load there only takes the value that is already held.
  logic [8:0] dump_step;

  always_ff @(posedge clk) begin
    dump_step <= {dump_step[7:0], bc_uop.dump};
  end

  assign sum_taken = dump_step[8];

endmodule
