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

  logic storage_clk;
  logic [WIDTH-1:0] storage [SLOTS];
  logic [POINTER_W-1:0] write_slot;
  logic [POINTER_W-1:0] read_slot;
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_pushed;
  logic [WIDTH-1:0] slot_data;
  logic advance;

  assign advance = (fill != '0) && (!head_valid || pop);
  assign fill_pushed = fill + FILL_W'(push);
  assign count = COUNT_W'(fill) + COUNT_W'(head_valid);

  // storage
  pvpu_clock_gate u_storage_gate (
    .clk(clk),
    .enable(push),
    .scan_enable(scan_en),
    .gated_clk(storage_clk)
  );

  // The slot counts stop short of a power of 2, so both selects decode only the slots that exist.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge storage_clk) begin
      if (write_slot == POINTER_W'(i)) begin
        storage[i] <= push_data;
      end
    end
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
  // The pop of the result FIFO comes late from its port, so it only selects between two
  // fill counts formed ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      write_slot <= push ? next_slot(write_slot) : write_slot;
      read_slot <= advance ? next_slot(read_slot) : read_slot;
      fill <= advance ? fill_pushed - 1'b1 : fill_pushed;
      head_valid <= advance || (head_valid && !pop);
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (advance) begin
      head_data <= slot_data;
    end
  end

endmodule
