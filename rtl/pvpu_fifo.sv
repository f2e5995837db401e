module pvpu_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // The oldest word waits in the head register, which drives the port directly, so the
  // storage holds one word fewer than the depth.
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam int FILL_W = $clog2(SLOTS + 1);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [POINTER_W-1:0] next_slot(input logic [POINTER_W-1:0] slot_index);
    return (slot_index == POINTER_W'(SLOTS - 1)) ? '0 : slot_index + 1'b1;
  endfunction

  logic [WIDTH-1:0] storage [SLOTS];
  logic [SLOTS-1:0] slot_push;
  logic [POINTER_W-1:0] write_slot;
  logic [POINTER_W-1:0] read_slot;
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_up;
  logic [FILL_W-1:0] fill_down;
  logic [WIDTH-1:0] slot_data;
  logic advance;
  logic head_clk;

  assign advance = (fill != '0) && (!head_valid || pop);
  assign fill_up = fill + 1'b1;
  assign fill_down = fill - 1'b1;
  assign count = COUNT_W'(fill) + COUNT_W'(head_valid);

  // storage
  // Every slot has its own clock gate, opened only by a push into that slot, so the slot's
  // flops take push_data without an enable mux. The slot counts stop short of a power of 2,
  // so the decodes cover only the slots that exist.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] word;

    assign slot_push[i] = push && (write_slot == POINTER_W'(i));

    pvpu_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_push[i]),
      .scan_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= push_data;
    end

    assign storage[i] = word;
  end

  always_comb begin
    slot_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_slot == POINTER_W'(i)) begin
        slot_data = storage[i];
      end
    end
  end

  // pointers and fill
  // The push of the sample FIFO and the pop of the result FIFO come late from their ports, so
  // they only select among fill counts formed ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      write_slot <= push ? next_slot(write_slot) : write_slot;
      read_slot <= advance ? next_slot(read_slot) : read_slot;
      fill <= (push == advance) ? fill : (push ? fill_up : fill_down);
      head_valid <= advance || (head_valid && !pop);
    end
  end

  // head
  pvpu_clock_gate u_head_gate (
    .clk(clk),
    .enable(advance),
    .scan_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= slot_data;
  end

endmodule
