module pvpu_core_regs (
  input  logic clk,
  input  logic rst_n,

  // handshake
  input  logic access,
  input  logic busy,
  input  logic req_write,
  input  logic [9:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic slow,
  output logic result_err,
  output logic [31:0] result_rdata,

  // sequencer
  input  logic swap_allowed,
  input  logic opcode_error,
  output logic active,

  // BEXP
  input  logic [5:0] last_exp,
  input  logic [15:0] blocks_written,

  // shadow port of the coefficient store
  output logic coef_ce,
  output logic coef_we,
  output logic coef_bank,
  output logic [7:0] coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata
);

  localparam logic [9:0] CTRL_WORD = 10'h004;
  localparam logic [9:0] BEXP_WORD = 10'h005;
  localparam logic [9:0] ERROR_WORD = 10'h006;

  // decode
  // The request is carried out in the cycle of access; a coefficient read returns its word
  // in the next cycle (busy), whatever the active bank has become by then.
  logic is_coef;
  logic is_ctrl;
  logic is_bexp;
  logic is_error;
  logic shadow;
  logic refuse;
  logic [31:0] register_rdata;

  assign is_coef = req_addr[9];
  assign is_ctrl = (req_addr == CTRL_WORD);
  assign is_bexp = (req_addr == BEXP_WORD);
  assign is_error = (req_addr == ERROR_WORD);
  assign shadow = (req_addr[8] != active);
  assign refuse = !rst_n || (is_coef && !shadow) || !(is_coef || is_ctrl || is_bexp || is_error);
  assign slow = is_coef && !req_write && !refuse;

  assign coef_ce = access && is_coef && !refuse;
  assign coef_we = req_write;
  assign coef_bank = req_addr[8];
  assign coef_addr = req_addr[7:0];
  assign coef_wdata = req_wdata;

  // control, swap at operation boundaries
  logic swap_pending;
  logic swap_request;
  logic swap_now;
  logic opcode_flag;
  logic opcode_clear;

  assign swap_request = access && !refuse && is_ctrl && req_write && req_wdata[0];
  assign swap_now = swap_pending && swap_allowed;
  assign opcode_clear = access && !refuse && is_error && req_write && req_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      swap_pending <= 1'b0;
      opcode_flag <= 1'b0;
    end else begin
      active <= active ^ swap_now;
      swap_pending <= swap_request || (swap_pending && !swap_now);
      opcode_flag <= opcode_error || (opcode_flag && !opcode_clear);
    end
  end

  // response
  always_comb begin
    register_rdata = '0;
    if (!req_write && !refuse) begin
      if (is_ctrl) begin
        register_rdata[0] = swap_pending;
        register_rdata[4] = active;
      end
      if (is_bexp) begin
        register_rdata[5:0] = last_exp;
        register_rdata[31:16] = blocks_written;
      end
      if (is_error) begin
        register_rdata[0] = opcode_flag;
      end
    end
  end

  assign result_err = busy ? 1'b0 : refuse;
  assign result_rdata = busy ? coef_rdata : register_rdata;

endmodule
