module pvpu_apb (
  input  logic pclk,
  input  logic rst_n,

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // core status
  input  logic core_rst_n,
  input  logic reset_note,
  output logic reset_note_ack,

  // handshake
  input  logic idle,
  input  logic done,
  input  logic resp_err,
  input  logic [31:0] resp_rdata,
  output logic start,
  output logic [9:0] start_addr
);

  localparam logic [31:0] ID_VALUE = 32'h5056_0001;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] SCRATCH_WORD = 10'h002;
  localparam logic [9:0] CTRL_WORD = 10'h004;
  localparam logic [9:0] ERROR_WORD = 10'h006;

  // core reset, seen in pclk
  logic core_rst_seen_n;
  logic reset_note_seen;

  pvpu_sync u_core_in_reset_sync (
    .clk(pclk),
    .data_in(core_rst_n),
    .data_out(core_rst_seen_n)
  );

  pvpu_sync u_reset_note_sync (
    .clk(pclk),
    .data_in(reset_note),
    .data_out(reset_note_seen)
  );

  always_ff @(posedge pclk) begin
    reset_note_ack <= reset_note_seen;
  end

  // decode
  logic [9:0] word;
  logic is_id;
  logic is_status;
  logic is_scratch;
  logic is_local;
  logic is_core;
  logic complete;
  logic waiting;
  logic core_reset_flag;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  assign word = paddr[11:2];
  assign start_addr = word;
  assign is_id = (word == ID_WORD);
  assign is_status = (word == STATUS_WORD);
  assign is_scratch = (word == SCRATCH_WORD);
  assign is_local = is_id || is_status || is_scratch;
  assign is_core = word[9] || ((word >= CTRL_WORD) && (word <= ERROR_WORD));
  assign complete = psel && penable && pready;

  always_comb begin
    local_rdata = '0;
    if (!pwrite) begin
      if (is_id) begin
        local_rdata = ID_VALUE;
      end
      if (is_status) begin
        local_rdata[0] = core_reset_flag;
        local_rdata[1] = !core_rst_seen_n;
      end
      if (is_scratch) begin
        local_rdata = scratch;
      end
    end
  end

  // A core-domain transfer starts its request as soon as the handshake is idle, which may be
  // in the setup phase. In reset no request starts.
  assign start = rst_n && psel && is_core && !waiting && !pready && idle;

  // transfer
  // Registers of this domain answer at the setup edge, so pready is high in the first access
  // cycle. A setup phase that fell in the last cycles of an APB reset is answered one cycle
  // later. A core-domain transfer waits for done, which the handshake also gives, with an error
  // and zero data, when a common-reset exchange drops its request.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      waiting <= 1'b0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (waiting) begin
      if (done) begin
        pready <= 1'b1;
        pslverr <= resp_err;
        prdata <= resp_rdata;
        waiting <= 1'b0;
      end
    end else if (start) begin
      waiting <= 1'b1;
    end else if (psel && !is_core) begin
      pready <= 1'b1;
      pslverr <= !is_local;
      prdata <= local_rdata;
    end
  end

  // local registers, written as the transfer completes
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (complete && pwrite && is_scratch) begin
      scratch <= pwdata;
    end
  end

  // STATUS.CORE_RESET
  // The core side's reset note sets the flag, also during an APB reset. An APB reset clears the
  // flag only until a note arrives, and noted keeps that for the rest of the APB reset, so a
  // core reset that falls in an APB reset leaves the flag set whichever reset ends first.
  logic noted;

  always_ff @(posedge pclk) begin
    if (rst_n) begin
      noted <= 1'b0;
    end else if (reset_note_seen) begin
      noted <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset_note_seen) begin
      core_reset_flag <= 1'b1;
    end else if (!rst_n && !noted) begin
      core_reset_flag <= 1'b0;
    end else if (complete && pwrite && is_status && pwdata[0]) begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
