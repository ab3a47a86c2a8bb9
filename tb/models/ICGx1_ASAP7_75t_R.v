module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg latched;

  // transparent while the clock is low; the latch is the cell's own, so lint is told to expect it
  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & latched;

endmodule
