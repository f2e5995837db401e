module pvpu_rf_macro
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [RF_AW-1:0] read_address,
  output logic [RF_WORD-1:0] read_data,
  input  logic write_enable,
  input  logic [RF_AW-1:0] write_address,
  input  logic [RF_WORD-1:0] write_data,
  input  logic [RF_WORD-1:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rdata_out(read_data),
    .wclk(clk),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
