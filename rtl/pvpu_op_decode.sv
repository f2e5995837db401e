module pvpu_op_decode (
  input  logic clk,
  input  logic rst_n,

  // operation port
  input  logic op_valid,
  input  logic [63:0] op_data,
  output logic op_ready,

  // sequencer
  input  logic ready_enable,
  input  logic take_allowed,
  input  logic block_start,
  output logic loaded,
  output logic sum_kind,
  output logic [7:0] taps,
  output logic [7:0] base,
  output logic [15:0] mask,
  output logic [7:0] tag,
  output logic take_legal,
  output logic opcode_error
);

  // operation register, edge 1
  // It loads while empty, so op_valid reaches only the full flag and op_ready.
  logic full;
  logic full_next;
  logic [57:0] word;
  logic take;
  logic legal;

  assign take = full && !loaded && take_allowed;
  assign legal = (word[1:0] == 2'd1) || (word[1:0] == 2'd2);
  assign take_legal = take && legal;
  assign opcode_error = take && !legal;
  assign full_next = (op_valid && op_ready) || (full && !take);

  always_ff @(posedge clk) begin
    if (op_ready) begin
      word <= op_data[57:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      full <= full_next;
      op_ready <= ready_enable && !full_next;
    end
  end

  // decode, edge 2
  logic [15:0] blocks_left;

  always_ff @(posedge clk) begin
    if (take_legal) begin
      sum_kind <= word[1];
      taps <= word[9:2];
      base <= word[17:10];
      mask <= word[49:34];
      tag <= word[57:50];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (take_legal) begin
      loaded <= 1'b1;
    end else if (block_start && (blocks_left == '0)) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_legal) begin
      blocks_left <= word[33:18];
    end else if (block_start) begin
      blocks_left <= blocks_left - 1'b1;
    end
  end

endmodule
