module pvpu_handshake_core (
  input  logic clk,
  input  logic core_rst_n,

  // from the APB side
  input  logic apb_rst_n,
  input  logic req,
  input  logic common_ack,
  input  logic reset_note_ack,
  output logic ack,
  output logic common_req,
  output logic reset_note,

  // core registers
  input  logic slow,
  input  logic result_err,
  input  logic [31:0] result_rdata,
  output logic access,
  output logic busy,

  // response, held while ack is high
  output logic resp_err,
  output logic [31:0] resp_rdata
);

  logic req_seen;
  logic apb_rst_seen_n;
  logic common_ack_seen;
  logic reset_note_ack_seen;
  logic hold;
  logic finish;

  pvpu_sync u_req_sync (
    .clk(clk),
    .data_in(req),
    .data_out(req_seen)
  );

  pvpu_sync u_apb_reset_sync (
    .clk(clk),
    .data_in(apb_rst_n),
    .data_out(apb_rst_seen_n)
  );

  pvpu_sync u_common_ack_sync (
    .clk(clk),
    .data_in(common_ack),
    .data_out(common_ack_seen)
  );

  pvpu_sync u_reset_note_ack_sync (
    .clk(clk),
    .data_in(reset_note_ack),
    .data_out(reset_note_ack_seen)
  );

  // core reset note for STATUS.CORE_RESET
  // A core reset may be shorter than one pclk cycle, so the note is held until the APB side
  // acknowledges it.
  always_ff @(posedge clk) begin
    reset_note <= !core_rst_n || (reset_note && !reset_note_ack_seen);
  end

  // common reset
  // The request is held until the APB side acknowledges, so a common reset too short for
  // pclk still resets both halves. The APB reset reaches this side two clk cycles late, so a
  // core reset whose synchronized edge comes up to two cycles after the APB side has left its
  // reset also starts the exchange. The APB side then ends the transfer whose request the
  // exchange drops with an error.
  always_ff @(posedge clk) begin
    common_req <= (!core_rst_n && !apb_rst_seen_n) || (common_req && !common_ack_seen);
  end

  assign hold = common_req || common_ack_seen;

  // four-phase acknowledge
  // A core reset alone does not touch these flops, so a request is still answered and one
  // already carried out completes.
  assign access = req_seen && !ack && !busy && !hold;
  assign finish = ((access && !slow) || busy) && !hold;

  always_ff @(posedge clk) begin
    if (hold) begin
      ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      ack <= finish || (ack && req_seen);
      busy <= access && slow;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      resp_err <= result_err;
      resp_rdata <= result_rdata;
    end
  end

endmodule
