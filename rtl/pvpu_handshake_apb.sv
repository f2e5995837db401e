module pvpu_handshake_apb (
  input  logic pclk,

  // APB side
  input  logic start,
  input  logic start_write,
  input  logic [9:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic idle,
  output logic done,

  // to the core side, held while req is high
  output logic req,
  output logic req_write,
  output logic [9:0] req_addr,
  output logic [31:0] req_wdata,

  // from the core side
  input  logic ack,
  input  logic resp_err,
  input  logic [31:0] resp_rdata,
  input  logic common_req,
  output logic common_ack,

  // answer to the APB side, valid while done is high
  output logic done_err,
  output logic [31:0] done_rdata
);

  logic ack_seen;
  logic common_seen;
  logic hold;
  logic dropped;

  pvpu_sync u_ack_sync (
    .clk(pclk),
    .data_in(ack),
    .data_out(ack_seen)
  );

  pvpu_sync u_common_req_sync (
    .clk(pclk),
    .data_in(common_req),
    .data_out(common_seen)
  );

  // common reset
  // This half is held from the core's request until its own acknowledge has fallen, and the
  // core side is released only after that.
  always_ff @(posedge pclk) begin
    common_ack <= common_seen;
  end

  assign hold = common_seen || common_ack;

  // four-phase request
  // Only a common reset clears req. An APB reset alone lets a request in flight finish,
  // so the core carries it out exactly once or not at all.
  // The core side sees the APB reset through two clk stages, so a common reset can begin after
  // this side has left its reset and started a request. The core side holds from the moment it
  // raises common_req and has not carried that request out, unless it refused it in its own
  // reset, so the request is dropped and its transfer ends with an error and zero data.
  assign idle = !hold && !req && !ack_seen;
  assign dropped = hold && req;
  assign done = (!hold && req && ack_seen) || dropped;
  assign done_err = resp_err || dropped;
  assign done_rdata = dropped ? '0 : resp_rdata;

  always_ff @(posedge pclk) begin
    if (hold) begin
      req <= 1'b0;
    end else if (done) begin
      req <= 1'b0;
    end else if (start && idle) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start && idle) begin
      req_write <= start_write;
      req_addr <= start_addr;
      req_wdata <= start_wdata;
    end
  end

endmodule
