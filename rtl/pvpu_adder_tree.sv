module pvpu_adder_tree
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic pair_enable,
  input  logic total_enable,
  input  logic [LANES-1:0][ACC_W-1:0] dump_i,
  input  logic [LANES-1:0][ACC_W-1:0] dump_q,
  output logic [SUM_W-1:0] sum_i,
  output logic [SUM_W-1:0] sum_q
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic [ACC_W:0] pair_i [PAIRS];
  logic [ACC_W:0] pair_q [PAIRS];
  logic pair_clk;
  logic total_clk;

  pvpu_clock_gate u_pair_gate (
    .clk,
    .enable(pair_enable),
    .scan_enable(scan_en),
    .gated_clk(pair_clk)
  );

  pvpu_clock_gate u_total_gate (
    .clk,
    .enable(total_enable),
    .scan_enable(scan_en),
    .gated_clk(total_clk)
  );

  // pair sums, P+6
  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    if (2*m + 1 < LANES) begin : g_two
      always_ff @(posedge pair_clk) begin
        pair_i[m] <= {dump_i[2*m][ACC_W-1], dump_i[2*m]} + {dump_i[2*m+1][ACC_W-1], dump_i[2*m+1]};
        pair_q[m] <= {dump_q[2*m][ACC_W-1], dump_q[2*m]} + {dump_q[2*m+1][ACC_W-1], dump_q[2*m+1]};
      end
    end else begin : g_one
      always_ff @(posedge pair_clk) begin
        pair_i[m] <= {dump_i[2*m][ACC_W-1], dump_i[2*m]};
        pair_q[m] <= {dump_q[2*m][ACC_W-1], dump_q[2*m]};
      end
    end
  end

  // partition sum, P+7
  logic [SUM_W-1:0] total_i;
  logic [SUM_W-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int m = 0; m < PAIRS; m++) begin
      total_i = total_i + {pair_i[m][ACC_W], pair_i[m]};
      total_q = total_q + {pair_q[m][ACC_W], pair_q[m]};
    end
  end

  always_ff @(posedge total_clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
