module pvpu_coef_store (
  input  logic clk,
  input  logic scan_en,
  input  logic active,
  input  logic seq_read,
  input  logic [7:0] seq_addr,
  input  logic apb_ce,
  input  logic apb_we,
  input  logic apb_bank,
  input  logic [7:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic [31:0] coef
);

  // The sequencer owns the port of the active bank and the APB side that of the shadow
  // bank, so the two never meet on one macro.
  logic [1:0] ce;
  logic [1:0] we;
  logic [7:0] addr [2];
  logic [31:0] rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic sequencer_port;

    assign sequencer_port = (active == 1'(b));
    assign ce[b] = sequencer_port ? seq_read : (apb_ce && (apb_bank == 1'(b)));
    assign we[b] = !sequencer_port && apb_we;
    assign addr[b] = sequencer_port ? seq_addr : apb_addr;
  end

  // banks
  pvpu_coef_macro u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce[0]),
    .we(we[0]),
    .addr(addr[0]),
    .wdata(apb_wdata),
    .rdata(rdata[0])
  );

  pvpu_coef_macro u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce[1]),
    .we(we[1]),
    .addr(addr[1]),
    .wdata(apb_wdata),
    .rdata(rdata[1])
  );

  assign apb_rdata = apb_bank ? rdata[1] : rdata[0];

  // hub coefficient register, edge 4
  // A swap may change the active bank at the read edge, so the bank read is kept for the select.
  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= active;
    coef <= read_bank ? rdata[1] : rdata[0];
  end

endmodule
