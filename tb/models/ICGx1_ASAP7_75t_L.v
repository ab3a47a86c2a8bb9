// the LVT clock gate that the top's clock tree swaps in for the RVT one: the same function
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
