module pvpu_coef_macro (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro's clock pin draws energy at every edge and the macro does nothing while ce is low,
  // so its clock runs only in the cycles that access it.
  logic ram_clk;

  pvpu_clock_gate u_ram_gate (
    .clk,
    .enable(ce),
    .scan_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
