// the side term of the rounding ECO for one lane: bit 0 of a result keeps the value that rounding
// half up gives it unless the dropped part is an exact half over an even upper part
module round_keep (
  input  logic [24:0] dump_i,
  input  logic [24:0] dump_q,
  input  logic [5:0]  block_exp,
  output logic        keep_i,
  output logic        keep_q
);

  // upper[0], half and sticky of the normalised dump, taken from the unshifted register
  function automatic logic keep(input logic [24:0] value, input logic [5:0] shift);
    logic [24:0] normal;
    logic [22:0] below;
    normal = value << shift;
    below = {23{1'b1}} >> shift;
    return normal[24] | (|(value[22:0] & below)) | ~normal[23];
  endfunction

  assign keep_i = keep(dump_i, block_exp);
  assign keep_q = keep(dump_q, block_exp);

endmodule
