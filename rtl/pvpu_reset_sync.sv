module pvpu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // assertion and release both pass the two stages, so no flop sees the raw edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test-mode bypass
  // The bypass is built from kit cells and kept through synthesis. Left to synthesis, it was
  // merged into one cell with a redundant term that keeps the raw reset in the functional cone.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage2),
    .Y(rst_out_n)
  );

endmodule
