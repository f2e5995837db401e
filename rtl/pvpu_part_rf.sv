module pvpu_part_rf
  import pvpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [1:0] read_enable,
  input  logic [RF_AW-1:0] read_address0,
  input  logic [RF_AW-1:0] read_address1,
  output logic [ELEM_W*LANES-1:0] read_data0,
  output logic [ELEM_W*LANES-1:0] read_data1,
  input  logic write_enable,
  input  logic write_bank,
  input  logic [RF_AW-1:0] write_address,
  input  logic [ELEM_W*LANES-1:0] write_data,
  input  logic [LANES-1:0] write_lanes
);

  // lanes 0 and 1 sit in half h0, lanes 2 and 3 in half h1
  logic [2*RF_WORD-1:0] word_data;
  logic [2*RF_WORD-1:0] word_mask;
  logic [2*RF_WORD-1:0] word_read0;
  logic [2*RF_WORD-1:0] word_read1;
  logic bank0_write;
  logic bank1_write;

  always_comb begin
    word_data = '0;
    word_mask = '0;
    for (int j = 0; j < LANES; j++) begin
      word_data[ELEM_W*j +: ELEM_W] = write_data[ELEM_W*j +: ELEM_W];
      word_mask[ELEM_W*j +: ELEM_W] = {ELEM_W{write_lanes[j]}};
    end
  end

  assign read_data0 = word_read0[ELEM_W*LANES-1:0];
  assign read_data1 = word_read1[ELEM_W*LANES-1:0];

  assign bank0_write = write_enable & ~write_bank;
  assign bank1_write = write_enable & write_bank;

  // bank 0
  pvpu_rf_macro u_rf_b0_h0 (
    .clk,
    .scan_en,
    .read_enable(read_enable[0]),
    .read_address(read_address0),
    .read_data(word_read0[RF_WORD-1:0]),
    .write_enable(bank0_write),
    .write_address(write_address),
    .write_data(word_data[RF_WORD-1:0]),
    .write_mask(word_mask[RF_WORD-1:0])
  );

  pvpu_rf_macro u_rf_b0_h1 (
    .clk,
    .scan_en,
    .read_enable(read_enable[0]),
    .read_address(read_address0),
    .read_data(word_read0[2*RF_WORD-1:RF_WORD]),
    .write_enable(bank0_write),
    .write_address(write_address),
    .write_data(word_data[2*RF_WORD-1:RF_WORD]),
    .write_mask(word_mask[2*RF_WORD-1:RF_WORD])
  );

  // bank 1
  pvpu_rf_macro u_rf_b1_h0 (
    .clk,
    .scan_en,
    .read_enable(read_enable[1]),
    .read_address(read_address1),
    .read_data(word_read1[RF_WORD-1:0]),
    .write_enable(bank1_write),
    .write_address(write_address),
    .write_data(word_data[RF_WORD-1:0]),
    .write_mask(word_mask[RF_WORD-1:0])
  );

  pvpu_rf_macro u_rf_b1_h1 (
    .clk,
    .scan_en,
    .read_enable(read_enable[1]),
    .read_address(read_address1),
    .read_data(word_read1[2*RF_WORD-1:RF_WORD]),
    .write_enable(bank1_write),
    .write_address(write_address),
    .write_data(word_data[2*RF_WORD-1:RF_WORD]),
    .write_mask(word_mask[2*RF_WORD-1:RF_WORD])
  );

endmodule
