module pvpu_win_wrap
  import pvpu_pkg::*;
(
  input  logic clk,
  input  win_op_e strip_win_op,
  input  logic [ELEM_W-1:0] east_w1,
  output logic [ELEM_W-1:0] wrap
);

  // The strip register is the micro-op's P - 1, so two more stages bring the load to P + 2,
  // the edge at which the window registers of the partitions load.
  logic load_p;
  logic load_p1;

  always_ff @(posedge clk) begin
    load_p <= (strip_win_op == WIN_SLIDING) || (strip_win_op == WIN_SHIFT);
    load_p1 <= load_p;
  end

  always_ff @(posedge clk) begin
    if (load_p1) begin
      wrap <= east_w1;
    end
  end

endmodule
