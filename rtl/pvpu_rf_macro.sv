module pvpu_rf_macro
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [RF_AW-1:0] read_address,
  output logic [RF_WORD-1:0] read_data,
  input  logic write_enable,
  input  logic [RF_AW-1:0] write_address,
  input  logic [RF_WORD-1:0] write_data,
  input  logic [RF_WORD-1:0] write_mask
);

  // The macro's clock pins draw energy at every edge, and read data is held while ren_in is low,
  // so each port's clock runs only in the cycles that access it.
  logic read_clk;
  logic write_clk;

  pvpu_clock_gate u_read_gate (
    .clk,
    .enable(read_enable),
    .scan_enable(scan_en),
    .gated_clk(read_clk)
  );

  pvpu_clock_gate u_write_gate (
    .clk,
    .enable(write_enable),
    .scan_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rdata_out(read_data),
    .wclk(write_clk),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
