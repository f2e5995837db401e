module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  // open while the clock is low, so the enable settles before the rising edge
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
